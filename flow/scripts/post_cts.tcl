# PROPAGATED CLOCKS
# The port budgets follow the built tree, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# SCAN OUTPUT BUFFERS
# Scan stitching after placement leaves each scan_out port on a flop output with no port buffer.
# The new names carry no brackets, which sign-off's parasitics would not match.
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[string match scan_out* $name]} {
    set base [regsub -all {[][]} $name _]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] \
      -buffer_name ${base}buffer -net_name ${base}port
  }
}

# TIMING REPAIR
source [file join $::env(FLOW_SCRIPTS) corner_rc.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

# LEGALIZE
detailed_placement
check_placement -verbose

source [file join $::env(FLOW_SCRIPTS) cts_trunk.tcl]

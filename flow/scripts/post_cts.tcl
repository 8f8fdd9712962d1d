# PROPAGATED CLOCKS
# The port budgets follow the built tree, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# SCAN PORT BUFFERS
# Scan stitching after placement leaves each scan_out port on a flop output, and can leave a
# scan_in port straight on a flop, with no port buffer. The new names carry no brackets,
# which sign-off's parasitics would not match.
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set base [regsub -all {[][]} $name _]
  if {[string match scan_out* $name]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] \
      -buffer_name ${base}buffer -net_name ${base}port
  } elseif {[string match scan_in* $name]} {
    set direct {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        lappend direct [get_pins [$iterm getName]]
      }
    }
    if {[llength $direct] > 0} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $direct \
        -buffer_name ${base}buffer -net_name ${base}port
    }
  }
}

# REBUFFER CHAINS
# Setup repair at placement can string dozens of single-fanout rebuffer cells on one path
# (48 in a row on the top's ring_clk to clk crossing into late_diff, 5 ns). Runs of four or
# more are removed here, ahead of the repair with the tree in place.
source [file join $::env(FLOW_SCRIPTS) rebuffer_runs.tcl]
remove_rebuffer_runs

source [file join $::env(FLOW_SCRIPTS) tree_sinks.tcl]
move_stray_tree_sinks

# TIMING REPAIR
source [file join $::env(FLOW_SCRIPTS) corner_rc.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

# LEGALIZE
detailed_placement
check_placement -verbose

source [file join $::env(FLOW_SCRIPTS) cts_trunk.tcl]

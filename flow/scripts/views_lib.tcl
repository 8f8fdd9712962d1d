foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DB)

# write_timing_model counts an input's driving cell into every arc, the clock port's too,
# so the level's SDC is read without its set_driving_cell lines.
set source [open $::env(LEVEL_SDC)]
set lines {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend lines $line
  }
}
close $source
set filtered $::env(VIEWS_DIR)/$::env(CELL)_$::env(CORNER).sdc
set sdc [open $filtered w]
puts $sdc [join $lines \n]
close $sdc

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_sdc $filtered

# test_mode only selects the reset bypass, a shift-mode path at 40 ns. Left free, it puts
# an arc from the reset through the bypass to every flop into the view, which the next level
# would then time at the functional period.
set_case_analysis 0 [get_ports test_mode]

# PARASITICS
# A routed level is extracted as sign-off extracts it, with the kit's cut resistances
# and the corner's capacitance scale in the SPEF's unit line. A placed one is estimated.
if {$routed} {
  set scale [expr {$::env(CORNER) eq "fast" ? 0.88 : ($::env(CORNER) eq "typ" ? 1.0 : 1.12)}]
  set tech [ord::get_db_tech]
  dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set nominal $::env(VIEWS_DIR)/$::env(CELL)_$::env(CORNER).nominal.spef
  set scaled $::env(VIEWS_DIR)/$::env(CELL)_$::env(CORNER).spef
  write_spef $nominal
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF" $scaled}]} {
    utl::error FLW 701 "no capacitance unit line to scale in $nominal"
  }
  read_spef $scaled
  file delete $nominal
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# REGISTER INSERTION
# The top sets its own tree's delay against the partition registers' mean clock arrival,
# which the timing model does not carry, so it is written beside the view.
set insertion [mean_clock_arrival clk]
if {$routed && $insertion <= 0.0} {
  utl::error FLW 702 "no register clock arrival in $::env(LEVEL_DB) at $::env(CORNER)"
}
set record [open $::env(VIEWS_DIR)/$::env(CELL)_$::env(CORNER).insertion w]
puts $record [format %.4f $insertion]
close $record

# The latency up to the ports is in the model, so none is added at the source.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(CELL)_$::env(CORNER) -cell_name $::env(CELL) \
  $::env(VIEWS_DIR)/$::env(CELL)_$::env(CORNER).lib
utl::info FLW 700 "$::env(CELL) $::env(CORNER) view written from $::env(LEVEL_DB)"

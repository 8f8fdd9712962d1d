# STAGE POWER
# Workload power of a placed or clock-tree database, before it is routed. The activity is the
# pin activity file that signoff's power check writes from a gate-level run of the workload on
# this database's netlist (signoff run --only power, whose extraction step then stops on the
# unrouted database). Wires are estimated from placement with the level's fitted layer table
# at the typical corner, so the figures are estimates to compare stages and trees, and sign-off's
# power check on the routed database stays the measure.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

set_cmd_units -time ns -capacitance pF -resistance kOhm
set ::clock_tree_built 1
source $::env(POWER_SDC)

set table [open $::env(LAYER_RC_TABLE)]
foreach line [split [read $table] \n] {
  if {[llength $line] != 3 || [string match #* $line]} {
    continue
  }
  lassign $line layer ohms farads
  switch $layer {
    signal { set_wire_rc -signal -resistance $ohms -capacitance $farads }
    clock { set_wire_rc -clock -resistance $ohms -capacitance $farads }
    default { set_layer_rc -layer $layer -resistance $ohms -capacitance $farads }
  }
}
close $table
estimate_parasitics -placement

# ACTIVITY
namespace eval ::so {}
source $::env(ACTIVITY)

# The SDC's clocks give the ungated tree's pins their activity, which the run gives them too,
# so those are counted apart from the pins that the run annotates.
set annotated 0
set clocked 0
set pins 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    switch [lindex [get_property $pin activity] 2] {
      user { incr annotated }
      clock { incr clocked }
    }
  }
}
if {$pins == 0} {
  utl::error FLW 780 "No instance pins found in $::env(STAGE_DB)."
}

# REPORTS
file mkdir $::env(POWER_OUT)
report_power -digits 5 > $::env(POWER_OUT)/power.rpt
set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
set summary [open $::env(POWER_OUT)/annotation.txt w]
puts $summary "pins $pins annotated $annotated clock $clocked"
close $summary
utl::info FLW 781 [format "%.2f%% of %d pins annotated by the run, %.2f%% by the clock" \
  [expr {100.0 * $annotated / $pins}] $pins [expr {100.0 * $clocked / $pins}]]

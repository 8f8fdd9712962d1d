set out $::env(FLAT_OUT)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

proc record {args} {
  puts "FLAT [join $args \t]"
}
record begin $mode $corner

proc figure {value} {
  return [format %.4f $value]
}

# LIBRARIES AND NETLISTS
# The partition is linked from its own netlist, so no Liberty view of it may be read here.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design $::env(FLAT_TOP)

set unresolved 0
set leaves {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  set name [get_full_name $instance]
  dict incr leaves [lindex [split $name /] 0]
  if {[$instance liberty_cell] eq "NULL"} {
    incr unresolved
    record unresolved $name [get_property $instance ref_name]
  }
}
$iterator finish
record leaves [tcl::mathop::+ {*}[dict values $leaves]] $unresolved

foreach instance $::env(FLAT_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    record instance $instance missing 0
  } elseif {[$cell is_leaf]} {
    record instance $instance leaf 0
  } else {
    set count [expr {[dict exists $leaves $instance] ? [dict get $leaves $instance] : 0}]
    record instance $instance [get_property $cell ref_name] $count
  }
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# A driver with no load (a tree's dummy load, an unused SRAM output) has nothing to annotate.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set section ""
set missing 0
set partial 0
foreach line [split [read $file] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> part]} {
    set section [expr {$part eq "" ? "missing" : "partial"}]
    record annotation_section $section
    continue
  }
  if {$line eq "" || [regexp {^  \S+$} $line]} continue
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    record annotation_line $line
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    record unknown_driver $name
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && ([$other is_load] || [$other is_hierarchical])} { incr loads }
  }
  $connected finish
  if {!$loads} continue
  if {$section eq "partial"} { incr partial } else { incr missing }
  record unannotated $section $name
}
close $file
record annotation $missing $partial

# CONSTRAINTS
# The SDC is read from the project's root after the tree flag, as sign-off reads it.
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
record clocks {*}[lsort [lmap clock [all_clocks] { get_name $clock }]]

# SETUP AND HOLD
# Max paths include recovery and max-delay bounds, min paths removal. A path end found here is freed
# by the next search, so its properties are read before anything else runs. The violation count
# crashes the timer when no clock is defined, so that case is recorded without a search.
foreach {side label} {max setup min hold} {
  if {![llength [all_clocks]]} {
    record $label none
    continue
  }
  set violators [sta::endpoint_violation_count $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    record $label none
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  record $label [format %.4f $slack] $violators $start $finish
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
    > $out/$label.rpt
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout input_pin} -digits 3 \
    >> $out/$label.rpt
}

# CLOCK SINKS
# Latency is midway between the early and late arrival of the active edge, so the 5% derates cancel.
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

set sinks [open $out/sinks.tsv w]
set count 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set edge [active_edge $pin]
  if {[llength $clocks] != 1 || $edge eq ""} {
    puts $sinks [join [list $name $cell [join $clocks ,] $edge - -] \t]
  } else {
    set clock [get_clocks $clocks]
    set time [sta::time_sta_ui [$clock time $edge]]
    set early [expr {[get_property $pin arrival_min_$edge] - $time}]
    set late [expr {[get_property $pin arrival_max_$edge] - $time}]
    puts $sinks [join [list $name $cell $clocks $edge [figure $early] [figure $late]] \t]
  }
  incr count
}
close $sinks
record sinks $count

# CLOCK NETWORK PINS
set network [open $out/clock_pins.tsv w]
set count 0
set pins {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set pin_iterator [[$iterator next] pin_iterator]
  while {[$pin_iterator has_next]} {
    set pin [$pin_iterator next]
    if {[sta::is_clock $pin]} { lappend pins $pin }
  }
  $pin_iterator finish
}
$iterator finish
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  if {[sta::is_clock $pin]} { lappend pins $pin }
}
$iterator finish
foreach pin $pins {
  set instance [$pin instance]
  set cell [expr {[$pin is_top_level_port] ? "port" : [get_property $instance ref_name]}]
  puts $network [join [list [get_full_name $pin] $cell \
    [figure [get_property $pin slew_max_rise]] [figure [get_property $pin slew_max_fall]]] \t]
  incr count
}
close $network
record clock_pins $count

record end

# PARTITION CLOCK BUFFERS
# pre_cts.tcl put them in and left their inputs free.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set ::partition_buffers {}
foreach pin [get_pins u_rx*/clk] {
  set partition [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set x [expr {[lindex [[$partition findITerm clk] getAvgXY] 1] / double($unit)}]
  set y [expr {[[$partition getBBox] yMin] / double($unit) - 6.0}]
  set buffer [[[[$partition findITerm clk] getNet] getFirstOutput] getInst]
  lappend ::partition_buffers [list $buffer $x $y]
}

# PARTITION TRUNK
# The partitions' own trees take 1.4 to 1.75 ns at slow, so their pins must be reached well
# ahead of the top's registers. On the tree builder's macro tree they were reached up to
# 0.3 ns apart and 1 ns late. They are therefore driven by a symmetric tree of their own
# from the clk port, with a buffer about every 500 um, since a longer span costs more in
# slew than a buffer stage.

# SRAM CLOCKS
# On the macro tree the top's SRAMs were clocked 1.4 ns before the registers at slow, which
# cost the keystream input its budget into u_ks_ram. Each SRAM clock pin on clk joins the
# nearest leaf of the register tree with a free load instead, if one is within 150 um. Port B of the log RAM
# stays on ring_clk, and the BIST clock pins are tied low. A pin further away stays on the
# macro tree and is delayed below.
set ::far_sram_pins {}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_clk_regs$} [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *ring_clk* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e12
    foreach leaf $leaves {
      # Liberty's fanout limit of 8 holds on the leaf too (the final run put u_ks_ram on a
      # leaf with 8 registers).
      if {[llength [[[$leaf findITerm X] getNet] getITerms]] > 8} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    if {$best > 150 * $unit} {
      lappend ::far_sram_pins [list [$inst getName]/[[$iterm getMTerm] getName] $x $y]
      continue
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm X] getNet]
    utl::info FLW 995 "[$inst getName]/[[$iterm getMTerm] getName] on [$nearest getName], [expr {$best / $unit}] um away"
  }
}

# Tree buffers left without a load are removed, leaves first.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}

proc place_trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {int($x * $unit)}] [expr {int($y * $unit)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

set pins [lsort -real -index 1 $::partition_buffers]
set row [expr {[lindex $pins 0 2] - 15.0}]
set west [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
set east [expr {([lindex $pins 2 1] + [lindex $pins 3 1]) / 2}]
set centre [expr {($west + $east) / 2}]
set port_net [[$block findBTerm clk] getNet]
set root_net [place_trunk_buffer partition_clock_root $centre 30.0 $port_net]
set rise_net [place_trunk_buffer partition_clock_rise $centre [expr {($row + 30.0) / 2}] $root_net]
set centre_net [place_trunk_buffer partition_clock_centre $centre $row $rise_net]
set west_half [place_trunk_buffer partition_clock_west_half [expr {($west + $centre) / 2}] $row $centre_net]
set east_half [place_trunk_buffer partition_clock_east_half [expr {($east + $centre) / 2}] $row $centre_net]
set west_net [place_trunk_buffer partition_clock_west $west $row $west_half]
set east_net [place_trunk_buffer partition_clock_east $east $row $east_half]
foreach entry [lrange $pins 0 1] {
  [[lindex $entry 0] findITerm A] connect $west_net
}
foreach entry [lrange $pins 2 3] {
  [[lindex $entry 0] findITerm A] connect $east_net
}
global_connect
utl::info FLW 994 "partition trunk built from the clk port, $removed unloaded tree buffers removed"

# TREE DELAY
# The top's registers and SRAMs and the partitions' registers are brought together at the
# aged corner. The partitions' registers sit at the arrival on their clk pins plus the
# partition's own mean insertion, which is written beside its views. Buffers go ahead of
# whichever tree is early, the tree builder's root or the partition trunk's, one at a time
# while the gap is more than half the last buffer's change of it. Both sides are measured
# again after each buffer, since one ahead of the builder's roots also takes their load off
# the clk port's net and so speeds up the partition trunk.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source [file join $::env(FLOW_SCRIPTS) corner_rc.tcl]
estimate_parasitics -placement

set insertion {}
foreach corner $::env(CORNERS) {
  set file [file join $::env(RX_VIEWS) lrp_rx_${corner}.insertion]
  if {![file exists $file]} {
    utl::error FLW 960 "no partition insertion for $corner in $file"
  }
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  if {![string is double -strict $value] || $value <= 0.0} {
    utl::error FLW 961 "partition insertion '$value' in $file is not a delay"
  }
  dict set insertion $corner $value
}

# The pins' arrivals come from the same measure as mean_clock_arrival, one corner at a time.
proc partition_register_arrival {corner insertion} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [get_pins u_rx*/clk] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $times clk $corner]]}]
    incr count
  }
  return [expr {$total / $count + [dict get $insertion $corner]}]
}

set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ne "partition_clock_root"} {
    lappend roots [get_pins [$iterm getName]]
  }
}
proc delay_ahead {pins name} {
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name $name -net_name ${name}_net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  estimate_parasitics -placement
  return [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
}

set top_delays 0
set partition_delays 0
set partition_roots [get_pins partition_clock_root/A]
set step 0.1
set top_arrival [mean_clock_arrival clk aged]
set partition_arrival [partition_register_arrival aged $insertion]
utl::info FLW 962 [format "partition registers at %.3f ns, top registers at %.3f ns (aged)" \
  $partition_arrival $top_arrival]
while {$top_delays + $partition_delays < 8} {
  set gap [expr {$partition_arrival - $top_arrival}]
  if {abs($gap) <= $step / 2.0} {
    break
  }
  if {$gap > 0} {
    set roots [delay_ahead $roots top_clock_delay]
    incr top_delays
  } else {
    set partition_roots [delay_ahead $partition_roots partition_clock_delay]
    incr partition_delays
  }
  set top_arrival [mean_clock_arrival clk aged]
  set partition_arrival [partition_register_arrival aged $insertion]
  set step [expr {abs($gap - ($partition_arrival - $top_arrival))}]
  utl::info FLW 964 [format "partition registers at %.3f ns, top registers at %.3f ns after %d top and %d partition delay buffers (aged)" \
    $partition_arrival $top_arrival $top_delays $partition_delays]
}
foreach corner $::env(CORNERS) {
  utl::info FLW 963 [format "%s: partition registers at %.3f ns, top registers at %.3f ns, %d top and %d partition delay buffers" \
    $corner [partition_register_arrival $corner $insertion] [mean_clock_arrival clk $corner] $top_delays $partition_delays]
}

# FAR SRAM PINS
# Buffers at the pin delay it to within 0.1 ns of the registers' mean arrival at the aged
# corner, one at a time. Each drives only the next, so the smallest that keeps the slew
# serves.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source [file join $::env(FLOW_SCRIPTS) corner_rc.tcl]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk aged] - 0.1}]
foreach entry $::far_sram_pins {
  lassign $entry name x y
  set count 0
  while {$count < 16} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || $arrival >= $target} {
      break
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    estimate_parasitics -placement
    incr count
  }
  utl::info FLW 996 "$name delayed by $count buffers to $arrival ns against [expr {$target + 0.1}] ns"
}

source [file join $::env(FLOW_SCRIPTS) post_cts.tcl]

# TRUNK SINK DIODES
# 200 is the kit's cumulative antenna ratio on every metal.
source $::env(GRADE_TCL)
source [file join $::env(FLOW_SCRIPTS) trunk_diodes.tcl]
add_trunk_diodes 200 [dict get $grade_trunk_width Metal4] sg13g2_antennanp
detailed_placement
check_placement -verbose

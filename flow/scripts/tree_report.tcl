# CLOCK TREE REPORT
# Buffers by master, register insertion and skew, and the worst slew at register clock pins
# and at every other tree pin, for one corner of a placed or routed database. TREE_SPEF gives
# extracted parasitics; without it wires are estimated from placement with the level's layer table.
foreach lib $::env(TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(TREE_DB)
set_cmd_units -time ns -capacitance pF -resistance kOhm
set ::clock_tree_built 1
source $::env(TREE_SDC)

if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  set table [open $::env(LAYER_RC_TABLE)]
  foreach line [split [read $table] \n] {
    if {[llength $line] != 3 || [string match #* $line]} {
      continue
    }
    lassign $line layer ohms farads
    set farads [expr {$farads * $::env(TREE_CAP_SCALE)}]
    switch $layer {
      signal { set_wire_rc -signal -resistance $ohms -capacitance $farads }
      clock { set_wire_rc -clock -resistance $ohms -capacitance $farads }
      default { set_layer_rc -layer $layer -resistance $ohms -capacitance $farads }
    }
  }
  close $table
  estimate_parasitics -placement
}

# TREE CELLS
# A tree cell is any buffer, inverter or clock gate on a clock net. Dummy loads have no load.
set masters [dict create]
set tree_pins {}
set register_pins {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {[regexp {^sg13g2_(buf_|inv_|s?lgcp_)} $master]} {
        dict incr masters $master
        lappend tree_pins [$iterm getName]
      }
      continue
    }
    if {[regexp {^sg13g2_(buf_|inv_|s?lgcp_)} $master]} {
      lappend tree_pins [$iterm getName]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK* [[$iterm getMTerm] getName]]} {
      if {![[$inst getMaster] isBlock]} {
        lappend register_pins [$iterm getName]
      }
    }
  }
}
if {[llength $register_pins] == 0} {
  utl::error FLW 785 "No register clock pins found on the clock nets of $::env(TREE_DB)."
}

# INSERTION, SKEW AND SLEW
set out [open $::env(TREE_OUT) w]
puts $out "corner $::env(TREE_CORNER)"
dict for {master count} $masters {
  puts $out "cells $master $count"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin_name $register_pins {
    set pin [get_pins $pin_name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set pin_clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $pin_clocks {get_name $c}] $name] < 0} {
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  puts $out [format "clock %s registers %d insertion_min %.4f insertion_max %.4f insertion_mean %.4f skew %.4f" \
    $name [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] \
    [expr {$total / [llength $arrivals]}] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
set worst_register 0.0
foreach pin_name $register_pins {
  set slew [get_property [get_pins $pin_name] slew_max]
  if {[string is double -strict $slew] && $slew > $worst_register} {
    set worst_register $slew
    set worst_register_pin $pin_name
  }
}
set worst_tree 0.0
foreach pin_name $tree_pins {
  set slew [get_property [get_pins $pin_name] slew_max]
  if {[string is double -strict $slew] && $slew > $worst_tree} {
    set worst_tree $slew
    set worst_tree_pin $pin_name
  }
}
puts $out [format "slew_register_max %.4f %s" $worst_register $worst_register_pin]
puts $out [format "slew_tree_max %.4f %s" $worst_tree $worst_tree_pin]
close $out

proc fig {args} {
  puts "FIG\t[join $args \t]"
}

proc need {path what} {
  if {![file readable $path]} {
    puts "ERROR: $what not found: $path"
    exit 1
  }
}

proc um {value} {
  format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set odb_file $::env(FIG_ODB)
need $odb_file "sign-off database"

# SESSION SET-UP
# The libraries, constraints and variables are those of sign-off's own timing script for this
# mode and corner, so the figures agree with sign-off.
set timed [info exists ::env(FIG_STA)]
if {$timed} {
  need $::env(FIG_STA) "sign-off timing script"
  need $::env(FIG_SPEF) "sign-off parasitics"
  namespace eval ::so {}
  set source [open $::env(FIG_STA)]
  foreach line [split [read $source] \n] {
    if {[regexp {^set ::so::(libs|sdc|vars|root) } $line]} {
      eval $line
    }
  }
  close $source
  foreach name {libs sdc vars root} {
    if {![info exists ::so::$name]} {
      puts "ERROR: no ::so::$name in $::env(FIG_STA)"
      exit 1
    }
  }
  foreach lib $::so::libs {
    need $lib "Liberty file named by $::env(FIG_STA)"
    read_liberty $lib
  }
}
read_db $odb_file
set block [ord::get_db_block]

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FIG_SPEF)] 1]
  read_spef $::env(FIG_SPEF)
  sta::set_path_divider /
}

if {$timed} {
  read_parasitics
  dict for {name value} $::so::vars {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1

  # The view's writer reads the SDC without its set_driving_cell lines, and so does a session
  # asked for the undriven clock port.
  if {[info exists ::env(FIG_UNDRIVEN)]} {
    rename set_driving_cell real_set_driving_cell
    proc set_driving_cell {args} {}
  }
  cd $::so::root
  foreach file $::so::sdc {
    need $file "SDC named by $::env(FIG_STA)"
    source $file
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics
}

# BOUNDARY AND MACROS
proc box {label item} {
  set b [$item getBBox]
  fig box $label [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}

proc report_boundary {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  fig die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]
  fig core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      box "[$inst getName] [[$inst getMaster] getName]" $inst
    }
  }
}

# POWER GRID
# Straps and rails of each supply net by layer, shapes shorter than 50 um left out (via
# landings and pin patches). Positions are the centres across the strap.
proc report_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "ERROR: no supply net $name"
      exit 1
    }
    set straps [dict create]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set dx [$wire getDX]
        set dy [$wire getDY]
        if {max($dx, $dy) < 50 * $dbu} continue
        set layer [[$wire getTechLayer] getName]
        if {$dx >= $dy} {
          set key "$layer H [um $dy]"
          set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
          set span "[um [$wire xMin]] [um [$wire xMax]]"
        } else {
          set key "$layer V [um $dx]"
          set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
          set span "[um [$wire yMin]] [um [$wire yMax]]"
        }
        dict lappend straps $key [list $centre $span]
      }
    }
    dict for {key shapes} $straps {
      set centres [lsort -integer -unique [lmap shape $shapes { lindex $shape 0 }]]
      set spans [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]
      set pitches [dict create]
      foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
        dict incr pitches [um [expr {$b - $a}]]
      }
      fig grid $name {*}$key [llength $shapes] [llength $centres] \
        [um [lindex $centres 0]] [um [lindex $centres end]] \
        [join [lmap {pitch count} $pitches { string cat $pitch x $count }] ,] \
        [llength $spans] [lindex $spans 0]
    }
  }
  set tech [ord::get_db_tech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      fig sheet [$layer getName] [$layer getResistance]
    }
  }
}

# WIRES
proc other_layer {via layer} {
  if {[[$via getBottomLayer] getName] eq [$layer getName]} {
    return [$via getTopLayer]
  }
  return [$via getBottomLayer]
}

# Routed segments of a net as {layer x0 y0 x1 y1}, patches left out
proc segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found {}
  set layer NULL
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {} && $point ne $last} {
        lappend found [list [$layer getName] {*}$last {*}$point]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [other_layer [$decoder getVia] $layer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [other_layer [$decoder getTechVia] $layer]
    }
  }
  return $found
}

proc is_diode {iterm} {
  expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}
}

# Cells and nets from an input port to the macro pin it reaches
proc follow {bterm} {
  set cells {}
  set nets {}
  set net [$bterm getNet]
  while {1} {
    lappend nets $net
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![is_diode $iterm]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      puts "ERROR: [$bterm getName]: net [$net getName] has [llength $sinks] sinks, not one"
      exit 1
    }
    set inst [[lindex $sinks 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $cells $nets "[$inst getName]/[[[lindex $sinks 0] getMTerm] getName]"]
    }
    lappend cells $inst
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      puts "ERROR: [$bterm getName]: [$inst getName] drives no net"
      exit 1
    }
    set net $next
  }
}

# SAMPLE BUSES
# Each bit from its pin to the partition: the cells on the way by stage, the wire of every net
# on the way by layer, antenna diodes, and segments that enter the channels between partitions.
proc report_buses {} {
  set block [ord::get_db_block]
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lrp_rx"} {
      set b [$inst getBBox]
      lappend parts [list [$b xMin] [$b xMax] [$b yMin]]
    }
  }
  set parts [lsort -integer -index 0 $parts]
  set channels {}
  foreach a [lrange $parts 0 end-1] b [lrange $parts 1 end] {
    lappend channels [list [lindex $a 1] [lindex $b 0] [lindex $b 2]]
    fig channel [um [lindex $a 1]] [um [lindex $b 0]]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^afe(\d)_} $name -> bus]} continue
    lassign [follow $bterm] cells nets end
    set stage 0
    set pin [$bterm getBBox]
    foreach inst $cells {
      incr stage
      lassign [$inst getLocation] x y
      fig bus_cell $bus $name $stage [[$inst getMaster] getName] [um $x] [um $y] \
        [um [expr {abs($x - [$pin xMin])}]]
    }
    set total 0
    set lengths [dict create]
    set diodes 0
    set in_channel 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
          incr diodes
        }
      }
      foreach segment [segments $net] {
        lassign $segment layer x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        dict incr lengths $layer $length
        incr total $length
        foreach channel $channels {
          lassign $channel left right bottom
          if {min($x0, $x1) > $left && max($x0, $x1) < $right && max($y0, $y1) > $bottom} {
            incr in_channel
          }
        }
        fig bus_segment $bus $layer [um [expr {min($x0, $x1)}]] [um [expr {min($y0, $y1)}]] \
          [um [expr {max($x0, $x1)}]] [um [expr {max($y0, $y1)}]]
      }
    }
    fig bus_bit $bus $name [um $total] $diodes $in_channel $end [join [lmap net $nets { $net getName }] ,]
    dict for {layer length} $lengths {
      fig bus_layer $bus $name $layer [um $length]
    }
  }
}

# TIMING
proc ns {value} {
  format %.4f $value
}

proc worst_path {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "ERROR: no path for $label"
    exit 1
  }
  set path [lindex $paths 0]
  fig path $label [ns [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# Asynchronous set and reset pins are left out, which leaves setup checks alone.
proc data_pins {prefix} {
  set found {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[string match "$prefix.*" $name] && ![regexp {/(RESET_B|SET_B)$} $name]} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    puts "ERROR: no register data pins under $prefix"
    exit 1
  }
  return $found
}

proc clock_pin_arrivals {label} {
  foreach pin [get_pins u_rx*/clk] {
    fig clock_pin $label [get_full_name $pin] [ns [get_property $pin arrival_min_rise]] \
      [ns [get_property $pin arrival_max_rise]]
  }
  # Registers, then every sink but the partitions (the SRAMs' clock pins too)
  foreach clock {clk ring_clk} {
    set sum 0.0
    set count 0
    set low 1e9
    set high -1e9
    set sinks 0
    set first 1e9
    set last -1e9
    foreach pin [all_registers -clock_pins -clock $clock] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master getName] eq "lrp_rx"} continue
      # A two-port SRAM lists both clock pins, each on its own clock.
      set clocks [lmap found [get_property $pin clocks] { get_property $found name }]
      if {$clock ni $clocks} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      incr sinks
      set first [expr {min($first, $early)}]
      set last [expr {max($last, $late)}]
      if {[$master isBlock]} continue
      set sum [expr {$sum + $late}]
      incr count
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
    }
    if {$count == 0} {
      puts "ERROR: no registers on $clock"
      exit 1
    }
    fig registers $label $clock $count [ns [expr {$sum / $count}]] [ns $low] [ns $high]
    fig sinks $label $clock $sinks [ns $first] [ns $last]
  }
}

proc report_top_timing {} {
  fig worst setup [ns [expr {[sta::worst_slack_cmd max] * 1e9}]]
  fig worst hold [ns [expr {[sta::worst_slack_cmd min] * 1e9}]]
  clock_pin_arrivals signoff

  foreach bus {0 1 2 3} {
    set ports [get_ports "afe${bus}_*"]
    worst_path "afe$bus" -from $ports
    set slew 0.0
    set at ""
    foreach port $ports {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      set net [get_nets [[$bterm getNet] getName]]
      foreach pin [get_pins -of_objects $net] {
        set value [get_property $pin slew_max]
        if {$value > $slew} {
          set slew $value
          set at [get_full_name $pin]
        }
      }
    }
    fig port_slew afe$bus [ns $slew] $at
  }

  foreach part {0 1 2 3} {
    set outputs {}
    foreach pin [get_pins u_rx$part/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    worst_path "u_rx$part u_combiner" -from $outputs -to [data_pins u_combiner]
  }
  foreach unit {u_combiner u_edlc u_verifier u_timestamp} {
    worst_path $unit -to [data_pins $unit]
  }

  # Sign-off's mean register arrival is taken without the derates.
  unset_timing_derate
  clock_pin_arrivals nominal
}

# The clock port as the hand-off view's writer sees it: no driving cell and no source latency,
# with the SDC's derates and then without them.
proc report_undriven {} {
  set_clock_latency -source 0 [all_clocks]
  clock_pin_arrivals undriven
  unset_timing_derate
  clock_pin_arrivals underated
  report_clock_latency -include_internal_latency -clock [get_clocks clk] -digits 4
}

if {[info exists ::env(FIG_LAYOUT)]} {
  report_boundary
  report_grid
}
if {[info exists ::env(FIG_BUSES)]} {
  report_buses
}
if {$timed && [info exists ::env(FIG_UNDRIVEN)]} {
  report_undriven
} elseif {$timed} {
  report_top_timing
}
# The last line tells a finished session from one that stopped early.
fig done

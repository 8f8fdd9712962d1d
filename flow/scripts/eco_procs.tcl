proc timed {step body} {
  set start [clock milliseconds]
  uplevel 1 $body
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::eco_times $step $seconds
  utl::info FLW 810 [format "%-18s %8.1f s" $step $seconds]
}

# Extraction runs in a child session on a database file, and only its SPEFs come back.
proc read_kit_parasitics {database label} {
  set ::env(PARASITICS_DB) $database
  set ::env(PARASITICS_DIR) [file join $::env(OBJECTS_DIR) eco_$label]
  exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) \
    [file join $::env(FLOW_SCRIPTS) eco_parasitics.tcl] \
    >& [file join $::env(LOG_DIR) 6_0_eco_extract_$label.log]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(PARASITICS_DIR) $corner.spef]
  }
}

# Net and pin of every violation in a check_antennas report, with the names as the database
# holds them.
proc antenna_violations {report} {
  set stream [open $report]
  set found {}
  set net ""
  set pin ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        utl::error FLW 823 "antenna report line without its net and pin: $line"
      }
      if {![dict exists $found $pin]} {
        dict set found $pin $net
      }
    }
  }
  close $stream
  set pairs {}
  dict for {pin net} $found {
    lappend pairs $net $pin
  }
  return $pairs
}

proc report_corners {label} {
  set ::eco_violations 0
  foreach corner $::env(CORNERS) {
    set report [file join $::env(REPORTS_DIR) eco_${label}_$corner.rpt]
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $report
    set counts {slew 0 capacitance 0 fanout 0}
    set section ""
    set worst_slew ""
    set source [open $report]
    foreach line [split [read $source] \n] {
      if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
        continue
      }
      if {$section ne "" && [string match *VIOLATED* $line]} {
        dict incr counts $section
        if {$section eq "slew" && $worst_slew eq ""} {
          set worst_slew [lindex $line 2]
        }
      }
    }
    close $source
    report_checks -scenes $corner -path_delay max -group_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance fanout} >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance fanout} >> $report
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $corner min] * 1e9}]
    if {$setup < 0 || $hold < 0 || [dict get $counts slew] > 0 || [dict get $counts capacitance] > 0} {
      set ::eco_violations 1
    }
    utl::info FLW 811 [format "%-6s %-5s setup %7.3f hold %7.3f ns, slew %d (worst %s), cap %d, fanout %d" \
      $label $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
      [dict get $counts slew] [expr {$worst_slew eq "" ? "-" : $worst_slew}] \
      [dict get $counts capacitance] [dict get $counts fanout]]
  }
}

# WIRE TRACE
proc via_shapes {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set shapes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set via_cache($name) [list $shapes [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return $via_cache($name)
}

proc find_root {parent_name node} {
  upvar 1 $parent_name parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# Terminals of a net that its wires and vias do not join to its first terminal. Segments
# count at the layer's default width with square ends, also on rule-carrying nets, because
# the decoder's getRule crashes on a path without a rule. The router's patches are left out,
# since they only ever overlap a wire of their own net.
proc net_open_pins {net} {
  set nodes {}
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    set origin [$inst getBBox]
    set left [$origin xMin]
    set bottom [$origin yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        if {$orient ni {R0 MX MY R180}} {
          set bounds [$iterm getBBox]
          lappend shapes [list [$layer getName] [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
          continue
        }
        set x1 [expr {$flip_x ? $width - [$box xMax] : [$box xMin]}]
        set x2 [expr {$flip_x ? $width - [$box xMin] : [$box xMax]}]
        set y1 [expr {$flip_y ? $height - [$box yMax] : [$box yMin]}]
        set y2 [expr {$flip_y ? $height - [$box yMin] : [$box yMax]}]
        lappend shapes [list [$layer getName] [expr {$left + $x1}] [expr {$bottom + $y1}] \
          [expr {$left + $x2}] [expr {$bottom + $y2}]]
      }
    }
    lappend pins [llength $nodes]
    lappend nodes $shapes
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [llength $nodes]
    lappend nodes $shapes
  }
  if {[llength $pins] < 2} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [expr {[llength $pins] - 1}]
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set half 0
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION \
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set tech_layer [$decoder getLayer]
      set layer [$tech_layer getName]
      set half [expr {[$tech_layer getWidth] / 2}]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous eq ""} {
        set previous $point
        lappend nodes [list [list $layer [expr {[lindex $point 0] - $half}] [expr {[lindex $point 1] - $half}] \
          [expr {[lindex $point 0] + $half}] [expr {[lindex $point 1] + $half}]]]
        continue
      }
      lassign $previous x1 y1
      lassign $point x2 y2
      lappend nodes [list [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign [via_shapes $via] boxes bottom top
      lassign $previous x y
      set shapes {}
      foreach box $boxes {
        lassign $box name x1 y1 x2 y2
        lappend shapes [list $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      lappend nodes $shapes
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      set tech_layer [[[ord::get_db] getTech] findLayer $layer]
      set half [expr {[$tech_layer getWidth] / 2}]
    }
  }

  # Shapes sorted by layer and left edge, then swept for overlaps.
  set items {}
  set index 0
  foreach shapes $nodes {
    set parent($index) $index
    foreach shape $shapes {
      lappend items [list {*}$shape $index]
    }
    incr index
  }
  set items [lsort -index 1 -integer $items]
  set items [lsort -index 0 $items]
  set active {}
  set active_layer ""
  foreach item $items {
    lassign $item name x1 y1 x2 y2 node
    if {$name ne $active_layer} {
      set active {}
      set active_layer $name
    }
    set kept {}
    foreach other $active {
      lassign $other ox1 oy1 ox2 oy2 onode
      if {$ox2 < $x1} {
        continue
      }
      lappend kept $other
      if {$oy1 <= $y2 && $y1 <= $oy2} {
        set a [find_root parent $node]
        set b [find_root parent $onode]
        if {$a != $b} {
          set parent($a) $b
        }
      }
    }
    lappend kept [list $x1 $y1 $x2 $y2 $node]
    set active $kept
  }
  set first [find_root parent [lindex $pins 0]]
  set open 0
  foreach pin [lrange $pins 1 end] {
    if {[find_root parent $pin] != $first} {
      incr open
    }
  }
  return $open
}

# Copies a net's wires, vias and patches into special wires, which the detailed router keeps
# as they are. The decoder gives a patch's offsets only by reference, so they are read from
# the wire's own data (opcode 14 and three operands after it).
proc copy_to_special_wires {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches $index
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION \
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [concat [$decoder getPoint] $half]
      } else {
        set point [$decoder getPoint_ext]
      }
      if {$previous ne ""} {
        lassign $previous x1 y1 end1
        lassign $point x2 y2 end2
        if {$x1 > $x2 || $y1 > $y2} {
          lassign $point x1 y1 end1
          lassign $previous x2 y2 end2
        }
        if {$y1 == $y2} {
          odb::dbSBox_create $swire $layer [expr {$x1 - $end1}] [expr {$y1 - $half}] \
            [expr {$x2 + $end2}] [expr {$y2 + $half}] NONE
        } else {
          odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $end1}] \
            [expr {$x2 + $half}] [expr {$y2 + $end2}] NONE
        }
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set index [lindex $patches 0]
      set patches [lrange $patches 1 end]
      lassign $previous x y
      odb::dbSBox_create $swire $layer [expr {$x + [$wire getData $index]}] \
        [expr {$y + [$wire getData [expr {$index + 1}]]}] [expr {$x + [$wire getData [expr {$index + 2}]]}] \
        [expr {$y + [$wire getData [expr {$index + 3}]]}] NONE
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $previous x y
      odb::dbSBox_create $swire $via $x $y NONE
      set other [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      set layer $other
      set half [expr {[$layer getWidth] / 2}]
    }
  }
}

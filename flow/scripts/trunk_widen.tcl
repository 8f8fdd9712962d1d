# Paths of a trunk net on a trunk layer drawn at less than the rule's width get the rule.
# The wire is encoded again opcode by opcode, with its junctions renumbered.
# The router reaches a block's pin, which is as wide as the rule, at the default width and
# off the pin's centre line (0.095 um at the top's partition clk pins). Widened about that
# line, the stub reached past the pin into the block's obstruction: five Metal4 shorts at
# sign-off in release 1.1's first run. Such a stub is therefore first moved onto the pin's
# centre line, with the points of the net next to the pin that share its line.
set ::trunk_aligned 0
proc align_block_pin_stubs {net items trunk_layers} {
  set ::trunk_aligned 0
  set reach [ord::microns_to_dbu 3.0]
  set count [llength $items]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px1 py1 px2 py2
    # The axis across the pin's long side: a pin taller than wide takes vertical stubs.
    if {$py2 - $py1 >= $px2 - $px1} {
      set across 0
      set centre [expr {($px1 + $px2) / 2}]
    } else {
      set across 1
      set centre [expr {($py1 + $py2) / 2}]
    }
    # A path point on a trunk layer inside the pin gives the stub's line.
    set line ""
    set layer ""
    for {set index 0} {$index < $count} {incr index} {
      set item [lindex $items $index]
      if {[lindex $item 0] in {path junction}} {
        set layer [[lindex $item 1] getName]
        continue
      }
      if {[lindex $item 0] in {point point_ext} && $layer in $trunk_layers} {
        lassign [lindex $item 1] x y
        if {$x >= $px1 && $x <= $px2 && $y >= $py1 && $y <= $py2} {
          set line [expr {$across == 0 ? $x : $y}]
          break
        }
      }
    }
    if {$line eq "" || $line == $centre} {
      continue
    }
    # Every point on that line within reach of the pin moves; a via at one of them would
    # lose its other layer's wire, so the stub is then left as it is.
    set moves {}
    set blocked 0
    for {set index 0} {$index < $count} {incr index} {
      set item [lindex $items $index]
      if {[lindex $item 0] in {point point_ext}} {
        lassign [lindex $item 1] x y
        set along [expr {$across == 0 ? $x : $y}]
        if {$along == $line && $x >= $px1 - $reach && $x <= $px2 + $reach
            && $y >= $py1 - $reach && $y <= $py2 + $reach} {
          lappend moves $index
          set next [lindex [lindex $items [expr {$index + 1}]] 0]
          if {$next in {tech_via via}} {
            set blocked 1
          }
        }
      }
    }
    if {$blocked} {
      utl::warn FLW 846 "[$net getName]: a via on the stub to [[$iterm getInst] getName]\
        [[$iterm getMTerm] getName] keeps it off the pin's centre line"
      continue
    }
    foreach index $moves {
      set item [lindex $items $index]
      set point [lindex $item 1]
      lset point $across $centre
      lset item 1 $point
      lset items $index $item
    }
    set ::trunk_aligned 1
    utl::info FLW 847 "[$net getName]: [llength $moves] points of the stub to\
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] moved onto the pin's centre line"
  }
  return $items
}

proc widen_trunk_paths {net} {
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$rule eq "NULL" || $wire eq "NULL"} {
    return 0
  }
  set layer_rules {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
      dict set layer_rules [$layer getName] $layer_rule
    }
  }
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches $index
    }
  }

  # DECODE
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set path -1
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend items [list path [$decoder getLayer] [$decoder getWireType] ""]
      set path [expr {[llength $items] - 1}]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend items [list junction [$decoder getLayer] [$decoder getWireType] "" [$decoder getJunctionValue]]
      set path [expr {[llength $items] - 1}]
    } elseif {$op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      utl::error FLW 840 "[$net getName]: short or virtual wire in a trunk net"
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lset items $path 3 [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend items [list point [$decoder getPoint] [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [list point_ext [$decoder getPoint_ext] [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items [list via [$decoder getVia] [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set index [lindex $patches 0]
      set patches [lrange $patches 1 end]
      lappend items [list rect [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend items [list iterm [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend items [list bterm [$decoder getBTerm]]
    }
  }

  set items [align_block_pin_stubs $net $items [dict keys $layer_rules]]

  # WIDEN
  set widened 0
  set count [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set item [lindex $items $index]
    if {[lindex $item 0] ni {path junction}} {
      continue
    }
    set layer [lindex $item 1]
    set name [$layer getName]
    if {![dict exists $layer_rules $name] || [lindex $item 3] ne ""} {
      continue
    }
    # Only a path with a segment on its own layer counts, not one that starts with a via.
    set points 0
    for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
      set kind [lindex [lindex $items $next] 0]
      if {$kind in {path junction}} {
        break
      }
      if {$kind in {tech_via via}} {
        break
      }
      if {$kind in {point point_ext}} {
        incr points
      }
    }
    if {$points > 1 && [[dict get $layer_rules $name] getWidth] > [$layer getWidth]} {
      lset items $index 3 [dict get $layer_rules $name]
      incr widened
    }
  }
  if {$widened == 0 && !$::trunk_aligned} {
    return 0
  }

  # ENCODE
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    switch [lindex $item 0] {
      path {
        lassign $item kind layer type layer_rule
        if {$layer_rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $layer_rule
        }
      }
      junction {
        lassign $item kind layer type layer_rule old
        if {$layer_rule eq ""} {
          $encoder newPath $junctions($old) $type
        } else {
          $encoder newPath $junctions($old) $type $layer_rule
        }
      }
      point {
        lassign $item kind point old
        set junctions($old) [$encoder addPoint {*}[lrange $point 0 1]]
      }
      point_ext {
        lassign $item kind point old
        set junctions($old) [$encoder addPoint {*}[lrange $point 0 2]]
      }
      tech_via {
        lassign $item kind via old
        set junctions($old) [$encoder addTechVia $via]
      }
      via {
        lassign $item kind via old
        set junctions($old) [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}[lindex $item 1]
      }
      iterm {
        $encoder addITerm [lindex $item 1]
      }
      bterm {
        $encoder addBTerm [lindex $item 1]
      }
    }
  }
  $encoder end
  return [expr {$widened + $::trunk_aligned}]
}

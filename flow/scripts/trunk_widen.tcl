# Paths of a trunk net on a trunk layer drawn at less than the rule's width get the rule.
# The wire is encoded again opcode by opcode, with its junctions renumbered.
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
  if {$widened == 0} {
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
  return $widened
}

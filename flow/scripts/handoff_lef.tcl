set cell $::env(CELL)
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  regsub {\.?0+$} [format %.3f [expr {$value / double($::dbu)}]] {}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

proc subtract {rect cut} {
  if {![overlaps $rect $cut]} {
    return [list $rect]
  }
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
  set left [expr {max($x0, $cx0)}]
  set right [expr {min($x1, $cx1)}]
  if {$cy0 > $y0} { lappend pieces [list $left $y0 $right $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $left $cy1 $right $y1] }
  return $pieces
}

# SUPPLY PIN LANES
# Each supply pin shape gets a lane along its length from die edge to die edge, as wide as the
# shape plus the layer's spacing on both sides. The chip's grid joins the straps in line with
# them, so a lane left free of obstruction reaches the pin from either edge.
set lanes {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set space [[$box getTechLayer] getSpacing]
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getDX] >= [$box getDY]} {
        set lane [list [$die xMin] [expr {[$box yMin] - $space}] [$die xMax] [expr {[$box yMax] + $space}]]
      } else {
        set lane [list [expr {[$box xMin] - $space}] [$die yMin] [expr {[$box xMax] + $space}] [$die yMax]]
      }
      dict lappend lanes $layer $lane
      dict lappend pins $layer $pin
    }
  }
}
if {![dict size $lanes]} {
  utl::error FLW 720 "$cell has no supply pin shapes"
}

# LAYOUT IN THE LANES
# Only supply metal inside the pin shapes may lie in a lane, since everything else in a lane
# is left unobstructed for the chip.
proc layout_shape {layer rect what} {
  if {![dict exists $::lanes $layer]} return
  foreach lane [dict get $::lanes $layer] {
    if {![overlaps $rect $lane]} continue
    foreach pin [dict get $::pins $layer] {
      if {[inside $rect $pin]} return
    }
    lappend ::strays "$what on $layer at ([join [lmap value $rect { um $value }] {, }])"
    return
  }
}

set strays {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        layout_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        layout_shape [[$part getTechLayer] getName] \
          [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]] \
          "[$net getName] via"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          layout_shape [$layer getName] $rect "[$net getName] via"
        }
      } else {
        layout_shape [[$box getTechLayer] getName] $rect [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      layout_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$bterm getName]
    }
  }
}
# An instance whose master has geometry on a lane's layer counts with its whole outline.
set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $master_layers $name]} {
    set layers [lmap box [$master getObstructions] { [$box getTechLayer] getName }]
    foreach term [$master getMTerms] {
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    dict set master_layers $name [lsort -unique $layers]
  }
  set outline [$inst getBBox]
  foreach layer [dict get $master_layers $name] {
    layout_shape $layer [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] "[$inst getName] ($name)"
  }
}
if {[llength $strays]} {
  utl::error FLW 721 "[llength $strays] layout shapes lie in supply pin lanes, first: [lrange $strays 0 2]"
}

# OBSTRUCTIONS
# The abstract obstructs every used layer over the whole layout, the supply pins included. On
# each supply pin layer the lanes are cut out of it.
set source [open $::env(LEF)]
set lines [split [read $source] \n]
close $source
set out {}
set in_obs 0
set layer ""
set written {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend out $line
    continue
  } elseif {$in_obs && [dict exists $lanes $layer]} {
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      utl::error FLW 722 "unexpected obstruction line on $layer: '$line'"
    }
    set pieces [list [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
    foreach lane [dict get $lanes $layer] {
      set pieces [concat {*}[lmap piece $pieces { subtract $piece $lane }]]
    }
    foreach piece $pieces {
      lappend out "${indent}RECT  [join [lmap value $piece { um $value }] { }] ;"
      dict incr written $layer
    }
    continue
  }
  lappend out $line
}
set target [open $::env(OUT_LEF) w]
puts -nonewline $target [join $out \n]
close $target

foreach layer [dict keys $lanes] {
  set count [llength [dict get $lanes $layer]]
  set rects [expr {[dict exists $written $layer] ? [dict get $written $layer] : 0}]
  utl::info FLW 723 "$cell $layer: lanes of $count supply pin shapes cut out, $rects obstruction rectangles left"
}

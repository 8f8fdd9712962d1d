# TRUNK DIODE LINKS
# A trunk sink's diode protects its gate only if they share a piece of wiring below the layer
# that is over the rule. The trunk stage routes each trunk on Metal4 and Metal5 with a via
# stack to every pin, so a sink's stack and its diode's stack beside it can meet on Metal5
# alone, and the sink's Metal4 run then has no diode while Metal4 is made. For each gate over
# the rule on a trunk net, a Metal3 segment with the trunk rule joins its stack to the stack
# of a diode of the same net in the same row, so that both share every layer from Metal3 up.
# The landing nearest a pin, within 2 um of it.
proc nearest_landing {landings x y unit} {
  set best {}
  set distance [expr {2.0 * $unit}]
  foreach point $landings {
    lassign $point px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d <= $distance} {
      set distance $d
      set best $point
    }
  }
  return $best
}

proc trunk_diode_links {violations max_length} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$block getDbUnitsPerMicron]
  set metal3 [$tech findLayer Metal3]
  set codes {0 PATH 1 JUNCTION 2 SHORT 3 VWIRE 4 POINT 5 POINT_EXT 6 VIA 7 TECH_VIA 8 RECT 9 ITERM 10 BTERM 11 RULE 12 END_DECODE}
  set links {}
  foreach {name pin} $violations {
    set net [$block findNet $name]
    set gate [$block findITerm $pin]
    if {$net eq "NULL" || $gate eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    # Metal3 landings of the net's via stacks (a Metal3 point with a Via3 up).
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    set landings {}
    while {1} {
      set code [dict get $codes [$decoder next]]
      if {$code eq "END_DECODE"} {
        break
      }
      switch -- $code {
        PATH - JUNCTION - SHORT - VWIRE {
          set layer [[$decoder getLayer] getName]
          set last {}
        }
        POINT {
          set last [lrange [$decoder getPoint] 0 1]
        }
        POINT_EXT {
          set last [lrange [$decoder getPoint_ext] 0 1]
        }
        TECH_VIA - VIA {
          set via [expr {$code eq "TECH_VIA" ? [[$decoder getTechVia] getName] : [[$decoder getVia] getName]}]
          if {$layer eq "Metal3" && [string match Via3* $via] && [llength $last] == 2} {
            lappend landings $last
          }
        }
      }
    }
    lassign [$gate getAvgXY] found gx gy
    set from [nearest_landing $landings $gx $gy $unit]
    if {$from eq ""} {
      continue
    }
    set rule [$net getNonDefaultRule]
    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $metal3]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match *antenna* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found dx dy
      set to [nearest_landing $landings $dx $dy $unit]
      if {$to eq "" || [lindex $to 1] != [lindex $from 1]} {
        continue
      }
      if {abs([lindex $to 0] - [lindex $from 0]) > $max_length * $unit} {
        continue
      }
      set encoder [odb::dbWireEncoder]
      $encoder append $wire
      if {$layer_rule ne "NULL"} {
        $encoder newPath $metal3 ROUTED $layer_rule
      } else {
        $encoder newPath $metal3 ROUTED
      }
      $encoder addPoint {*}$from
      $encoder addPoint {*}$to
      $encoder end
      lappend links [list $name $pin [$inst getName] {*}$from {*}$to]
      break
    }
  }
  return $links
}

# Router markers in a box, by the detailed router's checker.
proc box_markers {box report} {
  file delete -force $report
  ::drt::check_drc -box $box -output_file $report
  if {![file exists $report]} {
    utl::error FLW 850 "the router's checker wrote no report for $box"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  return [llength [regexp -all -inline -line {^\s*violation type:} $text]]
}

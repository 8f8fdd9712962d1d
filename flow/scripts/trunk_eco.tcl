source $::env(SCRIPTS_DIR)/load.tcl

source [file join $::env(FLOW_SCRIPTS) eco_procs.tcl]
source [file join $::env(FLOW_SCRIPTS) trunk_widen.tcl]
source [file join $::env(FLOW_SCRIPTS) trunk_links.tcl]

# Signal nets other than the trunks whose wires come within reach of a box, from their
# special-wire copies. Boxes are binned on a coarse grid, so each shape is tested against
# the boxes of its own bins only.
proc nets_near_boxes {nets boxes reach} {
  set bin 20000
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {($x1 - $reach) / $bin}]} {$i <= ($x2 + $reach) / $bin} {incr i} {
      for {set j [expr {($y1 - $reach) / $bin}]} {$j <= ($y2 + $reach) / $bin} {incr j} {
        lappend grid($i,$j) [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
          [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
      }
    }
  }
  set found {}
  foreach net $nets {
    set near 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set sx1 [$sbox xMin]
        set sy1 [$sbox yMin]
        set sx2 [$sbox xMax]
        set sy2 [$sbox yMax]
        for {set i [expr {$sx1 / $bin}]} {$i <= $sx2 / $bin && !$near} {incr i} {
          for {set j [expr {$sy1 / $bin}]} {$j <= $sy2 / $bin && !$near} {incr j} {
            if {![info exists grid($i,$j)]} {
              continue
            }
            foreach box $grid($i,$j) {
              lassign $box x1 y1 x2 y2
              if {$sx1 < $x2 && $x1 < $sx2 && $sy1 < $y2 && $y1 < $sy2} {
                set near 1
                break
              }
            }
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc route_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 830 "the detailed router wrote no violation report $report"
  }
  set stream [open $report]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $stream]]]
  close $stream
  return $count
}

# A held net gets a copy of its wire as special wires, which the detailed router keeps and
# routes around; the router drops the held net's own wire when it writes back, unless it is
# copied and put back (copy_wires, restore_wires). Only the trunks' wires are put back, so
# every other net leaves the trunks' routing with its special copy only, and the near step
# routes all of them again on their saved guides. Nets that kept their wires into that
# step, as special wires or as signal nets, stopped it (runs/trunk_layers.rst, item 9). A net
# to route again is special without any wiring while others are routed, and becomes a
# signal net without wires when its turn comes.
proc hold_net {net} {
  copy_to_special_wires $net
  $net setSpecial
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
}

proc set_aside {net} {
  $net destroySWires
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  $net clearGuides
}

# The router writes every net back when it ends and leaves held nets without their own
# wires, so the wires of the nets that keep theirs are copied before it and put back after.
proc copy_wires {nets} {
  set copies {}
  foreach net $nets {
    set copy [odb::dbWire_create [ord::get_db_block]]
    $copy append [$net getWire]
    lappend copies $net $copy
  }
  return $copies
}

proc restore_wires {copies} {
  foreach {net copy} $copies {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
}

# WIDTH
# The router reaches a block's clock pin on the trunk layer at the default width over its
# last micron or two, since the block's obstruction leaves no room for the rule's spacing.
# That stub is moved onto the pin, which is as wide as the rule, and gets the rule's width.
proc widen_trunks {trunks} {
  set widened {}
  foreach net $trunks {
    if {[widen_trunk_paths $net] > 0} {
      lappend widened [$net getName]
    }
  }
  utl::info FLW 841 "[llength $widened] trunk nets widened to the rule: [lrange $widened 0 9]"
}

proc release_net {net} {
  $net destroySWires
  $net clearSpecial
}

proc route_alone {label layers} {
  set report [file join $::env(REPORTS_DIR) trunk_${label}_drc.rpt]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(TRUNK_LAYERS)
  # The near step routes every net other than the trunks again (see hold_net) on the guides
  # that the level's own global routing gave them, saved before the trunks step cleared
  # them. On fresh guides from a global routing of the whole level, the top's closest aged
  # path lost 0.17 ns and five nets broke the slew limit; on the saved guides it kept its
  # slack (runs/trunk_layers.rst, item 11).
  if {$label eq "near"} {
    read_guides [file join $::env(RESULTS_DIR) trunk_source.guide]
  } else {
    global_route -allow_congestion -congestion_report_file \
      [file join $::env(REPORTS_DIR) trunk_${label}_congestion.rpt]
  }
  set_routing_layers -signal $layers
  set args [list -output_drc $report -verbose 1 -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)]
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  detailed_route {*}$args
  set markers [route_markers $report]
  utl::info FLW 831 "$label: $markers router violations"
  return $markers
}

# DESIGN
# The stage runs in sessions, one for each routing step, because the detailed router keeps
# the pin access of its first run for later runs in the same session. Which nets are held,
# set aside or routed is kept in the database between them.
set ::eco_times {}
set phase $::env(TRUNK_PHASE)
timed load {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(TRUNK_SOURCE)
}
set block [ord::get_db_block]
source $::env(GRADE_TCL)
source [file join $::env(FLOW_SCRIPTS) route_adjust.tcl]
source [file join $::env(FLOW_SCRIPTS) corner_rc.tcl]
set trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend trunks $net
  }
}
set near_list [file join $::env(REPORTS_DIR) trunk_near_nets.txt]

if {$phase eq "trunks"} {
  remove_fillers
  timed extract_before {
    read_kit_parasitics $::env(TRUNK_SOURCE) trunk_before
  }
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  report_corners trunk_before

  # PORTS
  # A clock port moves to the vertical trunk layer at the same place, so that the next level
  # reaches it on its own trunk.
  foreach name $::env(TRUNK_PORTS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 836 "no port $name to move to the trunk layer"
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      utl::error FLW 837 "port $name has more than one pin shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set half [expr {[ord::microns_to_dbu [lindex $::grade_trunk_width 1]] / 2}]
    lassign [list [$box yMin] [$box yMax] [[$box getTechLayer] getName]] bottom top old_layer
    odb::dbBPin_destroy [lindex $pins 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer [lindex $::grade_trunk_layers 0]] \
      [expr {$centre - $half}] $bottom [expr {$centre + $half}] $top
    $pin setPlacementStatus FIRM
    utl::info FLW 838 "port $name moved from $old_layer to [lindex $::grade_trunk_layers 0]"
  }

  # NETS
  # Every routed signal net other than the trunks is held, except the nets near a trunk pin,
  # which are set aside and routed again after the trunks.
  set trunk_pins {}
  foreach net $trunks {
    lappend trunk_pins {*}[pin_boxes $net]
  }
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"
        && [$net getWire] ne "NULL"} {
      lappend others $net
    }
  }
  # Guides of every net as the level's global routing left them, for the near step.
  write_guides [file join $::env(RESULTS_DIR) trunk_source.guide]
  timed hold {
    foreach net $others {
      hold_net $net
    }
    set near [nets_near_boxes $others $trunk_pins [ord::microns_to_dbu $::env(TRUNK_PIN_REACH)]]
    foreach net $near {
      set_aside $net
    }
    foreach net $trunks {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
    }
  }
  set listing [open $near_list w]
  foreach net $near {
    puts $listing [$net getName]
  }
  close $listing
  utl::info FLW 832 "[llength $trunks] trunk nets, [llength $others] nets held,\
    [llength $near] of them within $::env(TRUNK_PIN_REACH) um of a trunk pin set aside"

  # TRUNKS
  # The router's layer limits hold for every signal net, and only the trunks are signal nets
  # now, so every trunk pin is reached by a via stack.
  timed route_trunks {
    set markers [route_alone trunks $::env(TRUNK_LAYERS)]
  }
  if {$markers > 0} {
    utl::error FLW 839 "the trunks alone left $markers router violations (trunk_trunks_drc.rpt)"
  }
  # The stubs onto block pins get the rule's width here, so that the nets routed next keep
  # their spacing from the final shapes.
  widen_trunks $trunks
  write_db $::env(TRUNK_RESULT)
}

if {$phase eq "near"} {
  # The trunks are held in turn, and every other net is a signal net again, with its saved
  # guides, so that the router can route the nets set aside and move any other net out of
  # their way, while the held trunks stay as they are.
  # The router writes every net back when it ends, and leaves held nets without their own
  # wires, so the trunks' wires are copied first and put back after it.
  set copies [copy_wires $trunks]
  foreach net $trunks {
    hold_net $net
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
      release_net $net
    }
  }
  timed route_near {
    set markers [route_alone near $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
  }
  restore_wires $copies
  write_db $::env(TRUNK_RESULT)
}

if {$phase eq "slew"} {
  # SLEW
  # A net that the rerouting took on a long detour can break the slew limit. Each one is
  # routed again alone on the full range, every other net kept as it is, so that the global
  # router gives it the short way past the held trunks.
  timed extract_slew {
    read_kit_parasitics $::env(TRUNK_SOURCE) trunk_slew
  }
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set names {}
  foreach corner $::env(CORNERS) {
    set report [file join $::env(REPORTS_DIR) trunk_slew_$corner.rpt]
    report_check_types -scenes $corner -max_slew -violators > $report
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[string match *VIOLATED* $line]} {
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
          continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"
            && [lsearch -exact $names [$net getName]] < 0} {
          lappend names [$net getName]
        }
      }
    }
    close $stream
  }
  set markers 0
  if {[llength $names] > 0} {
    utl::info FLW 845 "[llength $names] nets over the slew limit routed again: [lrange $names 0 19]"
    set copies [copy_wires $trunks]
    set rerouted {}
    foreach name $names {
      set net [$block findNet $name]
      odb::dbWire_destroy [$net getWire]
      dict set rerouted $net 1
      grt::add_net_to_route $net
    }
    timed route_slew {
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(TRUNK_LAYERS)
      global_route -allow_congestion
      foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $rerouted $net]} {
          $net clearGuides
        }
      }
      set report [file join $::env(REPORTS_DIR) trunk_antenna_slew_drc.rpt]
      set args [list -output_drc $report -verbose 1 -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)]
      append_env_var args OR_SEED -or_seed 1
      append_env_var args OR_K -or_k 1
      detailed_route {*}$args
      set markers [route_markers $report]
    }
    restore_wires $copies
  }
  set status [open [file join $::env(REPORTS_DIR) trunk_antenna_slew_markers.txt] w]
  puts $status $markers
  close $status
  write_db $::env(TRUNK_RESULT)
}

if {$phase eq "antenna"} {
  # ANTENNAS
  # A net that the new wiring takes over the antenna rule is routed again in a session of
  # its own, every other net kept as it is: its guides go, so the router can't rip it up.
  # Below the trunks the driver joins each gate before the upper layers are made. A net
  # still over the rule gets its long runs on the upper layers in the next round.
  set label $::env(TRUNK_ANTENNA_ROUND)
  set antenna_report [file join $::env(REPORTS_DIR) trunk_antennas_$label.log]
  check_antennas -report_file $antenna_report
  set names {}
  foreach {name pin} [antenna_violations $antenna_report] {
    set net [$block findNet $name]
    if {[lsearch -exact $names $name] < 0 && $net ne "NULL" && ![$net isSpecial]} {
      lappend names $name
    }
  }
  set markers 0
  if {[llength $names] > 0} {
    utl::info FLW 842 "antenna round $label: [llength $names] nets routed again on\
      $::env(TRUNK_ANTENNA_LAYERS)"
    set copies [copy_wires $trunks]
    set rerouted {}
    foreach name $names {
      set net [$block findNet $name]
      odb::dbWire_destroy [$net getWire]
      dict set rerouted $net 1
    }
    # On a layer range, only these nets are routed globally. A round named diodes is the
    # last resort: each gate still over the rule gets a diode beside it, which the
    # metal-only check then reports. Layer jumps from the global router were tried instead,
    # and left port nets that the router could not connect (DRT-0206, or an open pin).
    timed antennas_$label {
      if {$::env(TRUNK_ANTENNA_LAYERS) eq "diodes"} {
        set placed {}
        foreach inst [$block getInsts] {
          if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
          }
        }
        set master [[ord::get_db] findMaster $::env(TRUNK_DIODE)]
        set diodes {}
        set done {}
        foreach {name pin} [antenna_violations $antenna_report] {
          if {[dict exists $done $pin]} {
            continue
          }
          dict set done $pin 1
          set iterm [$block findITerm $pin]
          if {$iterm eq "NULL"} {
            utl::error FLW 844 "antenna violation on $pin, which the database does not hold"
          }
          set inst [odb::dbInst_create $block $master trunk_antenna_diode_[llength $diodes]]
          [$inst findITerm A] connect [$block findNet $name]
          set box [$iterm getBBox]
          $inst setLocation [$box xMin] [$box yMin]
          $inst setPlacementStatus PLACED
          lappend diodes "[$inst getName] at $pin"
        }
        detailed_placement
        foreach inst $placed {
          $inst setPlacementStatus PLACED
        }
        utl::warn FLW 843 "[llength $diodes] antenna diodes added, so the stage is no longer\
          metal-only: $diodes"
        dict for {net found} $rerouted {
          grt::add_net_to_route $net
        }
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
          -clock $::env(TRUNK_LAYERS)
        global_route -allow_congestion
      } else {
        dict for {net found} $rerouted {
          grt::add_net_to_route $net
        }
        set_routing_layers -signal $::env(TRUNK_ANTENNA_LAYERS) -clock $::env(TRUNK_LAYERS)
        global_route -allow_congestion
      }
      foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $rerouted $net]} {
          $net clearGuides
        }
      }
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(TRUNK_LAYERS)
      set report [file join $::env(REPORTS_DIR) trunk_antenna_${label}_drc.rpt]
      set args [list -output_drc $report -verbose 1 -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)]
      append_env_var args OR_SEED -or_seed 1
      append_env_var args OR_K -or_k 1
      detailed_route {*}$args
      set markers [route_markers $report]
    }
    restore_wires $copies
  }
  set status [open [file join $::env(REPORTS_DIR) trunk_antenna_${label}_markers.txt] w]
  puts $status $markers
  close $status
  write_db $::env(TRUNK_RESULT)
}

if {$phase eq "finish"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      release_net $net
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(TRUNK_LAYERS)

  # WIDTH
  # Done after the trunks' own routing already; any stub that a later step left at the
  # default width is widened here.
  widen_trunks $trunks

  # DIODE LINKS
  # The trunks are held through the antenna rounds, so a trunk gate over the rule shows only
  # now. One whose diode's stack meets its own on Metal5 alone gets a Metal3 link to it
  # (trunk_links.tcl). The router's checker reads each link's box before and after, and any
  # new marker fails the stage.
  set link_report [file join $::env(REPORTS_DIR) trunk_antennas_links.log]
  check_antennas -report_file $link_report
  set trunk_violations {}
  foreach {name pin} [antenna_violations $link_report] {
    if {[lsearch -exact $trunks [$block findNet $name]] >= 0} {
      lappend trunk_violations $name $pin
    }
  }
  set link_markers 0
  if {[llength $trunk_violations] > 0} {
    set unit [$block getDbUnitsPerMicron]
    set boxes {}
    foreach {name pin} $trunk_violations {
      lassign [[$block findITerm $pin] getAvgXY] found x y
      lappend boxes [list [expr {$x - 15 * $unit}] [expr {$y - 5 * $unit}] \
        [expr {$x + 15 * $unit}] [expr {$y + 5 * $unit}]]
    }
    set before {}
    foreach box $boxes {
      lappend before [box_markers $box [file join $::env(REPORTS_DIR) trunk_links_before_drc.rpt]]
    }
    set links [trunk_diode_links $trunk_violations 10]
    utl::info FLW 848 "[expr {[llength $trunk_violations] / 2}] trunk gates over the antenna rule,\
      [llength $links] diode links on Metal3: $links"
    foreach box $boxes count $before {
      set after [box_markers $box [file join $::env(REPORTS_DIR) trunk_links_after_drc.rpt]]
      if {$after > $count} {
        incr link_markers [expr {$after - $count}]
      }
    }
    if {$link_markers > 0} {
      utl::error FLW 849 "the diode links added $link_markers router markers\
        (trunk_links_after_drc.rpt)"
    }
  }

  # ROUTING CHECKS
  set near_markers [route_markers [file join $::env(REPORTS_DIR) trunk_near_drc.rpt]]
  foreach file [glob -nocomplain [file join $::env(REPORTS_DIR) trunk_antenna_*_markers.txt]] {
    set stream [open $file]
    incr near_markers [string trim [read $stream]]
    close $stream
  }
  set antenna_report [file join $::env(REPORTS_DIR) trunk_antennas.log]
  timed trace_nets {
    set open_nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set missing [net_open_pins $net]
      if {$missing > 0} {
        lappend open_nets "[$net getName] $missing"
      }
    }
  }
  set listing [open $::env(REPORTS_DIR)/trunk_open_nets.txt w]
  puts $listing [join $open_nets \n]
  close $listing
  check_antennas -report_file $antenna_report
  set antennas [antenna_violations $antenna_report]
  utl::info FLW 834 "router violations $near_markers, open nets [llength $open_nets],\
    antenna pins [expr {[llength $antennas] / 2}]"
  if {$near_markers > 0 || [llength $open_nets] > 0 || [llength $antennas] > 0} {
    utl::error FLW 835 "the trunk stage left $near_markers router violations,\
      [llength $open_nets] open nets and [expr {[llength $antennas] / 2}] antenna pins\
      (trunk_near_drc.rpt, trunk_antenna_*_drc.rpt, trunk_open_nets.txt, trunk_antennas.log)"
  }

  # FILL AND SUPPLIES
  timed fill {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

  # FRESH EXTRACTION
  timed extract_after {
    read_kit_parasitics $::env(RESULTS_DIR)/6_1_fill.odb trunk_after
  }
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  report_corners trunk_after
}

foreach {step seconds} $::eco_times {
  puts [format "%-18s %8.1f s" $step $seconds]
}

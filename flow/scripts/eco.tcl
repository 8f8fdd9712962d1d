source $::env(SCRIPTS_DIR)/load.tcl

source [file join $::env(FLOW_SCRIPTS) eco_procs.tcl]

# DESIGN
# 5_route.odb is the routed block with its fillers, and 6_1_fill.odb is a plain copy of it
# because the platform runs no density fill.
set ::eco_times {}
timed load {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_SOURCE)
  remove_fillers
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ROUTING SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(TRUNK_LAYERS)
source [file join $::env(FLOW_SCRIPTS) route_adjust.tcl]
source [file join $::env(FLOW_SCRIPTS) corner_rc.tcl]

# PARASITICS AND CONSTRAINTS
# The SDC is read after the SPEF, because its port budgets count from the mean clock arrival.
timed extract_before {
  read_kit_parasitics $::env(ECO_SOURCE) before
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
report_corners before

# CLOCK TREE
# Clock nets are dont_touch and the other sizes of every register are dont_use, so that no
# clock pin moves and no clock wire needs rerouting. The resizer leaves clock drivers alone,
# and a clock net among the touched nets below stops the stage. Slew on a register's output
# is repaired with a buffer instead. Clock cells themselves can't be dont_touch, because the
# resizer then refuses to buffer any data net into a clock gate (RSZ-3006).
set held_nets {}
foreach net [sta::find_all_clk_nets] {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set registers [get_lib_cells -quiet {*/sg13g2_df* */sg13g2_sdf* */sg13g2_dl* */sg13g2_sdl*}]
set_dont_use $registers
utl::info FLW 816 "[llength $held_nets] clock nets held, [llength $registers] register cells barred"

# SNAPSHOT
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# REPAIR
# Every net keeps its extracted parasitics until the resizer edits it, and is then estimated
# from incremental global routes.
timed grt_start {
  global_route -start_incremental -allow_congestion
}

# SLEW AND CAPACITANCE REPAIR
# repair_design buffered every net near the limit here and put a sg13g2_buf_1 behind a buf_16
# on the worst path, which cost the aged corner 0.9 ns. It also split the enables of the
# clock gates for Liberty's fanout limit of 8, which sign-off does not judge, with buffers
# that reached 1.4 ns once routed. Each net over the limit less a margin therefore gets one
# move a round instead: its driver goes up one drive step, or a sg13g2_buf_8 beside a
# driver that can't (a register, a macro, a largest size) takes over the net. A driver is
# buffered once, because its own net keeps the extracted load until the final extraction.
source $::env(GRADE_TCL)
set slew_margin 10
set_max_transition [expr {$grade_max_transition * (1 - $slew_margin / 100.0)}] [current_design]
set net_buffer sg13g2_buf_8
set violators [file join $::env(OBJECTS_DIR) eco_slew.rpt]
set buffered {}
timed repair_slew {
  for {set round 0} {$round < 4} {incr round} {
    set nets {}
    foreach corner $::env(CORNERS) {
      report_check_types -scenes $corner -max_slew -max_capacitance -violators > $violators
      set source [open $violators]
      foreach line [split [read $source] \n] {
        if {![string match *VIOLATED* $line]} {
          continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
          dict set nets [get_full_name $net] 1
        }
      }
      close $source
    }
    set upsized 0
    set inserted 0
    foreach name [dict keys $nets] {
      set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set larger {}
      if {![regexp {^sg13g2_s?(df|dl)} $master] && [regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base size]} {
        foreach candidate [get_lib_cells -quiet */${base}_*] {
          set candidate_name [get_name $candidate]
          set barred 0
          foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate_name]} {
              set barred 1
            }
          }
          if {!$barred && [regexp "^${base}_(\[0-9\]+)\$" $candidate_name -> other] && $other > $size} {
            lappend larger $other
          }
        }
      }
      if {[llength $larger] > 0} {
        replace_cell [get_full_name $cell] ${base}_[lindex [lsort -integer -unique $larger] 0]
        incr upsized
      } elseif {![dict exists $buffered [get_full_name $cell]]} {
        # The buffer goes to the driver's pin. At a partition's output, the middle of the
        # block put it far from the pin and left 1.09 ns on the wire to it (closing run).
        set db_pin [sta::sta_to_db_pin $driver]
        if {$db_pin ne "NULL" && $db_pin ne ""} {
          lassign [$db_pin getAvgXY] found pin_x pin_y
        } else {
          set bounds [[sta::sta_to_db_inst $cell] getBBox]
          set pin_x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
          set pin_y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
        }
        set x [ord::dbu_to_microns $pin_x]
        set y [ord::dbu_to_microns $pin_y]
        # Without a name of its own the new buffer stops the session (signal 11 in makeNewName).
        insert_buffer -buffer_cell $net_buffer -net $name -location [list $x $y] \
          -buffer_name eco_slew_buffer_[dict size $buffered] -net_name eco_slew_net_[dict size $buffered]
        dict set buffered [get_full_name $cell] 1
        incr inserted
      }
    }
    utl::info FLW 814 "slew round $round: [dict size $nets] nets over the limit, $upsized drivers\
      upsized, $inserted buffers inserted"
    if {$upsized + $inserted == 0} {
      break
    }
  }
}
set_max_transition $grade_max_transition [current_design]

# SETUP UPSIZING
# The resizer estimates every net it edits from global routes, and read the top's closest
# aged path 0.17 ns better than the extraction after it, so it stopped short. Each
# combinational cell on a path under ECO_UPSIZE_SLACK at any corner therefore first gets the
# next drive strength, judged on the extracted wires (on the top, 19 cells took aged setup
# from -0.023 to +0.189 ns before rerouting).
proc next_size {master} {
  if {[regexp {^sg13g2_s?(df|dl)|^sg13g2_s?lgcp|^sg13g2_antenna} $master]
      || ![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  set larger {}
  foreach candidate [get_lib_cells -quiet */${base}_*] {
    set candidate_name [get_name $candidate]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate_name]} {
        set barred 1
      }
    }
    if {!$barred && [regexp "^${base}_(\[0-9\]+)\$" $candidate_name -> other] && $other > $size} {
      lappend larger $other
    }
  }
  if {[llength $larger] == 0} {
    return ""
  }
  return ${base}_[lindex [lsort -integer -unique $larger] 0]
}

set upsize {}
foreach corner $::env(CORNERS) {
  foreach path_end [find_timing_paths -scenes $corner -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::env(ECO_UPSIZE_SLACK)] {
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      set slash [string last / $pin_name]
      if {$slash < 0} {
        continue
      }
      set cell [get_cells -quiet [string range $pin_name 0 [expr {$slash - 1}]]]
      if {[llength $cell] != 1} {
        continue
      }
      set held 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net ne "" && [[sta::sta_to_db_net $net] isDoNotTouch]} {
          set held 1
        }
      }
      set larger [next_size [get_property $cell ref_name]]
      if {!$held && $larger ne ""} {
        dict set upsize [get_full_name $cell] $larger
      }
    }
  }
}
dict for {name master} $upsize {
  replace_cell $name $master
}
utl::info FLW 817 "[dict size $upsize] cells on paths under $::env(ECO_UPSIZE_SLACK) ns upsized"
report_corners upsized

# Nets the resizer edits are estimated from global routes until the final extraction, which
# read 0.09 ns less setup slack on them than the estimate in the partition's first round.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
# The resizer can stop where an incremental global route reaches only some of a net's pins
# (RSZ-0074, in the top's second round of 1.1 and of 1.2). The moves it made until then are
# kept, and hold repair, routing and the fresh extraction follow as usual.
timed repair_setup {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -verbose} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    utl::warn FLW 828 "setup repair stopped, its moves so far kept: $message"
  }
}
set hold_margin 0.05
timed repair_hold {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# LEGALIZE
# Only new and resized cells may move, so every unchanged cell is locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
timed legalize {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net is rerouted when a cell on it is new, resized or moved, or when its pins changed.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    dict set changed_insts $name 1
    continue
  }
  lassign [dict get $placed $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] \
        || $orient ne [$inst getOrient]} {
    dict set changed_insts $name 1
  }
}
set rerouted {}
set held_touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched 0
  set pins {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    lappend pins $name/[[$iterm getMTerm] getName]
    if {[dict exists $changed_insts $name]} {
      set touched 1
    }
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    set touched 1
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
    if {[$net isDoNotTouch]} {
      lappend held_touched $name
    }
  }
}
set listing [open $::env(REPORTS_DIR)/eco_rerouted_nets.txt w]
puts $listing [join $rerouted \n]
close $listing
utl::info FLW 812 "[dict size $changed_insts] cells new, resized or moved, [llength $rerouted] nets to reroute"
if {[llength $held_touched] > 0} {
  utl::error FLW 817 "clock nets changed by the ECO: [lrange $held_touched 0 9]"
}

# ROUTE
timed grt_end {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}

# The detailed router rips up and reroutes every net with a non-default rule that it reads
# back from a routed block, and left 87 trunk nets open with Metal4 and Metal5 stubs in the
# first ECO. Without the rule it still moves them, and its new neighbours then short to the
# original trunk. No trunk net changes here, so while the router runs each one is made
# special, with its wires copied into special wires that the router keeps and routes around.
# Their global-route guides go, or the router stops on them (DRT-0218).
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    copy_to_special_wires $net
    $net setSpecial
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    lappend trunk_nets $net $copy
  }
}
utl::info FLW 819 "[expr {[llength $trunk_nets] / 2}] trunk nets held as special wires"
set route_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $route_drc -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
timed detailed_route {
  detailed_route {*}$route_args
}

# ANTENNAS
# Rerouted long nets can break the antenna rule again, so repair and route until clean.
set rounds 0
timed antennas {
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}

# ANTENNA BUFFERS
# A diode that the router joins to the net only through Metal4 does not count for the gate's
# Metal3 island, and three rounds left net11817 (830 um from a buf_16 into a bank clock
# gate's GATE) at a ratio of 536 against 200 in the partition. Each pin still in violation
# gets a sg13g2_buf_8 beside it, whose larger input takes over the long wire (0.73 against
# 0.18 um2 of gate), and the changed nets are routed again.
set antenna_report $::env(REPORTS_DIR)/eco_antennas.log
check_antennas -report_file $antenna_report
set violations [antenna_violations $antenna_report]
if {[llength $violations] > 0} {
  timed antenna_buffers {
    global_route -start_incremental -allow_congestion
    set fixed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
      }
    }
    set antenna_nets {}
    foreach {net_name pin_name} $violations {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        utl::error FLW 820 "antenna violation on $pin_name, which the database does not hold"
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set index [llength $antenna_nets]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$iterm getName]] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name eco_antenna_buffer_$index -net_name eco_antenna_net_$index
      # insert_buffer appends a number to the net name, so the new net is found by its pin.
      lappend antenna_nets [$block findNet $net_name] [$iterm getNet]
    }
    detailed_placement
    foreach inst $fixed {
      $inst setPlacementStatus PLACED
    }
    # No check_placement here: it counts every cell under the held trunk wires as blocked.
    # The fill step checks the placement once the trunks are signal nets again.
    foreach net $antenna_nets {
      if {$net eq "NULL"} {
        utl::error FLW 824 "a net of the antenna buffers is missing from the database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
  }
  utl::info FLW 821 "[expr {[llength $violations] / 2}] antenna pins buffered"
  check_antennas -report_file $antenna_report
  set violations [antenna_violations $antenna_report]
  if {[llength $violations] > 0} {
    utl::error FLW 822 "antenna violations left on [lrange $violations 0 9] ($antenna_report)"
  }
}
foreach {net copy} $trunk_nets {
  $net destroySWires
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [odb::dbWire_create $net] append $copy
  odb::dbWire_destroy $copy
}

# ROUTING CHECKS
# The router reports no opens, so every signal net is traced from its wires to its pins.
if {![file exists $route_drc]} {
  utl::error FLW 818 "the detailed router wrote no violation report"
}
set stream [open $route_drc]
set report_text [read $stream]
close $stream
set markers [llength [regexp -all -inline -line {^\s*violation type:} $report_text]]

# The router judges the held trunks by their special-wire copies, so any marker it leaves is
# checked again on the restored wires over the markers' area. The partition's ECO in the
# release 1.2 run left one between a trunk and _11784_, a net that it did not touch, and the
# routed database before the ECO is clean there.
if {$markers > 0} {
  set unit [$block getDbUnitsPerMicron]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report_text]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach {match bx0 by0 bx1 by1} $boxes {
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  set marker_check $::env(REPORTS_DIR)/eco_marker_check.rpt
  file delete -force $marker_check
  ::drt::check_drc -box [list [expr {int(($x0 - 5) * $unit)}] [expr {int(($y0 - 5) * $unit)}] \
    [expr {int(($x1 + 5) * $unit)}] [expr {int(($y1 + 5) * $unit)}]] -output_file $marker_check
  if {![file exists $marker_check]} {
    utl::error FLW 827 "the check of the router's markers wrote no report"
  }
  set stream [open $marker_check]
  set check_text [read $stream]
  close $stream
  set confirmed [llength [regexp -all -inline -line {^\s*violation type:} $check_text]]

  # A marker against a trunk is left to the trunk stage, which routes every trunk again
  # around the other nets and fails on any marker it leaves. In the release 1.2 run the
  # router moved _11784_ beside a trunk wire whose copy it had read narrower than the wire.
  set to_trunk_stage 0
  foreach line [split $check_text \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    set trunk 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        set trunk 1
      }
    }
    incr to_trunk_stage $trunk
  }
  utl::info FLW 827 "$markers router markers, $confirmed of them on the restored wires,\
    $to_trunk_stage against a trunk and left to the trunk stage"
  set markers [expr {$confirmed - $to_trunk_stage}]
}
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
set listing [open $::env(REPORTS_DIR)/eco_open_nets.txt w]
puts $listing [join $open_nets \n]
close $listing
utl::info FLW 815 "router violations $markers, open nets [llength $open_nets]"
if {$markers > 0 || [llength $open_nets] > 0 || ![design_is_routed]} {
  utl::error FLW 813 "the ECO left $markers router violations and [llength $open_nets] open nets\
    (eco_route_drc.rpt, eco_open_nets.txt)"
}

# FILL AND SUPPLIES
timed fill {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# RESULT
foreach net $held_nets {
  $net setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# FRESH EXTRACTION
timed extract_after {
  read_kit_parasitics $::env(RESULTS_DIR)/6_1_fill.odb after
}
report_corners after
report_design_area

# A second round starts from this result when the fresh extraction still shows a miss.
set status [open $::env(RESULTS_DIR)/eco_status.txt w]
puts $status [expr {$::eco_violations ? "violations" : "clean"}]
close $status

foreach {step seconds} $::eco_times {
  puts [format "%-18s %8.1f s" $step $seconds]
}

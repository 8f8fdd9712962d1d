source $::env(SCRIPTS_DIR)/load.tcl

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

proc report_corners {label} {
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
    utl::info FLW 811 [format "%-6s %-5s setup %7.3f hold %7.3f ns, slew %d (worst %s), cap %d, fanout %d" \
      $label $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
      [dict get $counts slew] [expr {$worst_slew eq "" ? "-" : $worst_slew}] \
      [dict get $counts capacitance] [dict get $counts fanout]]
  }
}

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

# SNAPSHOT
set block [ord::get_db_block]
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
# Every net keeps its extracted parasitics until the resizer edits it. On a routed block the
# resizer then drops the net's wires and estimates it from incremental global routes.
timed grt_start {
  global_route -start_incremental -allow_congestion
}

# SLEW REPAIR
# repair_design buffered every net near the limit here and put a sg13g2_buf_1 behind a
# buf_16 on the worst path, which cost the aged corner 0.9 ns. Only the drivers of nets over
# the limit less a margin are upsized instead, one drive step a round, so every net keeps
# its extracted wiring.
source $::env(GRADE_TCL)
set slew_margin 0.1
set_max_transition [expr {$grade_max_transition * (1 - $slew_margin)}] [current_design]
set violators [file join $::env(OBJECTS_DIR) eco_slew.rpt]
timed repair_slew {
  for {set round 0} {$round < 4} {incr round} {
    set drivers {}
    foreach corner $::env(CORNERS) {
      report_check_types -scenes $corner -max_slew -violators > $violators
      set source [open $violators]
      foreach line [split [read $source] \n] {
        if {![string match *VIOLATED* $line]} {
          continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
          continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] == 1} {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
      close $source
    }
    set upsized 0
    foreach name [dict keys $drivers] {
      set cell [get_property [get_cells $name] ref_name]
      if {![regexp {^(.*)_([0-9]+)$} $cell -> base size]} {
        continue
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
      if {[llength $larger] > 0} {
        replace_cell $name ${base}_[lindex [lsort -integer -unique $larger] 0]
        incr upsized
      }
    }
    utl::info FLW 814 "slew round $round: [dict size $drivers] drivers over the limit, $upsized upsized"
    if {$upsized == 0} {
      break
    }
  }
}
set_max_transition $grade_max_transition [current_design]

set setup_margin 0.05
timed repair_setup {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
# Rerouting the clock leaves of upsized flops moved launch clocks by up to 0.05 ns, so hold
# is repaired with room for it.
set hold_margin 0.08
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
# The resizer already drops the wires of nets it edits on a routed block, so most have none.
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
  }
}
set listing [open $::env(REPORTS_DIR)/eco_rerouted_nets.txt w]
puts $listing [join $rerouted \n]
close $listing
utl::info FLW 812 "[dict size $changed_insts] cells new, resized or moved, [llength $rerouted] nets to reroute"

# ROUTE
timed grt_end {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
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
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 813 "the ECO left unrouted nets"
}

# FILL AND SUPPLIES
timed fill {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# RESULT
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# FRESH EXTRACTION
timed extract_after {
  read_kit_parasitics $::env(RESULTS_DIR)/6_1_fill.odb after
}
report_corners after
report_design_area

foreach {step seconds} $::eco_times {
  puts [format "%-18s %8.1f s" $step $seconds]
}

set cell $::env(READBACK_CELL)
set stage $::env(READBACK_STAGE)
set problems {}

proc fail {what reason} {
  lappend ::problems "$what: $reason"
  puts "READBACK PROBLEM $::cell $what: $reason"
}

proc loaded {what detail} {
  puts "READBACK LOADED $::cell $what: $detail"
}

proc finish {label} {
  if {[llength $::problems]} {
    puts "READBACK FAIL $::cell $label: [llength $::problems] problems, first: [lindex $::problems 0]"
    exit 1
  }
  puts "READBACK PASS $::cell $label"
  exit 0
}

proc all_of {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc port_bits {liberty_cell} {
  set bits {}
  foreach port [all_of [$liberty_cell liberty_port_iterator]] {
    if {[sta::liberty_port_direction $port] in {power ground}} continue
    if {[$port is_bus] || [$port is_bundle]} {
      foreach member [all_of [$port member_iterator]] {
        lappend bits [get_name $member]
      }
    } else {
      lappend bits [$port bus_name]
    }
  }
  return [lsort $bits]
}

proc library_names {} {
  return [lmap library [all_of [sta::liberty_library_iterator]] { $library name }]
}

# Clock tree path values of a Liberty file as a dict of pin, timing type and table
proc tree_paths {lib} {
  set source [open $lib]
  set lines [split [read $source] \n]
  close $source
  set found {}
  set pin ""
  set kind ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set kind ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set kind [expr {$type in {min_clock_tree_path max_clock_tree_path} ? $type : ""}]
      if {$kind ne ""} {
        dict set found $pin $kind {}
      }
    } elseif {$kind ne "" && [regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} {
    } elseif {$kind ne "" && $table ne "" && [regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)} $line -> value]} {
      dict set found $pin $kind $table $value
      set table ""
    }
  }
  return $found
}

# Rectangles that share area, a shared edge alone left out
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# VIEWS
# The kit's LEFs first, then the level's abstract, whose signal pins must be exactly the
# ports of every Liberty view.
if {$stage eq "views"} {
  foreach lef [concat [list $::env(READBACK_TECH_LEF)] $::env(READBACK_CELL_LEFS)] {
    if {[catch {read_lef $lef} message]} {
      fail "kit LEF [file tail $lef]" $message
    } else {
      loaded "kit LEF [file tail $lef]" read
    }
  }
  set lef $::env(READBACK_LEF)
  set master NULL
  set pins {}
  set supply_names {}
  if {![file isfile $lef]} {
    fail "LEF [file tail $lef]" "missing file $lef"
  } elseif {[catch {read_lef $lef} message]} {
    fail "LEF [file tail $lef]" $message
  } else {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      fail "LEF [file tail $lef]" "no macro $cell"
    } else {
      set pins [lsort [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        $term getName
      }]]
      set supply_names [lmap term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        $term getName
      }]
      set supplies [llength $supply_names]
      set width [expr {[$master getWidth] / 1000.0}]
      set height [expr {[$master getHeight] / 1000.0}]
      if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0 || ![llength $pins] || !$supplies} {
        fail "LEF [file tail $lef]" "macro $cell is [$master getType] of $width x $height um\
          with [llength $pins] signal and $supplies supply pins"
      } else {
        loaded "LEF [file tail $lef]" "BLOCK $width x $height um, [llength $pins] signal pins, $supplies supply pins"
      }
    }
  }

  # SUPPLY PIN LANES
  # A supply pin shape counts as reachable when its lane, the shape stretched along its length
  # to both die edges and widened by its layer's spacing on both sides, shares no area with an
  # obstruction on that layer. An obstruction over the shape, abutting it or closer than the
  # spacing fails, and so does one that cuts the lane between the shape and a die edge.
  if {$master ne "NULL" && $cell in $::env(READBACK_SUPPLY_LANES)} {
    set shapes 0
    set blocked {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} continue
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            lappend blocked "[$term getName] shape without a layer"
            continue
          }
          incr shapes
          set space [$layer getSpacing]
          if {[$box getDX] >= [$box getDY]} {
            set lane [list 0 [expr {[$box yMin] - $space}] [$master getWidth] [expr {[$box yMax] + $space}]]
            set place "y = [expr {([$box yMin] + [$box yMax]) / 2000.0}]"
          } else {
            set lane [list [expr {[$box xMin] - $space}] 0 [expr {[$box xMax] + $space}] [$master getHeight]]
            set place "x = [expr {([$box xMin] + [$box xMax]) / 2000.0}]"
          }
          foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] ne $layer} continue
            set rect [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
            if {[overlaps $lane $rect]} {
              lappend blocked "[$term getName] [$layer getName] at $place under\
                ([join [lmap value $rect { expr {$value / 1000.0} }] {, }])"
              break
            }
          }
        }
      }
    }
    if {!$shapes} {
      fail "LEF [file tail $lef]" "no supply pin shape to check"
    } elseif {[llength $blocked]} {
      fail "LEF [file tail $lef]" "[llength $blocked] of $shapes supply pin shapes blocked by an obstruction on\
        their layer, first: [lrange $blocked 0 1]"
    } else {
      loaded "LEF [file tail $lef]" "all $shapes supply pin shapes free of obstruction on their layer, from\
        both die edges and by the layer spacing at their sides"
    }
  }

  foreach lib $::env(READBACK_LIBS) {
    set what "Liberty [file tail $lib]"
    set found_before [llength $problems]
    set before [library_names]
    if {![file isfile $lib]} {
      fail $what "missing file $lib"
      continue
    }
    if {[catch {read_liberty $lib} message]} {
      fail $what $message
      continue
    }
    set added [lmap name [library_names] { if {$name in $before} continue; set name }]
    if {[llength $added] != 1} {
      fail $what "read as [llength $added] new libraries"
      continue
    }
    set liberty_cell [[sta::find_liberty [lindex $added 0]] find_liberty_cell $cell]
    if {$liberty_cell eq "NULL" || $liberty_cell eq ""} {
      fail $what "library [lindex $added 0] has no cell $cell"
      continue
    }

    # The top's clock tree paths would end at the partitions' and SRAMs' clock pins, so its
    # view must carry none. Where a view carries them, the maximum must not lie below the minimum.
    set paths [tree_paths $lib]
    set tree_note "no clock tree paths"
    if {[dict size $paths] && $cell in $::env(READBACK_NO_TREE_PATHS)} {
      fail $what "clock tree paths on [dict keys $paths], which the view of $cell must not carry"
    } elseif {[dict size $paths]} {
      set notes {}
      dict for {pin kinds} $paths {
        foreach table {cell_rise cell_fall} {
          set values {}
          foreach kind {min_clock_tree_path max_clock_tree_path} {
            if {![dict exists $kinds $kind $table] || ![string is double -strict [dict get $kinds $kind $table]]} {
              fail $what "no single $table value for the $kind of $pin"
              continue
            }
            lappend values [dict get $kinds $kind $table]
          }
          if {[llength $values] != 2} continue
          lassign $values low high
          if {$high < $low} {
            fail $what "$pin $table max_clock_tree_path $high ns below its min_clock_tree_path $low ns"
          } else {
            lappend notes "$pin $table $low to $high"
          }
        }
      }
      set tree_note "clock tree paths [join $notes {, }] ns"
    }

    set bits [port_bits $liberty_cell]
    set only_lib [lmap bit $bits { if {$bit in $pins} continue; set bit }]
    set only_lef [lmap pin $pins { if {$pin in $bits} continue; set pin }]
    set supplies_as_signals [lmap bit $only_lib { if {$bit ni $supply_names} continue; set bit }]
    if {[llength $supplies_as_signals]} {
      fail $what "the LEF's supply pins $supplies_as_signals are signal ports in the view, with no pg_pin"
      set only_lib [lmap bit $only_lib { if {$bit in $supply_names} continue; set bit }]
    }
    if {[llength $only_lib] || [llength $only_lef]} {
      fail $what "[llength $only_lib] ports not in the LEF ([lrange $only_lib 0 4]),\
        [llength $only_lef] LEF pins not in the view ([lrange $only_lef 0 4])"
      continue
    }
    if {[llength $problems] > $found_before} continue
    loaded $what "library [lindex $added 0], cell $cell with [llength $bits] signal ports matching the LEF, $tree_note"
  }
  finish views
}

# TIMING
# One corner and one mode in a session. The netlist is linked against the kit's cells of the
# corner, the SRAM views and, at the top, the partition's own hand-off view.
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set label "$corner $mode"
foreach lib $::env(READBACK_LIBS) {
  if {![file isfile $lib]} {
    fail "Liberty [file tail $lib]" "missing file $lib"
  } elseif {[catch {read_liberty $lib} message]} {
    fail "Liberty [file tail $lib]" $message
  } else {
    loaded "Liberty [file tail $lib]" read
  }
}
set netlist $::env(READBACK_NETLIST)
if {[llength $problems]} {
  finish $label
}
if {[catch {read_verilog $netlist; link_design $cell} message]} {
  fail "netlist [file tail $netlist]" $message
  finish $label
}

set leaves 0
set unresolved {}
foreach instance [all_of [sta::leaf_instance_iterator]] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unresolved]} {
  fail "netlist [file tail $netlist]" "[llength $unresolved] of $leaves instances have no Liberty cell,\
    first: [lrange $unresolved 0 4]"
} else {
  loaded "netlist [file tail $netlist]" "$leaves instances linked"
}

# The SDC places port budgets against the registers' clock arrival, so the parasitics come first.
# A SPEF line that names an instance or net missing from the netlist is lost with its
# resistors, so every reader warning counts as a problem.
set spef $::env(READBACK_SPEF)
sta::redirect_string_begin
set status [catch {read_spef $spef} message]
set warnings [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {^Warning}]
if {$status} {
  fail "SPEF [file tail $spef]" $message
  finish $label
}
if {[llength $warnings]} {
  fail "SPEF [file tail $spef]" "[llength $warnings] reader warnings, first: [lrange $warnings 0 2]"
}
set sdc $::env(READBACK_SDC)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "SDC [file tail $sdc]" $message
  finish $label
}
if {![llength [all_clocks]]} {
  fail "SDC [file tail $sdc]" "no clock defined"
} else {
  loaded "SDC [file tail $sdc]" "clocks [lmap clock [all_clocks] { get_name $clock }]"
}

# ANNOTATION
# Both sections of the report must be found. A listed driver with no load (an unused SRAM
# output, a tree's dummy load) has no wire to annotate and is left out.
set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set sections {}
set listed 0
set missing {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count part]} {
    set section [expr {$part eq "" ? "unannotated" : "partial"}]
    lappend sections $section
    incr listed $count
    continue
  }
  # Under a partly annotated driver, its loads without parasitics follow two spaces in.
  if {$line eq "" || ($section eq "partial" && [regexp {^  \S+$} $line])} continue
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    fail "SPEF [file tail $spef]" "unexpected annotation report line '$line'"
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
    set pin [sta::get_port_pin $port]
  }
  if {$pin eq ""} {
    lappend missing "$name ($section, not found)"
    continue
  }
  set loads 0
  foreach other [all_of [$pin connected_pin_iterator]] {
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  if {$loads || $section eq "partial"} {
    lappend missing "$name ($section)"
  }
}
if {$sections ne {unannotated partial}} {
  fail "SPEF [file tail $spef]" "annotation report has sections '$sections', not the two expected"
} elseif {[llength $missing]} {
  fail "SPEF [file tail $spef]" "[llength $missing] loaded drivers without parasitics, first: [lrange $missing 0 4]"
} else {
  loaded "SPEF [file tail $spef]" "every loaded driver annotated ($listed unloaded drivers listed)"
}

# UNCONSTRAINED ENDPOINTS
set text [sta::redirect_string_begin; check_setup -verbose -unconstrained_endpoints; sta::redirect_string_end]
set unconstrained {}
set counted 0
set listing 0
foreach line [split $text \n] {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> counted]} {
    set listing 1
  } elseif {$listing && [regexp {^  (\S+)$} $line -> name]} {
    lappend unconstrained $name
  } else {
    fail "SDC [file tail $sdc]" "unexpected check_setup line '$line'"
  }
}
# check_setup also lists an endpoint whose only bound is a set_max_delay from an unclocked
# input (a reset pin), so such an endpoint is kept when a constrained path reaches it.
set bounded {}
set free {}
foreach name $unconstrained {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]]} {
    lappend bounded $name
  } else {
    lappend free $name
  }
}
if {$counted != [llength $unconstrained]} {
  fail "SDC [file tail $sdc]" "check_setup counted $counted unconstrained endpoints and listed [llength $unconstrained]"
} elseif {[llength $free]} {
  fail "SDC [file tail $sdc]" "[llength $free] unconstrained endpoints, first: [lrange $free 0 4]"
} else {
  loaded "SDC [file tail $sdc]" "no unconstrained endpoint\
    ([llength $bounded] bounded by path delay exceptions alone: [lrange $bounded 0 5])"
}
finish $label

# TRUNK SINK DIODES
# The trunk stage reroutes every trunk net on Metal4 and Metal5 after the ECO, and a long
# Metal4 run joined to a small buffer's input before Metal5 reaches the driver can break the
# antenna rule there (ratio 515 against 200 at an sg13g2_buf_4 on an 869 um top net). The stage
# must stay metal-only, so such gates get their diode here, before the first route: every
# input on a trunk net whose bounding box is longer than the run of trunk-width Metal4 that
# its gate area allows.
proc lef_gate_areas {lef} {
  set areas {}
  set channel [open $lef]
  foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
      dict set areas $macro/$pin $area
    }
  }
  close $channel
  return $areas
}

proc add_trunk_diodes {ratio width master} {
  set areas [lef_gate_areas $::env(SC_LEF)]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster $master]
  set count 0
  foreach net [sta::find_all_clk_nets] {
    set sinks {}
    set trunk 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {![is_trunk_sink [$iterm getInst]]} {
        set trunk 0
        break
      }
      lappend sinks $iterm
    }
    if {!$trunk || [llength $sinks] == 0} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
    foreach iterm $sinks {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $areas $key]} {
        continue
      }
      set area [dict get $areas $key]
      if {$span <= $ratio * $area / $width} {
        continue
      }
      set inst [odb::dbInst_create $block $diode "trunk_sink_diode_$count"]
      [$inst findITerm A] connect $net
      lassign [$iterm getAvgXY] found x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  global_connect
  utl::info FLW 987 "$count trunk sink diodes added"
}

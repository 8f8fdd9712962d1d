# CLOCK GATE CLONES
# A profile bank's 128 registers follow their bit columns across the whole core, so a single
# gate roots a tree that spans the core, and twenty such trees at the trunk rule overflow its
# centre. Each gate is therefore cloned once for every leaf group of its registers, found by
# halving the group along its longer side, and every clone is placed at its group's centre.
# The enable and test pins are shared, so the clones switch together.
set block [ord::get_db_block]
set group_size $::env(CTS_CLUSTER_SIZE)

proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_sinks [lrange $sorted $half end] $size]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $group_size} {
    continue
  }

  set index 0
  foreach group [split_sinks $sinks $group_size] {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
    set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }

    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
    incr clones
  }
}
utl::info FLW 993 "[llength $gates] clock gates, $clones clones added"

global_connect
detailed_placement
check_placement -verbose

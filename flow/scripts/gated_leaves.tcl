# GATED LEAVES
# The tree builder gives each gate clone's group of at most eight registers a root and two
# leaf buffers. One buffer at the group's centre holds the group's clock pins within the
# 150 ps slew limit at typical (an sg13g2_slgcp_1 alone reaches 167 ps at 39 fF), so the
# subtree is replaced by an sg13g2_buf_4, or an sg13g2_buf_8 where the group is spread so
# wide that the smaller one would pass max_slew at the slowest corner loaded. Every gated
# cycle then clocks one buffer in place of three sg13g2_buf_8.
proc collapse_gated_leaves {size max_slew} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set collapsed 0
  set removed 0
  set leaves {}
  foreach gate [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$gate getMaster] getName]]} {
      continue
    }
    set root [[$gate findITerm GCLK] getNet]
    if {$root eq "NULL"} {
      continue
    }

    set buffers {}
    set sinks {}
    set pending [list $root]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend pending [[$inst findITerm X] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $buffers] == 0 || [llength $sinks] == 0 || [llength $sinks] > $size} {
      continue
    }

    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
    }
    set nets [lmap inst $buffers {[$inst findITerm X] getNet}]
    foreach inst $buffers {
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach net $nets {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }

    set name "[$gate getName]_leaf"
    set leaf [odb::dbInst_create $block $master $name]
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $sinks {
      $iterm connect $leaf_net
    }
    set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
    set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend leaves $leaf
    incr collapsed
  }
  global_connect

  estimate_parasitics -placement
  set larger [[ord::get_db] findMaster sg13g2_buf_8]
  set upsized 0
  foreach leaf $leaves {
    if {[get_property [get_pins [$leaf getName]/X] slew_max] > $max_slew} {
      $leaf swapMaster $larger
      incr upsized
    }
  }
  utl::info FLW 986 "$collapsed gated subtrees of $removed buffers replaced by one leaf buffer each, $upsized of them sg13g2_buf_8"
}

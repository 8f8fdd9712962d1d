# STRAY TREE SINKS
# The tree builder can hang a register straight on an upper tree net (u_combiner.input_late[25]
# on a 1.4 mm net in top-route-7, 151.5 ps of clock slew at typical against 150). Each register
# on a net that also drives tree buffers moves to the nearest register leaf of its own clock
# root with a free load, within 150 um, so upper nets drive buffers only.
# The candidates are the leaves below the register's clock root (the first net up the tree
# that a port, a clock gate or a hardened block drives), so that no register changes clock:
# the first version took any leaf and put ring_clk registers on clk leaves. Of those, only
# leaves that already drive registers and no clock gate or macro are taken: the second
# version took leaves of the same subtree, and on the partition that put 5 registers that
# the tree builder had left on the macro tree onto leaves feeding the bank clock gates,
# 0.5 ns ahead of every other register (closing run, partition skew 0.74 ns for 0.30).
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

proc register_leaf {leaf} {
  set registers 0
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *gcp* [$master getName]]} {
      return 0
    }
    if {[$master isSequential]} {
      incr registers
    }
  }
  expr {$registers > 0}
}

proc subtree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } else {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $leaves
}

proc move_stray_tree_sinks {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set moved 0
  set stranded 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        incr buffers
      } elseif {[$master isSequential] && ![string match *gcp* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {$buffers == 0 || [llength $registers] == 0} {
      continue
    }
    set leaves {}
    foreach leaf [subtree_leaves [tree_root $net]] {
      if {[register_leaf $leaf]} {
        lappend leaves $leaf
      }
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set best [expr {150 * $unit}]
      foreach leaf $leaves {
        set leaf_net [[$leaf findITerm X] getNet]
        if {[llength [$leaf_net getITerms]] > 8} {
          continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $leaf
        }
      }
      if {$nearest eq ""} {
        # A register with no such leaf nearby gets a leaf buffer of its own. Left on the
        # upper net, u_combiner.input_early[22] saw 172 ps of clock slew at typical on a
        # 1.4 mm net in the final run, against 150.
        set index $stranded
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$iterm getName]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clkbuf_leaf_stray_$index -net_name clknet_leaf_stray_$index
        [$iterm getNet] setSigType CLOCK
        incr stranded
        continue
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm X] getNet]
      incr moved
    }
  }
  utl::info FLW 989 "$moved registers moved from upper tree nets to leaves, $stranded given a leaf buffer"
}

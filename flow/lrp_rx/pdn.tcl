# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# SRAMS
source $::env(FLOW_SCRIPTS)/sram_grid.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}

# CORE GRID
# The block is joined from above, so its TopMetal1 straps are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Each Metal5 strap sits midway between two rails, the pair repeating every 14 rows. A strap
# over a rail, or one wider than 1.4 um between rails, blocks the rails' via stacks to
# TopMetal1 and pdngen stops with PDN-0179. The offset gives the strap's centre line, and
# a strap any closer to a rail stands 0.18 um from the rail's Metal5 via pad (M5.b).
add_pdn_stripe -grid core -layer Metal5 -width 1.4 -spacing 2.38 -pitch 52.92 -offset 1.89

# TopMetal1 straps at an even pitch fill the span between the SRAM columns, and the
# straps over the SRAMs follow their supply bands.
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 45.6
set keep_out [lindex $::env(SRAM_HALO) 0]
set free_from [expr {[$core xMin] / double($dbu)}]
set free_to [expr {[$core xMax] / double($dbu)}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMax] < $centre} {
    set free_from [expr {max($free_from, [$box xMax] / double($dbu) + $keep_out)}]
  } else {
    set free_to [expr {min($free_to, [$box xMin] / double($dbu) - $keep_out)}]
  }
}
set pattern [expr {2 * $strap_width + $strap_spacing}]
set pairs [expr {int(($free_to - $free_from - $pattern) / $strap_pitch) + 1}]
set used [expr {($pairs - 1) * $strap_pitch + $pattern}]
set offset [expr {$free_from - [$core xMin] / double($dbu) + ($free_to - $free_from - $used) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $offset -number_of_straps $pairs
foreach inst $srams {
  sram_band_straps core $inst TopMetal1 $strap_width $strap_spacing
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
foreach inst $srams {
  sram_connect_grid $inst TopMetal1
}

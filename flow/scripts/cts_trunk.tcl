# TRUNK RULE
source $::env(GRADE_TCL)
create_ndr -name $grade_trunk_ndr -width $grade_trunk_width -spacing $grade_trunk_spacing

# A trunk net drives only clock buffers, inverters, clock gates and partition clock pins, so
# only register and SRAM clock pins sit on leaf nets with the default rule. Antenna diodes
# are no sinks.
proc is_trunk_sink {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {![string match RM_IHPSG13_* [$master getName]]}]
  }
  return [regexp {^sg13g2_(buf_|inv_|s?lgcp_|antenna)} [$master getName]]
}

set trunks 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![is_trunk_sink [$iterm getInst]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    continue
  }
  assign_ndr -ndr $grade_trunk_ndr -net [$net getName]
  incr trunks
}
utl::info FLW 991 "$trunks clock trunk nets take $grade_trunk_ndr"

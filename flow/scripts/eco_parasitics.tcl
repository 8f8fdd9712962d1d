# KIT EXTRACTION
# The flow's own extraction and estimates are nominal with 2 ohm cuts. Sign-off extracts with
# the kit's rules and cut resistances, then scales capacitance in the SPEF's unit line, so the
# ECO is judged on exactly that. This runs in a session of its own and never writes the
# database, because extract_parasitics reorders the wires it reads and the detailed router
# then finds shorts and non-orthogonal paths all over a routed block.
read_db $::env(PARASITICS_DB)

set tech [ord::get_db_tech]
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

file mkdir $::env(PARASITICS_DIR)
set nominal [file join $::env(PARASITICS_DIR) nominal.spef]
write_spef $nominal

# CORNER COPIES
foreach corner $::env(CORNERS) {
  set scale [expr {[string match fast* $corner] ? 0.88 : 1.12}]
  set scaled [file join $::env(PARASITICS_DIR) $corner.spef]
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
    utl::error FLW 801 "$nominal has no capacitance unit line of 1 PF to scale"
  }
}
file delete $nominal

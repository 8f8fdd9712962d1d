source [file join $::env(FLOW_SCRIPTS) gate_split.tcl]

# PARTITION CLOCK BUFFERS
# A buffer just south of each partition's clk pin ends the partition trunk, so that the
# trunk rule reaches every partition. Its input is taken off clk before the tree is built:
# the tree builder balances a macro sink to the insertion in its view, and with the gate
# clones on the same macro tree it delayed every top register by the partitions' own
# 1.5 ns (5.3 ns at aged). post_cts.tcl drives the buffers from a trunk of their own.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach pin [get_pins u_rx*/clk] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set partition [$block findInst $name]
  set x [expr {[lindex [[$partition findITerm clk] getAvgXY] 1] / double($unit)}]
  set y [expr {[[$partition getBBox] yMin] / double($unit) - 6.0}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin -location [list $x $y] \
    -buffer_name ${name}_clk_buffer -net_name ${name}_clk_net
  # insert_buffer appends a number to the name, so the buffer is found by its net.
  set buffer [[[[$partition findITerm clk] getNet] getFirstOutput] getInst]
  [$buffer findITerm A] disconnect
}

top-route-3: the top's clock structure and its first sign-off run
==================================================================

The top was synthesized from the RTL of 491cd9a and taken to GDS with the
flow of 0a880f6 (``make place-lrp_top cts-lrp_top route-lrp_top
final-lrp_top``, six to eight threads), against the views of rx-route-3
written from its routed database, one session a corner. Then
``signoff run signoff/lrp_top.toml --record`` ran in full.

Clock structure
---------------

Sign-off of an earlier top, and the flat timing of top-route-1, showed three
faults in the stock tree: the partitions' ``clk`` pins were reached up to
0.3 ns apart and about 1 ns late, because the tree builder balanced them
with the SRAMs on one macro tree, and the three top SRAMs were clocked
1.1 to 1.4 ns before the top's registers. The flat check read 1.88 ns of skew
through the hierarchy at slow against 0.7. ``flow/lrp_top/post_cts.tcl`` now
rebuilds this after the tree:

- The partition pins leave the macro tree. A symmetric tree of
  ``sg13g2_buf_16`` from the ``clk`` port, a buffer about every 500 um,
  reaches all four within 11 ps at 1.52 ns (slow, placement estimate).
  Shorter spans were tried and cost more in buffer delay than they saved.
- Each top SRAM clock pin joins the nearest register leaf within 150 um.
  ``u_log_ram`` has none within 485 um, so its pin stays on the macro tree
  and buffers at the pin delay it to the registers' mean arrival at aged
  (six buffers, 2.84 ns).
- Unloaded tree buffers are removed, and one buffer ahead of the tree
  builder's root delays the top's registers towards the partitions'.

With the partition views of rx-route-3 (insertion 1.18 to 1.56 ns at slow),
the partitions' registers sit at about 2.7 to 3.1 ns and the top's at 2.7 to
2.8 ns, with a few leaves at up to 3.3 ns.

Two repairs
-----------

At placement the aged corner read -1.147 ns. Setup repair had strung 48
single-fanout ``rebuffer`` cells on the ring_clk to clk crossing into
``late_diff``. The repair after the tree now removes every run of four or
more (439 cells here) before it starts. The combined EDLC check, 40 cells
deep from ``run_mask`` to ``combined_fail`` (-1.06 ns at global route), was
reduced to carry-save stages and one adder in the RTL (491cd9a).

Sign-off
--------

Lock, design, size, bench, coverage, mutants, gatesim, power, placement,
routing, antenna, parasitics, grid, corners, constrained, exceptions, sdc,
IR drop and LVS passed. These failed::

    fail constant_output: rng_reason[5]
    fail unlisted/func: u_ring_reset.stage2 (ring_clk) to u_cdc.u_ring_reset_sync.stage1 (clk)
    fail slew/func/aged_1p08V_125C: 6 pins over; worst place11150/A 0.8519 ns
    fail port_buffers: scan_in[1]
    fail setup/func/aged_1p08V_125C: -0.59374 ns, u_ring_node.held_start[0] to
      u_scheduler.wait_start_check[35]; 23 of 5574 endpoints miss, by 6.701 ns in all
    fail hold/func/slow_1p08V_125C: -0.14598 ns, ks_data[55] to u_ks_ram/A_DIN[55]; 16 endpoints
    fail hold/func/fast_1p32V_m40C: -0.085709 ns, same path; 25 endpoints
    fail slew/func/typ_1p20V_25C: 151.09 ps (at most 150), u_combiner.input_soft[34]/CLK
    fail macros: u_capture_ram/A_BIST_CLK, u_ks_ram/A_BIST_CLK differ from the netlist
    fail lef/lrp_rx: 6 differences from the LEF that the layout was made with

What followed, in c749865 and the next run (top-route-4):

- ``rng_reason[5]`` is reserved and always 0, and the ring reset's entry
  into the main domain was not listed. Both are now in
  ``signoff/lrp_top.toml``.
- The SRAM move had also taken the BIST clock pins, which the RTL ties low,
  onto clock leaves. Only clock nets are moved now.
- ``scan_in[1]`` met its first scan flop directly. Every scan_in port that
  does so now gets a buffer after the tree.
- The held configuration of the ring node (``u_ring_node.held_*``) is
  written only ahead of its toggle, which passes three clk flops before the
  arm event takes the data, so it is bounded at two clk periods. The toggles
  and the reset keep one.
- The hold misses into ``u_ks_ram`` were +0.051 ns in the flow after global
  routing, so the top now repairs hold to 0.2 ns.
- The partition LEF is written with ``-bloat_occupied_layers``, whose
  obstructions follow the partition's wiring. The top had been placed with
  the LEF of rx-route-2, so the top was rebuilt from synthesis with the views
  of rx-route-3.

The DRC deck's result for this run is in the table of runs.

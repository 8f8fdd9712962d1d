Final run
=========

The closing run left the partition 5 ps short at the aged corner, its clock spread at
0.74 ns and the top's outline off the frozen die. Three trials to global route found the
causes, two preview runs of ``make -j2 signoff`` showed what the changes left, and the final
run is one ``make -j2 signoff`` from a fresh clone of the commit that holds every fix.

Partition clock spread
----------------------

Five partition registers arrived 0.5 ns ahead of the other 4,655 at the aged corner
(``u_profile.lane_lower[65]`` at 1.245 ns against 1.72 to 2.02 ns). The tree builder had
left them on upper nets of the macro tree, which clocks the 320 bank clock gates and the two
SRAMs, and the stray-sink move took the nearest leaf of the same subtree, a leaf feeding
clock gates. The move now takes only leaves below the register's clock root that already
drive registers and no clock gate or macro (b96428f). The estimated spread at global route
fell from 0.74 to 0.34 ns (rx-s4).

Partition aged setup
--------------------

The closing run's worst path ran from ``u_first_path.search_idle`` at the south edge to the
bank read logic 760 um north and back to ``u_profile.fetch_data[6]`` beside its start,
through two runs of five repeaters. Its global-route database, read with the fitted RC at
the aged corner, gave -0.036 ns, close to the ECO's extraction (-0.110 ns), so the estimate
was not the cause. Two flow settings were:

- Global placement was not timing-driven in the partition. With it, the repair at global
  route reached its 0.35 ns margin (rx-s5).
- The design repair in the post-global-route hook has no eye on timing. It put a
  ``sg13g2_buf_1`` behind a fanout of 8 (154 fF, 0.85 ns of slew) into
  ``u_profile.fetch_data[22]``, and the repair timing's own log read -0.808 ns after it. A
  timing repair after it restored +0.356 ns with 10 resized cells and one buffer (rx-s6).

.. list-table::
   :header-rows: 1

   * - Trial (from synthesis)
     - Global-route repair, aged
     - After the hook, func at aged
     - Clock spread, aged
     - Wire at global route
   * - rx-s4: sink fix
     - +0.197 ns
     - -0.29 ns (``fetch_data[5]``)
     - 0.339 ns
     - 2.143 m
   * - rx-s5: and timing-driven placement
     - +0.354 ns
     - -0.38 ns (``fetch_data[22]``)
     - 0.322 ns
     - 2.039 m
   * - rx-s6: and timing repair after the hook
     - +0.356 ns
     - +0.34 ns (``fetch_data[3]``)
     - 0.322 ns
     - 2.039 m

"After the hook" is OpenROAD on the stage's database with global-route parasitics and the
``func`` constraints at the aged corner, one corner loaded. Both changes went in as 2318a9d.

Preview runs
------------

``make -j2 signoff`` then ran from fresh clones of 2318a9d and 3b5fbad (the second with the
recorded figures cleared, since the changes move them beyond the record's 2%). Both were
stopped in the top's sign-off once its results were read, so neither is a sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - lrp_rx
     - lrp_top
   * - ECO extraction, aged setup before / after
     - +0.345 / +0.346 ns
     - +0.123 / +0.123 ns
   * - Sign-off setup / hold (worst corner)
     - +0.360 / +0.054 ns
     - +0.123 / +0.064 ns
   * - Die
     - 934.08 x 1,122.66 um
     - 4,266.72 x 2,131.92 um, as frozen

They showed four faults, each fixed before the final run:

- Partition ``antenna``: ``net11817``, 830 um from a ``sg13g2_buf_16`` into a bank clock
  gate's ``GATE``, at a Metal3 ratio of 536 against 200. The ECO had rerouted it after
  resizing another of its loads, and three rounds of diodes did not help, since the router
  joined them only through Metal4. The ECO went on regardless. It now puts a
  ``sg13g2_buf_8`` beside each pin left in violation and stops on any that remains (9900bb7).
- Partition ``slack``: the pending row of the aged miss had nothing left under it, and a row
  with nothing under it fails. Pending rows that the preview passed were removed (bc191c1).
- Top ``electrical``: ``clkbuf_leaf_266_clk_regs`` at a fanout of 9. The SRAM clock move
  put ``u_ks_ram/A_CLK`` on a leaf with 8 registers. It now takes the nearest leaf with a
  free load (4dc33e2).
- Top ``clocks``: 172 ps of clock slew at typical on ``u_combiner.input_early[22]``, left on
  a 1.4 mm upper net with no register leaf within 150 um. Such a register now gets a
  ``sg13g2_buf_8`` leaf of its own (4dc33e2).

The ECO change was run on a copy of the preview's partition. The antenna buffer cleared the
violation, but its larger input added load to the 830 um net, and the fresh extraction read
9 clock gate enables at up to 0.81 ns of slew at aged, against 0.8. The stage now writes
whether its final extraction is clean, and make runs a second round on its own result when it
is not (f7f8171). On the same copy the second round upsized ``fanout12329``, two rounds of
diodes cleared the antenna rule on the rerouted net, and the extraction read no slew miss::

    [INFO FLW-0821] 1 antenna pins buffered
    [INFO FLW-0811] after  aged  setup   0.346 hold   0.218 ns, slew 9 (worst 0.81), cap 0, fanout 5
    (second round)
    [INFO FLW-0814] slew round 0: 1 nets over the limit, 1 drivers upsized, 0 buffers inserted
    [INFO FLW-0811] after  aged  setup   0.346 hold   0.218 ns, slew 0 (worst -), cap 0, fanout 6

The tree changes were run through the top's tree stage on the preview's placement, where no
clock net had more than 8 loads and one register got a leaf buffer of its own.

Final run
---------

``make -j2 signoff`` ran once from a fresh clone of f7f8171 with ``build/`` linked to an
empty folder, from 13:21 to 15:47, with no restart. The partition's ECO took both rounds:
the first buffered one antenna pin, the second upsized the driver whose slew that had pushed
over the limit::

    [INFO FLW-0811] after  aged  setup   0.346 hold   0.218 ns, slew 9 (worst 0.81), cap 0, fanout 5
    [INFO FLW-0811] after  aged  setup   0.346 hold   0.218 ns, slew 0 (worst -), cap 0, fanout 6

Partition: SIGNOFF PASS, 28 checks passing (runs/final_rx_signoff.txt), recorded in
runs/signoff.csv. ``signoff run --release`` on the same databases then gave SIGNOFF PASS with
29 checks passing, the record among them (runs/final_release_rx_signoff.txt).

Top: SIGNOFF PASS, 29 checks passing, ``levels`` on the partition and the frozen outline
goals among them (runs/final_top_signoff.txt), recorded in runs/signoff.csv. Its tree stage
moved 12 stray registers to register leaves and gave 2 a leaf buffer of their own, and its ECO
ran one round::

    [INFO FLW-0811] before aged  setup   0.049 hold   0.295 ns, slew 0 (worst -), cap 0, fanout 0
    [INFO FLW-0811] after  aged  setup   0.053 hold   0.295 ns, slew 0 (worst -), cap 0, fanout 0

.. list-table::
   :header-rows: 1

   * - Figure
     - lrp_rx
     - lrp_top
     - Closing run (lrp_rx, lrp_top)
   * - Setup slow / aged / typical / fast (ns)
     - +0.895 / +0.359 / +1.700 / +1.988
     - +0.496 / +0.053 / +1.575 / +2.177
     - -0.005 aged, +0.007 aged
   * - Hold slow / aged / typical / fast (ns)
     - +0.220 / +0.218 / +0.125 / +0.054
     - +0.226 / +0.295 / +0.130 / +0.069
     - +0.051 fast, +0.091 fast
   * - Clock skew by sign-off / latency at aged (ns)
     - 0.263 / 1.710
     - 0.220 / 2.546
     - 0.74, 0.35
   * - Register clock slew at typical
     - 93 ps
     - 30 ps
     - 74 ps, 53 ps
   * - Data-net slew over 0.8 ns
     - 0
     - 0
     - 0, 0
   * - Static IR drop, worst rail
     - 0.041%
     - 0.066%
     - 0.034%, 0.056%
   * - Wire length
     - 1.534 m
     - 1.716 m
     - 1.624 m, 1.711 m
   * - Die (um)
     - 934.08 x 1,122.66
     - 4,266.72 x 2,131.92
     - same, 4,267.68 x 2,135.70
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - OPEN, FAIL

Own checks (``tests/signoff.sh``, runs/final_flat.txt for the flat ones):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, all 20 chains of both final netlists
     - pass
   * - Four-state reset check
     - pass
   * - Clock roots
     - pass at both levels
   * - Flat timing at four corners, two modes
     - pass: setup +0.053 ns at aged, hold +0.059 ns at fast
   * - Skew through the hierarchy
     - pass: 0.457 ns slow, 0.502 aged, 0.294 typical, 0.186 fast (0.752 at aged in the closing
       run); ring_clk 0.166 ns
   * - Clock slew at every tree pin
     - pass, 0.248 ns worst
   * - Trunk report
     - fail: 882 segments on 458 partition nets, 137 on 89 top nets (runs/trunk_layers.rst)
   * - TopMetal2 spacing, IR-drop sum
     - pass, 0.058% (VDD) and 0.072% (VSS) at the partitions' supply pins

The make target ended non-zero on the trunk report alone. The top's aged setup has +0.053 ns,
on a path inside the scheduler's timer (``u_scheduler.timer[0]`` into ``timer[36]``), less than
the +0.123 ns of the preview run. The preview's databases were not kept, so the cause of the
difference was not read.

After the run, ``make handoff`` wrote the views of both levels from the eco variants and
``make handoff-readback`` passed all 18 sessions. ``make timing-reports`` wrote the reports of
every level, mode and corner and ended with status 0; its summary is
runs/final_timing_summary.rst. ``signoff run --release`` on the same databases gave SIGNOFF
PASS at the top with 30 checks passing (runs/final_release_top_signoff.txt). Its DRC check
notes that the kit's extra rules are not run at a release of over 10,000 cells.

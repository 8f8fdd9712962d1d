Release 1.3 run
===============

Release 1.3 is release 1.2's power recovery with three fixes to the top: the main reset
against the SRAMs that keep their content (review row H11), ``run_timestamp_base`` on the
free clock (R12-1) and the tree delay measured on both sides after every buffer (R12-2), and
one to the trunk stage found in this run (R13-1). This record holds the run of ``make -j2
signoff`` in a fresh clone beside the project, with ``build/`` linked to an empty folder, and
the steps after it.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - Partition synthesis to trunk stage
     - 7cf52c1, then 8f40ba7 from placement on (no partition input differs)
     - placed slow setup +0.590 ns; routed aged setup +0.464 ns, hold +0.031 ns at fast;
       ECO and trunk stage clean, as in release 1.2
   * - ``make -j2 signoff``: partition sign-off, top synthesis to ECO
     - 8f40ba7
     - partition SIGNOFF PASS, 30 checks; top: 14 clock gates with 185 clones, five tree
       delay buffers, 233 trunk sink diodes; routed aged setup +0.046 ns, hold +0.092 ns at
       fast; ECO in one round, aged +0.148 ns, hold +0.084 ns
   * - Top trunk stage
     - 8f40ba7
     - stopped in its finish phase on one antenna pin (FLW-0835, below)
   * - Top trunk stage's finish phase, again from the antenna rounds' database
     - 81eeba1
     - one diode link (FLW-0848); 0 router violations, 0 open nets, 0 antenna pins;
       aged setup +0.128 ns, hold +0.087 ns at fast at the stage's extraction
   * - Second ``make -j2 signoff`` in the same checkout
     - 81eeba1
     - partition SIGNOFF PASS, 30 checks; top SIGNOFF PASS, 30 checks, its rows recorded; own checks all passing but flat timing (-0.045 ns at aged, one endpoint); make exits 1

The partition's stages reproduce release 1.2's: the same placed, routed and sign-off figures
(aged setup +0.258961 ns, hold +0.031145 ns, 15.536 mW).

Top tree delay
--------------

The tree-delay loop (flow/lrp_top/post_cts.tcl) now measures both sides after every buffer::

    [INFO FLW-0962] partition registers at 3.147 ns, top registers at 2.581 ns (aged)
    [INFO FLW-0964] partition registers at 3.134 ns, top registers at 2.678 ns after 1 top and 0 partition delay buffers (aged)
    ...
    [INFO FLW-0964] partition registers at 3.134 ns, top registers at 3.092 ns after 5 top and 0 partition delay buffers (aged)
    [INFO FLW-0963] slow: partition registers at 2.859 ns, top registers at 2.816 ns, 5 top and 0 partition delay buffers
    [INFO FLW-0963] fast: partition registers at 1.200 ns, top registers at 1.160 ns, 5 top and 0 partition delay buffers

The first buffer moved the partitions' side by 0.013 ns, and the loop stopped with the top's
registers 0.042 ns early at aged, where release 1.2's loop, measuring the partitions once,
left them 0.17 ns late.

Top trunk stage
---------------

The trunk stage's finish phase stopped::

    [INFO FLW-0834] router violations 0, open nets 0, antenna pins 1
    [ERROR FLW-0835] the trunk stage left 0 router violations, 0 open nets and 1 antenna pins

The pin was ``clkbuf_leaf_120_ring_clk_regs/A``, an ``sg13g2_buf_4`` on the ring clock trunk
``clknet_5_24_0_ring_clk_regs``, at a Metal4 ratio of 272 against 200. Its trunk sink diode
(``trunk_sink_diode_194``, placed after the tree) stands 3.2 um away in the same row, but the
router joined the two via stacks with a Metal5 segment only: the sink's stack reaches a 212 um
Metal4 run that meets the driver's side on Metal5, so that run had no diode while Metal4 is
made. The antenna rounds hold the trunks as special nets, so the checker saw the pin only once
the finish phase released them.

Joining the two stacks on Metal4 was tried first, on the antenna rounds' database in a session
of its own: a Metal4 segment beside the Metal5 one cleared the rule but crossed the Metal4
wires of two other nets (``held_start[9]`` and ``net9599``), and the router's checker read two
shorts in the box. A Metal3 segment with the trunk rule between the stacks' Metal3 landings
cleared the rule and added no marker; the box's two markers, a same-net Metal4 notch at the
router's own jog beside the sink, were there before it. That is the finish phase's step now
(flow/scripts/trunk_links.tcl, 81eeba1)::

    [INFO FLW-0848] 2 trunk gates over the antenna rule, 1 diode links on Metal3: {clknet_5_24_0_ring_clk_regs clkbuf_leaf_120_ring_clk_regs/A trunk_sink_diode_194 725445 489300 728640 489300}
    [INFO FLW-0834] router violations 0, open nets 0, antenna pins 0

(The message counted name and pin entries; d4b0698 makes it count gates.) The finish phase
and the report and GDS steps of ``make trunk-lrp_top`` ran again from the antenna rounds'
database at 81eeba1, and the second ``make -j2 signoff`` took the finished layout from there.

Sign-off and the project's checks
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - lrp_rx
     - lrp_top
   * - ``signoff run`` in the second ``make signoff``
     - SIGNOFF PASS, 30 checks (runs/release_1_3_rx_signoff.txt)
     - SIGNOFF PASS, 30 checks, with ``--record`` (runs/release_1_3_top_signoff.txt); DRC
       with the kit's extra rules took 4,406 s
   * - ``signoff run --release``, lock check included
     - SIGNOFF PASS, 30 checks, at 8f40ba7 on the same partition databases
       (runs/release_1_3_release_rx_signoff.txt)
     - SIGNOFF PASS, 31 checks, record included (runs/release_1_3_release_top_signoff.txt).
       A first ``--release`` beside ``make signoff``, before the rows were recorded, failed
       the record check alone (runs/release_1_3_first_release_top_signoff.txt)
   * - Workload power
     - 15.54 mW (1.2: 15.54)
     - 73.69 mW with four partitions, 11.54 mW own (1.2: 73.34 and 11.19;
       runs/power_breakdown_1_3.rst)
   * - Setup at slow and aged, hold at fast
     - +0.841, +0.259, +0.031 ns
     - +0.424, +0.128, +0.093 ns (1.2: +0.315, -0.100, +0.043)
   * - Clock slew at typical, register clock pins
     - 76.7 ps
     - 60.0 ps
   * - Trunk report
     - pass, 1,280 trunk nets
     - pass, 704 trunk nets, one Metal3 pin-access segment (the diode link)
   * - Metal-only check, scan shift, clock roots
     - pass, 4 chains
     - pass, 20 chains, the partitions inside

Across the hierarchy (``make flat-checks``): setup -0.045 ns at aged on one endpoint,
``u_scheduler.cfg_fp_margin[1]`` to ``u_rx3/u_input.fp_margin[1]`` (+0.314 slow, +1.445
typical, +2.065 fast), so the check fails; hold +0.031 ns at fast inside ``u_rx0``; skew
through the hierarchy 0.510, 0.555, 0.335 and 0.232 ns at slow, aged, typical and fast
against 0.7 ns; clock slew 0.205 ns worst over 43,461 tree pins. The IR sum is 0.035% (VDD)
and 0.043% (VSS), TopMetal2 spacing passes, and ``make handoff-readback`` passed 18 of 18
sessions (runs/release_1_3_checks.txt). Sign-off times that boundary path against the
partition's views and passes it; why the view reads it 0.17 ns better than flat timing was
not analysed, and no ECO was run for it. ``make timing-reports`` and ``make tree-reports``
were not run on this run's databases. ``make integration-figures`` ran on them
(runs/integration_figures_1_3.txt).


Release 1.1 run
===============

Release 1.1 is one ``make -j2 signoff`` in a fresh clone of commit a79fda1 with ``build/``
linked to an empty folder, started at 06:43 and ended at 09:34 with exit status 0, in one
invocation from synthesis to the last own check. On its databases, ``signoff run --release``
ran at each level once that level's sign-off in the run had ended, and after the run
``make handoff``, ``make handoff-readback``, ``make timing-reports``, ``make
integration-figures`` and ``signoff run --record`` at both levels.

The run gave the same figures as the second run (below) wherever both were read: the
netlists after the trunk stage are the same files at both levels (equal checksums of
``6_final.v``), the layout pictures are the same bytes, and ``make integration-figures``
printed the same text from both build folders but for the record check's count (N/A in the
second run, where the top's rows were written). Only run times differ.

Changes from the first run
--------------------------

- The trunks step saves every net's guides, and the near step routes on them in place of a
  fresh global routing (runs/trunk_layers.rst, item 11).
- A stub onto a block's pin moves onto the pin's centre line before it is widened, and the
  widening is done right after the trunks' own routing (item 10).
- The ECO gives every combinational cell on a path under 0.15 ns the next drive strength
  before the resizer (item 12).

ECO
---

The top came from routing at -0.008 ns of aged setup. The first run's top had +0.072 ns,
but the partition's views had changed with its trunk stage, and the top was built against
them. The ECO's upsizing
gave 27 cells on paths under 0.15 ns the next drive strength, and its extraction after
rerouting read +0.180 ns at aged, as estimated before rerouting, so no second round ran.
In the partition the upsizing selected no cell in either round (FLW-0817), since its
closest path (+0.345 ns at aged) lies above 0.15 ns at every corner.

Trunk stage
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - lrp_rx
     - lrp_top
   * - Trunks alone on Metal4 and Metal5
     - 897 trunk nets, 9,576 of 22,379 nets set aside, clean in 216 s; ``clk`` moved
       from Metal2 to Metal4
     - 302 trunk nets, 5,502 of 22,103 nets set aside, clean in 29 s; the stubs onto
       ``u_rx0``, ``u_rx2`` and ``u_rx3`` ``clk`` moved onto the pins' centre lines, all four
       widened
   * - Every other net routed again on its saved guides
     - 9,612 markers to none in 489 s
     - 6,626 markers to none in 208 s
   * - Slew round
     - no net over the limit
     - no net over the limit
   * - Antenna rounds (below the trunks, above them)
     - 12 and 8 nets, no diode
     - 1 net in the first round, no diode
   * - End
     - no router marker, no open net, no antenna violation
     - no router marker, no open net, no antenna violation

The stage's own extraction, before and after:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - lrp_rx, slow
     - +0.751 ns
     - +0.735 ns
     - +0.220 ns
     - +0.222 ns
   * - lrp_rx, aged
     - +0.346 ns
     - +0.314 ns
     - +0.218 ns
     - +0.221 ns
   * - lrp_rx, fast
     - +1.988 ns
     - +1.986 ns
     - +0.054 ns
     - +0.046 ns
   * - lrp_top, slow
     - +0.463 ns
     - +0.458 ns
     - +0.265 ns
     - +0.258 ns
   * - lrp_top, aged
     - +0.180 ns
     - +0.148 ns
     - +0.340 ns
     - +0.320 ns
   * - lrp_top, fast
     - +2.176 ns
     - +2.175 ns
     - +0.068 ns
     - +0.062 ns

Trunk report and metal-only check
---------------------------------

::

   lrp_rx: Metal4 wire 0.400 um 43,469 um, Metal5 wire 0.400 um 40,596 um on 897 trunk nets
           missed wire segments 0 on 0 trunk nets       TRUNK REPORT PASS
   lrp_top: Metal4 wire 0.400 um 24,291 um, Metal5 wire 0.400 um 33,856 um on 302 trunk nets
           missed wire segments 0 on 0 trunk nets       TRUNK REPORT PASS

   lrp_rx  differences: instance 0, pin 0, net 0, port 0, floorplan 0, block master 0
           nets with a changed wire 10294 of 23276 routed
           ports with changed pin shapes 1 of 157 (clk)   METAL ONLY PASS
   lrp_top differences: instance 0, pin 0, net 0, port 0, floorplan 0, block master 0
           nets with a changed wire 5688 of 22405 routed  METAL ONLY PASS

The stage is metal-only at both levels. It changed the wires of 10,294 partition and 5,688
top nets, as in the second run, against 15,875 and 12,397 in the first.

Sign-off
--------

``signoff run`` in ``tests/signoff.sh`` compared both levels with their rows in
runs/signoff.csv (``record``, 17 of 17 within bounds at each level): the top's rows were
written by the second run, the partition's by the first. After the run, ``signoff run
--record`` at both levels on the run's databases wrote the rows anew (runs/signoff.csv,
runs/release_1_1_record_rx_signoff.txt and runs/release_1_1_record_top_signoff.txt, SIGNOFF
PASS with 28 and 29 checks passing and the record written, not compared). The partition's
rows moved to this run's figures (aged setup +0.314 ns, hold +0.046 ns); the top's rows came
out as they were.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at aged
     - Hold
   * - lrp_rx
     - SIGNOFF PASS, 29 checks passing (runs/release_1_1_rx_signoff.txt); ``--release``
       SIGNOFF PASS, 29 checks passing (runs/release_1_1_release_rx_signoff.txt)
     - +0.314 ns
     - +0.046 ns
   * - lrp_top
     - SIGNOFF PASS, 30 checks passing (runs/release_1_1_top_signoff.txt); ``--release``
       SIGNOFF PASS, 30 checks passing (runs/release_1_1_release_top_signoff.txt)
     - +0.148 ns
     - +0.062 ns

The top's DRC took 2,875 s of its sign-off in the run, and its LVS 757 s.

Own checks
----------

Every step of ``tests/signoff.sh`` passed and ``make -j2 signoff`` exited 0 at 09:34::

   PASS clock_roots_lrp_rx, clock_roots_lrp_top, flat_checks, hier_check_tests, ir_sum,
        metal_only_lrp_rx, metal_only_lrp_top, scan_shift_lrp_rx (4 chains),
        scan_shift_lrp_top (20 chains), signoff_lrp_rx, signoff_lrp_top, tm2_spacing,
        trunk_report_lrp_rx, trunk_report_lrp_top, xcheck

Flat figures (``make flat-checks``), with release 1.0's (runs/final_flat.txt and
runs/final_run.rst, f7f8171) before each arrow:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Skew of ``clk`` through the hierarchy
   * - slow
     - +0.350 -> +0.303 ns
     - +0.238 -> +0.242 ns
     - 0.457 -> 0.480 ns
   * - aged
     - +0.053 -> +0.030 ns
     - +0.239 -> +0.242 ns
     - 0.502 -> 0.527 ns
   * - typical
     - +1.479 -> +1.441 ns
     - +0.135 -> +0.119 ns
     - 0.294 -> 0.301 ns
   * - fast
     - +2.123 -> +2.120 ns
     - +0.059 -> +0.051 ns
     - 0.186 -> 0.186 ns

The flat aged setup path runs from the port ``ks_valid`` to ``u_ks_buffer.ks_ready`` (in
1.0 from ``u_scheduler.timer[0]`` to ``timer[36]``); the flat session counts input budgets later than sign-off
does (doc/design_review.rst, H10), and the top's sign-off reads the path at +0.200 ns.
Clock slew at every tree pin is 0.241 ns at worst (aged,
``u_rx0/clkbuf_0_u_profile.g_position[1].g_bank[5].bank_clk_clone5/A``), against 0.248 ns
in 1.0. Skew rose by up to 0.025 ns and stays under the 0.7 ns limit at every corner. The
levels' own setup at aged moved from +0.359 to +0.314 ns in the partition and from +0.053 to
+0.148 ns at the top; the trunk stage's share is in its extraction table above.

Hand-off and timing reports
---------------------------

On the run's databases after ``make`` ended: ``make handoff`` passed its checks (exit 0),
``make handoff-readback`` passed all 18 sessions (the top's views with no clock tree paths,
all 70 supply pin shapes of its abstract free of obstruction), and ``make timing-reports``
wrote its summary (runs/release_1_1_timing_summary.rst) and exited 0, with flat timing
passing at every mode and corner. The
layout pictures runs/pictures/lrp_rx_release_1_1.png and lrp_top_release_1_1.png are drawn
from the trunk stage's databases of the run (``flow/scripts/layout_boxes.tcl`` and
``flow/scripts/layout_picture.py``).


Second run (ac6e4e8, continued at a7330ea)
------------------------------------------

The second run was one ``make -j2 signoff`` in a fresh clone with ``build/`` linked to an
empty folder, started at 02:36 at commit ac6e4e8. The partition went through its flow, ECO,
trunk stage and sign-off at that commit (SIGNOFF PASS, and PASS at ``--release``). The top's
ECO then stopped on RSZ-0074 in its second round (item 12 of runs/trunk_layers.rst), and
``make`` exited 2 at 04:24. The same checkout was brought to a7330ea, which changes the ECO
only, and ``make -j2 signoff`` went on from the top's ECO at 04:48 and exited 0 at 06:14. At
04:57 the checkout took 39145d3 as well, which only clears the top's rows in runs/signoff.csv
so that the top's sign-off records them. Its sign-off excerpts are
runs/release_1_1_second_rx_signoff.txt, runs/release_1_1_second_top_signoff.txt (29 checks
passing each, the top's record written, not compared),
runs/release_1_1_second_release_rx_signoff.txt and
runs/release_1_1_second_release_top_signoff.txt (29 and 30 checks passing at
``--release``). The release run above repeats it in one invocation of one commit.



First run (224a600)
-------------------

The first run was one ``make -j2 signoff`` from a fresh clone of commit 224a600 with
``build/`` linked to an empty folder, started at 21:50 and ended at 01:06 with exit status 2. Up to the ECO stage it reproduced release 1.0 exactly
(partition aged setup +0.346 ns and hold +0.054 ns at fast after the ECO, as in 1.0).

Trunk stage
~~~~~~~~~~~

The stage (``make trunk-LEVEL``, ``flow/scripts/trunk_eco.tcl``) starts from the ECO's
database and runs one OpenROAD session a step. runs/trunk_layers.rst gives the reasons for
each step.

.. list-table::
   :header-rows: 1

   * - Step
     - lrp_rx
     - lrp_top
   * - Trunks alone on Metal4 and Metal5
     - 897 trunk nets, 9,576 of 22,379 nets set aside, clean in 158 s; ``clk`` moved
       from Metal2 to Metal4
     - 302 trunk nets, 5,676 of 22,117 nets set aside, clean in 24 s
   * - Nets set aside, trunks held
     - clean in 554 s, 10 layer jumps on 8 nets
     - clean in 232 s, 61 layer jumps on 51 nets
   * - Slew round
     - 9 nets routed again (135 s)
     - 2 nets routed again (84 s)
   * - Antenna rounds: below the trunks, above them, diodes
     - 30, 7 and 1 nets
     - 7, 1 and 1 nets
   * - Diodes added
     - ``trunk_antenna_diode_0`` at
       ``u_profile.g_position[1].g_bank[1].u_clock_gate.u_cell_clone12/GATE``
     - ``trunk_antenna_diode_0`` at ``wire12489/A`` (the buffer of ``scan_in[3]``)
   * - Stubs widened to the rule
     - none
     - the four partition clock nets at the partitions' ``clk`` pins
   * - End
     - no router marker, no open net, no antenna violation
     - no router marker, no open net, no antenna violation

The stage's own extraction, before and after:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - lrp_rx, slow
     - +0.751 ns
     - +0.714 ns
     - +0.220 ns
     - +0.225 ns
   * - lrp_rx, aged
     - +0.346 ns
     - +0.304 ns
     - +0.218 ns
     - +0.224 ns
   * - lrp_rx, fast
     - +1.988 ns
     - +1.987 ns
     - +0.054 ns
     - +0.052 ns
   * - lrp_top, slow
     - +0.445 ns
     - +0.436 ns
     - +0.224 ns
     - +0.238 ns
   * - lrp_top, aged
     - +0.072 ns
     - -0.093 ns
     - +0.335 ns
     - +0.348 ns
   * - lrp_top, fast
     - +2.147 ns
     - +2.142 ns
     - +0.075 ns
     - +0.079 ns

The top's aged miss is ``u_timestamp.decided_bin[1]`` to ``u_timestamp.rng_timestamp[33]``,
the same path that had +0.07 ns before. Its clock arrivals changed by at most 10 ps. The
loss is in the data path: ``_02298_`` (the output of ``_18532_``) moved from 59 um of Metal2
to 82 um of Metal4 at the same length, and its load rose from 0.02 to 0.03 pF, and
``_02407_`` kept its route but its slew rose from 0.33 to 0.39 ns, so the extra load comes
from new neighbours. A trial round that routed the 30 data nets of every failing path again
alone (on a copy of this run's databases) gave -0.095 ns, no better, so it did not go into
the flow.

Trunk report and metal-only check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   lrp_rx: Metal4 wire 0.400 um 43,469 um, Metal5 wire 0.400 um 40,596 um, no Metal1 to
           Metal3 wire on any of 897 trunk nets
           missed wire segments 0 on 0 trunk nets       TRUNK REPORT PASS
   lrp_top: Metal4 wire 0.400 um 23,779 um, Metal5 wire 0.400 um 34,361 um, no Metal1 to
            Metal3 wire on any of 302 trunk nets
           missed wire segments 0 on 0 trunk nets       TRUNK REPORT PASS

The metal-only check compares every instance, pin, net, port, row and macro of the trunk
variant with the ECO's. It fails at both levels on exactly one added instance each, the
diode above, and finds no other difference:

::

   lrp_rx  differences: instance 1, pin 0, net 0, port 0, floorplan 0, block master 0
           ports with changed pin shapes 1 of 157 (clk)
           nets with a changed wire 15875 of 23276 routed
           MISS instance trunk_antenna_diode_0 (standard sg13g2_antennanp) added
   lrp_top differences: instance 1, pin 0, net 0, port 0, floorplan 0, block master 0
           nets with a changed wire 12397 of 22419 routed
           MISS instance trunk_antenna_diode_0 (standard sg13g2_antennanp) added

Sign-off
~~~~~~~~

``signoff run`` in ``tests/signoff.sh`` recorded both levels into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at aged
     - Hold
   * - lrp_rx
     - SIGNOFF PASS, 28 checks passing (runs/release_1_1_first_rx_signoff.txt); ``--release``
       SIGNOFF PASS, 29 checks passing (runs/release_1_1_first_release_rx_signoff.txt)
     - +0.425 ns
     - +0.052 ns
   * - lrp_top
     - SIGNOFF FAIL, 27 checks passing, ``slack`` and ``routing`` failing
       (runs/release_1_1_first_top_signoff.txt)
     - -0.093 ns
     - +0.079 ns

The top's two failures::

   fail setup/func/aged_1p08V_125C: -0.092656 ns (at least 0), u_timestamp.decided_bin[1]$_DFFE_PN0P_/Q
        to u_timestamp.rng_timestamp[33]$_DFFE_PN0P_/D; 2 of 5586 endpoints miss, by 0.1025 ns in all
   fail rules/Short/Metal4: 5 in build/signoff/lrp_top/routing/violations.txt: inst:u_rx0 and
        u_rx0_clk_net12489 at 837.312 998.130 um, inst:u_rx0 and u_rx0_clk_net12489 at 837.352
        998.130 um, inst:u_rx1 and u_rx1_clk_net12490 at 1821.847 998.130 um and 2 more

The shorts are the stubs that the stage widened. ``u_rx0/clk`` spans x = 837.40 to 837.80 um at
the top, and the router's stub runs at x = 837.50, so the stub widened to 0.4 um about its own
centre reaches 0.1 um past the pin's west edge into the partition's obstruction. The kit's DRC
passed (``drc`` 3 of 3, the partitions as black boxes), as did ``levels`` and the outline goals.
The widening must follow the pin's own edges, and the aged setup loss needs a fix at its cause.
Neither was done in this session.

Own checks
~~~~~~~~~~

``tests/signoff.sh`` after the sign-off command, from ``make -j2 signoff``::

   PASS scan_shift_lrp_rx (4 chains), scan_shift_lrp_top (20 chains), xcheck,
        clock_roots_lrp_rx, clock_roots_lrp_top, hier_check_tests, ir_sum, tm2_spacing,
        trunk_report_lrp_rx, trunk_report_lrp_top, signoff_lrp_rx
   FAIL flat_checks (flat timing: func aged setup -0.093 ns, the top's path above; hierarchy
        skew and clock slew pass), metal_only_lrp_rx, metal_only_lrp_top (one diode each),
        signoff_lrp_top

Flat figures (``make flat-checks``): setup +0.272 ns at slow and -0.093 ns at aged, hold
+0.057 ns at fast; skew through the hierarchy 0.431 ns slow, 0.475 aged, 0.268 typical,
0.173 fast (1.0: 0.502 at aged); clock slew at every tree pin 0.273 ns worst at aged
(``clkbuf_leaf_238_clk_regs/A``). On this run's databases after it ended: ``make handoff`` passed its
checks (exit 0), ``make handoff-readback`` passed all 18 sessions, the top's views with no
clock tree paths and all 70 supply pin shapes free of obstruction, ``make timing-reports``
wrote its summary and exited 2 on the same flat aged miss, and the top's ``signoff run
--release`` gave SIGNOFF FAIL with 28 checks passing and ``routing`` and ``slack`` failing.

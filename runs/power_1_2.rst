Release 1.2 power recovery
==========================

Release 1.1 drew 35.33 mW per partition and 169.59 mW for the block in sign-off's
workload power (runs/power_breakdown_1_1.rst). More than half of the partition's power was
its clock tree, 1,551 ``sg13g2_buf_16`` that the tree builder chose for itself, and most of
the rest was registers clocked on every cycle while they loaded on few. Release 1.2 takes
both down at their cause. The function, outlines, constraints, pin orders, power grid and
trunk rule are those of 1.1.

How fixes were judged
---------------------

Each fix was judged on the clock-tree database of a level, with pin activity from a
gate-level run of the workload on that database's own netlist. That activity is the file
that sign-off's power check writes (``signoff run signoff/LEVEL.toml --only power -D
results=DIR`` with ``6_final.odb`` in DIR pointing at the tree database). The check itself
then stops, since the database has no routing to extract, so the power was computed with
flow/scripts/stage_power.tcl: OpenSTA at the typical corner, wires estimated from placement
with the level's fitted layer table. The tree figures are flow/scripts/tree_report.tcl on
the same database at each corner.

On the 1.1 partition the estimate gave 35.58 mW at the tree stage against sign-off's
35.33 mW on the routed database, and 28.38 mW for the top's own cells against 28.26 mW,
so the estimate ranks fixes on the same scale. The pins without run activity at the tree
stage are the ungated tree's (3 to 5%), which take the clock's activity from the SDC, the
same figure that the gate-level run gives them. Every figure in this section is such an
estimate.

Tree buffers
------------

Release 1.1's placement and netlist of the partition, with the tree built anew for each
trial (``CTS_ARGS``). Cluster size stays at 8, since Liberty's fanout limit of 8 holds on
clock nets too, and the cluster diameter at 50 um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree buffers
     - Power mW
     - Clock mW
     - Skew at aged, ns
     - Register clock slew at typical, ps
     - Mean insertion at slow, ns
     - Pins annotated by the run
   * - 1.1 settings, no buffer list
     - 1,551 ``buf_16``
     - 35.58
     - 20.16
     - 0.250
     - 40
     - 1.677
     - 95.08%
   * - ``buf_8`` throughout
     - 1,560 ``buf_8``
     - 27.88
     - 12.50
     - 0.204
     - 65
     - 1.733
     - 95.06%
   * - ``buf_4`` throughout
     - 1,572 ``buf_4``
     - 23.59
     - 8.29
     - 0.536
     - 118
     - 2.291
     - 95.04%
   * - ``buf_2`` throughout
     - 1,612 ``buf_2``
     - 21.96
     - 6.79
     - 0.634
     - 223
     - 2.523
     - 94.97%
   * - ``buf_4`` throughout, no dummy loads
     - 1,569 ``buf_4``
     - 23.02
     - 7.70
     - 0.459
     - 118
     - 2.279
     - 95.29%
   * - ``buf_4`` leaves, ``buf_16`` above, dummy loads
     - 414 ``buf_4``, 1,138 ``buf_16``
     - 27.67
     - 12.35
     - 0.294
     - 61
     - 1.706
     - 95.08%
   * - ``buf_4`` leaves, ``buf_16`` above, no dummy loads
     - 414 ``buf_4``, 1,137 ``buf_16``
     - 26.23
     - 10.90
     - 0.313
     - 58
     - 1.703
     - 95.33%
   * - ``buf_4`` leaves, ``buf_8`` above, no dummy loads (taken)
     - 414 ``buf_4``, 1,149 ``buf_8``
     - 24.17
     - 8.85
     - 0.218
     - 65
     - 1.757
     - 95.30%
   * - As taken, buffers every 150 um
     - 414 ``buf_4``, 1,148 ``buf_8``
     - 24.15
     - 8.84
     - 0.247
     - 65
     - 1.672
     - 95.30%

What we read from it:

- The buffer's size, not the count, sets the tree's power. Every trial has about 1,550
  buffers, 960 of them on the gated profile banks' small subtrees, which are clocked in
  0.14% of cycles and cost little whatever their size.
- ``sg13g2_buf_2`` leaves miss the 150 ps bar at register clock pins (223 ps), so the
  leaves are ``sg13g2_buf_4``, which reach 65 ps with eight pins.
- ``sg13g2_buf_4`` in the upper stages more than doubled the skew (0.536 ns at aged) and
  added 0.6 ns of insertion, because 100 um spans and two loads are too much for it.
  ``sg13g2_buf_8`` above keeps the skew of 1.1 (0.218 against 0.250 ns).
- Dummy loads only evened out branches that the sized buffers already even out, and cost
  0.6 mW.
- A longer buffer distance saved nothing and added skew.

The top's own cells on its 1.1 placement, against the 1.1 partition views, went from
28.38 mW with 1.1's settings to 19.63 mW with the same buffer list (clock 16.62 to
7.97 mW), with skew at aged from 0.184 to 0.277 ns and register clock slew at typical of
61 ps. The top also drives its partitions' trunks and the far SRAM pin's delay chain; the
first stay ``sg13g2_buf_16`` because they drive 500 um of double-width trunk, and the
second became ``sg13g2_buf_4``, since each of its stages drives only the next.

Clock gates
-----------

Register groups whose data changed on few cycles got a clock gate each, a
``lib_clock_gate`` instance in the RTL with ``scan_en`` on its test enable (the
specification's Clocking section lists them). The gate's enable is the group's own load
condition, so the register has no enable of its own inside the gated block, and a mutant
that holds the enable high changes the function. Groups below about 16 flops, and
groups whose load condition we could not show complete (the combiner's path bin and sums,
which follow the partitions' own frame start), stay on the ungated tree. The timestamp's decision and
result registers stay on the ungated clock, since the gate-level runs showed them unreset
through reset behind a gate (runs/release_1_2.rst, Timestamp registers). The SRAM read-data
registers of ``u_segment.u_memory`` stay ungated too: they load on every read, and a gate
there would put a new enable on the partition's closest setup path for 0.7 mW.

On the partition's own placement of the gated netlist, with the tree buffers as taken:

.. list-table::
   :header-rows: 1

   * - Trial
     - Power mW
     - Clock mW
     - Sequential mW
     - Skew at aged, ns
     - Pins annotated by the run, by the clock
   * - Gate clones with the tree builder's subtrees (taken)
     - 15.79
     - 8.07
     - 6.70
     - 0.316
     - 96.75%, 2.94%
   * - One leaf buffer for each gate clone
     - 15.54
     - 7.83
     - 6.69
     - 0.389
     - 96.67%, 3.01%
   * - Two ``sg13g2_buf_4`` for each gate clone
     - 15.60
     - 7.88
     - 6.69
     - 0.410
     - 96.71%, 2.98%

The tree builder gives each clone of eight registers a root and two leaves. Replacing them
by one or two buffers of our own saved 0.2 mW but moved the gated registers off the depth of
the ungated leaves, so that path was not taken.

At the top, the first gated trials showed the tree builder's balancing at work. With the
scheduler's gates whole, their subtrees held up to 287 registers, and the whole register
tree was balanced to them: the top's registers sat at 4.39 ns at aged against 2.92 ns for
the partitions'. With the gates cloned as in the partition, but the partition ``clk`` pins
still on the builder's macro tree, it balanced the gate clones to the partitions' own
insertion in their views and put chains of over 20 ``sg13g2_buf_8`` delay buffers ahead of
them, and the top's registers reached 5.30 ns. With the partition pins kept off its nets
(flow/lrp_top/pre_cts.tcl) the top's registers sat at 2.85 ns and the partitions' at
2.87 ns after one delay buffer on the partition trunk.

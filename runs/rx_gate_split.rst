rx-gate-split: clock gate clones in the partition
=================================================

In rx-route-1 and rx-route-2 the 720 clock nets below the 20 profile bank
gates were routed as plain signals, because with the trunk rule they
overflowed global routing at the core centre (usage 214 against 22 tracks).
The trunk report fails on them. We measured where a bank's registers sit on
the placed partition of rx-route-2:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Median span (um)
   * - One bank
     - 128
     - 740 x 850
   * - One 16-bit lane of a bank
     - 16
     - 625 x 752

The banks share the lane results and the read-port OR tree bit by bit, so
the placer lines each bit up across all banks and a bank spreads over most of
the core. Each gated tree is then an H-tree rooted at the core centre, and
the twenty of them overlap there. Fencing the banks would turn the 256-bit OR
tree and the 128-bit lane fanout into die-wide nets, so we kept the placement
and changed the clock structure.

``flow/scripts/gate_split.tcl`` (PRE_CTS_TCL) clones every clock gate once
for each group of 8 of its registers, found by halving along the longer side,
and places each clone at its group's centre. The clones share the enable and
test pins. The run was made in a scratch work area from the placement of
rx-route-2, on four threads, and ``cts_trunk.tcl`` gave the trunk rule to
every trunk net::

    [INFO FLW-0993] 20 clock gates, 300 clones added
    [INFO CTS-0011]  Clock net "clk" for macros has 322 sinks.
    [INFO FLW-0991] 803 clock trunk nets take CLOCK_TRUNK

.. list-table::
   :header-rows: 1

   * - Figure
     - rx-route-2
     - rx-gate-split
   * - Trunk nets with the rule
     - 135
     - 803
   * - Global route overflow / usage
     - 0 / 37.5%
     - 0 / 39.7%
   * - Register clock spread after the tree, slow, estimate (ns)
     - 0.26
     - 0.38
   * - Flow slack after global route (ns)
     - +0.110
     - +0.079
   * - Detailed route
     - 0 violations
     - 0 violations, three antenna rounds

The tree builder balances the gated branches coarsely, so the register clock
spread grew by 0.12 ns. At global route the worst path started at the clones'
``SCE`` pins (-1.62 ns), because the flow leaves ``scan_en`` at 2.0 ns and it
now fans out to 320 gates. Repair fixed it.

The trunk report on this database still failed. 89 trunk nets had no rule,
all of them nets that drive clock gates, which ``cts_trunk.tcl`` then counted
as leaves. It now counts gates and partition pins as trunk sinks. 337 nets
with the rule also have Metal2 or Metal3 wire more than 3 um from a pin of
the net, and some Metal4 and Metal5 wire at 0.2 um, about 16 mm of 83 mm in
all. That part was not yet diagnosed.

We adopted the clones in ``flow/lrp_rx/config.mk`` and rebuilt the partition
from its placement (rx-route-3).

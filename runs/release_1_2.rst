Release 1.2 run
===============

Release 1.2 is the power recovery of runs/power_1_2.rst on the 1.1 design: clock trees from a
buffer list at both levels, 31 clock gates in each partition and 13 at the top, the top's tree
delay derived from the partition's insertion, and antenna diodes beside long trunks' small
sinks. This record holds the run of ``make -j2 signoff`` in a fresh clone beside the project,
with ``build/`` linked to an empty folder, and the steps after it.

Run
---

``make -j2 signoff`` started at e5d316f in a fresh clone beside the project, with ``build/``
linked to an empty folder, and went on in the same checkout at each later commit, from the stage that had stopped. The partition's stages up to
its routed database have the same inputs at every one of these commits, and so do the top's
from synthesis on at 65cfcfe, where the timestamp registers went back on the ungated clock
(below); the top was built again from synthesis there. The last pass ran at 14d3d25.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - Partition synthesis to routed database
     - e5d316f
     - placed slow setup +0.590 ns; after routing aged setup +0.464 ns, hold +0.031 ns at fast
   * - Partition ECO and trunk stage
     - 67f1c27
     - ECO clean (see Partition ECO), trunk stage clean
   * - Partition sign-off
     - 65cfcfe
     - SIGNOFF PASS, 30 checks; ``--release`` SIGNOFF PASS, 30 checks
   * - Top synthesis to routed database
     - 65cfcfe
     - six tree delay buffers, 254 trunk sink diodes; after routing aged setup -0.055 ns,
       hold +0.047 ns at fast
   * - Top ECO and trunk stage
     - 14d3d25
     - first round -0.008 ns aged; the second stopped on RSZ-0074 at 65cfcfe and, keeping
       its moves, ended at -0.023 ns at 14d3d25; trunk stage clean
   * - Top sign-off and the project's checks
     - 14d3d25
     - ``signoff run --release``: every check passing but aged setup (-0.100 ns, one path
       group) and the record, which ran before the top's rows were recorded; own checks of
       ``make signoff`` run beside it (below)

Timestamp registers
-------------------

The partition's first sign-off of the run (at 67f1c27) failed ``gatesim`` in every test at
seed 3::

    ERROR workload op 0 START: rng_timestamp 0x123ef4a827 with rng_accept low (at 10.71 ns, timer 0)
    ERROR workload op 0 START: rng_reason bit 5 set (at 10.71 ns, timer 0)

The bench holds ``rst_n`` low from time 0, so in simulation an asynchronous reset takes effect
only at a clock edge or at a falling edge of the reset, and the timestamp's result registers,
behind a gate whose enable stays low through reset, kept their random start value. Silicon
resets them at the level, but the gate-level run is sign-off's, so the timestamp's two gates
(69 flops, about 0.4 mW) were taken out at 65cfcfe. No other gated group was flagged.

Partition ECO
-------------

The first pass of the run (commit e5d316f) stopped in the partition's ECO::

    [INFO FLW-0812] 10 cells new, resized or moved, 20 nets to reroute
    [INFO FLW-0815] router violations 2, open nets 0
    [ERROR FLW-0813] the ECO left 2 router violations and 0 open nets

Both markers were Metal2 spacing between ``_11784_`` and the bank clock trunk
``clknet_0_u_profile.g_position[0].g_bank[2].bank_clk_clone11`` at (485.5, 912.6) um, beside
pin C1 of ``_15386_``. ``_11784_`` is not among the ECO's 20 nets, and ``drt::check_drc``
over that area of the routed database before the ECO finds nothing. The ECO holds every trunk
as a special-wire copy while the router works, and the router moved ``_11784_`` beside a copy
that it read narrower than the wire. We tried, in turn:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change to the ECO
     - Result
   * - d7615ce, 1abfe14
     - route the marker's signal net again, up to twice
     - the same markers, since incremental global routing gave the net no new guides
   * - 7672b49
     - release the marker's trunk between router passes
     - the router stopped (DRT-0053, a net it did not know from its first pass)
   * - 6ccac19
     - release, before the first pass, every trunk within 3 um of a rerouted net's pin
     - 227 trunks released, the same marker
   * - ef49b3c
     - check the markers again on the restored wires
     - confirmed, 1 marker
   * - 67f1c27
     - leave a marker against a trunk to the trunk stage
     - ECO passed (aged setup +0.463 ns, hold +0.051 ns at fast after it), and the trunk
       stage left 0 router violations, 0 open nets and 0 antenna pins

The trunk stage routes every trunk again around the other nets and fails on any marker it
leaves, so it is the right place for a marker against a trunk. The partition stages up to the
routed base database ran at e5d316f; the later commits change only the ECO and the top's
scripts, so the run went on from the ECO at each commit in the same checkout.

Top trunks and antennas
-----------------------

On the gated top with the new trees (a trial of the top against the 1.1 partition views), the
trunk stage stopped on one antenna pin::

    [INFO FLW-0834] router violations 0, open nets 0, antenna pins 1
    [ERROR FLW-0835] the trunk stage left 0 router violations, 0 open nets and 1 antenna pins

The pin was ``clkbuf_leaf_143_clk_regs/A``, an ``sg13g2_buf_4`` leaf at the end of an 869 um
trunk, at a Metal4 ratio of 515 against 200. Release 1.1's ``sg13g2_buf_16`` leaves have 4.6
times the gate area. The trunk stage's antenna rounds reroute only signal nets, since trunks
stay on Metal4 and Metal5, so the top now puts a diode beside every trunk sink whose net is
longer than the Metal4 run that its gate area allows (flow/scripts/trunk_diodes.tcl), after
the tree and before the first route. That trial then passed the trunk stage, the trunk report
and the metal-only check with 233 diodes.

Top ECO
-------

The top's ECO reads its closest aged path at the extraction as
``u_scheduler.run_timestamp_base[1]`` to ``u_timestamp.rng_timestamp[36]``, the 40-bit
timestamp add:

.. list-table::
   :header-rows: 1

   * - Step
     - Aged setup, ns
     - Hold at fast, ns
   * - Routed, before the ECO
     - -0.055
     - +0.047
   * - First round, 42 cells upsized, 45 changed
     - -0.008
     - +0.051
   * - Second round, 19 upsized, resizer stopped on RSZ-0074
     - -0.023
     - +0.059

The second round's upsizing took the path from -0.008 to -0.023 ns before the resizer ran,
and the resizer stopped on a net whose incremental global route reached one of its three pins
(``_11859_``), as in 1.1's first run. The ECO keeps those moves now rather than stopping
(FLW-0828), so the top went on to its trunk stage and sign-off with the miss.

Sign-off and the project's checks
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - lrp_rx
     - lrp_top
   * - ``signoff run`` in ``make signoff``
     - SIGNOFF PASS, 30 checks
     - still in its DRC when this record was written; the ``--release`` run on the same
       databases gives the verdict
   * - ``signoff run --release``, lock check included
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: slack (aged setup -0.100 ns) and record
   * - Workload power
     - 15.54 mW (1.1: 35.33)
     - 73.34 mW with four partitions, 11.19 mW own (1.1: 169.59 and 28.26)
   * - Setup at aged, hold at fast
     - +0.259 ns, +0.031 ns (1.1: +0.314, +0.046)
     - -0.100 ns, +0.043 ns (1.1: +0.148, +0.062)
   * - Clock slew at typical, register clock pins
     - 76.7 ps
     - 58.9 ps
   * - Trunk report
     - pass, 1,280 trunk nets
     - pass, 688 trunk nets
   * - Metal-only check
     - pass
     - pass
   * - Scan shift
     - 4 chains flushed
     - 20 chains flushed, the partitions inside
   * - Clock roots
     - pass
     - pass

Across the hierarchy (``make flat-checks`` on the sign-off netlists and SPEFs): setup -0.100 ns
at aged on the top's path above (+0.329 slow, +1.443 typical, +2.094 fast), hold +0.031 ns at
fast on ``u_rx3/u_segment.ram_wdata`` into its SRAM, skew through the hierarchy 0.467, 0.513,
0.289 and 0.199 ns at slow, aged, typical and fast against 0.7 ns, and clock slew 0.208 ns at
worst over 43,387 tree pins. The IR sum at the partitions' supply pins is 0.035% (VDD) and
0.046% (VSS), TopMetal2 spacing passes, and ``make handoff-readback`` passed 18 of 18 sessions.
These own checks were run in the run's checkout beside the top's sign-off, from its databases
and the partition's sign-off; ``make timing-reports`` and ``make tree-reports`` were not run.

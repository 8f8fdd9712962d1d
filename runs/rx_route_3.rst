rx-route-3: lrp_rx with clock gate clones, and the first post-route ECO
=========================================================================

The partition was taken from the placement of rx-route-2 (RTL of 2cbbc10,
unchanged in the partition since) through ``make cts-lrp_rx route-lrp_rx
final-lrp_rx`` with the flow of ce4dbd9, on eight threads, and then through
``make eco-lrp_rx``. Sign-off ran in full on the base database with
``signoff run signoff/lrp_rx.toml --record``, which wrote the partition's row
of ``runs/signoff.csv``. The removal of rebuffer runs ahead of the repair
after the tree (0a880f6) came later and has not run on the partition.

Clock tree and trunks
---------------------

``gate_split.tcl`` cloned the 20 bank gates into 320, and ``cts_trunk.tcl``
gave the trunk rule to every trunk net, those that drive clock gates
included::

    [INFO FLW-0993] 20 clock gates, 300 clones added
    [INFO FLW-0991] 892 clock trunk nets take CLOCK_TRUNK

Global routing had no overflow at 40.6% usage, and the detailed router and
antenna repair ended with no violations. The trunk report now finds the rule
on all 892 trunk nets, with 41.2 mm on Metal4 and 33.6 mm on Metal5, all at
0.4 um. It still fails on 854 Metal2 and Metal3 segments on 425 nets that lie
more than 3 um from a pin of their net (4.9 mm in all, median 4.3 um, longest
48 um). Most join a gate clone to the buffer beside it.

Sign-off of the base database
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rx-route-2
     - rx-route-3
   * - Setup slow / aged / typical (ns)
     - +0.099 / -0.543 / +1.654
     - +0.624 / +0.048 / +1.677
   * - Hold fast (ns)
     - +0.007
     - +0.011
   * - Slew over 0.8 ns, slow / aged (pins)
     - 28 / 41
     - 12 / 28 (worst 0.89 / 0.96 ns)
   * - Clock skew / latency / register clock slew at typical
     - 0.40 ns / 2.00 ns / 66 ps
     - 0.42 ns / 1.74 ns / 87 ps
   * - Static IR drop (worst rail)
     - 0.043% (0.51 mV)
     - 0.035% (0.42 mV)
   * - DRC (kit deck), LVS
     - 0, pass
     - 0, pass
   * - Placed cells
     - 23,448
     - 23,761

Every check passes but ``electrical`` (slew). The first run ended FAIL,
because a pending row for fanout had nothing under it: the three fanout
misses that the ECO stage's own extraction reported are not misses at
sign-off. With the row removed, the rerun (``--out
build/signoff/lrp_rx_rerun --record``) ended SIGNOFF OPEN, with 27 checks
passing and the slew items open (runs/rx_route_3_signoff.txt).

The post-route ECO
------------------

``flow/scripts/eco.tcl`` reads ``5_route.odb``, extracts it in a session of
its own with the kit's rules and the corner scaling, upsizes the drivers of
nets over 0.72 ns, repairs setup and hold, reroutes every touched net and
writes the ORFS variant ``eco``. Its own extraction before and after:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before / after (ns)
     - Hold before / after (ns)
     - Slew misses before / after
   * - slow
     - +0.624 / +0.586
     - +0.085 / +0.213
     - 12 / 3
   * - aged
     - +0.047 / +0.006
     - +0.189 / +0.271
     - 28 / 9
   * - fast
     - +1.976 / +1.982
     - +0.011 / +0.063
     - 0 / 0

Sign-off on the ``eco`` database found what the router had not reported::

    fail opens: 87 of 23694 signal nets open: clknet_leaf_69_clk
      (u_profile.g_position[0].g_bank[5].u_clock_gate.u_cell_clone4/CLK on
      Metal1 ... does not reach u_profile.g_position[0].g_bank[0].u_clock_gate.u_cell_clone4/CLK)
    fail rules/Min_Area/Metal4: 90 ...  rules/Min_Area/Metal5: 84 ...

The same checks on the base database pass, so the ECO's rerouting of the
clock leaves that feed the gate clones broke them. The cause was not found in
this run. ``make eco-lrp_rx`` stays in the Makefile, out of the chain that
``make layout`` and ``make signoff`` follow, and the slew misses stay in
``signoff/pending``.

==========================
Bateleur-LRP design review
==========================

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it. They worked concrete cases through it
and reported only faults they could show. R1 to R13 are their findings. S1
to S5 come from a second review, which read the plan and the requirements.
The row after them is not a review finding. It records a change that we made to
the S3 and S4 fixes while building the ring reset. H1 to H7 are faults found in
release 1.0 after its hand-off, and H8 and H9 faults of release 1.1's first run,
each fixed in release 1.1. H10, found in the release 1.1 run, is open. W1 to W8
are the items of the release 1.2 power recovery, and P1 to P5 the findings of
the review of its plan, which read it against the requirements and the 1.1
design. R12-1 to R12-4 were found in the release 1.2 run, and R12-1 and R12-2
are fixed in release 1.3. H11 is a fault of the main reset against the SRAMs
that keep their content, and R13-1 was found in the release 1.3 run; both are
fixed in that release.

The specification carries every fix. The tests named below are runs of the
testbench, run by the sign-off bench check of ``lrp_top``
(``designs/lrp_top.json``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A first path at bin 63 with a late offset of 15 needs bin 78, and the
       segment record needs 4 bins below and 11 above the first path, but
       windows gave only bins 0 to 63. Fetching the missing bins pushed the
       timestamp to edge 13.
     - serious
     - Windows carry guard bins -4 to N + 15 and the integrator's reach word.
       The last sample word of a frame is that reach word, and the latency is
       counted from it.
     - ``first_path``
   * - R2
     - With an offset of 120 samples and a PRI of 18 words, both above the
       stated minimums, the position-1 window of one pulse overlapped the
       position-0 window of the next.
     - serious
     - Arms are rejected unless ``OFFSET >= N + 32`` and
       ``8*PRI >= OFFSET + N + 32``.
     - ``arming``
   * - R3
     - At the minimum PRI the first payload window followed the last preamble
       window by one word, while the first-path search needs N/4 + 4 cycles
       (20 at N = 64, 28 at N = 96).
     - serious
     - A preamble-to-payload gap is armed, and an arm with
       ``GAP < N/4 + 8`` (28 words at N = 80) is rejected.
     - ``arming``
   * - R4
     - A reset of one domain alone left the toggle handshakes at odd parity.
       After the release the main side re-armed the old configuration, or
       took the register reset values as an arm.
     - serious
     - Each reset is synchronised into the other domain and clears both
       halves of every handshake. A transfer in flight is dropped, a main
       reset drops armed frames, and ``ks_ready`` and ``READY`` wait for both
       domains.
     - ``reset_main``, ``reset_ring``, ``reset_both``
   * - R5
     - A frame armed for a start time that had already passed waited about
       981 s for the timer to wrap, with no error.
     - serious
     - An arm is rejected ``LATE`` unless START is at least 32 cycles ahead
       of the timer (signed, wrap-safe), and ``OVERLAP`` if it falls at or
       before the end of a running frame.
     - ``arming``
   * - R6
     - After a keystream underrun in one frame its remaining words stayed
       queued, and every later frame was checked against the wrong bits.
     - serious
     - Every frame consumes L/64 words. An underrun frame's remaining words
       are dropped as they arrive, and ``FLUSH`` empties the buffer.
     - ``keystream``
   * - R7
     - A ring read of the capture SRAM needs a round trip to the main domain
       of about three ring cycles, but the node must place the data one cycle
       after the address byte. During a 256-cycle capture copy it could not
       be served at all.
     - serious
     - Capture reads take two steps. A ``CAP_ADDR`` write posts the request,
       the copy goes first, and ``CAP_DATA`` is read when ``CAP_READY`` is
       set.
     - ``ring``
   * - R8
     - The log (256 words), the capture (256 words) and the registers do not
       fit the 256 word addresses of one node.
     - minor
     - The log and the capture are read through address and data registers.
     - ``ring``
   * - R9
     - With ``ks_ready`` high whenever a slot was free, a write could meet a
       scheduled read on the single-port keystream SRAM.
     - minor
     - ``ks_ready`` comes from a flop and is low in every scheduled read
       cycle.
     - ``keystream``
   * - R10
     - A clock leaf at 0.30 ns at the slow corner meets the 0.35 ns limit but
       reads about 0.195 ns at typical, over the 150 ps sign-off bar at
       register clock pins.
     - serious
     - Leaves are built to 150 ps at typical, about 0.22 ns at slow. The
       0.35 ns limit holds for trunks and clock-gate inputs.
     - The sign-off clocks check (final run: 93 ps in the partition, 30 ps
       at the top) and ``tests/clock_slew.py`` in ``make flat-checks``
       (final run, 0.248 ns worst at every tree pin)
   * - R11
     - The latency goal read only the workload run, so a directed run with a
       13-cycle frame would pass.
     - serious
     - Every run that completes a frame prints its worst latency, and the
       goal is held on the worst over all runs.
     - Every run prints the latency figure (``workload``, ``first_path`` and
       the others)
   * - R12
     - An upright SRAM turns its Metal4 supply stripes parallel to the Metal5
       straps, and ``VDD!`` covers only a 38.8 um band, so a plain grid can
       miss it.
     - serious
     - A TopMetal1 macro grid places straps over each supply band, found
       from the pin shapes, with via stacks down to Metal4.
     - ``check_power_grid`` in the flow, in CI
   * - R13
     - The cell ceilings (32,000 per partition and 25,000 at the top) are
       twice the estimates, and the size check allows 1.5 times more.
     - serious as reported
     - None. The cell counts are estimates, and synthesis settings alone move
       a count by about half. The size is held by choosing ``NUM_BINS`` to
       come nearest the estimate (80, at 16,245 cells), and by the die area
       that the 52% outline gives.
     - The count table at every ``NUM_BINS`` setting in
       ``runs/num_bins_sweep.rst``
   * - S1
     - The earliest first path could come from an antenna whose payload never
       verified, for example one antenna with many mismatches or late-energy
       fails while the combined counts stayed within their limits.
     - serious
     - Mismatches and EDLC fails are also counted per antenna, and only
       antennas within their own limits can give the timestamp.
     - ``errors``
   * - S2
     - A back-to-back frame could change the configuration while the last
       pulse of the previous frame was still in the pipeline.
     - serious
     - A frame runs until its result is out. An arm that overlaps it is
       rejected ``OVERLAP``, the configuration is held per frame, and the
       last segment's readback is not run.
     - ``arming``
   * - S3
     - A reset of one domain alone could disturb the domain that stays live,
       clearing its handshake flops at an arbitrary point or letting a
       cleared toggle arrive as a transfer.
     - serious
     - Each reset is synchronised into the other domain and applied there
       synchronously. Every toggle passes one flop more than the reset.
     - ``reset_main``, ``reset_ring``, ``reset_both``
   * - S4
     - A ring reset in the middle of a packet left the node to decode the
       remaining bytes as a new packet, so a data byte could act as a write
       command.
     - serious
     - ``ring_rx_valid`` is low between packets, and after a reset the node
       waits for it to go low before it decodes again.
     - ``reset_ring``, ``ring``
   * - S5
     - Segment tracking could move the first path below bin 0 or above
       bin N - 1, outside the bins that the window emits.
     - serious
     - The tracked first path is clamped to 0 to N - 1.
     - ``tracking``
   * - S3, S4
     - Applied straight from the pin, ``ring_rst_n`` would release the ring
       domain at a point unrelated to ``ring_clk``, with no recovery or
       removal margin for the node's flops.
     - not rated
     - ``ring_rst_n`` passes its own two-flop synchroniser
       (``lib_reset_sync``, bypassed by ``test_mode``), and the crossing
       samples its output. The node leaves reset at the second ``ring_clk``
       edge after the rise. It samples ``ring_rx_valid`` through the reset
       with a flop that has no reset, so a packet may start at the next edge
       and a packet cut by the reset is still ignored.
     - ``reset_ring``, ``ring``
   * - H1
     - The clock-trunk report failed release 1.0 on 882 partition and 137 top
       segments of trunk nets on Metal2 and Metal3 more than 3 um from a pin.
       Three attempts on the global router's guides moved 36 of them.
     - serious
     - The misses were sorted by cause. Most were drops from a Metal4 trunk to
       a buffer pin over a free trunk track, below what guides can steer. A
       metal-only stage routes the trunks alone with the router's layer range
       on Metal4 and Metal5, so every pin is reached by a via stack.
     - ``tests/trunk_causes.py`` (runs/trunk_causes.rst), ``make
       trunk-report-LEVEL`` in the release run
   * - H2
     - The partition's ``clk`` pin lay on Metal2 under the block's
       obstruction, so the top's four partition clock nets kept 10 to 13 um of
       Metal2 and no via stack could land on the pin.
     - serious
     - The trunk stage moves the pin to Metal4 at the same place, and the top
       reaches it on its own trunk layer. The router draws the last micron
       over the pin at the default width and 0.095 um off the pin's centre, so
       that stub is moved onto the pin's centre line and then gets the rule's
       width. Widened about its own line in the first 1.1 run, it reached into
       the partition's obstruction (five shorts).
     - ``make trunk-report-lrp_top``, ``routing`` of ``signoff run
       signoff/lrp_top.toml`` in the release 1.1 run
   * - H3
     - Rerouting trunks could move or replace cells, which would void the
       repaired timing and the hand-off netlists.
     - serious
     - The trunk stage changes wiring, vias and one pin shape. A check compares
       every instance, pin, net, port, row and macro with the repaired
       database and fails on any change other than fillers. Antenna misses of
       rerouted nets are routed again below the trunk layers, then above them.
       A gate still over the rule after that would get a diode, which the
       check reports as a departure from metal only. The first 1.1 run needed
       one at each level, the release run none.
     - ``make metal-only-LEVEL`` in ``make signoff``, ``tests/test_metal_only.py``
   * - H4
     - The top's hand-off Liberty gave ``clk`` a ``max_clock_tree_path`` below
       its ``min_clock_tree_path``, and neither was the insertion delay to the
       block's registers.
     - moderate
     - The top's views carry no clock tree paths. The integration notes give
       the register arrival to balance to.
     - ``make handoff-readback``, ``tests/test_handoff_readback.sh``
   * - H5
     - The grade check compared delays and transitions only, so a view with a
       halved setup table, a raised ``max_capacitance`` or a lowered pin
       capacitance passed.
     - serious
     - Every constraint, capacitance, limit and power value of the aged views
       is compared with the kit's, and any value that loosens it fails.
     - ``flow/grade/test_derive_grade.py``
   * - H6
     - The top's abstract obstructed TopMetal2 over the west ends of the supply
       straps, so a chip router could reach them only at their east ends.
     - moderate
     - The abstract leaves a lane free of obstruction along every supply
       strap, from die edge to die edge.
     - ``make handoff-readback``, ``tests/test_handoff_readback.sh``
   * - H7
     - ``make signoff`` on a machine without pytest failed its
       ``hier_check_tests`` step two hours in.
     - minor
     - The sign-off target checks its tools, the kit and its Python modules
       before the first stage, installs pytest and numpy as CI does, and stops
       at once with a plain message when it can't.
     - ``tests/prerequisites.sh`` (``make prerequisites``)
   * - H8
     - The trunk stage's first run took the top's closest aged path from
       +0.072 to -0.093 ns. The router drops a held net's wire when it writes
       back, so every signal net was routed again, on fresh guides from a
       global routing without timing repair.
     - serious
     - The trunks step saves every net's guides before it clears them, and
       the near step routes each net again along its saved guides.
     - runs/trunk_layers.rst (items 9 and 11), ``slack`` of ``signoff run``
       at both levels in the release 1.1 run
   * - H9
     - The post-route ECO's resizer estimates the nets it edits from global
       routes and read the top's closest aged path 0.17 ns better than the
       extraction after it, so its repairs fell short and a second round
       stopped on RSZ-0074.
     - serious
     - Before the resizer, the ECO gives every combinational cell on a path
       under 0.15 ns the next drive strength, judged on the extracted wires.
     - runs/trunk_layers.rst (item 12), the ECO's extraction in the release
       1.1 run
   * - H10
     - The SDC counts port budgets from the register nearest the mean clock
       arrival. Sign-off takes that mean over the top's own registers; the
       flat session of ``make flat-checks``, in OpenSTA without a database,
       takes it over the registers of both levels, so its input budgets start
       later (mean 2.718 ns against 2.556 at aged, the reference a register
       of ``u_rx1``). It reads the ``ks_valid`` path at +0.030 ns of aged
       setup, sign-off at +0.200 ns.
     - minor
     - Open. Both pass. The integration notes give sign-off's budgets and list
       the difference.
     - ``make flat-checks`` and ``slack`` of ``signoff run
       signoff/lrp_top.toml`` in the release 1.1 run
   * - W1
     - Release 1.1 drew 35.33 mW per partition and 169.59 mW for the block.
       More than half of the partition was its clock tree, and most of the
       rest registers clocked on every cycle that loaded on few.
     - major
     - The power is broken down by class, master, unit and register group,
       with each group's clocked fraction and data activity, and the fixes
       were picked from it.
     - runs/power_breakdown_1_1.rst and runs/power_breakdown_1_2.rst
       (flow/scripts/power_breakdown.py, tests/test_power_breakdown.py)
   * - W2
     - With no buffer list the tree builder took ``sg13g2_buf_16`` for all
       1,551 partition tree buffers (17.6 mW) and 651 at the top (14.9 mW).
     - major
     - Both levels build from a buffer list: ``sg13g2_buf_4`` leaves,
       ``sg13g2_buf_8`` above, no dummy loads. Trials of every size on the
       1.1 placement chose it (skew at aged 0.218 ns against 0.250).
     - runs/power_1_2.rst (tree buffers), ``power`` and ``clocks`` of
       ``signoff run`` and ``make tree-reports`` in the release 1.2 run
   * - W3
     - The top's delay stage was one fixed buffer sized to the partition's 1.1
       insertion. With the gated netlist the tree builder balanced the top's
       register tree to the gate subtrees and to the partitions' insertion in
       their views, and put the top's registers at 4.39 and then 5.30 ns at
       aged against 2.9 ns for the partitions'.
     - serious
     - Gates are cloned per leaf group at the top too, the partition pins are
       kept off the tree builder's nets, and delay buffers go ahead of
       whichever tree is early, from the partition's register insertion
       written beside its views.
     - The tree delay lines (FLW-0962, FLW-0963) of the top's tree stage and
       ``make flat-checks`` in the release 1.2 run
   * - W4
     - 2,098 partition flops and all 2,552 top flops were clocked on every
       cycle, about 6 uW each, while most loaded on few cycles (data activity
       under 0.1).
     - major
     - 11 more clock gates in each partition and 13 at the top, each a
       ``lib_clock_gate`` whose enable is the group's load condition.
     - The bench, coverage and mutants of ``signoff run`` at both levels;
       ``make scan-shift-LEVEL`` and ``make xcheck``
   * - W5
     - Profile lane operands loaded on every cycle though used only on write
       cycles. SRAM selects and write enables, and the SRAM read-data
       registers.
     - minor
     - The operands load only on write cycles (W4). The SRAMs draw 1% of the
       partition's power and already select only on access, and the read-data
       registers sit on the closest setup path, so neither was changed.
     - runs/power_breakdown_1_1.rst (macro row and ``u_segment.u_memory``)
   * - W6
     - Downsizing for power.
     - minor
     - Not done. Combinational cells are 3% of the partition's power, and
       downsizing would spend setup margin and data slew.
     - runs/power_breakdown_1_1.rst (class table)
   * - W7
     - ``make timing-reports`` counts six max-fanout pins in the partition
       while sign-off's electrical check passes.
     - minor
     - Both are right. All six drive clock gate enables and antenna diodes,
       and sign-off counts no diode as fanout while OpenSTA counts every load
       pin.
     - runs/fanout_1_1.rst
   * - W8
     - Release 1.1 was called metal-only in the partition, while the top was
       placed and routed again and its ECO upsized 27 cells.
     - minor
     - The instances of each level's 1.1 and 1.0 layouts were compared by
       master, location and orientation.
     - runs/instances_1_1_vs_1_0.rst (flow/scripts/instance_compare.py)
   * - P1
     - Leaf buffers sized to the 0.35 ns clock limit at slow read about
       0.23 ns at typical at register clock pins, over sign-off's 150 ps bar.
     - serious
     - Leaves are ``sg13g2_buf_4`` for 8 clock pins, 65 ps at typical at the
       tree stage; ``sg13g2_buf_2`` reached 223 ps and was dropped.
     - ``clocks`` of ``signoff run`` and the clock slew of ``make
       flat-checks`` in the release 1.2 run
   * - P2
     - Larger leaf clusters would make leaf buffers and gate clones drive more
       than 8 pins against Liberty's fanout limit.
     - serious
     - Clusters and gate clone groups stay at 8.
     - ``electrical`` of ``signoff run``; buffers by size in ``make
       tree-reports``
   * - P3
     - Gates inserted by synthesis tie their test enable low, so chains drop
       bits with ``scan_en`` high.
     - serious
     - Every new gate is a ``lib_clock_gate`` in the RTL with ``scan_en`` on
       its test enable. Synthesis inserts none.
     - ``make scan-shift-LEVEL`` on both final netlists in ``make signoff``
   * - P4
     - A changed partition tree moves the partition insertion by more than the
       0.17 ns left at aged and moves boundary hold at fast.
     - serious
     - The top's tree delay is derived again from the new insertion (W3), the
       top is built against the new views, and the pair is accepted on flat
       skew and flat hold.
     - ``make flat-checks`` in the release 1.2 run
   * - P5
     - Screening fixes on a placed database or an RTL activity file leaves the
       tree buffers, gate clones and repair buffers unannotated.
     - serious
     - Fixes were judged on the clock-tree database with activity from a
       gate-level workload run of its own netlist, with the annotated
       fraction beside each figure.
     - runs/power_1_2.rst, ``power`` of ``signoff run`` in the release 1.2
       run
   * - R12-1
     - The top's run registers sit behind a clock gate and are clocked 0.26 ns
       after the ungated timestamp registers at aged, and the 40-bit timestamp
       add between them misses aged setup by 0.100 ns; the ECO's second round
       stopped on RSZ-0074.
     - serious
     - ``run_timestamp_base`` loads on the free clock with an enable, so the
       add launches and captures on one tree; the top was built again.
     - ``slack`` of ``signoff run signoff/lrp_top.toml`` in the release 1.2
       and 1.3 runs
   * - R12-2
     - The top's tree delay measured the partitions' side once; six delay
       buffers moved the port net's load, and the top's registers ended
       0.17 ns after the partitions' at aged.
     - minor
     - Both sides are measured after every buffer (FLW-0964). In the release
       1.3 run five buffers left the top's registers 0.042 ns before the
       partitions' at aged.
     - FLW-0963 and FLW-0964 of the top's tree stage and ``make flat-checks``
       in the release 1.2 and 1.3 runs
   * - R12-3
     - In gate-level simulation a gated register whose enable is low through
       reset sees no edge while the bench holds ``rst_n`` low from time 0, and
       keeps its random start value; the timestamp's outputs showed it.
     - serious
     - The timestamp's registers went back on the ungated clock. No other
       gated group is seen at the ports during reset.
     - ``gatesim`` of ``signoff run`` at both levels in the release 1.2 run
   * - R12-4
     - With ``sg13g2_buf_4`` leaves a long rerouted trunk broke the antenna
       rule at a leaf's input (515 against 200), and the ECO's router left a
       marker beside a held trunk's copy.
     - serious
     - Trunk sinks of long nets get a diode after the tree (top), and the ECO
       leaves a marker against a trunk to the trunk stage.
     - ``make trunk-LEVEL``, ``make metal-only-LEVEL`` and ``antenna`` of
       ``signoff run`` in the release 1.2 run
   * - H11
     - A main reset that falls between ``clk`` edges while a result is
       written to the log cleared ``writing``, ``write_pointer`` and
       ``result_count`` asynchronously, so the log macro's ``A_MEN``,
       ``A_WEN`` and ``A_ADDR`` moved inside its setup window, and
       ``A_DIN`` followed ``rng_timestamp``, which clears asynchronously too.
       The write could land in an older result's entry, which the reset must
       keep. The capture's ``ram_read``, ``ram_write`` and ``ram_address``
       had the same cause.
     - serious
     - The registers that drive the log's port A and the capture macro clear
       synchronously, and the log word is registered in the cycle before its
       write. Ports, ring registers, latency and throughput are unchanged.
     - ``tests/test_sram_reset.sh`` (21 resets between edges; fails on the
       earlier RTL and on two mutants), the locked bench, and ``gatesim`` of
       ``signoff run signoff/lrp_top.toml`` in the release 1.3 run
   * - R13-1
     - The top's trunk stage stopped on one antenna pin: an ``sg13g2_buf_4``
       trunk sink at a Metal4 ratio of 272 against 200. Its diode stood 3.2 um
       away in the same row, but the trunk router joined the two via stacks on
       Metal5 alone, so the sink's 212 um Metal4 run had no diode while Metal4
       is made. The trunks are held through the antenna rounds, so it showed
       only in the finish phase.
     - serious
     - The finish phase checks antennas once the trunks are released, and joins
       the stack of each trunk gate over the rule to its diode's stack with a
       Metal3 segment of the trunk rule; the router's checker reads the box
       before and after, and a new marker fails the stage.
     - FLW-0848 and FLW-0834 of ``make trunk-lrp_top``, ``make
       trunk-report-lrp_top`` and ``antenna`` and ``drc`` of ``signoff run``
       in the release 1.3 run
   * - R13-2
     - No test saw a ``CAP_ADDR`` write fail to clear ``CAP_READY``. The
       bench's capture reads poll ``STATUS`` until ``CAP_READY`` is 1 with
       ``CAP_BUSY`` 0, so a read that finds both set counts as not yet done,
       and the request always completes and sets ``CAP_READY`` again.
     - minor
     - The directed run ``capture_reset`` (``tests/directed/``, written by
       ``model/gen_cases.py``) lets a main reset meet a capture write before
       the main domain takes the request, at 0 to 4 ``clk`` edges after the
       write's last byte, and then reads ``STATUS`` (``CAP_READY`` 0,
       ``CAP_BUSY`` 0) and ``CAP_DATA`` (the earlier word). It also reads
       ``STATUS`` right after eight capture writes without a reset, where
       ``CAP_READY`` and ``CAP_BUSY`` may not both be 1. The RTL did not
       change.
     - ``tests/test_directed.sh`` in CI: the run passes on ``rtl/`` and fails
       with the line ``capture_ready <= 1'b0;`` of ``top_ring_node.sv``
       removed

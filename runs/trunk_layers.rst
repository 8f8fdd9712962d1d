Trunk wiring below Metal4: three attempts
=========================================

The trunk report (``tests/trunk_report.py``) fails at both levels on Metal2 and Metal3
segments of trunk nets that lie more than 3 um from a pin of their net. Every trunk net carries
the double-width rule, and all its Metal4 and Metal5 wire is 0.4 um wide. Three approaches
were routed, each judged by the report on the routed database.

1. Non-default rule on every trunk net and the clock layer range Metal4 to Metal5 in global
   routing (``set_routing_layers -clock``), in the flow since rx-route-3: 854 segments on 425
   partition nets and 99 on 68 top nets.
2. Guides rebuilt after global routing so that every gcell a pin touches carries Metal2 to
   Metal5, and every other low guide moves to Metal4 or Metal5. Routed again on a copy of
   top-route-4's global-route database: 133 segments on 86 nets, worse, so dropped.
3. Guides rebuilt so that only pin gcells keep their low guides, other low runs move to the
   trunk layer of their direction, and nets without a trunk guide get an L of Metal4 and
   Metal5 between their pin gcells. Routed again on copies of both levels: 99 on 68 nets at
   the top (the same list as the flow) and 818 on 427 nets in the partition (854 before).

The cause lies below what guides can steer. Of the partition's 854 segments, 401 lie inside a
guide of a pin gcell on their own layer, 111 inside a guide that crosses a gcell without a
pin, and 342 off guide. A gcell is 7.2 um wide, so a Metal3 jog inside a pin gcell's guide can
still end more than 3 um from the pin, and off-guide wiring only costs the detailed router one
extra unit per unit of length. Most misses (287 of 425 nets) are on nets of three or more
pins spanning over 30 um, where the trunk arrives on Metal4 and the last microns drop to
Metal3. Neither router offers a per-net layer range or a gcell size of its own. At the top,
the four partition clock nets stay on 10 to 13 um of Metal2 because their buffers sit 13 um
from the partition's Metal2 clock pin.

The third approach was not put into the flow, since it moved 36 segments of 854 and none at
the top. The trunk report stays open in ``signoff/pending`` with the figures of the closing
run. Routing at 4 threads took 996 s at the top and 2,505 s in the partition per trial.

The final run (runs/final_run.rst) reads 882 segments on 458 partition nets and 137 on 89 top
nets, with the same causes.

Release 1.1: trunks routed alone, metal only
--------------------------------------------

The misses were sorted by cause first (runs/trunk_causes.rst). Most were drops from a Metal4
trunk to a buffer pin over a free trunk track, which no guide can forbid, so release 1.1
stops steering the router and changes what it routes. The trunk stage
(``flow/scripts/trunk_eco.tcl``, ``make trunk-LEVEL``) starts from the repaired databases and
changes wiring, vias and one pin shape. Each step below was tried on copies of the release
1.0 eco databases of both levels, and judged by the trunk report, the router's markers, the
antenna check and the open-net trace before it went into the stage. Times are at 8 threads
in the partition and 4 to 6 at the top.

4. Trunks alone on Metal4 and Metal5. Every other routed net was held as special wires, the
   trunks' wires were destroyed, and the router ran with its layer range set to Metal4 and
   Metal5 (``set_routing_layers -signal Metal4-Metal5``; ``-bottom_routing_layer`` is refused
   by this OpenROAD), so it reached every pin by a via stack. The trunk report passed on
   the result at the top at once: no trunk wire at all below Metal4. The via stacks shorted
   with held Metal2 and Metal3 wires over the pins, though: 108 markers were left at the top
   and 3,021 in the partition after three iterations. Setting aside every net with a wire
   within 3 um of a trunk pin (9,576 of 22,379 partition nets, 5,683 of 22,156 at the top)
   left the partition clean in 173 s, and the top with 20 shorts, all at the four
   partitions' ``clk`` pins.
5. The partition's ``clk`` pin on Metal4. The 20 shorts were the via stacks onto the Metal2
   pin, which lies under the block's obstruction on every layer. The stage now moves the
   port to Metal4 at the same place, 0.4 um wide. A top database with that pin added to the
   partition's master routed its trunks clean in 61 s. The router then reaches each
   partition pin over its last 2.1 um at the default width, which the report counts as
   single width. That stub lies over the pin and is now given the rule's width.
6. The nets set aside, routed after the trunks. With every other net still held, 342 to 416
   markers stayed after 15 iterations (24 minutes in the partition), so it was stopped.
   With the trunks held and every other net a signal net again, given new guides so that the
   router may move it, the router ended clean in 508 s (partition) and 407 s (top). It
   leaves held nets without their own wires when it writes back, so the trunks' wires are
   copied before and put back after.
7. Antennas. Rerouted signal nets broke the antenna rule on 31 partition pins and 4 top
   pins (cumulative ratios of 200 to 370 against 200, mostly on Metal4). Layer jumps from
   the global router (``repair_antennas -jumper_only``) went in for 8 and 47 nets and
   changed nothing on the rest. Routing the nets again in the same session changed nothing
   either, since the router keeps its own copy of the routing, and a fresh session with
   the other nets still rippable stopped on DRT-0206 with thousands of markers. A fresh
   session with every other net's guides removed, so that the router cannot touch it,
   routed the 4 top nets again on guides below the trunk layers with no marker and fixed 2
   of them. The other two are long: ``scan_in[3]`` runs 1 mm from its port to its buffer,
   which gathers over 200 times its gate area on any one layer, and release 1.0 had its
   long run on Metal3 with a hop to Metal5 by its buffer. The stage therefore routes the nets
   still over the rule in sessions of their own, every other net's guides removed: below
   the trunks first (31 partition nets left 6, 4 top nets left 2), then on Metal4 and above
   (1 left at each level). Layer jumps on the full range then fixed ``scan_in[3]`` but left
   it open at one pin, and the partition's ``net11814`` (two clock gate enables at ratios of
   214 and 232) kept its ratio. Only a diode fixed the last net at each level, so the stage
   adds one beside each gate still over the rule, says which, and the metal-only check
   fails on it.
8. Slew. The rerouting took nine partition nets on detours of up to three times their
   length (``u_first_path.half_pick[24]`` from 125 to 403 um), and 15 pins broke the 0.8 ns
   limit (1.39 ns worst at aged). The near nets had been routed globally all at once beside
   the held trunks. Each net over the limit is now routed again alone on the full range in
   a session of its own, which gave 151 um, and no pin was over the limit after it.

On the release 1.0 databases, the stage ended with no router marker, no open net, no antenna
violation and no slew miss at either level, with one diode at each level. The trunk report
passed at both levels (the top from a copy whose partition master had the Metal4 pin). The
fresh extraction read, before and after:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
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
   * - lrp_top, aged
     - +0.053 ns
     - +0.090 ns
     - +0.295 ns
     - +0.324 ns
   * - lrp_top, fast
     - +2.177 ns
     - +2.161 ns
     - +0.069 ns
     - +0.039 ns

The figures of the release run are in runs/release_1_1.rst.

After release 1.1's first run
-----------------------------

That run (runs/release_1_1.rst) failed the top on aged setup (-0.093 ns, +0.072 before the
stage) and on five Metal4 shorts at the partitions' ``clk`` pins. The steps below were tried
on copies of its ECO databases (commits 12a0858 and ac6e4e8), at 4 to 6 threads at the
top and 6 to 8 in the partition, except item 12, which is from the release run.

9. Why the top lost setup. Counting wires after each step showed that all 22,117 held nets
   of the top came out of the trunks' routing with their special-wire copy only: the router
   drops a held net's own wire when it writes back, and only the trunks' wires were put
   back. The near step then released every held net without wiring and routed all of them
   again, not only the 5,676 set aside. On the failing path, ``_02298_`` went from 14.0 to
   22.1 fF of wire and ``_02407_`` from 14.8 to 19.2 fF. Three ways to keep the nets of
   critical paths (every path under 0.4 ns of setup or 0.1 ns of hold at any corner: 380
   top and 260 partition nets) were tried:

   - Kept wires put back after the trunks' routing and held as special wires through the
     near step: the partition's trunks then left 14 router markers (881 s, against 158 s),
     shorts with kept leaf clock nets and two kept signal nets over trunk pins. At the top
     the trunks routed clean, but the near step still had 47 markers after 14 iterations
     and was stopped.
   - Leaf clock nets left out of the kept set, which removes most of the partition's
     blockers.
   - Kept nets put back as signal nets with their wires into the near step, so that the
     router may move them: the top's near step stopped on DRT-1231 (pins without an access
     point, such as ``_26406_/Y`` and scan inputs of registers) next to the kept wires.

   None of them went into the stage.
10. The shorts. The router reaches each partition ``clk`` pin (0.4 um wide, 837.40 to 837.80
    um for ``u_rx0``) at the default width on a line 0.095 um west of the pin's centre, and
    the stage widened that stub about its own line, 0.095 um past the pin into the
    partition's obstruction. The stub's points on that line within 3 um of the pin now move
    onto the pin's centre line before the stub is widened (``align_block_pin_stubs`` in
    ``flow/scripts/trunk_widen.tcl``), unless a via sits on one of them; and this is done
    right after the trunks' own routing, so that the nets routed next keep their spacing
    from the final shape. On the copy, 5 points moved at each of the four partition pins
    and the trunks stayed clean.
11. Saved guides. The near step had routed every net on guides from a fresh global routing
    of the whole level, without the timing repair of the flow's own global routing. The
    trunks step now writes every net's guides (``write_guides``) before it clears them, and
    the near step reads them back (``read_guides``) in place of a global routing, so each
    net is routed again along the way the flow chose for it. On the top (ECO at a setup
    margin of 0.25 ns, see below) the router went from 6,625 markers to none in seven
    iterations, as it did on fresh guides (7,267 to none). The same extraction after the
    near step read:

    .. list-table::
       :header-rows: 1

       * - Near step on
         - Aged setup
         - Fast hold
         - Slew misses
       * - fresh guides
         - -0.094 ns
         - +0.067 ns
         - 5 (worst 0.83 ns)
       * - saved guides
         - +0.085 ns
         - +0.065 ns
         - none

    The whole stage on the copies then needed no slew round and no diode at either level.
    The antenna rounds routed 1 top net and 12 and 8 partition nets again. The trunk report
    and the metal-only check passed at both levels, and ``signoff run --only`` passed
    ``routing``, ``slack``, ``clocks`` and ``electrical`` at both (top setup +0.086 ns and
    hold +0.069 ns, partition +0.314 ns and +0.046 ns).
    The global router's layer jumps for antennas (``repair_antennas -jumper_only``) need a
    global routing in the session and went out with it; the antenna rounds remain.
12. The ECO ahead of the stage. The top's ECO was tried with a resizer margin of 0.25 ns
    instead of 0.05 ns. On the copy it resized 6 cells and swapped pins on 5, and the
    closest path (``u_timestamp.decided_bin[1]`` to ``rng_timestamp[33]``) arrived 0.13 ns
    earlier, but the ECO's own extraction read +0.078 ns at aged (from +0.072) where the
    resizer had estimated +0.251 ns, since it estimates every net it edits from global
    routes. In the release run, whose top came from routing at -0.008 ns, that ECO's first
    round ended at -0.023 ns and its second stopped on RSZ-0074 (no global route to three
    of a net's four pins). The margin went back to 0.05 ns, and the ECO now first gives
    every combinational cell on a path under 0.15 ns at any corner the next drive strength,
    judged on the extracted wires: on that round's database 19 cells took aged setup from
    -0.023 to +0.189 ns before any rerouting.


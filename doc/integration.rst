========================
Bateleur-LRP integration
========================

``lrp_top`` is delivered as one hard macro with its four receive partitions
inside. Its die is 4,266.72 x 2,131.92 um, fixed at RTL freeze, with a core of
4,246.56 x 2,109.24 um inside margins of 10.08 um at the sides and 11.34 um at
the top and bottom. The partitions stand in a row along the north edge, the
log and capture SRAMs at the west end and the keystream SRAM against the south
edge. The block routes signals up to TopMetal1 and carries its supply straps
on TopMetal2. Ports, registers and result formats are specified in the
interface document (*Bateleur-LRP interface*), and these notes give what the
chip must provide around the block.

The hand-off is release 1.3's (``runs/release_1_3.rst``), signed off at both levels. Its
clock insertion, power and IR drop figures are given below beside earlier releases'; the
pins, outline, supply straps and constraints are those of release 1.1, whose figures the
rest of these notes give. ``runs/integration_figures_1_3.txt`` holds every run figure of
these notes for release 1.3, written by ``make integration-figures`` from that run.
Figures are taken from the release 1.1 run (a79fda1, ``runs/release_1_1.rst``),
one ``make -j2 signoff`` in a clean clone of commit a79fda1 with ``build/``
linked to an empty folder, followed there by ``make handoff``, and each names
its run. The run builds the die and core given above.
``doc/integration_figures.py`` prints every run figure of these notes from
that run's build folder, each with the report or database it comes from
(``make integration-figures`` writes ``build/integration_figures.txt``).


Pins
====

Every signal pin is on the south or the west edge. Positions below are pin
centres in the release 1.1 run (a79fda1) abstract, in um from the lower left corner
of the die.

.. list-table::
   :header-rows: 1
   :widths: 14 12 28 46

   * - Edge
     - Pins
     - Layer and shape
     - Content
   * - South
     - 292
     - Metal2, 0.2 x 1.0 um
     - Sample buses, keystream link, result, clock, main reset, test and
       scan
   * - West
     - 20
     - Metal3, 1.0 x 0.2 um
     - Register ring, with its clock and reset
   * - North, east
     - 0
     -
     -
   * - Supplies
     - 35 ``VDD``, 35 ``VSS``
     - TopMetal2 straps, 4.8 um wide
     - See Power

.. list-table::
   :header-rows: 1
   :widths: 42 10 48

   * - Ports
     - Pins
     - Place (release 1.1 run (a79fda1))
   * - ``afe0_*``, ``afe1_*``, ``afe2_*``, ``afe3_*``
     - 4 x 33
     - South, x = 390.72 to 585.60, 1,374.72 to 1,569.60, 2,358.72 to
       2,553.60 and 3,342.72 to 3,537.60, each right below its partition's
       sample pins
   * - ``scan_in[4i+7:4i+4]``, ``scan_out[4i+7:4i+4]``
     - 4 x 8
     - South, below partition i, from x = 817.44, 1,801.44, 2,785.44 and
       3,769.44
   * - ``ks_*``
     - 66
     - South, x = 1,763.04 to 1,981.92, just east of the keystream SRAM
   * - ``clk``
     - 1
     - South, x = 2,133.60, at the centre of the core (2,133.36)
   * - ``rng_*``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
     - 61
     - South, x = 2,044.32 to 2,220.00, around ``clk``
   * - ``ring_*``
     - 20
     - West, y = 735.00 to 797.16, between the log SRAM (top at 714.17) and
       the capture SRAM (bottom at 816.48)

The sample buses follow the AFE's pin order, given in
``flow/pins/afe_order.txt`` (33 names, ``afe_valid`` and then ``afe_data[0]``
to ``afe_data[31]``). The keystream link follows the security engine's pin
order in ``flow/pins/ks_order.txt`` (66 names, ``ks_ready``, ``ks_valid`` and
then ``ks_data[0]`` to ``ks_data[63]``). Both lists are placed west to east.
The partition's pins, and so the sample pins of the top, are 5.76 or 6.24 um
apart, and every other top pin keeps at least 2.88 um to its neighbour. The
ring pins are placed south to north in name order, from ``ring_clk`` to
``ring_tx_valid``.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 17 17 51

   * - Clock
     - ``func``
     - ``shift``
     - Enters and drives
   * - ``clk``
     - 140 MHz (7.14 ns)
     - 25 MHz (40 ns)
     - South centre. The top's registers, the three top SRAMs (port A of
       the log) and the four partitions.
   * - ``ring_clk``
     - 20 MHz (50 ns), asynchronous to ``clk``
     - 25 MHz (40 ns)
     - West edge. The ring node, the ring side of the crossings and port B
       of the log SRAM.

The block builds its own trees from its two clock pins. The partitions are
reached by a tree of their own ahead of the top's registers, so that their
internal insertion brings their registers close to the top's. The port
budgets are counted from the block's register arrival below, so the chip
should clock the flops that exchange data with the block at that arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Insertion delay (ns)
     - slow
     - aged
     - typical
     - fast
     - Run
   * - ``clk`` pin to the top's registers, mean
     - 2.338
     - 2.556
     - 1.508
     - 1.060
     - release 1.1 run (a79fda1)
   * - ``clk`` pin to the partitions' ``clk`` pins, early to late
     - 1.07 to 1.21
     - 1.17 to 1.32
     - 0.68 to 0.77
     - 0.46 to 0.52
     - release 1.1 run (a79fda1)
   * - Partition ``clk`` pin to its registers, mean
     - 1.576
     - 1.725
     - 1.010
     - 0.694
     - release 1.1 run (a79fda1)
   * - ``clk`` pin to all 20,542 sinks through the hierarchy, earliest to
       latest
     - 2.196 to 2.676
     - 2.397 to 2.925
     - 1.423 to 1.724
     - 1.004 to 1.190
     - release 1.1 run (a79fda1), flat
   * - ``ring_clk`` pin to its registers, mean
     - 1.385
     - 1.515
     - 0.890
     - 0.619
     - release 1.1 run (a79fda1)

Since release 1.2 both levels build their trees from ``sg13g2_buf_4`` leaves and
``sg13g2_buf_8`` above, and the top's tree waits for the partitions' with delay buffers
(five in release 1.3), so every insertion grew by about 0.3 ns at slow. The hand-off's
figures:

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Insertion delay (ns)
     - slow
     - aged
     - typical
     - fast
     - Run
   * - ``clk`` pin to the top's registers, mean
     - 2.720
     - 2.981
     - 1.710
     - 1.160
     - release 1.3 run
   * - ``clk`` pin to the partitions' ``clk`` pins, early to late
     - 1.07 to 1.20
     - 1.17 to 1.31
     - 0.68 to 0.77
     - 0.46 to 0.53
     - release 1.3 run
   * - Partition ``clk`` pin to its registers, mean
     - 1.877
     - 2.058
     - 1.172
     - 0.783
     - release 1.3 run
   * - ``clk`` pin to all 20,568 sinks through the hierarchy, earliest to
       latest
     - 2.462 to 2.973
     - 2.698 to 3.254
     - 1.549 to 1.884
     - 1.048 to 1.280
     - release 1.3 run, flat
   * - ``ring_clk`` pin to its registers, mean
     - 1.413
     - 1.548
     - 0.883
     - 0.596
     - release 1.3 run

The skew through the hierarchy in release 1.3 is 0.510, 0.555, 0.335 and 0.232 ns at slow,
aged, typical and fast.

The means are sign-off's clock arrival figures, which count the
``sg13g2_buf_4`` that the SDC puts on every input. The partition pin arrivals
come from OpenROAD on the top's sign-off database and SPEF with sign-off's
libraries and constraints, and the flat span from ``make flat-checks``. The
skew through the hierarchy is 0.480 ns at slow and 0.527 ns at aged, within
the 0.7 ns target (0.301 ns typical, 0.186 ns fast, release 1.1 run
(a79fda1)). Its earliest sink is port A of the log SRAM and its latest a bank
register of ``u_rx1``.

The hand-off Liberty views carry no ``min_clock_tree_path`` or
``max_clock_tree_path`` values on either clock pin. OpenSTA's
``write_timing_model`` ends a clock tree path at the first clock pin of a hard
block, a partition's or an SRAM's, so the values it writes for ``clk`` are not
the block's insertion delay. In the views of release 1.0 they were 1.995 ns to
port A of the log SRAM and 0.923 ns to ``u_rx3/clk`` at slow (rising edge),
the maximum below the minimum, because the partition's own insertion of up to
1.505 ns was left out. The ``ring_clk`` values spanned that clock's sinks but,
like those of ``clk``, left out the driving cell that the SDC puts on the pin.
``make handoff`` therefore removes the clock tree paths of both pins at every
corner (``flow/scripts/remove_clock_tree_paths.py``), and
``make handoff-readback`` fails when the top's view carries any. The views of
the release 1.1 run (a79fda1) carry none at any corner.

The chip should balance ``clk`` to the top's register arrival of the hand-off,
the mean of 2.720 ns at slow with the ``sg13g2_buf_4`` on the pin (release 1.3
run), because the port budgets are counted from it.
``ring_clk`` is balanced to its own register arrival in the same table.


Resets
======

Both resets are active low, asserted asynchronously and released
synchronously inside the block. They need no order between them, and either
one may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Minimum low time
     - Timing from the pin
   * - ``rst_n``
     - 4 ``ring_clk`` periods and 16 ``clk`` periods, 200 ns at the
       functional clocks
     - Wire delay at most one ``clk`` period, no hold check
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods, 200 ns
     - Wire delay at most one ``clk`` period, no hold check

The register ring reports ``STATUS.READY`` within 6 ring cycles after
``rst_n`` rises. The block's ring node leaves reset at the second
``ring_clk`` rising edge after ``ring_rst_n`` rises, and the first byte of a
packet may be sampled at the third, provided ``ring_rx_valid`` was low at the
second. A packet that starts earlier is lost. In the shift mode
``test_mode`` bypasses the reset synchronisers, so the resets act straight
from the pins.


Port budgets
============

The budgets hold in the ``func`` mode. They are the SDC's maximum input and
output delays, counted from the mean clock arrival at the block's registers,
and every minimum delay is 0. Every input is driven by ``sg13g2_buf_4`` and
every output sees 10 fF. In the ``shift`` mode every port gets half the 40 ns
period.

.. list-table::
   :header-rows: 1
   :widths: 36 11 15 12 26

   * - Ports
     - Clock
     - Direction
     - Budget
     - Share of the period
   * - ``afe<i>_data[31:0]``, ``afe<i>_valid``
     - ``clk``
     - input
     - 3.2 ns
     - 44.8%
   * - ``ks_data[63:0]``, ``ks_valid``
     - ``clk``
     - input
     - 3.6 ns
     - 50.4%
   * - ``ks_ready``
     - ``clk``
     - output
     - 3.6 ns
     - 50.4%
   * - ``rng_*``
     - ``clk``
     - output
     - 2.9 ns
     - 40.6%
   * - ``ring_rx_data[7:0]``, ``ring_rx_valid``
     - ``ring_clk``
     - input
     - 20 ns
     - 40%
   * - ``ring_tx_data[7:0]``, ``ring_tx_valid``
     - ``ring_clk``
     - output
     - 20 ns
     - 40%
   * - ``scan_in``, ``scan_out``, chain 3
     - ``ring_clk``
     - input, output
     - 20 ns
     - 50% (shift only)
   * - ``scan_in``, ``scan_out``, other chains
     - ``clk``
     - input, output
     - 20 ns
     - 50% (shift only)
   * - ``scan_en``, ``test_mode``
     - none
     - input
     - constant per mode
     -

``ks_ready`` is launched from a flop and does not depend on ``ks_valid`` in
the same cycle, so the security engine may wait for it before raising
``ks_valid``. It is low in every cycle in which the block reads a keystream
word. A frame reads no more words after its underrun.

Each sample bit is buffered by an ``sg13g2_buf_2`` next to its pin, so a
sample pin presents at most 5.1 fF at slow (release 1.1 run (a79fda1) Liberty view).
With the assumed ``sg13g2_buf_4`` the worst slew on the pin nets is 0.039 ns at
aged (release 1.1 run (a79fda1)). The budgets hold for a driver at least that
strong.


Scan and test modes
===================

There are 20 chains, four of the top's own and four in each partition. Each
chain stays in one clock domain. ``scan_in[k]`` and ``scan_out[k]`` are the
ends of chain k.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Chains
     - Owner and clock
     - Flops
     - Run
   * - 0 to 2
     - ``lrp_top``, ``clk``
     - 633 each
     - release 1.1 run (a79fda1)
   * - 3
     - ``lrp_top``, ``ring_clk``
     - 653
     - release 1.1 run (a79fda1)
   * - 4i + 4 to 4i + 7
     - Partition ``u_rx<i>`` (i = 0 to 3), ``clk``
     - 1,164 or 1,165
     - release 1.1 run (a79fda1)

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Mode
     - ``scan_en``, ``test_mode``
     - Use
   * - ``func``
     - both low
     - Normal operation at 140 MHz and 20 MHz
   * - ``shift``
     - both high
     - Scan shift with both clocks at 25 MHz from the tester. Clock gates
       are held open and the resets bypass their synchronisers.

Every chain of both final netlists was flushed in simulation (release 1.1 run
(a79fda1)). Capture, with ``scan_en`` low and ``test_mode`` high, is not a
constrained mode.


Register ring
=============

The block is one node of the register ring, with node id ``NODE_ID`` = 1. It
forwards every byte one ring cycle later, so it adds one ring cycle to the
ring's loop. Packets for other node ids pass through unchanged.


Power
=====

The block's workload power at the typical corner is 169.6 mW in release 1.1,
35.3 mW in each partition, and 73.3 mW in release 1.2, 15.5 mW in each
partition and 11.2 mW in the top's own cells, and 73.7 mW in release 1.3, 15.5 mW
in each partition and 11.5 mW in the top's own cells (sign-off's power check over the
``workload`` bench run, release 1.1, 1.2 and 1.3 runs). Release 1.3's static IR drop is
0.019% in the partition and 0.041% at the top (sum 0.035% on VDD, 0.043% on VSS).

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal, and no
other supply pin. Its pins are the TopMetal2 straps of the top's grid, which
run east to west across the whole core and over the partitions. The grids
below are those of the release 1.1 run (a79fda1) databases.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Level
     - Layer
     - Straps
   * - Top
     - TopMetal2
     - 4.8 um wide, 60 um pitch per net, ``VSS`` and ``VDD`` 5.0 um apart,
       from x = 10.08 to 4,256.64 um. ``VSS`` centres at y = 21.34 + 60k um
       and ``VDD`` at y = 31.14 + 60k um, k = 0 to 34.
   * - Top
     - TopMetal1
     - 4 um pairs at 45.6 um in the top's own area and at 16 um over the
       SRAM columns
   * - Top
     - Metal1
     - 0.44 um rails
   * - Partition
     - TopMetal1
     - 4 um pairs at 45.6 um, the partition's supply pins, joined by vias
       to the top's TopMetal2
   * - Partition
     - Metal5, Metal1
     - 1.4 um straps every 52.92 um, 0.44 um rails

TopMetal2 is the highest layer, so the chip cannot cross the block's straps
on another layer. The chip's grid must land on TopMetal2 and join the straps
at their ends, in line with them, at the west and east edges of the block. Chip-level
TopMetal2 wider than 5 um that runs beside the block's straps for more than
50 um must keep 5 um from them (TM2.bR). The block's own TopMetal2 is no wider
than 4.8 um (``make tm2-spacing``, release 1.1 run (a79fda1)).

The static IR drop limit is 3% per rail from the block's straps. It is spent
as 1.5% in each partition and 1.5% at the top, so the chip's drop up to the
straps comes on top of it.

Sign-off holds every TopMetal2 strap at the supply over its full length, so
its figures leave out the drop along the straps from where the chip feeds
them. We estimate that drop from the workload power of the release 1.1 run
(a79fda1) (169.6 mW, about 141 mA at 1.2 V) spread evenly over the 35 straps
of a rail. A strap of 4,246.56 um at 0.0145 ohm per square is 12.8 ohm end to
end, and drops about 6.5 mV (0.54%) at its middle when fed at both ends, or
about 26 mV (2.2%) at its far end when fed at one. The chip should therefore
feed both ends of every strap. At release 1.2's 73.3 mW (about 61 mA) the
same straps drop about 2.8 mV (0.23%) at their middle and 11 mV (0.94%) at a
far end.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static IR drop
     - Figure
     - Run
   * - Partition, worst rail
     - 0.041% (0.49 mV)
     - release 1.1 run (a79fda1)
   * - Top, worst rail
     - 0.052% (0.62 mV)
     - release 1.1 run (a79fda1)
   * - Sum at the partitions' supply pins
     - 0.061% (``VDD``), 0.080% (``VSS``)
     - ``make ir-sum``, release 1.1 run (a79fda1)
   * - Partition, worst rail
     - 0.019% (0.23 mV)
     - release 1.2 run
   * - Top, worst rail
     - 0.027% (0.33 mV)
     - release 1.2 run
   * - Sum at the partitions' supply pins
     - 0.035% (``VDD``), 0.046% (``VSS``)
     - ``make ir-sum``, release 1.2 run


Keep-outs and routing layers
============================

The abstract obstructs Metal1 to TopMetal1 over the rectangle from (0, 0) to
(4,256.64, 2,121.21) um. Chip routing goes around the block, and signals reach
their pins from outside the south edge on Metal2 and the west edge on Metal3.
Only the east strip of 10.08 um and the north strip of 10.71 um lie outside
the obstruction.

TopMetal2 is obstructed over the same rectangle except for one lane along
each supply strap. A lane runs from the west to the east die edge and is 2 um
(the layer's spacing) wider than its strap on both sides, so the chip's
TopMetal2 can reach every strap at both ends, in line with it. This leaves
1.0 um of obstruction between the two straps of a pair and 41.4 um between
pairs (release 1.1 run (a79fda1) abstract).
``flow/scripts/handoff_lef.tcl`` cuts the lanes out of the obstruction that
``write_abstract_lef`` writes, and stops if any layout shape other than the
straps' own metal lies in a lane. ``make handoff-readback``
checks every ``VDD`` and ``VSS`` shape of the abstract the same way: the shape,
stretched along its length to both die edges and widened by its layer's
spacing on both sides, must share no area with an obstruction on its layer.


Hand-off views
==============

``make handoff`` writes the views of the routed top under
``build/handoff/lrp_top``. The partition's views, from which the top's were
made, go to ``build/handoff/lrp_rx``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Routed layout of ``lrp_top`` with the partitions' routed layouts and
       the kit's SRAMs
   * - LEF
     - Abstract with outline, pins and obstructions, with a lane along every
       supply strap left open on TopMetal2 (see Keep-outs and routing layers)
   * - Liberty
     - Timing models at ``slow_1p08V_125C``, ``aged_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, without clock tree path
       values (see Clocks). At the fast corner the SRAMs are modelled by the
       kit's -55 C view, the only fast view it has.
   * - Netlist
     - Verilog netlist after routing, with scan
   * - SPEF
     - Extracted parasitics of the routed block, one file a corner
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The views handed off with release 1.0 carried the clock tree path values on
``clk`` and ``ring_clk``, and their TopMetal2 obstruction covered the straps
from x = 0, over the 10.08 um west margin, so a chip router could reach the
straps only at their east ends. The views of release 1.1 correct both and
replace those of release 1.0. ``make handoff-readback`` passed all 18 of its
sessions on the release 1.1 run's (a79fda1) views.


Grade derivation
================

The aged corner ``aged_1p08V_125C`` is the kit's slow corner (1.08 V, 125 C)
with its delay and transition tables scaled by 1.08. ``flow/grade/derive_grade.py``
derives it from the installed kit at every build and writes the aged Liberty
views and a Tcl fragment, ``grade.tcl``, with the transition limits and the
clock trunk rule.

- ``make grade`` derives the views that sign-off reads into ``build/grade``,
  from the platform's standard-cell slow Liberty and the kit's slow Liberty of
  the three SRAMs.
- Each level derives its own set into ``build/LEVEL/grade`` before its first
  flow stage, the partition from its slow libraries and the top in
  ``flow/lrp_top/top.mk``. The flow reads the level's ``grade.tcl`` through
  ``GRADE_TCL``. ``cts_trunk.tcl`` makes the trunk rule from it, and the
  post-route repair stage reads its data-net limit.
- CI runs ``make grade`` and the script's tests
  (``flow/grade/test_derive_grade.py``).

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Item
     - Installed kit
     - Derived
   * - Delay and transition tables of every delay arc
     - ``slow_1p08V_125C`` values
     - 1.08 times the kit's value, library named ``aged_1p08V_125C``
   * - ``max_transition`` attributes
     - 2.5074 ns default in the standard cells
     - The lower of the kit's value and 0.8 ns, so the SRAM input limits of
       0.5952 ns stay
   * - Clock-path transition
     - none
     - 0.35 ns
   * - Clock trunks on Metal4 and Metal5
     - 0.20 um wide, 0.21 um apart
     - Rule ``CLOCK_TRUNK``, 0.40 um wide and 0.42 um apart

The script stops with an error, and writes no ``grade.tcl``, when:

- a source is missing or is not a ``slow_1p08V_125C`` Liberty,
- a delay arc has no ``cell_rise`` or ``cell_fall`` table, or a cell table
  without the transition table of the same edge,
- a scaled value would fall below the kit's,
- the aged view does not hold the kit's cells, pins, arcs and tables in the
  kit's order and shape, with the kit's table indexes,
- a delay or transition value is not 1.08 times the kit's (to within 10^-6),
  so a factor other than 1.08 fails whether tighter or looser,
- any other value loosens the kit's: a setup, hold, recovery, removal,
  non-sequential, no-change, minimum pulse width or minimum period table
  value, a pin capacitance, a ``min_capacitance``, an internal power or a
  leakage value below the kit's, or a ``max_capacitance``,
  ``max_transition`` or ``max_fanout`` above it,
- any other attribute differs from the kit's, or is added or lost,
- a kit library's default ``max_transition`` is below 0.8 ns, because the
  design-wide limit would then be looser than the kit,
- the doubled spacing is below what the kit's parallel-run spacing table asks
  at the doubled width.

The check runs on every view that the script writes, and ``--check``
compares views already written with the kit without deriving them again.
Each run prints, for every library, the number of values compared of each
kind and the worst ratio of the aged value to the kit's. The script's tests
see the check fail on a copy of the aged 256x64 SRAM view with its setup
table halved, its ``max_capacitance`` raised by half and a pin capacitance
lowered, and on standard-cell views with a hold table halved, leakage or
internal power lowered, or an arc, pin, cell or table row taken out. In
release 1.0 the constraint, capacitance and power values were copied from the
kit but never compared with it. The factor 1.08 and the limits of 0.8 ns and
0.35 ns are constants of the script. Only 0.8 ns is compared with the kit,
and the tests hold all three at their values. The SDCs set both transition
limits on their own.


Known risks as built
====================

Sample buses beside the SRAM strips
-----------------------------------

The partitions stand along the north edge, so each sample bus climbs straight
north from its pins to its own partition. No sample wire runs in the three
49.92 um channels between the partitions, where the partitions' SRAM strips
face each other. The only SRAM close to a bus is ``u_ks_ram``, which stands
58.08 um east of the ``afe1`` bus over its 784.48 um height (release 1.1 run
(a79fda1)).

Each bit has an ``sg13g2_buf_2`` port buffer next to its pin, at y = 11.34 to
18.90 um, and one ``sg13g2_buf_8`` repeater at y = 275.94 to 291.06 um, which
drives the rest of the way to the partitions' south edge at y = 997.92 um. One
antenna diode sits on each bit. Figures are from OpenROAD on the release 1.1 run
(a79fda1) sign-off database and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 12 17 39 16 16

   * - Bus
     - Wire per bit (um)
     - Wire by layer, whole bus (mm)
     - Worst slew on the pin nets, slow / aged (ns)
     - Setup slack into the partition, slow / aged (ns)
   * - ``afe0``
     - 996 to 1,058
     - Metal2 19.71, Metal3 0.32, Metal4 13.28
     - 0.036 / 0.039
     - +2.109 / +1.992
   * - ``afe1``
     - 996 to 1,062
     - Metal2 9.96, Metal3 0.38, Metal4 23.02, Metal5 0.008
     - 0.035 / 0.038
     - +2.103 / +1.986
   * - ``afe2``
     - 997 to 1,037
     - Metal2 30.86, Metal3 0.27, Metal4 2.12, Metal5 0.006
     - 0.035 / 0.038
     - +2.122 / +2.006
   * - ``afe3``
     - 997 to 1,155
     - Metal2 31.64, Metal3 0.27, Metal4 1.41
     - 0.035 / 0.038
     - +2.098 / +1.982

Double-width trunks on the upper tracks
---------------------------------------

Every clock trunk carries the trunk rule at both levels. Since release 1.1
the trunk stage routes the trunks alone on Metal4 and Metal5 after the ECO,
and every pin below Metal4 is reached by a via stack, so no trunk wire below
Metal4 lies more than 3 um from a pin. The stage changes wiring, vias and the
partition's ``clk`` pin shape only (``make metal-only-LEVEL``). Global route
figures are those of the level's global routing, ahead of the ECO and the
trunk stage.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Top (release 1.1 run (a79fda1))
     - Partition (release 1.1 run (a79fda1))
   * - Trunk nets with ``CLOCK_TRUNK``
     - 302 of 302
     - 897 of 897
   * - Trunk wire at 0.4 um, Metal4 / Metal5
     - 24.3 mm / 33.9 mm
     - 43.5 mm / 40.6 mm
   * - Metal1 to Metal3 wire over 3 um from a pin
     - none
     - none
   * - Global route usage, Metal4 / Metal5
     - 3.95% / 3.88%
     - 42.63% / 17.27%
   * - Global route overflow, all layers
     - 0 (7.15% usage)
     - 0 (38.36% usage)

In release 1.0 the Metal2 and Metal3 segments of trunk nets more than 3 um
from a pin were 137 on 89 nets at the top and 882 on 458 nets in the
partition. At the top the sample buses hold 39.8 mm of Metal4 and the trunks
24.3 mm, out of 225.6 mm of Metal4 in all (release 1.1 run (a79fda1)). Global
routing ended without error at both levels, and each was followed by its
timing repair. The partition's gated trees had once overflowed the core
centre under the trunk rule (usage 214 against 22 tracks, recorded with
rx-gate-split), and the clock gate clones that the flow makes since
rx-route-3 keep them free of overflow.

The 12-cycle path at the aged corner
------------------------------------

The path from the last sample word to ``rng_valid`` takes 10 cycles in every
testbench run (release 1.1 run (a79fda1)). Its stages close at aged in both
levels, with 0.287 ns left into ``u_timestamp`` and 0.148 ns in the combiner.
The combiner's stage, from ``u_scheduler.run_mask[0]`` into
``combined_negative``, is the top's worst aged setup path (release 1.1 run
(a79fda1)).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Setup slack, slow (ns)
     - Setup slack, aged (ns)
     - Run
   * - Anywhere in the partition, worst (at aged
       ``u_window.preamble_claim`` into ``u_profile.fetch_data[4]``)
     - +0.884
     - +0.314
     - release 1.1 run (a79fda1)
   * - Partition flops to the ``res_*`` and ``fp_*`` pins, against 3.57 ns
       (``fp_valid``)
     - +2.518
     - +2.442
     - release 1.1 run (a79fda1)
   * - ``u_rx0`` to ``u_rx3`` pins into the combiner's input registers
     - +3.362, +4.614, +3.667, +2.692
     - +3.051, +4.422, +3.385, +2.314
     - release 1.1 run (a79fda1)
   * - Into ``u_combiner`` (``u_scheduler.run_mask[0]`` to
       ``combined_negative``)
     - +0.764
     - +0.148
     - release 1.1 run (a79fda1)
   * - Into ``u_edlc`` (``combined_fail``)
     - +0.952
     - +0.368
     - release 1.1 run (a79fda1)
   * - Into ``u_verifier``
     - +1.739
     - +1.211
     - release 1.1 run (a79fda1)
   * - Into ``u_timestamp`` (``rng_timestamp[33]``)
     - +0.884
     - +0.287
     - release 1.1 run (a79fda1)

The partition figures are from its sign-off reports. The top's are from
OpenROAD on the release 1.1 run (a79fda1) sign-off database and SPEF with
sign-off's libraries and the ``func`` constraints, which give the same worst
slacks as sign-off at every corner (+0.148 ns setup at aged, +0.062 ns hold
at fast).


Open items
==========

Both levels are SIGNOFF PASS in the release 1.1 run (a79fda1), each with 29
checks passing, and ``signoff run --release`` on the same databases passed
at both levels (29 checks in the partition, 30 at the top). ``make -j2
signoff`` ran end to end in one invocation and ended with status 0: every
own check passed, the trunk report and the metal-only check at both levels
and flat timing across both levels among them (+0.030 ns setup at aged,
+0.051 ns hold at fast).

- Flat timing across both levels leaves +0.030 ns of setup at aged on the
  ``ks_valid`` input into ``u_ks_buffer.ks_ready``, the least margin of any
  timing check in the run; the top's sign-off gives the same path +0.200 ns
  (its aged setup report). The SDC counts every port budget from the
  register nearest the mean clock arrival (``at_mean_arrival`` of the
  sign-off tool's SDC helpers). In sign-off, which reads the top with its
  partitions and SRAMs as hard blocks, that mean is over the top's own
  registers, as the Clocks table gives it. The flat session runs in OpenSTA
  without a database, where the helper finds no hard blocks to leave out, so
  the mean also takes in the partitions' registers. A session like the flat
  one at aged on the run's netlists and SPEFs found a mean of 2.718 ns there
  and took ``u_rx1/u_profile.lane_lower[51]`` as the reference, against
  2.556 ns and a register of ``u_edlc`` in sign-off, so the input budgets
  start 0.170 ns later (the external delay ends at 6.454 ns against 6.284).
  The budgets in these notes are those of sign-off.

========================
Bateleur-LRP integration
========================

``lrp_top`` is delivered as one hard macro with its four receive partitions
inside. Its outline, fixed at RTL freeze, is 4,266.72 x 2,131.92 um. The
block routes signals up to TopMetal1 and carries its supply straps on
TopMetal2. ``make handoff`` writes its views under ``build/handoff/lrp_top``:
GDS, abstract LEF, netlist, the SDC of each mode, and a Liberty view and an
extracted SPEF for each corner. The ports, registers and result formats are specified in
the interface document (*Bateleur-LRP interface*), and these notes give what
the chip must provide around the block.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 140 MHz
     - Main clock. Enters at the centre of the south edge.
   * - ``ring_clk``
     - 20 MHz
     - Register ring clock, asynchronous to ``clk``. Enters on the west edge.
   * - both, shift mode
     - 25 MHz
     - Supplied by the tester, with ``scan_en`` and ``test_mode`` high

The block balances its own tree from its ``clk`` pin, with a skew target of
0.7 ns through the hierarchy (0.887 ns at the aged corner in the last run, an
open item). The insertion delay from that pin is given in the block's
Liberty views, and the chip's tree should balance to it.


Resets
======

Both resets are active low, asserted asynchronously and released
synchronously inside the block. They need no order between them, and either
one may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 4 ``ring_clk`` periods and 16 ``clk`` periods, 200 ns at the
       functional clocks
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods, 200 ns

The register ring reports ``STATUS.READY`` within 6 ring cycles after
``rst_n`` rises. The block's ring node leaves reset at the second
``ring_clk`` rising edge after ``ring_rst_n`` rises, and the first byte of a
packet may be sampled at the third, provided ``ring_rx_valid`` was low at the
second. A packet that starts earlier is lost. In the shift mode
``test_mode`` bypasses the reset synchronisers, so the resets act straight
from the pins.


Port budgets
============

The budgets hold in the ``func`` mode and are taken from the mean clock
arrival at the block's port registers. Inputs are driven by
``sg13g2_buf_4`` and outputs see a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Ports
     - Budget
     - Direction
   * - ``afe<i>_data[31:0]``, ``afe<i>_valid``
     - 3.2 ns
     - input delay
   * - ``ks_data[63:0]``, ``ks_valid``
     - 3.6 ns
     - input delay
   * - ``ks_ready``
     - 3.6 ns
     - output delay
   * - ``rng_*``
     - 2.9 ns
     - output delay
   * - ``ring_rx_data[7:0]``, ``ring_rx_valid``
     - 20 ns
     - input delay, on ``ring_clk``
   * - ``ring_tx_data[7:0]``, ``ring_tx_valid``
     - 20 ns
     - output delay, on ``ring_clk``

``ks_ready`` is launched from a flop and does not depend on ``ks_valid`` in
the same cycle, so the security engine may wait for it before raising
``ks_valid``. It is low in every cycle in which the block reads its keystream
buffer.


Pins
====

Every wide bus is on the south edge, and the ring is on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Ports
     - Place
   * - ``clk``, ``rst_n``
     - South, centre (``clk`` at x = 2,110.08 um)
   * - ``afe<i>_*``
     - South, below partition i (0 to 3 from west to east)
   * - ``ks_*``
     - South
   * - ``rng_*``
     - South
   * - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - South
   * - ``ring_clk``, ``ring_rst_n``, ``ring_rx_*``, ``ring_tx_*``
     - West, between the log and capture SRAMs

The sample buses follow the AFE's pin order. For each chain it lists
``afe<i>_valid`` first and then ``afe<i>_data[0]`` to ``afe<i>_data[31]``.

.. include:: ../flow/pins/afe_order.txt
   :literal:

The keystream link follows the security engine's pin order, ``ks_ready``,
``ks_valid`` and then ``ks_data[0]`` to ``ks_data[63]``.

.. include:: ../flow/pins/ks_order.txt
   :literal:


Scan
====

There are 20 chains, four of the top's own and four in each partition. Each
chain stays in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Chains
     - Owner
   * - 0 to 2
     - ``lrp_top``, ``clk``
   * - 3
     - ``lrp_top``, ``ring_clk``
   * - 4i + 4 to 4i + 7
     - Partition ``u_rx<i>`` (i = 0 to 3), ``clk``

``scan_in[k]`` and ``scan_out[k]`` are the ends of chain k. ``scan_en`` and
``test_mode`` are held high for the whole shift mode and low in the
``func`` mode.


Register ring
=============

The block is one node of the register ring, with node id ``NODE_ID`` = 1. It
forwards every byte one ring cycle later, so it adds one ring cycle to the
ring's loop. Packets for other node ids pass through unchanged.


Power
=====

The block's supplies connect through its TopMetal2 straps. The static IR drop
limit of 3% per rail is spent inside the block, 1.5% in each partition and
1.5% at the top, so the chip's drop to the block's straps comes on top of it.
Chip-level TopMetal2 wider than 5 um that runs beside the block's straps for
more than 50 um must keep 5 um from them (TM2.bR).


Hand-off views
==============

``make`` builds every view from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Routed layout of ``lrp_top`` with its partitions
   * - LEF
     - Abstract with outline, pins and obstructions
   * - Liberty
     - Timing models at ``slow_1p08V_125C``, ``aged_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - Netlist
     - Verilog netlist after routing, with scan
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

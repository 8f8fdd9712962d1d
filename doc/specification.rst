==========================
Bateleur-LRP specification
==========================

Bateleur-LRP is the IEEE 802.15.4z LRP ranging receiver of the UWB anchor.
Each of the four receive chains feeds a copy of the receive partition
``lrp_rx``. The top level ``lrp_top`` schedules the pulses, combines the four
antennas, checks the keyed bits and releases one gated timestamp per frame.
We build it for AEC-Q100 Grade 1 on IHP SG13G2 at 140 MHz with
OpenROAD-flow-scripts.

The ports and registers, with every field and every case in which two
requests meet, are given in the interface document (*Bateleur-LRP
interface*).


Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Item
     - Name
     - Notes
   * - Partition
     - ``lrp_rx``
     - Hardened once, placed four times (``u_rx0`` to ``u_rx3``)
   * - Top
     - ``lrp_top``
     - Holds the partitions as macros
   * - Main clock
     - ``clk``
     - 140 MHz (7.14 ns), both levels
   * - Ring clock
     - ``ring_clk``
     - 20 MHz (50 ns), asynchronous to ``clk``, top only
   * - Functional mode
     - ``func``
     - ``scan_en`` and ``test_mode`` low
   * - Scan shift mode
     - ``shift``
     - ``scan_en`` and ``test_mode`` high, ``clk`` and ``ring_clk`` both
       25 MHz (40 ns) from the tester
   * - Main reset
     - ``rst_n``
     - Active low, asynchronous assertion, synchronous release
   * - Ring reset
     - ``ring_rst_n``
     - Active low, asynchronous assertion, synchronous release, ring domain
       only

Both modes use the clock names ``clk`` and ``ring_clk``. There are no
generated or virtual clocks.

The sizing parameter is ``NUM_BINS`` (N below), the number of delay bins per
pulse position. It lives with the other common constants in the package
``lrp_pkg``, and ``lrp_top`` instantiates ``lrp_rx`` without overriding it.
N may be 32 to 96 in steps of 8, and we write G = N/8 for the number of
8-bin groups per position. The search window is N x 0.893 ns, 71 ns at
N = 80.

N is 80. We set it at the first synthesis to the legal value whose partition
came nearest 16,000 cells. At 80 the first synthesis gave 16,245 cells
without ABC's buffers, against 16,304 at 72 and 15,110 at the planned 64. The counts
at every setting are in the run record ``runs/num_bins_sweep.rst``.


Data flow
=========

In a partition the data flows south to north. Samples enter at the south
edge, pass the integrator and the window aligner, and feed the profile
accumulator and the demodulator. The demodulator sends one soft value and
one early and one late energy per payload pulse back down to the south edge
pins, and the segment logic between the two SRAMs feeds a first-path
correction back to the demodulator.

At the top, the scheduler sends the same schedule (``sched_*``) and frame
configuration (``cfg_*``) to all four partitions. Their pulse results meet in
the combiner, and the verifier, the early-detect/late-commit check (EDLC) and
the timestamp unit turn them into one result on ``rng_*``. The keystream
enters on its own link and is read by the scheduler, one word per 64 payload
pulses. The ring node, the result log and the capture buffer are reached from
the register ring.


Time and samples
================

A sample word of 32 bits carries eight 4-bit energy samples. Sample k of a
word (k = 0 is the oldest) is in bits 4k+3 to 4k. One word per cycle gives
1.12 GS/s, and one delay bin is one sample (0.893 ns). When ``afe_valid`` is
low every sample of the word counts as zero energy.

The main domain keeps a free-running 37-bit timer. It is 0 while the top's
synchronised main reset is asserted, and counts up by one at every ``clk``
edge after the release. The top's reset synchroniser has two flops, so when
``rst_n`` rises between edges e0 and e1 the reset is released at e2, and the
timer holds k - 2 after edge ek (1 after e3, 2 after e4). It wraps after
2^37 cycles, about 981 s.

The time of a sample word is the timer value registered at the edge at which
``rx_input`` registers that word. The word with time T holds the absolute
samples 8T to 8T + 7, and sample index s below always means this absolute
index.

The partitions take their reset from the output of the top's synchroniser
and synchronise it again with two more flops. All four leave reset on the
same cycle, two cycles after the top's main domain.

The ring domain has its own two-flop synchroniser on ``ring_rst_n``
(``lib_reset_sync``, bypassed by ``test_mode`` like the main one). The ring
node therefore leaves reset at the second ``ring_clk`` rising edge after
``ring_rst_n`` rises.


Frame and schedule
==================

A frame is armed over the register ring. Its parameters, with their register
fields and legal ranges, are listed in the interface document. Below, P is
the preamble pulse count (``PREAMBLE``), L the payload pulse count
(``PAYLOAD``), W the integrator pulse width (``WIDTH``) and b_j the keyed bit
of payload pulse j, taken from the keystream.

Pulses
------

* Preamble pulse k (0 <= k < P) is at cycle ``c = START + k*PRI``, always at
  position 0.
* Payload pulse j (0 <= j < L) is at cycle
  ``c = START + P*PRI + GAP + j*PRI``, at position b_j.

Every pulse gets a window at each of its two positions. The position-1
window of a preamble pulse therefore sees noise only, and we use it as the
noise reference.

Windows
-------

Bin 0 of the window of a pulse at cycle c and position p is the absolute
sample ``B = 8*c + WIN_OFFSET + p*OFFSET``, and bin b is sample B + b. The
integrator gives ``I[s] = min(255, x[s] + ... + x[s+W-1])`` and the energy
of bin b is ``E[b] = I[B+b]``. With at most eight samples of 15, the sum stays
at or below 120.

The integrator has eight taps, so a W of 9 to 15 acts as 8, and W = 0 gives
zero energy. Neither can be armed, because both are outside the legal range.

A window is emitted in groups of 8 bins, g = 0 to G + 2, where group g holds
bins 8g - 8 to 8g - 1. This spans bins -8 to N + 15. Bins -8 to -5 only
align the groups to a multiple of 8 and are never used. The window proper is
bins -4 to N + 15, because the segment record reaches 4 bins below and 11
above the first path, and the late energy up to 15 above it, for any first
path in 0 to N - 1.

A window occupies the words from ``floor((B-8)/8)``, which holds bin -8, to
``floor((B+N+15)/8) + 1``. The last of these is the integrator's reach word.
It follows the word that holds bin N + 15 and supplies the W - 1 samples that
the last bins add up.

Window reach
------------

The emitted bins span N + 24 samples and the reach word adds 8 more, so we
define the window reach as R = N + 32 samples (112 at N = 80). Two windows
whose bin 0 lie at least R samples apart do not emit groups in the same cycle,
and the arm rules below keep every pair of windows of a frame that far apart.

Frame end
---------

The last sample word of a frame is the reach word of the last payload
pulse's position-1 window,

``T_last = floor((B_L1 + N + 15)/8) + 1``

where B_L1 is bin 0 of that window. The frame's result cycle is
``E = T_last + 10``. ``rng_valid`` is launched by the edge at which the timer
becomes E, so it is high in the cycle after that edge. A frame runs from
START to E inclusive, and its configuration (``cfg_*``, thresholds, limits
and mask) is held over that span.

A frame at the limits of the arm rules, with N = 80, shows the arithmetic.

.. list-table::
   :header-rows: 1

   * - START
     - PRI
     - OFFSET
     - WIN_OFFSET
     - P
     - GAP
     - L
     - Last pulse c
     - B_L1
     - T_last
     - E
   * - 1000
     - 28
     - 112
     - 8
     - 16
     - 28
     - 64
     - 3240
     - 26040
     - 3267
     - 3277

Arming
------

An arm (``CONTROL.ARM``) copies the configuration registers to a held set and
passes them to the main domain. The main domain takes the arm in one cycle,
and the timer value in that cycle is ``ARM_TIME``. The verdict is sent
20 cycles later, in the cycle in which the timer is ``ARM_TIME + 20``, and
crosses back to the ring. Every reason that applies is reported.

The arm is checked against the frames as they stand in the cycle in which it
is taken. A frame counts as waiting up to the edge at which the timer
becomes START, and as running from START to E inclusive.

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - Bit
     - Reason
     - Rejected when
     - Because
   * - 0
     - ``RANGE``
     - A parameter is outside its legal range
     - The datapath widths and counters assume those ranges
   * - 1
     - ``OFFSET``
     - ``OFFSET < N + 32``
     - The position-1 window must start one reach after the position-0 window
   * - 2
     - ``PRI``
     - ``8*PRI < OFFSET + N + 32``
     - The next pulse's position-0 window must start one reach after this
       pulse's position-1 window
   * - 3
     - ``GAP``
     - ``GAP < N/4 + 8``
     - The first-path search (N/4 + 4 cycles) and four cycles of hand-over
       must end before the first payload window
   * - 4
     - ``LATE``
     - ``START - ARM_TIME < 32``, as a signed 37-bit difference
     - A start time already passed would wait about 981 s for the timer to
       wrap, and the margin (``ARM_MARGIN``) lets the scheduler take the frame
       before it starts
   * - 5
     - ``PENDING``
     - Another accepted frame is waiting to start
     - There is one waiting slot
   * - 6
     - ``OVERLAP``
     - A frame is running and ``START - E_running <= 0``, signed 37-bit
     - Two frames cannot share the partitions

The two window rules together give a minimum PRI of N/4 + 8 words (28 at
N = 80, 32 at N = 96). At the minimum offset the PRI rule reads
``8*PRI >= 2*(N + 32)``, which is 224 samples or 28 words at N = 80, and the
minimum gap is also 28 words.

An accepted arm waits until the timer equals START, and the frame then runs.
At most one frame waits and one runs, and the next frame can start at E + 1
at the earliest. Every started frame gives one result, accepted or rejected,
unless a main reset drops it first.


Receive partition
=================

Partition units
---------------

* ``rx_input`` registers ``afe_data`` and ``afe_valid``, together with
  ``sched_*`` and ``cfg_*``, at the pins.
* ``rx_integrator`` forms I for 8 samples per cycle in 8 lanes, in two
  stages. It needs the word itself and the next one.
* ``rx_window`` aligns the integrated stream to the scheduled window at any
  sample offset and emits one 8-bin group per cycle, with its group index,
  position and payload flag. It holds two windows, because a window can be
  announced while the previous one is still being emitted.
* ``rx_profile`` accumulates the preamble profile.
* ``rx_first_path`` finds the first path after the preamble.
* ``rx_demod`` takes the first-path energies of every payload pulse and
  collects its segment record.
* ``rx_segment`` stores the records, reads back each finished segment and
  tracks the first path.
* ``rx_seg_ram`` wraps ``RM_IHPSG13_1P_256x64_c2_bm_bist`` twice. The
  instances are ``u_segment/u_memory/u_seg_ram0`` and
  ``u_segment/u_memory/u_seg_ram1``.

Pipeline
--------

Edges are counted from the edge at which ``rx_input`` registers a word.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - ``rx_input`` registers the word, ``sched_*`` and ``cfg_*``
   * - 1, 2
     - ``rx_integrator``. At edge 2 it gives I for the word registered at
       edge -1, which needs that word and this one.
   * - 3
     - ``rx_window`` emits one group
   * - 4
     - ``rx_demod`` captures the first-path energies, ``rx_profile``
       accumulates
   * - 5
     - ``res_*`` output registers

Group g of a window is emitted at edge 3 counted from the edge that registers
word ``floor((B+8g-1)/8) + 1``, the first word by which both words that the group
draws on are integrated. For the last group this is the window's reach word.

The scheduler announces a window with ``sched_win_valid``, registered at the
partition pins at the same edge as the word that holds bin -8
(``floor((B-8)/8)``), with ``sched_win_offset = B mod 8``.

A word with ``afe_valid`` low that falls among the words of any window of the
current frame sets the gap flag ``fp_gap``. It stays set until the next
``sched_frame_start``.

Preamble profile
----------------

The profile ``prof[p][b]`` holds 2 x N bins of 16 bits in flops, 2,560 flops
at N = 80. It is cleared in the cycle in which ``sched_frame_start`` is
registered. For every preamble window group g with 1 <= g <= G, bins
8(g-1) to 8(g-1) + 7 add their energy, saturating at 65535. There is one
read-modify-write lane per bin of a group and one clock gate
(``lib_clock_gate``) per position and group.

The profile has one read port of one group at both positions (256 bits). The
first-path search and the profile readout share it in time. The top reads the
profile only after ``fp_valid`` and before the next frame's preamble, so they
do not meet.

First path
----------

The search starts once the last group of the last preamble pulse's
position-1 window has been accumulated.

* The noise level is the largest position-1 bin, ``max prof[1][b]``.
* The threshold is the noise level plus ``FP_MARGIN``, in 17 bits without
  saturation.
* The first path ``fp_bin`` is the smallest b with ``prof[0][b]`` above the
  threshold. ``fp_found`` is 0, and ``fp_bin`` 0, when there is none.

The search makes two passes over the G groups (one for the noise level, one
for the search) with four cycles of pipeline, and it always runs both to the
end, even when an early group already holds the first path. ``fp_valid`` is
therefore launched exactly N/4 + 4 edges (24 at N = 80) after the edge at
which ``rx_window`` emits the last group of the last preamble pulse's
position-1 window, and pulses for one cycle. ``fp_found`` and ``fp_bin``
hold until the next ``sched_frame_start``. All four partitions report in the
same cycle.

Demodulation
------------

For each payload pulse ``rx_demod`` uses the tracked first path fp_t. It
starts every frame at the search result (0 when none was found). With E_0
and E_1 the energies of the pulse's two windows and b the keyed bit
(``sched_win_bit``):

* ``soft = E_0[fp_t] - E_1[fp_t]``, 9 bits signed
* ``early = E_b[fp_t]``
* ``late = E_b[fp_t + LATE]``

``res_valid`` pulses at edge 5 after the edge-3 emission of the last group of
the position-1 window, with ``res_soft``, ``res_early`` and ``res_late``.
These three hold their values until the next ``res_valid``.

The segment record of the pulse holds bins fp_t - 4 to fp_t + 11 at both
positions, 8 bits each, as four 64-bit words. Bin r sits in byte
r - (first bin of the word), with byte 0 in bits 7:0.

.. list-table::
   :header-rows: 1

   * - Word
     - Position
     - Bins
   * - 0
     - 0
     - fp_t - 4 to fp_t + 3
   * - 1
     - 0
     - fp_t + 4 to fp_t + 11
   * - 2
     - 1
     - fp_t - 4 to fp_t + 3
   * - 3
     - 1
     - fp_t + 4 to fp_t + 11

Segment tracking
----------------

``rx_segment`` writes word w of payload pulse j to the active SRAM at address
``4*(j mod 64) + w``, so a 64-pulse segment fills all 256 words.
``sched_win_seg_last`` on the pulse's position-1 window marks the end of a
segment. The SRAMs then swap and the finished segment is read back, except
for the frame's last segment, whose readback is not run.

For segment s, ``S[r]`` (r = -4 to 11) is the sum over its 64 pulses of
``E_bj[fp_t + r]``, the energy at each pulse's expected position. With
``peak = max S[r]``:

* If peak is 0 the move is 0.
* Otherwise r* is the smallest r with ``2*S[r] > peak``, and the move is -1
  for r* < 0, +1 for r* > 0 and 0 for r* = 0.

The readback of segment s runs during segment s + 1, and every window of
segment s + 2 uses its move:
``fp_t(s+2) = clamp(fp_t(s+1) + move(s), 0, N-1)``. The clamp keeps the
record and the late bin inside the emitted window. The readback takes about
290 cycles, while a segment lasts 64 x PRI cycles, at least 1,792 at N = 80.

The move is applied together with the last group of the last position-1
window of segment s + 1, because the next window can start one cycle later.
The tracked bin changes at the edge after that group, so the group's own
captures still use the old value.

Profile readout
---------------

``prof_rd_en`` and ``prof_rd_addr`` (a bin) are registered at the pins at
edge t, and ``prof_rd_data = {prof[1][bin], prof[0][bin]}`` is launched from
an output flop at edge t + 3. A bin at or above N reads 0. ``prof_rd_data``
holds its value until the next read.


Top
===

Top units
---------

* ``top_scheduler`` owns the timer, the arm checks and the waiting and
  running frames. It drives ``sched_*`` and ``cfg_*`` to the four partitions
  from its own flops and makes the keystream reads.
* ``top_ks_buffer`` is the keystream FIFO (256 x 64) in
  ``u_ks_buffer/u_memory/u_ks_ram``.
* ``top_combiner`` registers the four partitions' results at edge 6 and sums
  them at edge 7 over the contributing antennas ``C = MASK & fp_found``:
  ``soft_sum`` (11 bits signed), ``early_sum`` and ``late_sum`` (10 bits).
* ``top_verifier`` (edge 8) checks the commitment prefix. For payload pulse
  j < ``COMMIT`` the combined decision is ``soft_sum < 0``, and a mismatch is
  counted when it differs from b_j. Each antenna a is counted alone in the
  same way from ``res_soft < 0``.
* ``top_edlc`` (edge 8) counts a fail for every payload pulse with
  ``late_sum*16 > early_sum*RATIO``, and for each antenna a alone when
  ``late_a*16 > early_a*RATIO``.
* ``top_timestamp`` decides at edge 9 and registers ``rng_*`` at edge 10.
* ``top_profile_capture`` copies the four profiles into ``u_capture_ram``
  after ``fp_valid``.
* ``top_result_log`` writes four words per result into ``u_log_ram``.
* ``top_ring_node`` decodes the ring and holds the register file.
* ``top_cdc`` holds the crossings between ``clk`` and ``ring_clk``.

``afe<i>_*`` go straight to ``u_rx<i>`` with no top register. The mismatch
and fail counters are 16 bits, saturating, and cleared at frame start.

Timestamp
---------

Antenna a is in use when it is in C, its own mismatch count is within
``MISMATCH_LIMIT`` and its own fail count within ``FAIL_LIMIT``. A result is
accepted when no reason is set. The reasons are given with ``rng_reason`` in
the interface document. On acceptance the chosen antenna is the antenna in
use with the smallest ``fp_bin`` (the lowest index on a tie), and the
timestamp is ``8*START + WIN_OFFSET + fp_bin`` in bins, 40 bits. This is the
absolute sample index of the first path in the first preamble pulse. Only an
antenna whose own counts verified can give the timestamp.

Capture and log
---------------

After ``fp_valid`` the capture unit reads each partition's profile through
its readout port and writes 64 words per antenna, one per cycle, 256 in all,
for every antenna whatever the mask. The copy ends long before the next
frame clears the profiles, because a payload lasts at least 64 x PRI cycles.

The result log holds four words per result for the last 64 results, written
on port A (``clk``) and read on port B (``ring_clk``). Its write pointer
crosses to the ring domain in Gray code.

The log and the capture SRAM keep their content through a main reset, so
every input of the log's port A and of the capture macro changes only at
``clk`` edges. The registers that drive them clear synchronously on the
main reset, and the log word is registered in the cycle before its write,
from ``rng_*`` and the snapshot, which clear asynchronously or not at all.
A write that the reset meets is then done at its own address or not at all.

Keystream
---------

* Word s of a frame gives the keyed bits ``b_j = word[i]`` for
  ``j = 64s + i``, so every frame consumes L/64 words.
* Word 0 is read in the cycle in which the frame starts (timer equal to
  START).
* Word s >= 1 is read in the cycle in which the top's ``sched_win_valid`` is
  high for the position-0 window of payload pulse 64(s-1), one cycle before
  the partitions register it and one segment ahead of the word's use.
* An empty FIFO at a read is an underrun. The frame is rejected with
  ``UNDERRUN``, its keyed bits for the rest of the frame are 0, and its
  remaining L/64 - s words (s being the missing word's index) are accepted
  from the link and dropped as they arrive. The next frame then starts on its
  own keystream.
* ``FLUSH`` empties the FIFO and clears the count of words still to drop. A
  word accepted at the same edge as the flush is dropped.

The SRAM has one port, and a write must not meet a read. To avoid it,
``ks_ready`` is low in every cycle in which a word is read. It comes from a
flop that is cleared at the edge before the read cycle. A word transferred at
that edge is written before the read and counts for it. A frame reads no more
words after its underrun.


Latency
=======

The bound is 12 cycles from the edge that registers a frame's
last sample word (``T_last``) in ``rx_input`` to the edge that launches
``rng_valid``. We use 10 and keep 2 in reserve.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Level
     - Stage
   * - 0
     - ``lrp_rx``
     - ``rx_input`` register
   * - 1, 2
     - ``lrp_rx``
     - Integrator, two stages
   * - 3
     - ``lrp_rx``
     - Window alignment
   * - 4
     - ``lrp_rx``
     - First-path energies of both positions
   * - 5
     - ``lrp_rx``
     - ``res_*`` at the partition's output pins
   * - 6
     - ``lrp_top``
     - Input registers beside the combiner
   * - 7
     - ``lrp_top``
     - Four-antenna sums
   * - 8
     - ``lrp_top``
     - Mismatch and fail counters
   * - 9
     - ``lrp_top``
     - Frame decision
   * - 10
     - ``lrp_top``
     - ``rng_*`` output registers

The testbench measures the latency of every frame as the timer value
registered at the edge that launches ``rng_valid`` minus T_last. Every run
prints ``FIGURE timestamp_latency_cycles`` with its worst frame, and the bound
is held on the worst over all runs. The sustained workload run also prints
``FIGURE sample_words_per_cycle``, the words taken over all four chains per
cycle.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 38 16 16

   * - Instance
     - Macro
     - Size (um)
     - Clock
   * - ``u_rx<i>/u_segment/u_memory/u_seg_ram0`` and ``u_seg_ram1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.5 x 118.8
     - ``clk``
   * - ``u_ks_buffer/u_memory/u_ks_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.5 x 118.8
     - ``clk``
   * - ``u_profile_capture/u_memory/u_capture_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.6 x 118.8
     - ``clk``
   * - ``u_result_log/u_memory/u_log_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.8 x 137.0
     - A ``clk``, B ``ring_clk``

There are 11 SRAMs, eight in the partitions and three at the top. The read
access is 5.15 to 5.30 ns at the slow corner and about 6.0 ns with aging and
5% OCV. Out of 7.14 ns less 0.21 ns of setup uncertainty that leaves about
0.9 ns for the wire, the flop's setup and the skew, so every ``DOUT`` goes
straight into a flop placed by the macro pins, with no logic in between.

The wrappers tie ``A_DLY`` (and ``B_DLY``) to 1, the BIST inputs inactive and
the bit masks to all ones. The signal pins lie on one long edge on Metal2,
and the macros block Metal1 to Metal4.


Grade 1
=======

A script derives the grade from the installed PDK at every build, and only
tightens it:

* The aged slow corner ``aged_1p08V_125C`` takes every slow-corner Liberty in
  use, standard cells and SRAMs, with its delay and transition tables scaled
  by 1.08.
* The maximum transition is 0.8 ns on data nets and 0.35 ns on clock nets.
* Clock trunks use a non-default rule of double width and double spacing on
  Metal4 and Metal5.

Setup closes at the slow, aged and typical corners and hold at every corner,
with 5% OCV, 0.21 ns of setup uncertainty and 0.05 ns of hold uncertainty.


Floorplan
=========

The partition is 1:1.2 (width to height) and the top 2:1. Both start at 52%
utilization, counted as the flow counts it: cell area plus macro area over
core area. ABC's buffers are removed before the count, and at the top the
partitions count with their outlines. The core is rounded to whole sites
(0.48 um) and rows (3.78 um), and the margin of about 10 um becomes 21 sites
(10.08 um) at the sides and 3 rows (11.34 um) at the top and bottom.

Partition size
--------------

The figures below are those of the RTL freeze (see below), from the
partition's floorplan at ``NUM_BINS`` = 80.

* Cells, 16,252 without ABC's buffers, 335,766 um2
* Two segment SRAMs, 186,361 um2
* Core target, (335,766 + 186,361) / 0.52 = 1,004,090 um2
* At 1:1.2 the core comes to 913.92 x 1,099.98 um (291 rows), which is
  1,005,294 um2 and 51.94% utilization.
* With the margins the die is 934.08 x 1,122.66 um (1,048,654 um2).

The two SRAMs stand upright, ``u_seg_ram0`` at R90 on the west edge and
``u_seg_ram1`` at MXR90 on the east edge. Both are flush with the north core
edge with their pins facing the centre and a 12 um keep-out. Input,
integrator and window logic sit along the south edge by the pins, the profile
array in the middle, and first-path, demodulator and segment logic to the
north between the SRAM pins. Every signal pin is on the south edge on
Metal2, with ``clk`` at x = 467.04 um, the centre.

Top size
--------

* Own cells, 14,470 without ABC's buffers, 227,744 um2
* ``u_ks_ram``, ``u_capture_ram`` and ``u_log_ram``, together 238,936 um2
* Four partition outlines, 4 x 1,048,654 = 4,194,617 um2
* Core target, (227,744 + 4,433,553) / 0.52 = 8,964,031 um2
* At 2:1 the core comes to 4,246.56 x 2,109.24 um (558 rows), which is
  8,957,014 um2 and 52.04% utilization.
* With the margins the die is 4,266.72 x 2,131.92 um (9,096,306 um2).

The four partitions stand in one row along the north edge, 0 to 3 from west
to east, flush with the north and east core edges, with plain channels of
49.92 um. Their lower left corners are at y = 997.92 um and at x = 370.56,
1,354.56, 2,338.56 and 3,322.56 um. The row leaves a strip 987 um deep to the
south for the top's own logic. Every sample bus runs straight north from its
pins to its partition, and no SRAM stands in a bus column.

The west end keeps a column for the ring side. ``u_log_ram`` stands upright
(R90) in the south-west corner and ``u_capture_ram`` above it at
y = 816.48 um, both with their pins facing east, and the ring pins enter on
the west edge in the gap between them. ``u_ks_ram`` stands upright (R90)
against the south edge at x = 1,629.60 um, just east of the sample bus column
of ``u_rx1``, with its pins facing east towards the scheduler. The combiner,
verifier, EDLC and timestamp sit at the centre of the strip. The 20 ring pins
are on the west edge and the other pins on the south edge, with ``clk`` at
the centre.

RTL freeze
----------

The RTL is frozen at commit 491cd9a with ``NUM_BINS`` = 80. Synthesis gives
16,252 partition cells and 14,470 top cells without ABC's buffers, and the
outlines above follow from 52% starting utilization. A later RTL change needs
a reason from a report, a review finding or a failing test.


Power grid
==========

* Partition: Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
  straps, with the block's supply pins on TopMetal1. Signals route on Metal1
  to Metal5.
* Top: Metal1 rails and TopMetal1 straps in its own area, and TopMetal2
  straps across the die joined to the partitions' TopMetal1 pins. Signals
  route up to TopMetal1.

In the partition the Metal5 straps are 1.4 um wide and repeat every 14 rows
(52.92 um), each midway between two rails. A strap over a rail, or a wider
one, blocks the rails' via stacks to TopMetal1. The TopMetal1 straps are
4 um pairs at a 45.6 um pitch between the SRAM keep-outs.

Standing upright, an SRAM turns its Metal4 supply stripes east-west, parallel
to the Metal5 straps, which therefore cannot reach them. ``VDD!`` covers only
the 38.8 um band by the pin edge and ``VDDARRAY!`` the far 73.3 um. A macro
grid places TopMetal1 straps over each band, found by query from the pin
shapes, with via stacks down to Metal4. In the partition this gives two
strap pairs over the ``VDD!`` band and four over the ``VDDARRAY!`` band of
each SRAM. At the top, the pairs over an SRAM column run at a 16 um pitch, so
that every band takes at least two power straps. ``check_power_grid`` runs on
every supply net right after the grid is built.

The top's TopMetal2 straps are 4.8 um wide at a 60 um pitch. TopMetal2 lines
wider than 5 um must keep 5 um apart where they run side by side for more
than 50 um (TM2.bR), so our straps stay below that width, and pairs keep
5 um apart anyway.

The static IR drop limit of 3% per rail is split as 1.5% in each partition
and 1.5% at the top, because the two drops add.


Clocking
========

``clk`` enters at the centre of the top's south edge. Every clock trunk runs
on Metal4 and Metal5 at double width and spacing. A trunk net is a clock net
that drives only buffers, inverters, clock gates or partition ``clk`` pins,
so only the last net to register and SRAM clock pins is a leaf.

Register groups that load on few cycles are clocked through a clock gate
(``lib_clock_gate``), whose enable is the group's load condition. A partition
has 31 gates: one for each of the 20 profile banks, and 11 for the segment
sums, read-back and segment bit lists, the SRAM write data, the demodulator
records, the profile lane operands and results, and the first-path bins and
maxima. The top has 14, on the scheduler's evaluation, wait, run,
configuration and sequence registers, the key and next words, the keystream
read data, the profile capture's write and reply data, the result log's
word, and the combiner's inputs, antenna values and products. The run
timestamp base stays on the free clock, like the timestamp registers that
its add feeds.

Each partition builds its own tree from its pin. The profile banks' registers
follow their bit columns across the whole core, so a single gate would root a
tree that spans the core, and twenty such trees at the trunk rule overflowed
global routing at the core centre. Before the tree is built, every gate at
both levels is therefore cloned once for every group of 8 of its registers,
found by halving along the longer side, and every clone is placed at its
group's centre. The clones of a gate share its enable and test pins and are
sinks of the level's main tree.

Both levels build their trees from a buffer list, ``sg13g2_buf_4`` at the
leaves and ``sg13g2_buf_8`` above, without dummy loads. A leaf of 8 register
clock pins then reaches about 65 ps at typical. Larger buffers add power and
no margin that the limits need, and smaller leaves miss the slew bar.

At the top the tree builder serves the top's registers, gate clones and SRAMs.
The partitions' ``clk`` pins are kept off its nets, because it balances a
hard block to the insertion in its view and would delay every top register by
the partitions' own tree. After the tree is built, the partition pins are
driven by a symmetric tree of their own from the ``clk`` port, with a
``sg13g2_buf_16`` about every 500 um, and each top SRAM clock pin joins the
nearest leaf of the register tree. The partition's mean register insertion at
each corner is written beside its views, and buffers are put ahead of the
top's tree or of the partition trunk, whichever is early at the aged corner,
until the two means are within half a buffer delay. Skew through the hierarchy
stays within 0.7 ns.

The sign-off bar at register clock pins is 150 ps at the typical corner. The
slow corner reads about 1.5 times the typical slew, so we build the leaves to
about 0.22 ns at slow. Trunks and clock-gate inputs stay within 0.35 ns at
every corner and mode.

``ring_clk`` reaches only the ring node, the ring side of ``top_cdc`` and
port B of ``u_log_ram``, all at the west end.


Scan
====

Full scan with mux-D flops, four chains per partition and four at the top,
20 in all. Each chain stays in one clock domain and is stitched by placement.
Clock gates take ``scan_en`` on their test enable, and ``test_mode`` bypasses
the reset synchronisers so that the tester drives every reset from the pin.

At the first placement the partition's 4,382 flops form four chains of 1,095
and 1,096 flops. Of the top's own four chains, three are on ``clk`` and one
on ``ring_clk``.


Clock-domain crossings
======================

Every crossing is at the top, between ``clk`` and ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Crossing
     - Direction
     - Method
   * - Armed configuration
     - ring to main
     - Toggle handshake, data held (qualified)
   * - Verdict and ARM_TIME
     - main to ring
     - Toggle, data held
   * - FLUSH
     - ring to main
     - Toggle
   * - Capture read request and address
     - ring to main
     - Toggle, address held
   * - Capture read data
     - main to ring
     - Toggle, data held
   * - Log write pointer
     - main to ring
     - Gray code through ``lib_sync``
   * - Each reset
     - both ways
     - ``lib_sync``, applied synchronously

The crossings are bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. There are no multicycle paths.

Each domain's synchronised reset is brought into the other domain through
``lib_sync`` and applied there synchronously to the handshake halves. In the ``clk`` domain
the ring reset clears only the handshake halves and ``ks_ready``. The frame
logic is not cleared by a ring reset. Each incoming toggle passes one flop
more than the incoming reset (three flops), so a toggle that a reset cleared
never arrives before the reset does. Both halves of every handshake are
therefore cleared together, no toggle parity survives a reset of one side,
and no transfer appears that nobody requested.


Resets
======

The effect of each reset alone, as seen at the ports and registers, is given
in the interface document. In short, a main reset clears the main domain and
keeps the ring's configuration registers, and a ring reset clears the ring
domain while frames continue.

Minimum lengths
---------------

``rst_n`` must be low for at least 4 ``ring_clk`` periods and 16 ``clk``
periods, and ``ring_rst_n`` for at least 4 ``ring_clk`` periods. At the
functional clocks both come to 200 ns.

The ring domain learns of a main reset through ``lib_sync``. A reset that
falls just after a ring edge is first sampled one ring period later. It then
needs two edges to pass ``lib_sync`` and one more to clear the toggle flops
behind it, which makes 4 ring periods, 200 ns, or 28 ``clk`` cycles at
140 MHz.

In the main domain the reset asserts asynchronously, both in the top's
synchroniser and in the partitions' second synchroniser, and the synchronous
clears of the handshake halves follow at the next edge. The floor of 16
``clk`` periods covers these with a wide margin. It sets the length only when
``clk`` runs at less than four times ``ring_clk``, as in the shift mode, where
both run at 25 MHz.

The ring reset asserts asynchronously through the ring domain's own
synchroniser, so the ring domain is cleared as soon as ``ring_rst_n`` falls.
It reaches the ``clk`` domain the same way as the main reset reaches the
ring, in 1 + 2 + 1 = 4 ``clk`` periods (29 ns). The 4 ring periods serve
this crossing, and they still cover it in the shift mode, where both clocks
run at 25 MHz.

Release
-------

After ``rst_n`` rises the top's main domain leaves reset at the second
``clk`` edge and the partitions at the fourth, all on the same cycle. Those
four edges take 29 ns, less than one ring period. The ring side then needs
one period to sample the release and two to pass ``lib_sync``, whose output
``READY`` reads, so ``READY`` rises by the fourth ring edge after ``rst_n``
rises, within the 6 ring cycles that the interface gives.

After ``ring_rst_n`` rises the ring domain leaves reset at the second
``ring_clk`` rising edge. The node samples ``ring_rx_valid`` through the reset
with a flop that has no reset. The first byte of a packet may therefore be
sampled at the third ``ring_clk`` edge after the rise, the first edge after
the node leaves reset, provided ``ring_rx_valid`` was low at the second. A
packet that is still running when the node leaves reset is ignored until
``ring_rx_valid`` goes low, and a packet that starts while the node is in
reset is lost. The ``clk`` domain sees the release two or three ``clk`` edges
after the ring domain.

======================
Bateleur-LRP interface
======================

``lrp_top`` takes four sample streams and a keystream on ``clk``, and gives
one ranging result per frame. It is configured and read over a byte-wide
register ring on ``ring_clk``, which is asynchronous to ``clk``. Frames, the
pipeline and the units behind these ports are described in the
specification (*Bateleur-LRP specification*), whose symbols we use here (N
for ``NUM_BINS``, E for a frame's result cycle, T_last for its last sample
word).

Signals are active high except the two resets. Budgets are the SDC input
and output delays in the ``func`` mode, taken from the mean clock arrival at
the port registers.


Ports of lrp_top
================

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 11 40 15

   * - Port
     - Bits
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``clk``
     - 1
     - in
     -
     - Main clock, 140 MHz
     -
   * - ``rst_n``
     - 1
     - in
     - none
     - Main reset
     - asynchronous
   * - ``test_mode``
     - 1
     - in
     - none
     - High in the shift mode. Bypasses the reset synchronisers.
     - constant per mode
   * - ``scan_en``
     - 1
     - in
     - none
     - High in the shift mode
     - constant per mode
   * - ``scan_in[19:0]``
     - 20
     - in
     - per chain
     - Scan chain inputs
     - shift mode only
   * - ``scan_out[19:0]``
     - 20
     - out
     - per chain
     - Scan chain outputs. Bits 3:0 are 0 in the RTL, because the top's own
       chains are stitched into the netlist.
     - shift mode only
   * - ``afe<i>_data[31:0]``
     - 32
     - in
     - ``clk``
     - Sample word of chain i (i = 0 to 3), eight 4-bit samples, oldest in
       bits 3:0
     - 3.2 ns
   * - ``afe<i>_valid``
     - 1
     - in
     - ``clk``
     - The word of chain i is valid. When low, its samples count as zero
       energy.
     - 3.2 ns
   * - ``ks_data[63:0]``
     - 64
     - in
     - ``clk``
     - Keystream word
     - 3.6 ns
   * - ``ks_valid``
     - 1
     - in
     - ``clk``
     - ``ks_data`` holds a word
     - 3.6 ns
   * - ``ks_ready``
     - 1
     - out
     - ``clk``
     - The buffer takes a word at the next edge
     - 3.6 ns
   * - ``rng_valid``
     - 1
     - out
     - ``clk``
     - One-cycle pulse per result
     - 2.9 ns
   * - ``rng_accept``
     - 1
     - out
     - ``clk``
     - The result is accepted
     - 2.9 ns
   * - ``rng_timestamp[39:0]``
     - 40
     - out
     - ``clk``
     - First-path time in bins
     - 2.9 ns
   * - ``rng_antenna[1:0]``
     - 2
     - out
     - ``clk``
     - Antenna that gave the timestamp
     - 2.9 ns
   * - ``rng_reason[5:0]``
     - 6
     - out
     - ``clk``
     - Reject reasons
     - 2.9 ns
   * - ``ring_clk``
     - 1
     - in
     -
     - Ring clock, 20 MHz
     -
   * - ``ring_rst_n``
     - 1
     - in
     - none
     - Ring reset, synchronised inside
     - asynchronous
   * - ``ring_rx_data[7:0]``
     - 8
     - in
     - ``ring_clk``
     - Ring byte from the previous node
     - 20 ns
   * - ``ring_rx_valid``
     - 1
     - in
     - ``ring_clk``
     - ``ring_rx_data`` holds a packet byte
     - 20 ns
   * - ``ring_tx_data[7:0]``
     - 8
     - out
     - ``ring_clk``
     - Ring byte to the next node
     - 20 ns
   * - ``ring_tx_valid``
     - 1
     - out
     - ``ring_clk``
     - ``ring_tx_data`` holds a packet byte
     - 20 ns


Ports of lrp_rx
===============

The partition is driven only by the top, and its pins are registered. Its
budgets give the top's wiring a share of the period, half of it (3.57 ns) on
every pin except the samples, which keep the chip's 3.2 ns plus 1.2 ns for
the top's wiring.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 49 15

   * - Port
     - Bits
     - Dir
     - Meaning
     - Budget
   * - ``clk``
     - 1
     - in
     - Main clock
     -
   * - ``rst_n``
     - 1
     - in
     - From the top's reset synchroniser, synchronised again inside
     - asynchronous
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - As at the top
     - constant per mode
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 4
     - in, out
     - Scan chains. ``scan_out`` is 0 in the RTL.
     - shift mode only
   * - ``afe_data[31:0]``, ``afe_valid``
     - 33
     - in
     - Samples of the partition's chain
     - 4.4 ns
   * - ``sched_frame_start``
     - 1
     - in
     - One-cycle pulse that starts a frame. It clears the profile and the gap
       flag.
     - 3.57 ns
   * - ``sched_win_valid``
     - 1
     - in
     - Announces a window. It is registered with the word that holds the
       window's bin -8.
     - 3.57 ns
   * - ``sched_win_offset[2:0]``
     - 3
     - in
     - Sample offset of bin 0 in its word (B mod 8)
     - 3.57 ns
   * - ``sched_win_pos``
     - 1
     - in
     - Position of the window
     - 3.57 ns
   * - ``sched_win_payload``
     - 1
     - in
     - The window belongs to a payload pulse
     - 3.57 ns
   * - ``sched_win_bit``
     - 1
     - in
     - Keyed bit of the pulse (0 in the preamble)
     - 3.57 ns
   * - ``sched_win_seg_last``
     - 1
     - in
     - On the position-1 window of the last pulse of a 64-pulse segment
     - 3.57 ns
   * - ``sched_win_frame_last``
     - 1
     - in
     - On the position-1 window of the last pulse of the preamble, which
       starts the first-path search, and of the last pulse of the payload
     - 3.57 ns
   * - ``cfg_width[3:0]``
     - 4
     - in
     - Integrator pulse width W. The partition treats 9 to 15 as 8 and 0 as
       zero energy.
     - 3.57 ns
   * - ``cfg_late_offset[3:0]``
     - 4
     - in
     - Late offset in bins (``LATE``)
     - 3.57 ns
   * - ``cfg_fp_margin[15:0]``
     - 16
     - in
     - First-path margin over noise (``FP_MARGIN``)
     - 3.57 ns
   * - ``res_valid``
     - 1
     - out
     - One-cycle pulse per payload pulse. ``res_soft``, ``res_early`` and
       ``res_late`` hold their values until the next pulse.
     - 3.57 ns
   * - ``res_soft[8:0]``
     - 9
     - out
     - Soft value, position 0 minus position 1, signed
     - 3.57 ns
   * - ``res_early[7:0]``
     - 8
     - out
     - Energy at the first path, expected position
     - 3.57 ns
   * - ``res_late[7:0]``
     - 8
     - out
     - Energy at the first path plus ``LATE``, expected position
     - 3.57 ns
   * - ``fp_valid``
     - 1
     - out
     - One-cycle pulse when the first-path search ends, at a fixed latency
       after the last preamble group
     - 3.57 ns
   * - ``fp_found``
     - 1
     - out
     - A first path was found. Held until the next frame start.
     - 3.57 ns
   * - ``fp_bin[6:0]``
     - 7
     - out
     - First-path bin, 0 when none. Held until the next frame start.
     - 3.57 ns
   * - ``fp_gap``
     - 1
     - out
     - A word inside a window of this frame had ``afe_valid`` low
     - 3.57 ns
   * - ``prof_rd_en``, ``prof_rd_addr[6:0]``
     - 8
     - in
     - Profile read request for one bin
     - 3.57 ns
   * - ``prof_rd_data[31:0]``
     - 32
     - out
     - ``{prof[1][bin], prof[0][bin]}``, three cycles after the request, 0
       for a bin at or above N. Held until the next read.
     - 3.57 ns

The configuration pins change only between frames but are timed as
single-cycle paths. The profile is read only after ``fp_valid`` and before
the next frame's preamble, which keeps the readout off the first-path
search.


Ranging result
==============

``rng_valid`` is high for one cycle per started frame, in the cycle after the
edge at which the timer becomes ``E = T_last + 10``. The other ``rng_*``
outputs are valid with it and hold until the next result. A main reset clears
them to 0. ``rng_valid`` is low during a main reset and until the first result
after it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - ``rng_accept``
     - 1 when no reason is set
   * - ``rng_timestamp``
     - On acceptance ``8*START + WIN_OFFSET + fp_bin`` of the chosen antenna,
       in bins of 0.893 ns. This is the absolute sample index of the first
       path in the first preamble pulse. 0 on rejection.
   * - ``rng_antenna``
     - On acceptance the antenna in use with the smallest ``fp_bin``, the
       lowest index on a tie. 0 on rejection.
   * - ``rng_reason``
     - Every reason that applies, as below

An antenna is in use when its ``MASK`` bit is set, it found a first path, and
its own mismatch and fail counts are within ``MISMATCH_LIMIT`` and
``FAIL_LIMIT``.

.. list-table::
   :header-rows: 1
   :widths: 8 15 42 35

   * - Bit
     - Reason
     - Set when
     - Because
   * - 0
     - ``NO_PATH``
     - No antenna is in use
     - No antenna both saw the signal and verified on its own
   * - 1
     - ``MISMATCH``
     - The combined mismatch count over the first ``COMMIT`` payload pulses
       is above ``MISMATCH_LIMIT``
     - The commitment prefix did not match the keystream
   * - 2
     - ``EDLC``
     - The combined fail count is above ``FAIL_LIMIT``
     - Late energy beat early energy times ``RATIO``/16 too often, the mark of
       an early-detect/late-commit attack
   * - 3
     - ``UNDERRUN``
     - A keystream word was missing when it was read
     - The payload could not be checked
   * - 4
     - ``GAP``
     - An antenna enabled in ``MASK`` had ``afe_valid`` low inside a window
     - The energy of that window is incomplete
   * - 5
     - reserved
     - Always 0
     -

A pulse fails the EDLC check when ``late_sum*16 > early_sum*RATIO``, with the
sums taken over the antennas that are enabled and found a path. The combined
mismatch for payload pulse j < ``COMMIT`` compares ``soft_sum < 0`` with the
keyed bit. All counters are 16 bits, saturating, and cleared at frame start.


Keystream link
==============

A word is transferred at a ``clk`` edge at which ``ks_valid`` and ``ks_ready``
are both high. ``ks_ready`` comes from a flop and does not depend on
``ks_valid`` in the same cycle, because the two 3.6 ns budgets add up to more
than the period. ``ks_ready`` is high when the buffer has a free slot and
both domains are out of reset. It is low in every cycle in which a word is
read. A frame reads no more words after its underrun.

Word s of a frame supplies the keyed bits of payload pulses 64s to 64s + 63,
bit i to pulse 64s + i. Words are taken in order and every frame uses L/64 of
them. The buffer holds 256 words, and a frame's later words can arrive while
it runs, as long as each is in the buffer before its read.

* Word 0 is read in the cycle in which the frame starts.
* Word s >= 1 is read in the cycle in which the top drives
  ``sched_win_valid`` high for the position-0 window of payload pulse
  64(s-1), one cycle before the partitions register it and one segment
  before the word is used.
* A word transferred at the edge that begins a read cycle counts for that
  read.
* A word missing at its read makes the frame an underrun. The rest of the
  frame uses keyed bits of 0, and its remaining words (L/64 - s of them, s
  being the missing word's index) are taken from the link and dropped as they
  arrive.
* ``CONTROL.FLUSH`` empties the buffer and clears the count of words still to
  drop. A word accepted at the same ``clk`` edge as the flush is dropped.


Register ring
=============

A packet is 6 bytes. ``ring_rx_valid`` is high for exactly the bytes of a
packet and low for at least one ring cycle between packets.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - Command. Bit 7 is 1 for a write and 0 for a read, bits 6:4 are 0,
       bits 3:0 are the node id.
   * - 1
     - Word address
   * - 2 to 5
     - Data bits 7:0, 15:8, 23:16 and 31:24

The node registers every input byte and forwards it one ring cycle later
(``ring_tx`` is the registered ``ring_rx``). Its id is the parameter
``NODE_ID``, 1 in ``lrp_top``.

* A read for this node leaves with bytes 2 to 5 replaced by the register's
  value. The value is taken at the edge that samples byte 1, so all four
  bytes come from one value of the register.
* A write for this node is forwarded unchanged. It needs exactly 6 bytes
  followed by ``ring_rx_valid`` low, and takes effect at the edge that
  samples that low.
* Packets for other nodes pass unchanged.
* A run of valid bytes that is not 6 bytes long is forwarded. A write in such
  a run is ignored. The node cannot know the length of a run while it
  forwards it, so a run whose first two bytes make a read for this node
  still has its bytes 2 to 5, as far as they exist, replaced.


Register map
============

Registers are 32-bit words. A write sets the bits listed and the other bits
read 0. Writes to read-only registers and to unlisted addresses are ignored,
and unlisted addresses read 0. Reset values are those after a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - see field
     - ``{16'h4C52, N[7:0], 8'h01}``, 0x4C525001 at N = 80
   * - 0x01
     - ``CONTROL``
     - W
     - 0
     - [0] ``ARM``, [1] ``FLUSH``. Reads 0.
   * - 0x02
     - ``START_LO``
     - RW
     - 0
     - [31:0] START[31:0]
   * - 0x03
     - ``START_HI``
     - RW
     - 0
     - [4:0] START[36:32]
   * - 0x04
     - ``PRI``
     - RW
     - 0
     - [15:0]
   * - 0x05
     - ``OFFSET``
     - RW
     - 0
     - [11:0]
   * - 0x06
     - ``PREAMBLE``
     - RW
     - 0
     - [11:0]
   * - 0x07
     - ``PAYLOAD``
     - RW
     - 0
     - [15:0]
   * - 0x08
     - ``GAP``
     - RW
     - 0
     - [15:0]
   * - 0x09
     - ``COMMIT``
     - RW
     - 0
     - [15:0]
   * - 0x0A
     - ``WIN_OFFSET``
     - RW
     - 0
     - [7:0]
   * - 0x0B
     - ``PULSE``
     - RW
     - 0
     - [3:0] ``WIDTH``, [11:8] ``LATE``, [19:16] ``MASK``
   * - 0x0C
     - ``FP_MARGIN``
     - RW
     - 0
     - [15:0]
   * - 0x0D
     - ``RATIO``
     - RW
     - 0
     - [7:0]
   * - 0x0E
     - ``LIMITS``
     - RW
     - 0
     - [15:0] ``MISMATCH_LIMIT``, [31:16] ``FAIL_LIMIT``
   * - 0x10
     - ``STATUS``
     - R
     - 0
     - [0] ``READY``, [1] ``ARM_BUSY``, [2] ``CAP_READY``, [3] ``CAP_BUSY``
   * - 0x11
     - ``ARM_RESULT``
     - R
     - 0
     - [0] ``DONE``, [1] ``ACCEPTED``, [8:2] arm reasons (bit i + 2 is reason
       i)
   * - 0x12
     - ``ARM_TIME_LO``
     - R
     - 0
     - [31:0] ARM_TIME[31:0]
   * - 0x13
     - ``ARM_TIME_HI``
     - R
     - 0
     - [4:0] ARM_TIME[36:32]
   * - 0x14
     - ``LOG_WPTR``
     - R
     - 0
     - [7:0] log write pointer in words
   * - 0x15
     - ``LOG_ADDR``
     - RW
     - 0
     - [7:0] log word address
   * - 0x16
     - ``LOG_DATA``
     - R
     - 0
     - Log word at ``LOG_ADDR``, read at the ``LOG_ADDR`` write and held
   * - 0x17
     - ``CAP_ADDR``
     - RW
     - 0
     - [7:0] capture word address
   * - 0x18
     - ``CAP_DATA``
     - R
     - 0
     - Capture word, valid when ``CAP_READY`` is 1

``READY`` is 1 when the main domain is out of reset as seen in the ring
domain and the ring halves of the handshakes are idle after a reset. While it
is 0, writes of ``ARM``, ``FLUSH`` and ``CAP_ADDR`` are ignored, and
``ARM_RESULT``, ``ARM_TIME_LO``, ``ARM_TIME_HI``, ``LOG_WPTR`` and
``CAP_DATA`` read 0. ``ARM_RESULT``, ``ARM_TIME`` and ``CAP_DATA`` keep their
values through a main reset and read them again once ``READY`` is 1.
``CAP_READY`` also keeps its value, and ``STATUS`` shows it even while
``READY`` is 0.

Side effects
------------

* ``ARM`` (with ``READY`` 1 and ``ARM_BUSY`` 0) copies the configuration
  registers to a held set, sets ``ARM_BUSY`` and clears ``DONE``. The other
  ``ARM_RESULT`` fields and ``ARM_TIME`` keep the previous verdict. The main
  domain takes the arm at the fifth or sixth ``clk`` edge after the
  ``ring_clk`` edge at which the write takes effect, and sends the verdict
  20 ``clk`` cycles later, in the cycle in which the timer is
  ``ARM_TIME + 20``. At the fourth or fifth ``ring_clk`` edge after the end
  of that cycle, ``ARM_BUSY`` clears, ``ARM_RESULT`` and ``ARM_TIME`` are
  updated and ``DONE`` is set. Writes to the configuration registers after
  the arm affect only the next arm.
* ``FLUSH`` is posted to the main domain and takes effect there at the fifth
  or sixth ``clk`` edge after the ``ring_clk`` edge at which the write takes
  effect.
* A write of ``LOG_ADDR`` starts a read of that word on port B of the log in
  the next ring cycle. ``LOG_DATA`` reads 0 from the edge at which the write
  takes effect, and holds the new word from the third ring edge after the
  edge that samples byte 5 of the write. A later write of that log word does
  not change ``LOG_DATA``.
* A write of ``CAP_ADDR`` (with ``READY`` 1 and ``CAP_BUSY`` 0) posts a read
  of that capture word, clears ``CAP_READY`` and sets ``CAP_BUSY``. When the
  word returns, ``CAP_DATA`` takes it, ``CAP_READY`` is set and ``CAP_BUSY``
  cleared. At the functional clocks this is by the fifth ``ring_clk`` edge
  after the write takes effect. A request that meets a capture copy waits up
  to 263 ``clk`` cycles more and completes within 43 ``ring_clk`` cycles
  after the write.

The usual sequence is to write the configuration registers, write ``ARM``,
poll ``ARM_RESULT`` until ``DONE`` is 1, then read ``ARM_TIME``.


Frame parameters
================

.. list-table::
   :header-rows: 1
   :widths: 18 7 27 48

   * - Parameter
     - Bits
     - Legal range
     - Meaning
   * - ``START``
     - 37
     - any
     - Frame start time, a timer value
   * - ``PRI``
     - 16
     - 1 to 65535
     - Pulse repetition interval in words (cycles)
   * - ``OFFSET``
     - 12
     - 0 to 4095
     - Offset of position 1 from position 0, in samples
   * - ``PREAMBLE``
     - 12
     - 1 to 4095
     - Preamble pulse count P
   * - ``PAYLOAD``
     - 16
     - 64 to 65472, a multiple of 64
     - Payload pulse count L
   * - ``GAP``
     - 16
     - 0 to 65535
     - Extra words between preamble and payload
   * - ``COMMIT``
     - 16
     - 0 to L
     - Payload pulses checked against the keystream
   * - ``WIN_OFFSET``
     - 8
     - 8 to 255
     - Window offset in samples
   * - ``WIDTH``
     - 4
     - 1 to 8
     - Integrator pulse width W
   * - ``LATE``
     - 4
     - 1 to 15
     - Late offset in bins
   * - ``MASK``
     - 4
     - any, 0 included
     - Antenna enable mask
   * - ``FP_MARGIN``
     - 16
     - any
     - First-path margin over noise
   * - ``RATIO``
     - 8
     - any
     - EDLC ratio, unsigned, in units of 1/16
   * - ``MISMATCH_LIMIT``
     - 16
     - any
     - Largest accepted mismatch count
   * - ``FAIL_LIMIT``
     - 16
     - any
     - Largest accepted EDLC fail count

An arm with any parameter outside its range is rejected with ``RANGE``,
together with any other reason that applies. Nothing is scheduled, the
waiting and running frames are not touched, and no result appears on
``rng_*``. The configuration registers reset to 0, so an arm before they are
written is rejected. The arm rules and their reasons (bits 0 to 6 of the arm
reasons) are given in the specification.


Result log
==========

The log holds four words per result, result n (counted from 0 since the last
main reset) at word addresses ``4*(n mod 64) + w``. It keeps the last 64
results. ``LOG_WPTR`` counts the words written, modulo 256. Words are written
in address order, and a word is complete once the pointer has passed it. At
the functional clocks the pointer has passed a result's four words by the
fourth ``ring_clk`` edge after ``rng_valid`` rises.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Word
     - Bits
     - Content
   * - 0
     - [0]
     - Accept
   * -
     - [6:1]
     - Reason bits 5:0
   * -
     - [9:8]
     - Antenna
   * -
     - [15:12]
     - Antennas in use
   * -
     - [19:16]
     - ``fp_found`` of each antenna, whatever the mask
   * -
     - [23:20]
     - ``fp_gap`` of each antenna
   * -
     - [31:24]
     - n mod 256
   * - 1
     - [31:0]
     - Timestamp bits 31:0
   * - 2
     - [7:0]
     - Timestamp bits 39:32
   * -
     - [19:8]
     - Combined mismatch count, saturating at 4095
   * -
     - [31:20]
     - Combined fail count, saturating at 4095
   * - 3
     - [6:0], [14:8], [22:16], [30:24]
     - ``fp_bin`` of antennas 0 to 3, 0 where none was found

Bits not listed are 0.


Profile capture
===============

After the first-path search of every frame the capture holds 64 words per
antenna, antenna a (0 to 3) at words 64a to 64a + 63, for all four antennas
whatever the mask. Word i of antenna a is ``{prof[1][bin], prof[0][bin]}``
with ``bin = st_a + i``, and 0 where bin is N or above.

* ``st_a = max(0, min(fp_bin_a - 8, N - 64))`` when antenna a found a path
* ``st_a = 0`` when it did not

At N = 80 the start bin reaches 16 at most, so the 64 words always end at or
below bin 79.

The capture keeps the last frame's profiles until the next copy. Its content
before the first copy is undefined.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``ARM`` while ``ARM_BUSY``
     - Ignored. The first arm's verdict returns as usual.
   * - ``ARM``, ``FLUSH`` or ``CAP_ADDR`` while ``READY`` is 0
     - Ignored, not posted
   * - Arm while another accepted frame waits
     - Rejected ``PENDING``. The waiting frame is kept.
   * - Arm while a frame runs, with START at or before that frame's E
     - Rejected ``OVERLAP``
   * - Waiting frame starts close to an arm's ``ARM_TIME``
     - The arm sees the frames as they stand in the cycle in which it is
       taken. With ``ARM_TIME`` before the waiting frame's START the frame
       is waiting (``PENDING``), and from START on it is running (checked for
       ``OVERLAP``).
   * - ``ARM`` and ``FLUSH`` in one write
     - Both are posted. Their order in the main domain is free.
   * - ``FLUSH`` while a frame runs
     - The frame goes on. Its later keystream reads see only words that
       arrive after the flush, and a missing one is an underrun.
   * - ``FLUSH`` near a keystream transfer
     - A word accepted at the same ``clk`` edge as the flush is dropped. The
       flush takes effect at the fifth or sixth ``clk`` edge after the ring
       write takes effect, so seen from the ring a word sent around that time
       is either kept or dropped.
   * - Keystream transfer and keystream read in the same cycle
     - Cannot happen. ``ks_ready`` is low in the read cycle and the sender
       holds its word. A word transferred at the edge before the read cycle
       counts for that read.
   * - ``CAP_ADDR`` while ``CAP_BUSY``
     - Ignored. ``CAP_ADDR`` keeps its value and the first request completes.
   * - Capture request during a capture copy
     - The copy goes first. The request is served after the copy's last
       write and returns the new frame's word.
   * - ``CAP_DATA`` read while ``CAP_BUSY``
     - Undefined. Read it once ``CAP_READY`` is 1.
   * - Write and then read of one register in consecutive packets
     - The read returns the written value
   * - Read and then write of one register in consecutive packets
     - The read returns the old value
   * - ``LOG_ADDR`` write followed by a ``LOG_DATA`` read in the next packet
     - The read returns the new word when its byte 1 is sampled at least 4
       ring edges after byte 5 of the write, which needs two idle ring
       cycles between the packets. With a single idle cycle it returns 0.
   * - ``LOG_ADDR`` write of the word that the main domain is writing
     - ``LOG_DATA`` is undefined. A word is complete once ``LOG_WPTR`` has
       passed it.
   * - Verdict arriving while ``ARM_RESULT`` is being read
     - The four bytes come from one value, old or new
   * - Ring read of main-domain state during a main reset
     - ``READY`` reads 0, and ``ARM_RESULT``, ``ARM_TIME_LO``,
       ``ARM_TIME_HI``, ``LOG_WPTR`` and ``CAP_DATA`` read 0


Resets
======

Either reset can be asserted alone, at any time and in either order. Both
assert asynchronously and are released synchronously in their own domain.

Main reset alone
----------------

* The timer returns to 0 and counts again after the release.
* Running and waiting frames are dropped with no result. ``rng_valid`` stays
  low.
* The keystream buffer is emptied and the count of words to drop cleared.
  ``ks_ready`` is low.
* The partitions are reset. A capture copy in progress stops.
* The log write pointer and the result count n return to 0. The log and
  capture SRAMs keep their content. A log or capture write that the reset
  meets is done at its own address or not at all, and no other word changes.
* On the ring side, ``READY`` reads 0 until the main domain is out of reset,
  ``ARM_BUSY`` and ``CAP_BUSY`` clear and the handshake halves are cleared.
  An arm or capture request in flight is dropped. ``DONE`` then reads 0,
  because the arm's write cleared it and no verdict comes.
* The configuration registers, ``ARM_RESULT``, ``ARM_TIME``, ``CAP_READY``,
  ``CAP_DATA``, ``LOG_ADDR`` and ``LOG_DATA`` keep their values, and the ring
  goes on forwarding packets. ``ARM_RESULT``, ``ARM_TIME`` and ``CAP_DATA``
  read 0 while ``READY`` is 0.

Ring reset alone
----------------

* The ring node, the configuration registers (to 0), ``STATUS``,
  ``ARM_RESULT``, ``ARM_TIME``, ``LOG_ADDR``, ``LOG_DATA``, ``CAP_ADDR`` and
  ``CAP_DATA`` are cleared.
* The node forwards nothing while in reset (``ring_tx_valid`` is 0). It
  leaves reset at the second ``ring_clk`` rising edge after ``ring_rst_n``
  rises. A packet that starts while the node is in reset is lost. A packet
  that is still running when the node leaves reset is ignored until
  ``ring_rx_valid`` goes low, so the rest of a packet cut by the reset is
  neither decoded nor forwarded.
* In the main domain the handshake halves are cleared. A transfer in flight
  is dropped, and no arm, flush or capture request appears. An arm that the
  main domain had already taken stands, but its verdict is lost.
* ``ks_ready`` is low while the ring domain is in reset as seen in the
  ``clk`` domain.
* Running and waiting frames go on. Their results still appear on ``rng_*``
  and in the log.

Lengths and first access
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 4 ``ring_clk`` periods and 16 ``clk`` periods, 200 ns at the
       functional clocks
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods, 200 ns

No port accepts a transfer while the logic behind it is in reset.
``ks_ready`` is low while either domain is in reset, the node forwards
nothing during a ring reset, the partitions ignore their samples during a
main reset, and arm, flush and capture requests are not posted while
``READY`` is 0.

* The first byte of a packet may be sampled at the third ``ring_clk`` edge
  after ``ring_rst_n`` rises, the first edge after the node leaves reset,
  provided ``ring_rx_valid`` was low at the second. The node samples
  ``ring_rx_valid`` through the reset with a flop that has no reset.
* ``READY`` rises within 6 ring cycles after ``rst_n`` rises, and an arm can
  follow at once.
* After ``ring_rst_n`` rises, ``READY`` is 1 from the fourth ``ring_clk``
  edge if the main domain is out of reset.
* The timer is 1 at the third ``clk`` edge after ``rst_n`` rises.
* ``ks_ready`` rises at the sixth or seventh ``clk`` edge after ``rst_n``
  rises, and at the fourth or fifth ``clk`` edge after the ring domain leaves
  reset, each time if the other domain is out of reset and the buffer has a
  free slot.

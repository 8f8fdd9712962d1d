Mutant survivors at both levels
===============================

``tests/ci.sh`` on commit 609c62c, in a fresh clone, with every step passing
(8 min 31 s on 15 cores). Both levels pass the mutant bars; the survivors are
listed here with what we know of each. None led to a design change.

.. list-table::
   :header-rows: 1

   * - Level
     - All (at least 85%)
     - Control (at least 70%)
   * - lrp_top
     - 29 of 30 (96.7%)
     - 16 of 20 (80%), one set aside by rule
   * - lrp_rx
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)

lrp_rx survivors:

- ``rx_segment.sv`` ``deciding`` set on ``frame_start`` or ``start_readback``:
  ``found`` is cleared on the same edge and no move is pending, so it writes
  0 over 0. It could only differ if a peak scan ended exactly at a segment
  end, and a segment lasts at least 1,792 cycles against about 300 for the
  read-back.
- ``rx_window.sv`` ``slot_wait`` bit 1 stuck at 0: the count runs 3, 0, 1
  instead of 3, 2, 1, and the emit only tests for 1, so the timing is the same.
- ``rx_segment.sv`` ``record_pos`` stuck at 1 in ``segment_done``: the
  scheduler raises the segment-end flag only on position-1 windows, so the
  difference cannot be seen where the partition stands.
- ``fetch_valid`` and ``read_en`` never reset: both are pipes from reset
  inputs, and the clock runs through every legal reset, so they are empty
  when it ends.

lrp_top survivors:

- ``rx_window.sv`` ``words_left`` never reset: only the gap flag reads it,
  and during reset it counts down each cycle. The partition's reset lasts at
  least 32 edges at the minimum length, more than the largest leftover count
  (14 at 80 bins) or an all-ones start (31), and a stray flag is cleared by
  the next frame start before the top reads it. The mutant in each partition
  passes all ten runs.
- ``top_ring_node.sv`` ``arm_post`` stuck at 0 in the logic of
  ``arm_accepted``: it could only matter if a new arm and a verdict met in
  one ring cycle, which ARM_BUSY prevents.
- ``top_scheduler.sv`` ``phase != PHASE_IDLE`` stuck at 1 in the logic of
  ``phase``: in the idle phase every branch keeps it idle, so we read it as
  equivalent; the prover did not decide it within its time.

Answered later
--------------

Two top-level survivors of the first draw were answered by new stimulus in
``model/gen_cases.py``. The RTL did not change.

- ``u_rx3`` ``lane_wins`` compare inverted: antenna 3's noise peak reached
  only lanes 4 and 5. The noise-lane frames of ``first_path`` now put each
  antenna's peak once in every lane of both groups, with a weaker second peak
  in the same half. On hand-made copies of every ``lane_wins`` term in all
  four partitions, inverted terms are caught 96 of 96 (33 before), stuck at 0
  96 of 96 (24), and stuck at 1 41 of 96 (12). The 55 stuck-at-1 terms that
  remain are not caught.
- ``rx_window.sv`` bit 2 of ``words_left - 1`` inverted: at 80 bins it ends
  an aligned window's coverage 4 words early. The ``errors`` run now has a
  word-aligned reach-word case with the gap on all four antennas, read back
  from each partition's log entry.

``signoff run signoff/lrp_top.toml --only mutants`` with the new cases gave
30 of 30 and 17 of 20 in control logic (one set aside). That run was
restricted to three cores and ran beside other jobs.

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

- ``top_ks_buffer.sv`` ``ring_ready_copy`` never reset (new with the
  registered ready copies of e672b0e, in ``signoff run signoff/lrp_top.toml
  --only lock,design,bench,coverage,mutants`` on that RTL, 30 of 30 and 15 of
  20 in control logic): the copy follows the synchronised flag, which is 0
  through every reset, and the clock runs through every reset in the bench,
  so it holds 0 when reset ends. Only a reset with the clock stopped could
  show it, and the bench has none. It is a gap in the bench, not in the design.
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

Release 1.2
-----------

The clock gates of release 1.2 changed the RTL, so the draw of 30 and 20 mutants changed too.
``signoff run --only lock,design,bench,coverage,mutants`` on the release 1.2 RTL (the
partition in the CI run of 67f1c27, the top on 65cfcfe in a run of its own):

.. list-table::
   :header-rows: 1

   * - Level
     - All (at least 85%)
     - Control (at least 70%)
   * - lrp_rx
     - 27 of 30 (90%)
     - 17 of 20 (85%)
   * - lrp_top
     - 30 of 30 (100%), 2 more proved equivalent
     - 15 of 20 (75%), 2 more proved equivalent

The partition's survivors are those above, ``deciding``, ``slot_wait``, ``fetch_valid``,
``read_en`` and ``record_pos`` in ``segment_done``, and one new in the draw:

- ``rx_profile.sv`` ``write_valid`` never reset: it is loaded on every edge from
  ``group_preamble``, which is in reset, so the first edge of a reset clears it, and the bench
  clocks through every reset.

None of the survivors is in a gated register or a gate's enable. A mutant that holds a gate's
enable high changes the function, because the gated register has no enable of its own.

The top's control survivors are ``words_left``, ``ring_ready_copy``, ``arm_post`` and
``phase != PHASE_IDLE`` from the list above, and one new in the draw:

- ``rx_segment.sv`` ``read_addr`` never reset, in ``u_rx1``: it is set to 0 at every frame
  start and at the start of every read-back, and drives the SRAM address only while a
  read-back runs.

Release 1.3
-----------

The main-reset mend of the result log and the capture, and the run timestamp base on the
free clock, changed the top's RTL, so its draw changed. ``signoff run signoff/lrp_top.toml
--only lock,design,bench,coverage,mutants`` on 9da1225, and the top's ``mutants`` check in
the release 1.3 run on the same RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - All (at least 85%)
     - Control (at least 70%)
   * - lrp_top
     - 29 of 30 (97%), 2 more proved equivalent, 1 set aside
     - 15 of 20 (75%), 2 more proved equivalent

The control survivors are the five of release 1.2 (``words_left``, ``ring_ready_copy``,
``read_addr`` in ``u_rx1``, ``arm_post`` and ``phase != PHASE_IDLE``). The survivor among all
mutants is new in the draw:

- ``rx_segment.sv`` bit 10 of ``half_sums`` of lane 1 stuck at 0 in ``u_rx1`` (the adder's
  output, bit 10 of 14). No test answers it: the bench and its cases are locked, and no case
  was added. Why the locked cases leave that bit at 0 in ``u_rx1`` was not analysed.

The partition's RTL did not change, and its draw and survivors are those of release 1.2.

Answered later
--------------

Two top-level survivors of the first draw were answered by new stimulus in
``model/gen_cases.py``. The RTL did not change.

- ``u_rx3`` ``lane_wins`` compare inverted: antenna 3's noise peak reached
  only lanes 4 and 5. The noise-lane frames of ``first_path`` now put each
  antenna's peak once in every lane of both groups, with a weaker second peak
  in the same half.
- ``rx_window.sv`` bit 2 of ``words_left - 1`` inverted: at 80 bins it ends
  an aligned window's coverage 4 words early. The ``errors`` run now has a
  word-aligned reach-word case with the gap on all four antennas, read back
  from each partition's log entry.

``signoff run signoff/lrp_top.toml --only mutants`` with the new cases gave
30 of 30 and 17 of 20 in control logic (one set aside). That run was
restricted to three cores and ran beside other jobs.

A ``lane_wins`` term stuck at 1 drops one compare, so the second lane of a
half also wins when the peak sits in the one lane that compare covers. The
search then takes the OR of the two bins as the noise level, and a second
peak with bits the peak lacks hides every path. Each antenna's second peak
stood at one distance from its peak, which covers 8 of the 24 terms of a
partition. Sixteen frames at the end of ``first_path`` now place it at the
other two distances, so that peak and second peak meet in every ordered pair
of lanes in both halves on every antenna. The frames come last, so the keyed
bits and start times of the earlier frames are unchanged.

``tests/lane_mutants.py`` makes the copies. It forces each of the 24 terms
of each partition in turn (96 in all) and runs ``first_path`` on each copy
until a check fails. Its self-test (``--self-test``) sees the term for
half 0, lane 0 against lane 2 of ``u_rx0`` stuck at 1 caught by
``first_path`` and surviving ``reset_main``, and gets an error rather than a
verdict for a scope that names no partition.

.. list-table::
   :header-rows: 1

   * - Term forced
     - First draw
     - Noise-lane frames
     - Second-peak frames
   * - Inverted
     - 33 of 96
     - 96 of 96
     - 96 of 96
   * - Stuck at 0
     - 24 of 96
     - 96 of 96
     - 96 of 96
   * - Stuck at 1
     - 12 of 96
     - 41 of 96
     - 96 of 96

The first column and the inverted and stuck-at-0 figures of the second come
from the hand-made copies run on ``first_path``. The rest are
``tests/lane_mutants.py`` with ``--value 1``, ``0`` and ``invert``. The
stuck-at-1 figure before the new frames was taken with ``--cases`` on a copy
of the earlier cases, and it leaves the same 55 survivors as the hand-made
copies. With all ten runs (``--runs``) the earlier cases caught 58 of 96.
Now ``first_path`` alone catches all 96 under each of the three forcings, so
no term is left to argue as equivalent.

The new frames cost at most about a second of bench time at each size. Each
binary of ``tests/run_bench.sh`` was timed one run at a time, build not
counted:

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - All ten, 80 bins
     - 14.8 s
     - 15.9 s
   * - ``first_path``, 32 bins
     - 0.9 s
     - 1.3 s
   * - ``first_path``, 96 bins
     - 2.1 s
     - 3.1 s

``signoff run signoff/lrp_rx.toml --only lock,design,bench,coverage,mutants``
with the new cases gave 28 of 30 and 17 of 20 in control logic, with the
same five survivors as above, lines 100% and branches 99.5%. It ran on three
cores, with 64 s for the bench and 382 s for the mutants. The top level's
mutant draw was not rerun with these cases.

A fault that passed CI
----------------------

Removing ``capture_ready <= 1'b0;`` from the ``CAP_ADDR`` branch of
``top_ring_node.sv`` passed every step of ``tests/ci.sh``. The locked cases
read a capture by polling ``STATUS`` until ``CAP_READY`` is 1 with
``CAP_BUSY`` 0, so a read that finds both set counts as not yet done, and
every request completes and sets ``CAP_READY`` again.

The directed run ``capture_reset`` answers it (``tests/directed/``, written by
``model/gen_cases.py``; review row R13-2). Five times, after a frame and a
capture read, a main reset meets a capture write 0 to 4 ``clk`` edges after
its last byte, before the main domain can take the request; ``STATUS`` must
then read ``READY`` alone and ``CAP_DATA`` the earlier word. Then eight
capture writes without a reset are each followed at once by a ``STATUS`` read
that must show ``CAP_BUSY`` or ``CAP_READY``, not both. ``tests/test_directed.sh``
(in CI) runs it on ``rtl/``, where it passes, and on the mutant, where it
fails with 13 errors: ``STATUS`` reads 0x5 against 0x1 after each of the
five resets, and 0xd right after each of the eight writes. The bench binary
was also run at clk periods of 6.0 and 10.0 ns, the model's range: the run
passes on ``rtl/`` and fails on the mutant at both. The RTL did not change.

``tests/ci.sh`` on 740cb14 in a fresh clone with an empty HOME passed all 12
steps (7 min 13 s on 15 cores), ``directed`` among them with the mutant failing.

The sign-off ``mutants`` check runs the locked cases alone, so this mutant
would still survive it if it were drawn.

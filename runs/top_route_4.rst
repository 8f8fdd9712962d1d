top-route-4: the top rebuilt with the answers to its first sign-off
====================================================================

The top was rebuilt from synthesis with the flow of c749865 and the constraints of 6902536
and the views of rx-route-3, in a work area of its own so that top-route-3's
sign-off could finish, then moved to ``build/lrp_top``. Sign-off ran as
``signoff run signoff/lrp_top.toml --record --out build/so_top4``.

Global routing
--------------

The repair after global routing stopped twice, once with ``-allow_congestion``
given to the global router, on the same error::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    [WARNING EST-0165] Exception during parasitic update: GRT-0232.

The first global route had no overflow at 7.1% usage. The error comes from
the incremental routes inside ``repair_timing``, one gcell over by one track
(capacity 9, usage 10) at (958, 518) um, after the repair at the tree had
added hold buffers to a 0.2 ns margin. We routed with
``SKIP_INCREMENTAL_REPAIR=1``, so this database has the repair of the tree
stage and none after global routing. ``flow/lrp_top/config.mk`` now sets it,
so that ``make`` reproduces the database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - top-route-3
     - top-route-4
   * - Setup slow / aged (ns)
     - +0.123 / -0.594 (23 endpoints)
     - +0.068 / -0.603 (8 endpoints)
   * - Hold slow / fast (ns)
     - -0.146 / -0.086, into ``u_ks_ram``
     - -0.184 / -0.125, into ``u_log_ram`` port B
   * - Data-net slew over 0.8 ns
     - 6 pins at aged
     - 5 at slow, 8 at aged, worst ``rng_reason[4]`` 1.03 ns
   * - structure, crossings, equiv, macros, clocks
     - fail
     - pass
   * - Register clock slew at typical
     - 151 ps
     - within 150 ps
   * - DRC (kit deck), LVS, static IR drop
     - 0, pass, 0.062%
     - 0, pass, 0.045%
   * - Verdict
     - FAIL, 9 checks failing
     - FAIL on slack, electrical and levels, 27 checks passing
   * - Global route
     - repaired, no overflow
     - not repaired, no overflow at 7.1%

The aged setup misses are all in the scheduler's evaluation: the synchronised
ring reset ``u_cdc.u_ring_reset_sync.q`` into ``u_scheduler.late_diff``, a
37-bit add at evaluation step 18. The crossing from the held configuration,
which failed top-route-3, now passes at its two-period bound. The hold misses
into port B of ``u_log_ram`` and the slew on ``rng_reason[4]`` are what the
skipped repair after global routing would have treated.

The ``levels`` item failed because the partition's report then said FAIL.
After the partition's rerun ended OPEN, ``--only levels`` reads it as open
(runs/top_route_4_signoff.txt). Flat timing, skew through the hierarchy and
clock slew are in runs/top_route_4_flat.txt, and ``make ir-sum`` on these two
runs gives 0.056% (VDD) and 0.067% (VSS) at the partitions' supply pins.

Still open
----------

- The repair after global routing must run at the top again: the congestion
  spot must be found and relieved, or the hold margin lowered.
- ``u_scheduler.late_diff`` needs its add split over two evaluation steps.

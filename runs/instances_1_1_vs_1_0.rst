Instances of release 1.1 against release 1.0
============================================

Release 1.0 signed off the ``eco`` variant of ``lrp_rx`` and ``lrp_top``. Release 1.1 adds
the trunk stage and signs off the ``trunk`` variant (runs/release_1_1.rst). We compared the
instances of these layouts with flow/scripts/instance_compare.py, which lists instances
added, removed, with another master, moved or turned, and leaves out ``sg13g2_fill_*`` and
``sg13g2_decap_*``. It also counts the nets whose connections or routed length differ.

Release 1.0's databases were no longer on disk, so 1.0 against 1.1 was not run. A rebuild of
1.0 (f7f8171) was started beside the release 1.2 work and stopped in its partition's ECO, to
leave the cores to the release 1.2 run. We compared
the stages of the release 1.1 run (a79fda1) instead, ECO against trunk at both levels and
base against ECO to show what the ECO changed::

    openroad -python -exit flow/scripts/instance_compare.py \
        --old build/lrp_rx/results/ihp-sg13g2/lrp_rx/eco/6_final.odb \
        --new build/lrp_rx/results/ihp-sg13g2/lrp_rx/trunk/6_final.odb

Counts
------

.. list-table::
   :header-rows: 1

   * - Change
     - lrp_rx base to eco
     - lrp_rx eco to trunk
     - lrp_top base to eco
     - lrp_top eco to trunk
   * - Instances before, fill left out
     - 23,433
     - 23,446
     - 22,598
     - 22,601
   * - Instances after
     - 23,446
     - 23,446
     - 22,601
     - 22,601
   * - Added
     - 13
     - 0
     - 3
     - 0
   * - Removed
     - 0
     - 0
     - 0
     - 0
   * - Other master
     - 7
     - 0
     - 30
     - 0
   * - Moved
     - 7
     - 0
     - 18
     - 0
   * - Turned
     - 2
     - 0
     - 7
     - 0
   * - Instances changed
     - 20
     - 0
     - 33
     - 0
   * - Nets added
     - 2
     - 0
     - 2
     - 0
   * - Nets with other connections
     - 4
     - 0
     - 3
     - 0
   * - Nets with another routed length
     - 344
     - 8,865
     - 99
     - 4,616

Every moved or turned instance is one that took another master, and legalisation placed it
again. No instance moved on its own.

Changes by master
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Master
     - Instances
   * - lrp_rx
     - added
     - ``sg13g2_antennanp``
     - 11
   * - lrp_rx
     - added
     - ``sg13g2_buf_8``
     - 2
   * - lrp_rx
     - other master
     - ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 4
   * - lrp_rx
     - other master
     - ``sg13g2_buf_1`` to ``sg13g2_buf_4``
     - 3
   * - lrp_top
     - added
     - ``sg13g2_buf_8``
     - 2
   * - lrp_top
     - added
     - ``sg13g2_antennanp``
     - 1
   * - lrp_top
     - other master
     - ``sg13g2_nand2_1`` to ``sg13g2_nand2_2``
     - 11
   * - lrp_top
     - other master
     - ``sg13g2_nor2_1`` to ``sg13g2_nor2_2``
     - 4
   * - lrp_top
     - other master
     - ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 3
   * - lrp_top
     - other master
     - ``sg13g2_buf_8`` to ``sg13g2_buf_16``
     - 3
   * - lrp_top
     - other master
     - ``sg13g2_nand2b_1``, ``sg13g2_a21oi_1``, ``sg13g2_inv_1``, ``sg13g2_buf_2`` one step up
     - 8
   * - lrp_top
     - other master
     - ``sg13g2_nor4_1`` to ``sg13g2_nor4_2``
     - 1

Findings
--------

- The trunk stage is metal-only at both levels. Its databases have the ECO's instances
  with the same masters, places and orientations, and every net keeps its connections.
  It routed 8,865 of the partition's nets and 4,616 of the top's to another length.
- In the partition the ECO added 11 antenna diodes and two ``sg13g2_buf_8``
  (``eco_slew_buffer_012367`` and ``eco_antenna_buffer_012368``) and upsized seven
  ``sg13g2_buf_1`` fanout buffers, among them ``fanout12329`` to ``sg13g2_buf_4``. Its
  log gives 7 and 2 drivers upsized in the slew rounds of its first pass and 1 in its second
  pass, ten steps on these seven cells, since the three ``sg13g2_buf_4`` went up twice. It
  upsized no cell for setup (FLW-0817).
- At the top the ECO's upsizing gave 27 cells on paths under 0.15 ns the next drive
  strength (FLW-0817). Its slew round upsized 3 more drivers and inserted the two
  ``sg13g2_buf_8``, which makes the 30 changed masters. The antenna repair added one diode.
  The ECO's own count, "32 cells new, resized or moved", is before that diode.
- Against release 1.0 we have only the recorded figures. The partition's cell area is
  534,491 um² in both releases (runs/signoff.csv as the 1.0 record left it in 441b762, and
  runs/final_rx_signoff.txt), which fits a partition with the same cells. The top's is
  365,388 um² in 1.0 and 364,263 um² in 1.1, 1,125 um² less. The 1.1 top was built
  against the partition's views after its trunk stage, so its placement and ECO differ
  from 1.0's. We could not count its moved cells.

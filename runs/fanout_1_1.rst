Max fanout in the release 1.1 partition
=======================================

``make timing-reports`` counts six max-fanout pins in ``lrp_rx`` at every mode and corner
(design rules 0/0/6 in runs/release_1_1_timing_summary.rst), while sign-off's
``electrical`` check passes fanout at all eight sessions. Both judge the same six pins
against the same limit. They count the loads differently.

Limit
-----

Neither constraints/lrp_rx.func.sdc nor constraints/lrp_rx.shift.sdc has a
``set_max_fanout``, and no file under constraints/ sets one. The limit is the standard
cell Liberty's ``default_max_fanout : 8``, the same in the library of every corner.
flow/scripts/timing_reports.tcl runs ``report_check_types -max_slew -max_capacitance
-max_fanout -violators``, and sign-off runs the same ``report_check_types -max_fanout`` in
each of its timing sessions. Its max_fanout.rpt lists the same six pins as VIOLATED.

Counting
--------

OpenSTA counts every load pin on the net, and that includes the ``A`` pin of each
``sg13g2_antennanp`` diode. Sign-off takes OpenSTA's rows and subtracts the diodes that hang
on each driver, with the note "antenna diodes count as capacitance, and not as fanout". Its
fanout items then read::

    fanout/func/slow_1p08V_125C | 0 pins over; worst fanout12329/X 7 (at most 8), rebuffer11863/X 8 (at most 8)

All six pins drive the enable of one ``u_profile`` bank's clock gate and its clones, the
``GATE`` pins of ``sg13g2_slgcp_1`` cells. No pin is a port or a tie cell. The loads below
are read from the trunk stage's database, which sign-off checked.

.. list-table::
   :header-rows: 1

   * - Pin
     - Driver
     - Net
     - Bank
     - Clock gate enables
     - Diodes
     - OpenSTA fanout
     - Sign-off fanout
   * - ``fanout12329/X``
     - ``sg13g2_buf_4``
     - ``net12328``
     - ``g_position[1].g_bank[0]``
     - 7
     - 5
     - 12
     - 7
   * - ``rebuffer11863/X``
     - ``sg13g2_buf_16``
     - ``net11862``
     - ``g_position[0].g_bank[5]``
     - 8
     - 4
     - 12
     - 8
   * - ``fanout12345/X``
     - ``sg13g2_buf_2``
     - ``net12344``
     - ``g_position[1].g_bank[9]``
     - 6
     - 5
     - 11
     - 6
   * - ``rebuffer11807/X``
     - ``sg13g2_buf_16``
     - ``net11806``
     - ``g_position[1].g_bank[7]``
     - 7
     - 4
     - 11
     - 7
   * - ``rebuffer11836/X``
     - ``sg13g2_buf_16``
     - ``net11835``
     - ``g_position[0].g_bank[7]``
     - 8
     - 3
     - 11
     - 8
   * - ``rebuffer11822/X``
     - ``sg13g2_buf_16``
     - ``net11821``
     - ``g_position[1].g_bank[4]``
     - 7
     - 3
     - 10
     - 7

Five of the nets already carried their diodes after routing, in the base variant. The ECO
put four more on ``net12328``, which took ``fanout12329/X`` from 8 loads to 12. The ECO's own
count (FLW-0811, ``fanout 6``) is OpenSTA's as well. The comment in flow/scripts/eco.tcl that
sign-off does not judge fanout is not quite right, since sign-off judges it without the
diodes.

The diodes still load the nets as capacitance, which sign-off's slew and capacitance items
count, and both pass. The top has no max-fanout pin in either count (worst ``_15041_/Y`` at
8). We did not rerun ``make timing-reports`` with the diodes left out of its count.

Trunk misses below Metal4 by cause
==================================

The trunk report fails release 1.0 at both levels on Metal1 to Metal3 segments of trunk nets
that leave the 3 um pin access reach: 882 segments on 458 partition nets and 137 on 89 top
nets. We sorted every one of them by cause with ``tests/trunk_causes.py``. It was run on the
release 1.0 databases of the final run at commit f7f8171 (runs/final_run.rst), and the segment
lists and miss counts are those of ``tests/trunk_report.py``, whose functions it imports.

Partition (lrp_rx)
------------------

=====================  ========  ====  =========  ==========  ===============
Cause                  Segments  Nets  Length um  Median um   Spread nets
=====================  ========  ====  =========  ==========  ===============
block clk pin                 0     0        0.0          --
pin-access drop             523   347     2998.5        4.80              253
run inside pin gcells       171    98      770.9        3.90               49
off guide                   144    93     1316.3        7.17
other                        44    27      197.3        5.04
total                       882   458     5283.1
=====================  ========  ====  =========  ==========  ===============

Top (lrp_top)
-------------

=====================  ========  ====  =========  ==========  ===============
Cause                  Segments  Nets  Length um  Median um   Spread nets
=====================  ========  ====  =========  ==========  ===============
block clk pin                 8     4       52.7        6.30
pin-access drop              87    69      465.5        4.32               48
run inside pin gcells        26    18      118.3        4.23               16
off guide                     9     6       96.5       11.34
other                         7     4       25.3        4.32
total                       137    89      758.3
=====================  ========  ====  =========  ==========  ===============

A spread net has three or more pins and a pin bounding box whose longer side exceeds 30 um.
Nets are counted once per class, so the class counts add up to more than the total.

Pin-access drops in detail:

================================  ======  =============  ===  =============
Drop                              lrp_rx  no free track  top  no free track
================================  ======  =============  ===  =============
straight, up to a gcell              337             22   69              0
straight, longer than a gcell         54              2    4              0
bent, up to a gcell                   16              0    5              0
bent, longer than a gcell            116             11    9              0
================================  ======  =============  ===  =============

Of the partition's drops, 488 had a free trunk track over the pin and 35 did not. Every top
drop had one.

Rules
-----

Each miss gets the first class that matches:

1. Block clk pin. The net has a block pin (the partition's ``clk`` port, or ``u_rx*/clk`` at
   the top) and every point of the segment lies within 15 um of it.
2. Pin-access drop. One end lies within 3 um of a cell pin of the net and the other end
   carries a via stack of the same net up to Metal4 (straight). A segment also counts when
   it belongs to a run of touching Metal1 to Metal3 wires that comes within 3 um of exactly
   one pin of the net, a cell pin, and climbs to Metal4 somewhere (bent). A drop whose run is
   longer than a gcell (7.2 um) is marked long.
3. Run inside pin gcells. Both ends lie in gcells that contain a pin of the net, and the
   segment's centre line is covered by the net's guides on its own layer.
4. Off guide. The segment is not covered by the net's guides on its own layer.
5. Other. Everything else, in practice segments on guide with an end outside the pin gcells.

We added the bent drops after the first pass. With straight drops only, the legs of an L
from a single pin to Metal4 fell into the later classes, 62 partition segments into class 3
(meant for runs between two pins), 54 into class 4 and 16 into class 5. Distances to a pin are taken to the pin's bounding
box, as in the trunk report.

A free trunk track is a Metal4 track from the database track grid (pitch 0.48 um) within 3 um
of the pin in x where a via landing of the rule width (0.4 um) fits, with the rule spacing
(0.42 um) to every shape of another net, special net or block obstruction on Metal4, at some
y within 3 um of the pin. This only asks whether the via stack could have gone straight up.
It does not ask whether the trunk could have reached that track.

Guides come from the level's own ``base/5_1_grt.odb``. The ECO stage rerouted no trunk net
at either level. Every trunk net has the same wires in ``base/6_final.odb`` and
``eco/6_final.odb``, while 412 other partition nets changed, so the guides are those the trunk wiring was routed to.

Commands and databases
----------------------

.. code-block:: sh

   R=/var/cache/bateleur/finalbuild/lrp_rx/results/ihp-sg13g2/lrp_rx
   openroad -python -exit tests/trunk_causes.py --odb $R/eco/6_final.odb \
     --guides $R/base/5_1_grt.odb --base $R/base/6_final.odb --clock clk \
     --listing /var/cache/bateleur/causes/lrp_rx_trunk_causes.txt
   T=/var/cache/bateleur/finalbuild/lrp_top/results/ihp-sg13g2/lrp_top
   openroad -python -exit tests/trunk_causes.py --odb $T/eco/6_final.odb \
     --guides $T/base/5_1_grt.odb --base $T/base/6_final.odb --clock clk --clock ring_clk \
     --listing /var/cache/bateleur/causes/lrp_top_trunk_causes.txt

Each run takes under 20 s. The listings hold one line per segment with its coordinates, its
class and the run it belongs to. The script exits with status 2 and an error message when a
database is missing (``no database ...``) or the guide database holds no guides
(``... holds no route guides``, tried with ``base/4_cts.odb``).

What a fix must address
-----------------------

* The drop from a trunk to a buffer pin is the largest class at both levels, 59% of the
  partition's segments and 64% of the top's. The median drop is 4.3 to 4.8 um, just past
  the 3 um reach, and nearly every one had a free rule-width track over the pin. So the
  fix lies in how the detailed router lands the trunk on a pin, not in Metal4 capacity.
* Most drops (253 of 347 partition nets) are on spread nets, where the trunk arrives on
  Metal4 from far away and the router finishes the last microns on Metal3 rather than stack
  vias over the pin.
* Drops longer than a gcell (170 in the partition, up to 49 um such as
  ``clknet_0_u_profile.g_position[0].g_bank[0].bank_clk_clone8`` on Metal3 from
  (247.20, 593.04) to (296.16, 593.04)) are trunk on the wrong layer, not pin access.
  Guides cannot forbid them, since the router only charges a cost for leaving a guide.
* Runs between two pins in the same gcells (171 and 26 segments, median under 4.3 um) come
  from buffers placed within one or two gcells of each other. Only placement or a larger
  reach for such pairs removes them.
* Off-guide segments are the longest (median 7.2 um in the partition, 11.3 um at the top).
  In the partition 51 of 144 belong to runs that touch no pin at all, where the trunk itself
  dips below Metal4 between two Metal4 pieces, such as ``clknet_leaf_67_clk`` on Metal3 from
  (854.40, 136.92) to (873.60, 136.92).
* At the top, the four partition clock nets keep 10 to 13 um of Metal2 below each
  ``u_rx*/clk`` pin, because their buffers sit about 13 um south of the pin.

The bank clocks of ``u_profile`` carry 482 of the partition's 882 segments on 303 nets. The
free-track test was not compared against a routed trial, so it is a necessary condition only.

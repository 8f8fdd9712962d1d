Trunk wiring below Metal4: three attempts
=========================================

The trunk report (``tests/trunk_report.py``) fails at both levels on Metal2 and Metal3
segments of trunk nets that lie more than 3 um from a pin of their net. Every trunk net carries
the double-width rule, and all its Metal4 and Metal5 wire is 0.4 um wide. Three approaches
were routed, each judged by the report on the routed database.

1. Non-default rule on every trunk net and the clock layer range Metal4 to Metal5 in global
   routing (``set_routing_layers -clock``), in the flow since rx-route-3: 854 segments on 425
   partition nets and 99 on 68 top nets.
2. Guides rebuilt after global routing so that every gcell a pin touches carries Metal2 to
   Metal5, and every other low guide moves to Metal4 or Metal5. Routed again on a copy of
   top-route-4's global-route database: 133 segments on 86 nets, worse, so dropped.
3. Guides rebuilt so that only pin gcells keep their low guides, other low runs move to the
   trunk layer of their direction, and nets without a trunk guide get an L of Metal4 and
   Metal5 between their pin gcells. Routed again on copies of both levels: 99 on 68 nets at
   the top (the same list as the flow) and 818 on 427 nets in the partition (854 before).

The cause lies below what guides can steer. Of the partition's 854 segments, 401 lie inside a
guide of a pin gcell on their own layer, 111 inside a guide that crosses a gcell without a
pin, and 342 off guide. A gcell is 7.2 um wide, so a Metal3 jog inside a pin gcell's guide can
still end more than 3 um from the pin, and off-guide wiring only costs the detailed router one
extra unit per unit of length. Most misses (287 of 425 nets) are on nets of three or more
pins spanning over 30 um, where the trunk arrives on Metal4 and the last microns drop to
Metal3. Neither router offers a per-net layer range or a gcell size of its own. At the top,
the four partition clock nets stay on 10 to 13 um of Metal2 because their buffers sit 13 um
from the partition's Metal2 clock pin.

The third approach was not put into the flow, since it moved 36 segments of 854 and none at
the top. The trunk report stays open in ``signoff/pending`` with the figures of the closing
run. Routing at 4 threads took 996 s at the top and 2,505 s in the partition per trial.

The final run (runs/final_run.rst) reads 882 segments on 458 partition nets and 137 on 89 top
nets, with the same causes.

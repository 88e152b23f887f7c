Incremental route of a top ECO
==============================

An ECO on a routed top is routed by ``flow/eco_route.tcl``. The stage reads the edited and legalized
database ``eco_edit.odb`` and the list of nets whose pins changed (``eco_nets.txt``), routes those nets
globally and in detail while every other wire stays in the database, checks the result and writes
``eco_hold.odb``, from which the finish stage makes the final database. These trials ran it on copies of
release 1.3's final databases of both tops, at 4 threads, with a stand-in change in place of a real ECO.

Stand-in change
---------------

The stand-in adds 30 cells beside the register block: a BUFx2 in front of the D pin of 20 of its flops, an
HB1xp67 in front of the SI pin of 6 more, and 4 SDFHx1 flops on the clock, scan enable and data nets of
their neighbours in the block. The new cells are legalized with every existing cell locked, and the fill is
put back. This touched 66 nets on the base top and 67 on revision B's, two of them clock leaves and four
of them scan enable branches. No existing cell moved. The fill placer is deterministic, so only the 168
fill cells around the new cells differ from the release.

Global route
------------

The edit runs in a session of its own, and the global router routes a net again only when its pins have
moved since ``global_route -start_incremental``. Started on the edited database, it rerouted none of the
touched nets in ``top-base-ecoroute-1``, and the detailed router then worked from the first route's
guides. The machine ran out of memory during that run, which is not counted. The stage now takes one pin off
each touched net in a first incremental pass and puts it back in a second:

::

    [INFO GRT-0009] rerouting 66 nets.
    [INFO GRT-0018] Total wirelength: 862 um
    eco_route: every ripped net has guides, 0 of 200 sampled nets changed theirs

Detailed route
--------------

The detailed router runs with the first route's settings (M2 to M7, the clock on the level's clock layers,
64 iterations). No pass stopped on a pin without access point (DRT-1231). A fresh pin access computation
gave the same preferred access point as the database holds for all 129,951 pins of the base top, and for
every existing pin of the edited database (only the 72 pins of the new cells were new), so the access
points do not change between the first route and an ECO. Should a pass stop on DRT-1231, the stage adds the
net of the pin that the router names to the nets it rips up and starts again, at most four times in all.

The router's first two passes visit the whole die even for 66 nets. They took 23 minutes each at 4 threads,
and the later passes only a few minutes:

=================== ====== ====== ====== ====== ====== ====== ====== ===============
Run                 Pass 0 Pass 1 Pass 2 Pass 3 Pass 4 Pass 5 Pass 6 Detailed route
=================== ====== ====== ====== ====== ====== ====== ====== ===============
top-base-ecoroute-2 458    197    188    17     1      1      0      51.5 min
top-b-ecoroute-2    485    215    188    15     0      --     --     52 min
=================== ====== ====== ====== ====== ====== ====== ====== ===============

The figures are the markers that the router counted after each pass.

Result
------

========================== ======================= =======================
Figure                     ``top-base-ecoroute-2`` ``top-b-ecoroute-2``
========================== ======================= =======================
Nets ripped up             66                      67
Untouched nets rewired     147                     151
Sampled nets changed       18 of 200               16 of 200
Cells moved                0                       0
Markers, open nets         0, 0                    0, 0
Antenna violations         0                       0
Setup at SS, release       +11.7 ps                +9.6 ps
Setup at SS, after route   +12.2 ps                +9.4 ps
Hold at FF, release        +5.4 ps                 +4.7 ps
Hold at FF, after route    +5.7 ps                 +4.6 ps
Slew pins after route      0                       0
========================== ======================= =======================

Slack is read at the flow's own extraction, the release figures from the finish stage's log. The stage took
54 minutes on each top and up to 17.4 GB. ``top-b-ecoroute-1`` ran out of memory in its second pass beside
other jobs on the machine and is not counted.

Untouched nets
--------------

The markers of the first passes lie all over the die, not only beside the change, and the router repairs
them by routing untouched nets again. A net counts as rewired when its wire length or shape count changed,
and 200 nets that share a cell with a touched net are also compared shape by shape. Of the 147 rewired nets
on the base top, 47 are clock nets, among them 33 of the top's 40 clock nets with a non-default rule. Their
changes sit at their pin connections while their trunks stay. For example, the via of
``ring_clk_strip_out`` at one of its pins moved 18 nm across and 36 nm up. The router's own check also
reads markers on the first route's database with no ECO at all. ``check_drc`` counted 45 in a 60 by 35 um
window of the base top's ``route.odb``, and the same 45 with the non-default rules taken off. Only 2 of the
20 nets in those markers were rewired, so the cause of the first pass's markers is not settled. The stage
writes the rewired nets to ``eco_route_rewired.txt``, and the count of rerouted nets that it reports
includes them.

Checks
------

Open nets are found by joining each net's wire shapes, vias and pin shapes that touch on one layer. The
SE pin of a scan flop has an M2 strip along the cell, and the router runs some scan enable branches from
one flop to the next through it, so the shapes of one pin count as joined. Without that rule the check
named 4 of the 41,881 nets of the released base top as open, and with it none. It names a pin hung on a
routed net as open.

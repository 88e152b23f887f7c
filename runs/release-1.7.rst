Release 1.7: both tops built again from the clock tree
======================================================

Release 1.7 is release 1.6's RTL (commit ce8bdb7, unchanged through commit 24f08d2) with three flow changes:

* The top's tree stage splits each leaf net whose flops span more than 60 um (half the perimeter of their
  box) into two leaf buffers of the same cell and depth, one for each half of the flops along the box's longer
  side (commit c187138). In release 1.6 leaf 12 of the dealer's data clock spread 20 flops over 85 um and read
  71.3 ps of clock pin slew at TT on the base top.
* The last hold stage tries the launching register's flavour and a faster flavour of the capturing
  register's clock driver after the capturing register's own (commit c187138).
* ``make`` runs a stage again only when its stamp changes: a stage's inputs are order-only prerequisites of its
  output (commit 24f08d2).

``make SIGNOFF_RECORD="vdec_slice vdec_top" signoff`` ran in a fresh clone at commit 24f08d2, with ``build/`` a
link to a folder under ``/var/cache``, with the thread counts that the flow pins: tops at 8 (base) and 6
(revision B) threads, sign-off at ``-j 4``. Every sign-off ran with ``--record``. The build folder was seeded
with a copy of release 1.6's ``lib``, ``top_rtl``, ``vdec_slice`` and ``vdec_top`` folders (not its sign-off
folders), so the content stamps kept every stage whose inputs are unchanged: the synthesis of both levels,
every stage of both slices, and both tops up to placement. Both tops were built again from their clock tree
stage. Every sign-off and own check of every level ran again. The slices' final files are those that the
stopped first start (below) wrote again from release 1.6's unchanged ECO databases.

Invocation
----------

A first start of the invocation at commit c187138 (00:49 UTC) ran the slices' last hold stage again for its
new script. It found no hold miss and copied the ECO's database as before, but the finish stage and the
abstracts then ran again by date, and although the abstracts came out with the same content, the base top
started again from its floorplan, because each stage's output still depended on its inputs' dates. It was
stopped after five minutes, during the base top's global placement; the top folders were copied again from
release 1.6, and commit 24f08d2 made the inputs order-only. The run of record started at 00:56 UTC at commit
24f08d2 and ended at 04:57 UTC (241 min) with ``1 steps failed`` (the base top's clock tree check). Its slice
builds ran nothing. The slices' sign-offs took 28 and 27 minutes and ran beside the base top's build; revision
B's top build waited for both of them (memory bookings), about 28 minutes.

Top builds
----------

============================================ ===================================== =====================
Stage                                        Base top                              Revision B's top
============================================ ===================================== =====================
Wide leaf nets split                         3 (65.7, 85.8, 85.3 um)               2 (85.5, 76.3 um)
Hold buffers at the tree stage               5,116                                 5,432
Clock tree, setup / hold (flow)              +1.3 / -12.3 ps                       +6.0 / +2.9 ps
Global route, setup / hold at SS / FF        -19.7 / +8.9 ps                       -19.4 / +9.4 ps
Detailed route                               84 min, 0 markers                     108 min, 0 markers
ECO start, setup / hold                      -10.7 / -4.5 ps                       -12.7 / +0.6 ps
Signal pins over the slew limit after route  0                                     0
Flow result after the ECO stages             +5.6 / +4.3 ps                        +10.4 / +5.0 ps
Last hold stage                              no miss, copied                       no miss, copied
Build time                                   125 min                               147 min
============================================ ===================================== =====================

The swap stage moved 99 cells of the base top to the fastest flavour for setup and 31 registers and 12 port
hold cells to slower ones; revision B's moved 164, 2 and 1. Neither top had a slew pin after detailed route,
so neither mending stage routed again.

Before the ECO both tops listed tree buffers over the ECO's bar of 62 ps input slew at SS, which the top's
ECO leaves on their branch: on the base top the leaf buffers 0, 1 and 2 of the dealer's data clock (up to
68.9 ps), on revision B two leaf buffers of ``clk_strip_bin3_0_out`` (62.5 ps).

Own checks
----------

============================ ======================= =======================
Check                        Base top                Revision B's top
============================ ======================= =======================
Clock tree                   FAIL, TT                PASS
Tree-pin slew SS / TT / FF   69.0 / 62.8 / 62.0 ps   62.5 / 56.8 / 56.6 ps
Skew SS / TT / FF            70.5 / 53.9 / 53.1 ps   44.4 / 35.2 / 34.3 ps
Slice pin from the mean, SS  41.9 ps                 -20.9 ps
Cell mix                     39,117 cells, SLVT 0.8% 40,216 cells, SLVT 0.9%
Utilization                  78.9%                   78.8%
Port slack (read data, SS)   +10.9 ps                +11.6 ps
Flat timing, func SS / FF    +8.3 / +4.3 ps          +12.9 / +5.0 ps
Scan shift                   5 chains flushed        5 chains flushed
Views                        PASS                    PASS
check-flow                   PASS, channels 10.08 um PASS, channels 10.06 um
============================ ======================= =======================

The base top's clock tree check fails on two tree pins, the inputs of ``clkbuf_leaf_1_u_dealer.data_clk`` and
``clkbuf_leaf_2_u_dealer.data_clk`` at 62.7 and 62.8 ps at TT against the own limit of 60 ps. Both are loads
of ``clknet_1_0_0_u_dealer.data_clk``, which a BUFx16f drives to eight leaf buffers whose box, the driver
included, spans 88.7 um; no other tree net of the base top that drives buffers reads over 46.1 ps at TT, and
the next widest spans 75.8 um. The first route before the global route stage read every tree buffer under the
62 ps bar at SS, so the net was not split. On the final database a faster flavour of its driver (SL) lowers
the two pins to 61.2 and 61.1 ps, still over the limit. The worst register clock pin of the base top is
``bus_data[69]`` at 41.7 ps at TT (71.3 ps in release 1.6), on the split leaf 12 of the same clock.

Sign-off
--------

=============================== ================== ================== ================== ==================
Figure                          Slice, base        Slice, B           Top, base          Top, B
=============================== ================== ================== ================== ==================
Verdict                         PASS, 28 passed    PASS, 28 passed    PASS, 29 passed    PASS, 29 passed
Setup / hold (ps)               +13.3 / +7.2       +54.8 / +8.1       +8.3 / +4.3        +11.6 / +5.0
Die area (um2)                  12,410             11,733             135,526            128,750
Placed cells                    21,480             21,681             39,117             40,216
Power, TT (mW)                  44.06              44.12              362.9              363.6
IR drop                         0.45%              0.40%              1.72%              1.82%
Router markers, DRC             0, 0               0, 0               0, 0               0, 0
Worst signal slew, SS (ps)      254                235                304                305
Clock-pin slew, TT (ps)         24.6               31.2               41.7               43.1
Port skew, worst (ps)           11.6               11.1               41.0               27.0
Mutants, control mutants        30 of 30, 20 of 20 30 of 30, 20 of 20 29 of 30, 20 of 20 29 of 30, 20 of 20
=============================== ================== ================== ================== ==================

Every sign-off passed. The slices' sign-offs read "not applicable" for frozen, antenna, rebuilt, levels,
faults and record (the ``--record`` run writes the rows rather than comparing them), the tops' for frozen,
antenna, rebuilt, faults and record. The slices' figures equal release 1.6's, on the same databases. The
tops' worst clock pins are ``bus_data[69]`` and ``bus_data[66]``, sinks of the dealer's data clock, which
read 71.3 and 59.6 ps in release 1.6. The top's surviving mutant is row M-1 of the Design review.

Pin comparison
--------------

``make STAGE=final compare-pins`` passed: ``kept_edges`` 852 pins with 0 moved, ``east_order`` 65 east pins
in the same order, outline 503.10 um wide in the base and 477.95 um in revision B.

The recorded rows of all four databases are in ``runs/signoff.csv``.

Next
----

The base top's clock tree check needs its dealer's data clock branch ``clknet_1_0_0_u_dealer.data_clk`` split,
which no stage does: the tree stage splits wide leaf nets and crowded tree nets, the split before the global
route stage splits only what the first route reads over 62 ps at SS, and the top's ECO routes no new wire. A
split of tree nets whose buffer loads span more than about 80 um, with the driver (one net on the base top,
88.7 um, where the next reads 75.8 um and 35.8 ps), would change the tree stage and rebuild both tops from
it.

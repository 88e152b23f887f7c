Release 1.6: both levels laid out again with the busy mend
==========================================================

Release 1.6 is release 1.5 with one change to the top's RTL (commit ce8bdb7): the fetch's busy term no longer
holds the read selected for the address channel, so ``status_busy`` no longer rises for a cycle at each read
of a discarded tail after its block has left (``runs/bench-status-busy.rst``). It carries every earlier mend:
the fetch's 7-bit body credit count, ``desc_ready`` and ``m_axi_rready`` gated by their block's reset,
ERROR_MASK in the RTL, synthesis that gates the wide enable registers, the top's output port buffers and its
split tree nets.

``make SIGNOFF_RECORD="vdec_slice vdec_top" signoff`` ran in a fresh clone at ce8bdb7, with ``build/`` a link
to a folder under ``/var/cache``, with the thread counts that the flow pins: tops at 8 (base) and 6 (revision
B) threads, sign-off at ``-j 4``. Every sign-off ran with ``--record``. The build folder was seeded with a
copy of release 1.5's ``lib`` and ``vdec_slice`` folders (not its top or sign-off folders). The content stamps
kept the slice's synthesis and every stage of both slices, whose inputs are unchanged, since the fetch is in
the top alone. The top was synthesized again and both tops were built from their floorplan. Every sign-off and
own check of every level ran again.

Invocation
----------

One invocation, started at 15:39 UTC and ended at 21:07 UTC (328 min). The slices' sign-offs took 22 minutes
each and ran beside the tops' builds. At 16:24, while the base top was in detailed route and revision B's in
global route, the clone was moved on to commit c20d92d, which changes only the testbench, its cases and
documents (no input of any build stage). So the slices' sign-offs ran the testbench of ce8bdb7 and the tops'
sign-offs that of c20d92d, whose ``status_busy`` checks the release's RTL passes.

Top builds
----------

============================================ ===================================== =====================
Stage                                        Base top                              Revision B's top
============================================ ===================================== =====================
Clock tree, setup / hold (flow)              +1.9 / -56.4 ps                       +6.9 / +3.8 ps
Global route, setup / hold at SS / FF        -26.1 / +10.0 ps                      -19.9 / +9.4 ps
Detailed route                               92 min, 0 markers                     92 min, 0 markers
ECO start, setup / hold                      -23.5 / -8.3 ps                       -15.3 / -7.0 ps
Signal pins over the slew limit after route  1                                     1
Slew mend                                    net buffered, top routed              driver to SL, cleared
Flow result after the ECO stages             +8.9 / -0.4 ps                        +17.6 / +1.8 ps
Build time                                   256 min                               138 min
============================================ ===================================== =====================

The base top's global route missed setup most on ``m_axi_rvalid`` into ``u_fetch.track_read_ptr`` (-26.1 ps),
revision B's on the read data inputs. Revision B's swap stage moved 227 cells to the fastest flavour (setup
from -15.3 to +17.6 ps) and 30 registers and 6 port hold cells to slower ones. On the base top, swapping the
slew pin's driver (``place10733``) to SL left the pin over its limit, so the mending stage buffered the net
and, since the top's ECO does not route incrementally, routed the top again in whole (40,822 nets).

The ECO listed a sink of ``clknet_leaf_12_u_dealer.data_clk`` over its 62 ps bar at SS on both tops, and on
revision B two leaf buffers of ``clk_strip_bin3_0_out`` at 63.1 ps input slew at SS, which it left on their
branch.

Own checks
----------

============================ ======================= =======================
Check                        Base top                Revision B's top
============================ ======================= =======================
Clock tree                   FAIL, TT                PASS
Tree-pin slew SS / TT / FF   77.5 / 71.3 / 68.7 ps   64.7 / 59.6 / 57.6 ps
Skew SS / TT / FF            64.3 / 61.0 / 59.8 ps   52.3 / 47.0 / 47.1 ps
Slice pin from the mean, SS  35.0 ps                 -17.9 ps
Cell mix                     38,103 cells, SLVT 0.8% 40,193 cells, SLVT 1.1%
Utilization                  78.8%                   78.8%
Port slack (read data, SS)   +9.9 ps                 +16.6 ps
Flat timing, func            +26.2 / -0.4 ps, FAIL   +19.5 / +1.8 ps
Scan shift                   5 chains flushed        5 chains flushed
Views                        PASS                    PASS
check-flow                   PASS, channels 10.08 um PASS, channels 10.06 um
============================ ======================= =======================

The base top's worst clock pin is ``bus_data[69]``, a sink of a leaf buffer of the dealer's data clock
(``clknet_leaf_12_u_dealer.data_clk``), at 71.3 ps at TT against the limit of 60 ps. The ECO had listed that
leaf's sink over its 62 ps bar at SS before the whole reroute, and leaves such nets alone. The tree builder
clusters the clock's 256 flops 20 to a leaf buffer over up to 40 um (13 leaf buffers, 71.5 um of wire a sink
on average, ``cts.log``). The flat timing check fails functional hold at FF by 0.4 ps on
``u_merge.gen_skid[3].word[55]/SI``, the same endpoint at which the flow's last stage ended.

Revision B's worst tree pin is a sink, ``bus_data[66]`` (59.6 ps at TT against the limit of 60 ps), which
sign-off's clock slew check reads at the same value. Both slices passed every own check on the same databases
as releases 1.4 and 1.5, with the same figures.

Sign-off
--------

=============================== ================== ================== ================== ==================
Figure                          Slice, base        Slice, B           Top, base          Top, B
=============================== ================== ================== ================== ==================
Verdict                         PASS, 28 passed    PASS, 28 passed    FAIL, 27 passed    PASS, 29 passed
Setup / hold (ps)               +13.3 / +7.2       +54.8 / +8.1       +9.9 / -0.4        +16.6 / +1.8
Die area (um2)                  12,410             11,733             135,526            128,750
Placed cells                    21,480             21,681             38,103             40,193
Power, TT (mW)                  44.06              44.12              362.9              363.6
IR drop                         0.45%              0.40%              1.72%              1.82%
Router markers, DRC             0, 0               0, 0               0, 0               0, 0
Worst signal slew, SS (ps)      254                235                319                307
Clock-pin slew, TT (ps)         24.6               31.2               71.3               59.6
Port skew, worst (ps)           11.6               11.1               44.8               31.0
Mutants, control mutants        30 of 30, 20 of 20 30 of 30, 20 of 20 29 of 30, 20 of 20 29 of 30, 20 of 20
=============================== ================== ================== ================== ==================

The base top fails ``slack`` (hold at FF, -0.4 ps from ``attr_data[2]`` to ``u_merge.gen_skid[3].word[55]/SI``
in both modes, 1 of 12,675 endpoints) and ``clocks`` (slew at TT, 71.3 ps on ``bus_data[69]``, 1 of 5,262
pins), and passes every other check. The slices' sign-offs read "not applicable" for frozen, antenna, rebuilt,
levels, faults and record (the ``--record`` run writes the rows rather than comparing them), the tops' for
frozen, antenna, rebuilt, faults and record.

Pin comparison
--------------

``make STAGE=final compare-pins`` passed: ``kept_edges`` 852 pins with 0 moved, ``east_order`` 65 east pins
in the same order, outline 503.10 um wide in the base and 477.95 um in revision B.

``make signoff`` ended with ``3 steps failed`` (the base top's sign-off, clock tree and flat timing checks).
The recorded rows of all four databases are in ``runs/signoff.csv``.

Next
----

Both misses lie on the base top and need a layout change, not a setting: the dealer's data clock needs leaf
clusters that keep every sink under the slew limit once routed, which changes the top's clock tree stage and
rebuilds both tops from it; the hold miss on the scan link needs a delay on the link or a slower launching
register, which the top's last hold stage does not offer.


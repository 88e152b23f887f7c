Release 1.5: the tops again, with output port buffers and split tree nets
=========================================================================

Release 1.5 is release 1.4 with two changes to the top's clock tree stage (commit b9f4203), both made because
release 1.4's tops missed:

* ``flow/output_ports.tcl`` puts a buffer between each output port and the logic that drives it, where the
  driver is not a buffer, an inverter or a tie cell, and marks it dont_touch so that later timing repair keeps
  it. Release 1.4's tops failed sign-off's ``electrical`` check on ``port_buffers``: ``m_axi_rready`` leaves
  the reset gating's AND gate (``rready_q & rst_n``), and no stage buffered output ports. In both tops the
  stage buffered that one port (``cts_port_m_axi_rready``, a BUFx4).
* ``flow/top_clock.tcl`` splits each tree net that drives more than 12 tree buffers (``max_tree_fanout`` in
  ``flow/vdec_top/cts.tcl``): its farther half, by distance from its driver, moves to a new tree buffer on the
  net above, before the groups are balanced. Release 1.4's base top failed the own clock tree check with
  64.9 ps of tree-pin slew at TT on five of the 14 leaf buffers of ``clknet_1_0__leaf_clk_strip_bin4_0_out``.
  The stage split that net in both tops and revision B's 16-buffer ``clknet_0_clk_strip_bin5_0_out``.

``make SIGNOFF_RECORD=vdec_top signoff`` ran in a fresh clone at b9f4203, with ``build/`` a link to a folder
under ``/var/cache``, with the thread counts that the flow pins: tops at 8
(base) and 6 (revision B) threads, sign-off at ``-j 4``. ``SIGNOFF_RECORD=vdec_top`` runs the tops' sign-off
with ``--record``, since the new layouts move their figures. The build folder was seeded with a copy of
release 1.4's build (``lib``, ``top_rtl``, ``vdec_slice``, ``vdec_top``; not its sign-off folders), so the
content stamps kept every stage whose inputs are unchanged: synthesis of both levels, all of both slices'
stages and the tops' floorplan to placement, which release 1.4 had built from an empty ``build/``. Both tops
were built again from their clock tree stage. Every sign-off and own check of every level ran again.

Invocation
----------

One invocation, started at 05:09 UTC and ended at 09:02 UTC (233 min, ``make signoff: 0 steps failed``). The scheduler held revision B's
top build behind the two slices' sign-offs (22 + 10 + 10 GB booked) until 05:37. The slices' sign-offs took
25 and 24 minutes, since the seeded build held none of release 1.4's sign-off folders.

Clock tree stage
----------------

============================================ ===================================== =====================
Change                                       Base top                              Revision B's top
============================================ ===================================== =====================
Output ports buffered                        ``m_axi_rready``                      ``m_axi_rready``
Tree nets split (buffers moved)              bin 4 leaf net (7 of 14)              bin 4 leaf net (7 of
                                                                                   14), bin 5 (8 of 16)
First route's far-buffer split (62 ps, SS)   none                                  dealer data clock
                                                                                   (3 of 7)
Global route, setup / hold at SS / FF        -20.6 / +10.0 ps                      -12.4 / +9.5 ps
Detailed route                               92 min, 0 markers                     115 min, 0 markers
Flow result after the ECO stages             +8.0 / +5.0 ps                        +7.2 / +5.2 ps
============================================ ===================================== =====================

Both tops' global route missed setup only on the AXI read data inputs into the R register, as in release
1.4 (-15.6 and -18.4 ps there). The base top's ECO left setup at +8.0 ps with no flavour swap, and revision
B's swapped 48 cells to the fastest flavour. The two detailed routes ran side by side for most of their time
and took 92 and 115 minutes (release 1.4: 65 minutes for the base top).

Own checks
----------

============================ ======================= =======================
Check                        Base top                Revision B's top
============================ ======================= =======================
Clock tree                   PASS                    PASS
Tree-pin slew at TT          57.3 ps                 43.3 ps
Skew SS / TT / FF            76.3 / 65.2 / 58.7 ps   33.0 / 31.4 / 34.0 ps
Insertion SS / TT / FF, mean 655.4 / 496.5 / 406.7   709.7 / 534.4 / 435.4
Slice pin from the mean, SS  37.4 ps                 36.7 ps
Cell mix                     38,779 cells, SLVT 0.4% 40,209 cells, SLVT 0.5%
Port slack (read data, SS)   +9.7 ps                 +9.9 ps
Flat timing, func            +20.4 / +3.7 ps         +8.5 / +5.2 ps
Scan shift                   5 chains flushed        5 chains flushed
Views                        PASS                    PASS
check-flow                   29 passed               29 passed
============================ ======================= =======================

The base top's worst tree pin is now a leaf buffer of the dealer's data clock
(``clkbuf_leaf_1_u_dealer.data_clk``, 64.4 ps at SS and 57.3 ps at TT), which the first route had read under
62 ps at SS; the ECO listed it and two others over its bar and left them on their branch, since the top's
ECO does not route again. The bin 4 leaves that failed in release 1.4 are no longer among the worst pins.
Scan shift ran 6,097, 6,098, 6,097, 6,098 and 164 flops on the five chains of both tops.
Both slices passed every own check on the same databases as release 1.4, with the same figures.

Sign-off
--------

``signoff run signoff/LEVEL.toml -D rev=REV -j 4`` read SIGNOFF PASS on all four databases: both slices with 29
passed (not applicable: frozen, antenna, rebuilt, levels, faults) and both tops with 29 passed (not
applicable: frozen, antenna, rebuilt, faults, record), the tops with ``--record``.

=============================== ================== ================== ================== ==================
Figure                          Slice, base        Slice, B           Top, base          Top, B
=============================== ================== ================== ================== ==================
Setup / hold (ps)               +13.3 / +7.2       +54.8 / +8.1       +9.7 / +3.1        +8.5 / +5.2
Die area (um2)                  12,410             11,733             135,526            128,750
Placed cells                    21,480             21,681             38,779             40,209
Power, TT (mW)                  44.06              44.12              362.9              363.6
IR drop                         0.45%              0.40%              1.72%              1.82%
Router markers, DRC             0, 0               0, 0               0, 0               0, 0
Worst signal slew, SS (ps)      254                235                310                320 (limit 320)
Clock-pin slew, TT (ps)         24.6               31.2               43.7               37.6
Port skew, worst (ps)           11.6               11.1               46.9               17.6
Mutants, control mutants        not read           not read           29 of 30, 20 of 20 29 of 30, 20 of 20
=============================== ================== ================== ================== ==================

Revision B's top meets the signal slew limit with 0.3 ps to spare, on ``_27645_/B`` at SS.

Pin comparison
--------------

``make STAGE=final compare-pins`` passed: ``kept_edges`` 852 pins with 0 moved, ``east_order`` 65 east pins
in the same order, outline 503.10 um wide in the base and 477.95 um in revision B.

Not released
------------

Release 1.5 was not released. Its RTL (commit b9f4203) holds a fetch whose busy term includes the read
selected for the address channel, so ``status_busy`` rose again for one cycle at each read of a discarded tail
after the block's last attribute beat, against its row in the interface document. The mend (commit ce8bdb7)
changes the top's netlist, so release 1.6 lays out both tops again from synthesis. Release 1.5's recorded
rows were not kept in ``runs/signoff.csv``, and its layout pictures are not committed.

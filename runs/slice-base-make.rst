Slice rebuilt by make
=====================

Runs ``slice-base-make-1`` and ``-2`` build the slice with ``make LEVEL=vdec_slice finish abstract`` from the
RTL of the freeze (the routed slice of ``slice-base-eco-2`` came from an older, equivalent netlist of the
multiply-add), with the two ECOs of earlier runs merged into one make stage (``flow/eco.tcl``, then
``flow/eco_swap.tcl``). Synthesis gave 20,378 cells and 5,574 um2.

=================== =========== =========== =============================================
Stage               Setup (ps)  Hold (ps)   Note
=================== =========== =========== =============================================
Global placement    +88.4       --          ideal clocks
Placed              +84.7       --          44% utilization
Clock tree          +33.6       +4.9        1,750 hold buffers
Global route        +24.1       +3.4        76 hold buffers, no overflow
Detailed route      +24.3       -0.1        0 DRC markers, extracted
ECO, rerouted       +27.1       -1.0        run ``-1``: 70 hold buffers, 1 tree branch split
Flavour swaps       +25.6       +6.0        run ``-1``: 19 registers, final view
ECO, rerouted       +21.2       -0.3        run ``-2``: as ``-1`` plus one slew buffer
Flavour swaps       +21.2       +5.4        run ``-2``: 21 registers
=================== =========== =========== =============================================

The ECO found one tree buffer fed over 70 um of wire and split its branch:

::

    eco: tree buffer clkbuf_leaf_69_core_clk_regs input slew 88.4 ps at SS
    eco: 15 pins over their slew limit, 11 inputs unbuffered, 1 tree buffers over 62.0 ps
    eco: 9 pins over their slew limit after repair

The whole ``signoff run`` of ``slice-base-make-1`` passed every check but ``electrical`` (and ``record``,
which needs ``--record``):

::

    fail slew/func/SS: 9 pins over; worst _36851_/B 0.3387 ns (at most 0.32), _36853_/A 0.3385 ns (at most 0.32)

All nine pins are loads of one net, driven by a NAND2x1 with nine loads. ``repair_design`` judges slew on
its own estimate of the wires and saw nothing wrong with it, while the extracted parasitics put it 19 ps over.
The ECO now reads the violators from the extracted timing after ``repair_design`` and puts a BUFx6f beside
the driver of each such net (run ``-2``):

::

    eco: _17071_ buffered, 9 loads
    eco: 1 nets buffered, 0 pins over their slew limit
    eco: setup WNS 21.2 ps, TNS 0.0 ps
    eco: 0 pins over their slew limit

Hold after the swaps is 5.4 ps at FF, short of the 6 ps margin that the slice keeps for flat timing: seven
endpoints stayed under 6 ps, whose launching registers were already of the slowest flavour or had no setup
to spare.

The first run also showed that the stamps were taken before the stage ahead of them had run, so a second
``make`` rebuilt the whole slice from the floorplan. Each stamp now depends on the database before it.

Sign-off
--------

The ECO stage of ``slice-base-make-2`` ran at commit 5b92f82; commit d240f97 later only adds the hold condition
that starts the top's ECO, which leaves the slice's ECO as it was. The whole ``signoff run`` of the slice
(``signoff run signoff/vdec_slice.toml --record``) passes:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS vdec_slice-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================================== ==================== ============================================
Figure                                   Value                Source
======================================== ==================== ============================================
Setup slack, func, SS                    +21.7 ps             sign-off
Hold slack, func, FF                     +2.1 ps              sign-off
Hold slack, SS and TT                    +13.0 and +9.1 ps    sign-off
Clock skew and latency                   20.8 ps, 189.8 ps    sign-off
Clock slew                               48.9 ps              sign-off
Port skew                                13.4 ps              sign-off
Placed cells, utilization                21,272, 46.1%        sign-off
Power (workload at TT), IR drop          44.2 mW, 0.47%       sign-off (RAMs at 1.5 mW each)
Routed wire, DRC                         148,603 um, 0        sign-off
Tree skew SS/TT/FF                       20.8/18.9/20.6 ps    ``make check-clock-tree``
Insertion SS/TT/FF                       200.8/152.4/126.8 ps ``make check-clock-tree``
RAM clock from the flops' mean, at most  30.0 ps              ``make check-clock-tree``
Scan shift                               4 chains of 603      ``make check-scan-shift``, PASS
SLVT share                               0.1% (18 cells)      ``make check-cell-mix``
======================================== ==================== ============================================

Hold at FF reads 2.1 ps in sign-off against 6.0 ps in the flow's own final timing, so the margin kept for
flat timing at the top is mostly used up.

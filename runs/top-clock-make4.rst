Top clock tree rebuilt: ring_clk path and slice insertion
=========================================================

``top-base-make-4`` and ``top-b-make-3`` are the two tops built by make from the clock tree stage on, after
commit 3addd59 changed the top's tree, at 8 and 6 threads side by side. Floorplan, power grid and placement
are those of ``top-base-make-3`` and ``top-b-make-1``, whose inputs are unchanged.

Cause
-----

The project's clock check failed on ``top-base-make-3`` in two ways:

::

    FAIL slew: wire11204/A 71.3 ps, limit 60.0 ps
    FAIL slew: clkbuf_0_ring_clk/A 112.9 ps, limit 60.0 ps
    FAIL ram: gen_slice\[1\].u_slice/core_clk is +59.9 ps from the mean, limit 58.8 ps

Both slew pins lie on ``ring_clk``. Its pin is on the north edge at x = 20 um, over slice 4, and its flops sit
in the strip around (194, 18) um. The tree builder built the tree on the pin's net, and repair placed the
first buffer (``wire11204``) 157 um from the pin in the middle channel. The ECO later split the last 134 um to
the root.

Every slice pin sat after the top's flops already at the tree stage, +25.7 to +50.9 ps at SS on estimated
wires. The tree is balanced with each slice counted at the middle of its slow view's clock tree paths,
137.7 and 206.3 ps, so 172.0 ps. The lower path ends at one of the slice's clock gates. The slice's own
check reads its flops' mean at 195.8 ps at SS. Every slice was counted 24 ps short and came out about 24 ps
late, and routing moved the near row another 6 to 30 ps later.

Fix
---

* ``ring_clk`` is taken off its pin and brought down the 5 um west margin and along the strip by repeated
  BUFx16f stages at most 45 um apart, like the ``core_clk`` trunk, to the root of its tree over the flops'
  centroid.
* A slice counts with its flops' mean insertion at SS from its own check: 195.8 ps for the base slice
  (``slice-base-make-8``) and 206.2 ps for revision B's (``slice-b-make-10``).

On the tree stage of the base top, with estimated wires, the check read:

============================== ========================== ==========================
Figure                         Before (make-3's tree)     After (make-4's tree)
============================== ========================== ==========================
Worst tree-pin slew at TT      143.6 ps (``wire11204``)   43.3 ps
Slices from the mean at SS     +25.7 to +50.9 ps          -0.3 to +24.9 ps
``ring_clk`` insertion at TT   234.6 ps                   331.1 ps
Setup / hold after repair      +7.4 / +5.6 ps             +8.4 / +4.2 ps
Hold buffers at the tree       5,063                      5,507
============================== ========================== ==========================

The slices now count later, so every other group is padded about 24 ps later to meet them, and hold repair
at the tree stage took 444 more buffers.

Stages
------

============================== =================== =================== =================== ===================
Stage                          base setup at SS    base hold at FF     B setup at SS       B hold at FF
============================== =================== =================== =================== ===================
Clock tree                     +8.4 ps             +4.2 ps             +3.5 ps             -31.7 ps (1 pin)
Global route (overflow 0)      -15.2 ps            +10.0 ps            -2.3 ps             +10.0 ps
Detailed route (0 markers)     -23.3 ps            -0.8 ps             +11.5 ps            -1.7 ps
ECO after its reroute          -35.5 ps            -8.3 ps             +8.7 ps             -14.9 ps (1 pin)
Mending stage                  -35.8 ps            -8.5 ps             nothing to mend
Flavour swaps                  +12.7 ps            -0.0 ps             +8.4 ps             +4.4 ps
============================== =================== =================== =================== ===================

These are the flow's own figures on its extraction. Detailed route left 9 slew pins on the base top and 13 on
revision B's. The base top's ECO also split the feed of two leaf buffers of ``u_dealer.data_clk``, whose input
slew read 62.5 ps at SS against the ECO's limit of 62.0 ps, and its reroute left 5 slew pins for the mending
stage.

The base top's swaps took setup from -36.3 to +12.7 ps with 199 cells swapped to SL, and hold from -8.5 ps
to -0.0 ps with 16 registers swapped to a slower flavour. Two endpoints were left at -0.0 ps, whose launching
registers were already in the slowest flavour. Revision B's top needed no mending, and two registers swapped
to a slower flavour took its hold from -14.9 to +4.4 ps.

Sign-off and own checks
-----------------------

Sign-off ran at commit 2efe70a on each final layout (``-j 8`` for the base top, ``-j 6`` for revision B's), in
a second checkout whose parent folder holds no locked limits, so ``lock`` read N/A there. ``signoff lock`` in
the project's own checkout passes.

The base top fails on hold by 0.012 ps:

::

    FAIL  slack        31 of 33 items passed, 194 s
            fail hold/func/FF: -1.2e-05 ns (at least 0), u_fetch.body_base[3]$_SDFFE_PN0P_/QN to u_fetch.body_base[21]$_SDFFE_PN0P_/SI; 1 of 12649 endpoints miss, by 1.2e-05 ns in all
            fail hold/shift/FF: -1.2e-05 ns (at least 0), u_fetch.body_base[3]$_SDFFE_PN0P_/QN to u_fetch.body_base[21]$_SDFFE_PN0P_/SI; 1 of 12627 endpoints miss, by 1.2e-05 ns in all

That run was stopped in its DRC deck, once slack had failed, to give its cores to revision B's repeat
below, so DRC, ``levels`` and ``goals`` were not judged. The 24 other checks that had ended passed, LVS,
equivalence, routing and the drop among them. The drop and power there count no slice power, since that
checkout held no slice run (see below).

The path is a scan link, from one register's output straight into the next one's scan input. Its launching
register was swapped to the slowest flavour in the swap stage's first round, and the stage has no other move
for hold. A delay buffer in front of the scan input, placed and routed on the final database by a scripted
stage, is the fix that follows. The project's flat timing check read the same miss and at first passed it,
since it compared figures rounded to -0.0 ps. It now counts every miss that its timing runs report
(commit 6296b26) and fails on this top with 4 misses. With its duplicate comparison on the rounded figures
removed afterwards, it reads the same on this top ("flat_timing: FAIL, 4 misses") and passes on revision
B's.

============================== ========================== ==========================
Own check                      ``top-base-make-4``        ``top-b-make-3``
============================== ========================== ==========================
Clock tree                     PASS                       PASS
Slices from the mean at SS     -18.3 to +38.3 ps          -18.5 to +45.0 ps
Worst tree-pin slew at TT      51.5 ps                    51.0 ps
Skew SS/TT/FF                  59.5/57.5/57.8 ps          45.0/39.5/43.1 ps
Insertion, latest at SS        676.0 ps                   722.4 ps
``ring_clk`` latest SS/TT/FF   396.9/305.7/255.8 ps       410.7/316.8/265.8 ps
Port slack                     PASS, read data +21.6 and  PASS, read data +5.1 and
                               +7.0 ps                    +11.3 ps
Cell mix                       PASS, SLVT 0.9%            PASS, SLVT 1.0%, 78.7%
Flat timing                    FAIL, hold -0.012 ps at FF PASS, setup +14.6 ps at SS,
                                                          hold +4.4 ps at FF
Scan shift                     PASS, 5 chains             PASS, 5 chains
Floorplan and scan plan        29 passed                  29 passed
Views, read back               5 passed                   5 passed
============================== ========================== ==========================

``make STAGE=final compare-pins`` on the two final layouts passes:

::

    compare_pins: build/vdec_top/base/final.odb against build/vdec_top/b/final.odb
    PASS kept_edges: 852 pins, 0 moved
    PASS east_order: 65 east pins, same order: 1
    PASS outline: width 503.10 um to 477.95 um
    compare_pins: 3 passed, 0 failed

Revision B's sign-off
---------------------

The first whole run of revision B's top, in the second checkout, ended in:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail vdec_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL vdec_top-b (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

That checkout's ``build/signoff/`` held no slice run, so neither the slice's verdict nor its power was found
(10.5 mW for the whole top). Every other check passed: setup +5.1 ps at SS, hold +4.4 ps at FF, DRC, LVS and
the drop. The slices' runs of the project's checkout were linked into it and the whole run repeated at
``-j 14``:

::

    setup/func/SS pass 0.005091 ns (at least 0), m_axi_rresp[1] to bus_data[243]$_SDFF_PP0_/D
    hold/func/FF pass 0.004351 ns (at least 0), u_merge.merge_data[233]$_SDFF_PN0_/QN to u_merge.merge_data[86]$_SDFF_PN0_/SI
    drop/VDD pass 1.8257 % (at most 2), 12.8 mV at gen_slice[4].u_slice (59.892, 210.787)
    drop/VSS pass 1.8179 % (at most 2), 12.7 mV at gen_slice[0].u_slice (59.7, 93.59)
    total pass 365 mW on the run +test=workload +ring_period_ns=10, mode func, corner TT
    slew/func/TT pass 50.107 ps (at most 60), bus_data[247]$_SDFF_PP0_/CLK; 0 of 5250 pins over
    port_skew/func/SS/core_clk pass 0.026818 ns (at most 0.0588), attr_data[53]$_SDFF_PN0_/CLK at 0.6773, mean 0.7042; 0 of 931 port registers over
    slew/func/SS pass 0 pins over; worst wire20889/Y 0.3136 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 1109 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS vdec_top-b: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Revision B's top signs off. Its figures are in ``runs/signoff.csv`` (die 128,750 um2, cell area 5,140 um2).
The run took about 20 minutes at ``-j 14``.

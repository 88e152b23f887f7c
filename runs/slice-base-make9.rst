Base slice with a balanced register tree
========================================

``slice-base-make-8`` passed sign-off, but the project's own clock check missed its 30 ps of skew at every
corner: 55.8, 43.2 and 36.2 ps at SS, TT and FF. The clean build of release 1.0 (commit e4483b9) rebuilt
the same final database, byte for byte, and missed by the same figures. ``slice-base-make-9`` is the base
slice built by make at commit 3ef9ef7 from the tree stage on, from the placement that both runs share, at
8 threads and low priority beside the release run.

Cause
-----

A query of the clock arrival at every flop of ``slice-base-make-8``'s final database at SS (midway between
early and late, as the clock check reads it), grouped by leaf net, showed four groups away from the rest
(mean of all flops 195.8 ps):

====================================================== ============ ==================================
Group                                                  Flops        Arrival at SS (ps)
====================================================== ============ ==================================
Free register tree, leaves the ECO did not touch       1,322        181.3 to 203.7
Other three gates, leaves the ECO did not touch        727          191.7 to 213.5
Free leaves that the ECO split off and sped up to SL   66           169.4 to 184.9
Window prefetch gate, leaves split off and sped up     40           176.2 to 179.6
Window high gate                                       256          212.8 to 225.2
Window prefetch gate, one flop on the branch net       1            171.2
====================================================== ============ ==================================

The high gate hangs 25 um from its driver on the macro tree, and its clock pin read 85.2 ps against 74.5 ps
at the low and prefetch gates. The ECO feeds a tree buffer whose input slew is over 62 ps at SS from the
level above and then gives both buffers of the new branch the fastest flavour, which overshoots. The tree
builder had left ``extract.window.prefetch[11]`` on ``clknet_1_0__leaf_extract.window.prefetch_clk``,
which also drives the gate's leaf buffers, so it arrived one buffer ahead of its neighbours.

Fix
---

Commit 3d25ba4 adds two steps, described in the plan ("Clock trees"):

* The tree stage moves a flop on a branch net to the nearest leaf net below the branch. In this run it moved
  ``extract.window.prefetch[11]`` to ``clknet_leaf_0_extract.window.prefetch_clk`` and changed nothing else
  in the tree stage's figures.
* The swap stage balances the register tree by flavour toward a 24 ps window around the median of the late
  arrivals at SS.

On ``slice-base-make-8``'s rerouted database, which still had the flop on its branch net, the balancing
step alone took the late arrivals at SS from 183.1 to 245.6 ps to 182.3 to 228.1 ps, and every flop but that
one to within 185.5 and 208.1 ps (midpoints). On ``slice-b-make-10``'s it took 207.0 to 240.4 ps to 210.7 to
235.8 ps, with the same setup and hold repair after it.

The first make run with the new tree stage stopped at global route: after the router's 50 iterations, 5
gcells beside the pending buffer's read pins stayed one track over (GRT-0116). The 256 read pins fill every M4
track over 12.3 um of the RAM's east edge. ``slice-base-make-8`` had cleared the same spot only in a third
round of 50 iterations, after the router had dropped the clock's wide spacing. Commit 3ef9ef7 allows the
slice's router 100 iterations. A trial of the stage at 4 threads cleared the overflow after 65 iterations,
and the make run at 8 threads did the same.

Figures
-------

Flow figures are from the stage logs of ``slice-base-make-9``. The clock tree figures are from
``make check-clock-tree`` on its final database, at 2 threads (the check's figures don't depend on the
thread count).

============================== ======================= =======================
Figure                         ``slice-base-make-8``   ``slice-base-make-9``
============================== ======================= =======================
Tree stage, setup / hold (ps)  +81.1 / +3.7            +81.1 / +3.7
Global route, overflow         0 (third round)         0 (65 iterations)
Global route, setup / hold     +58.1 / +1.9 ps         +69.8 / +8.0 ps
Detailed route markers         1                       0
ECO hold buffers               497                     274
Slew pins after the ECO        2 (mended)              0 (nothing to mend)
Tree cells swapped by balance  --                      38
Late arrivals at SS after      --                      201.1 to 224.6 ps
Final setup / hold (flow)      +13.6 / +8.0 ps         +6.6 / +8.1 ps
Skew SS / TT / FF              55.8 / 43.2 / 36.2 ps   21.3 / 18.9 / 21.8 ps
Insertion SS / TT / FF         225.2 / 167.4 / 135.7   206.7 / 154.7 / 129.6 ps
RAM clock from flops' mean     19.1 ps                 22.7 ps
Worst tree slew at TT          57.7 ps                 50.9 ps
============================== ======================= =======================

The clock check's output on ``slice-base-make-9``:

::

    FIGURE clock_skew_slow_ps 21.3
    FIGURE clock_skew_typical_ps 18.9
    FIGURE clock_skew_fast_ps 21.8
    clock_tree: PASS at every corner

Sign-off
--------

The whole sign-off run of ``slice-base-make-9`` (``signoff run signoff/vdec_slice.toml -D rev=base -j 2``,
in the run's own checkout at commit 3ef9ef7) reads:

::

    PASS  clocks       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS vdec_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================== ======================= =======================
Sign-off figure                ``slice-base-make-8``   ``slice-base-make-9``
============================== ======================= =======================
Setup at SS / hold at FF       +12.5 / +8.0 ps         +6.2 / +8.1 ps
Port-register skew at SS       29.5 ps                 11.1 ps
Worst slew at SS               0 pins over             0 pins over, 310.1 ps
Static drop VDD / VSS          0.46%                   0.46% / 0.44%
Power (workload, TT)           44.4 mW                 44.3 mW
============================== ======================= =======================

The own checks on its final database pass: scan shift (4 chains of 603 flops), cell mix (SLVT 0.3%, 58 of
22,569 cells), the placed floorplan check (26 passed) and the clock tree. The run was not recorded in
``runs/signoff.csv``, which holds the release's slices.

The routed slice of ``slice-base-make-9`` (metals M1 to M9 of its GDS, drawn by ``make routing-image``) is in
``runs/vdec_slice-base-make9-final.png``.

Still open
----------

* The tops have not been built on this slice. Its abstract changes the slice's timing views, so both tops
  are built again from synthesis on, and the next clean ``make signoff`` is the run that signs off this
  change.
* Revision B's slice has not been built with these steps. Its tree has no flop on a branch net, so only the
  balancing step changes it; the step alone took its late spread from 33.4 to 25.1 ps on
  ``slice-b-make-10``'s rerouted database.
* The flow's setup margin at the end is smaller than ``slice-base-make-8``'s (+6.6 against +13.6 ps). It was
  already smaller where the swap stage starts (+7.9 against +13.8 ps), so it comes from the different route
  and ECO, not from the balance, and the swap stage repairs setup only below 0 ps on the slice.

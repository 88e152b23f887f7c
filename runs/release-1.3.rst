Release 1.3: make signoff from a clean checkout
===============================================

Release 1.3 is commit 1d0d677. It adds to release 1.2 the split at the end of the global route stage (commit
4b7ccab, ``runs/top-b-fix.rst``): tree buffers that the stage's own route leaves over 62 ps at SS are fed from
the level above, with an incremental route and no repair after it. ``make signoff`` ran in a fresh clone of
that commit, with ``build/`` a link to an empty folder, from 2026-12-27 18:46 UTC (run ``release-1.3``), with
the thread counts that the flow pins: slices at 8 threads each, tops at 8 (base) and 6 (revision B), sign-off
at ``-j 4``.

A full disk
-----------

The first invocation did not finish. Both slices were built and signed off by about 20:17 UTC, and at about 21:27 UTC
the disk of the machine filled while both tops were in their ECO stages. Revision B's swap stage could not
write its database (``Error: close for build/vdec_top/b/eco.odb failed: basic_ios::clear: iostream error``)
and the base top's hold stage could not copy its input (``no space left on device``). Make removed the
broken targets, and every later step of that invocation failed at once. The folder was filled by databases
of earlier releases and trials on the same disk, which were then deleted.

At 21:46 UTC a second ``make signoff`` ran in the same checkout and build and ran every step again. The content
stamps held for every stage that had finished, so the slices and both tops up to their ECO were not rebuilt.
Revision B's top was rebuilt from its ECO stage, and the base top from its hold stage. Its ECO and swap logs
read the same as those of the first invocation (revision B: setup +9.6 ps and hold +4.7 ps after the swaps, 8
cells slowed on port hold paths). The whole release took 248 minutes of wall time, with about 19 minutes lost
between the failure and the second start. The first invocation's step lines are kept in the run's folder, not
in the repository.

Steps
-----

The step lines of the second invocation (``build/make_signoff/``), in the order they ended:

=========================== ======== =========
Step                        Result   Minutes
=========================== ======== =========
shared                      passed   0
slice-b-build               passed   0
slice-base-build            passed   0
xcheck                      passed   0
slice-base-check-flow       passed   0
slice-b-check-flow          passed   0
slice-b-scan-shift          passed   0
slice-base-scan-shift       passed   0
slice-base-clock-tree       passed   0
slice-b-clock-tree          passed   0
slice-base-cell-mix         passed   0
slice-b-cell-mix            passed   0
slice-base-views            passed   0
slice-b-views               passed   0
top-base-build              passed   2
top-b-build                 passed   7
slice-b-signoff             passed   16
top-b-check-flow            passed   0
slice-base-signoff          passed   16
top-base-check-flow         passed   0
top-b-clock-tree            passed   2
top-b-cell-mix              passed   0
top-base-clock-tree         passed   2
top-base-cell-mix           passed   0
top-b-port-slack            passed   1
top-base-port-slack         passed   1
top-b-flat-timing           passed   3
top-base-flat-timing        passed   3
top-b-views                 passed   3
top-base-views              passed   3
top-b-scan-shift            passed   22
top-base-scan-shift         passed   23
top-b-signoff               passed   51
top-base-signoff            passed   51
compare-pins                passed   0
=========================== ======== =========

The script's last line: ``make signoff: 0 steps failed, 68 min``.

Verdicts
--------

Whole sign-off runs (``signoff run signoff/LEVEL.toml -D rev=REV -j 4``), last line of each log:

::

    SIGNOFF PASS vdec_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_slice-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vdec_top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

* slice-base: check-flow passed, clock-tree passed, cell-mix passed, scan-shift passed, views passed.
* slice-b: check-flow passed, clock-tree passed, cell-mix passed, scan-shift passed, views passed.
* top-base: check-flow passed, clock-tree passed, cell-mix passed, scan-shift passed, port-slack passed, flat-timing passed, views passed.
* top-b: check-flow passed, clock-tree passed, cell-mix passed, scan-shift passed, port-slack passed, flat-timing passed, views passed.

The pin comparison of the final layouts (``build/make_signoff/compare-pins.log``):

::

    	openroad -no_init -no_splash -exit tests/flow/compare_pins.tcl
    compare_pins: build/vdec_top/base/final.odb against build/vdec_top/b/final.odb
    PASS kept_edges: 852 pins, 0 moved 
    PASS east_order: 65 east pins, same order: 1
    PASS outline: width 503.10 um to 477.95 um
    compare_pins: 3 passed, 0 failed


``xcheck``, the four-state reset check of the top, passed. ``make views check-views`` built and read back the
hand-off views of every level and revision: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
the ``func`` and ``shift`` modes, in ``build/LEVEL/REV/views/``.

Slices and base top
-------------------

The slices and the base top read the same sign-off figures as in release 1.2, and the base top the same own
clock, port and flat timing figures. Their pictures are byte-identical to release 1.2's.

Revision B's top
----------------

The split stage before global route fed the same two nets from the level above as in release 1.2 (7 of 13
loads of ``clknet_2_0_0_clk_strip_bin3_0_out`` and 1 of 7 of ``clknet_1_1_0_u_dealer.data_clk``). The
global route stage then split one more net at its end (``global_route: 1 clock nets split``). The ECO found
no tree buffer and no clock net over 62 ps at SS, and one slew pin for its mending stage.

==================================== ===================== =====================
Figure (check)                       Release 1.2           Release 1.3
==================================== ===================== =====================
Flow after the swaps, setup / hold   +6.6 / +5.3 ps        +9.6 / +4.7 ps
Port hold cells slowed (swap stage)  19, target 16.1 ps    8, target 17.5 ps
Setup at SS / hold at FF (sign-off)  +4.9 / +5.3 ps        +9.6 / +4.7 ps
Static drop VDD / VSS (sign-off)     1.83% / 1.82%         1.83% / 1.82%
Power, workload at TT (sign-off)     365.2 mW              365.2 mW
Tree-pin slew at TT (own, 60 ps)     62.9 ps, 2 pins over  49.6 ps
Tree-pin slew at SS (own)            68.4 ps               58.9 ps
Skew SS/TT/FF (own, 117.6 ps)        59.3/35.8/36.6 ps     61.2/37.4/38.1 ps
Insertion SS/TT/FF, latest (own)     747.9/551.5/454.7 ps  747.8/551.3/454.7 ps
Slice pin from the mean at SS (own)  35.0 ps               35.9 ps
Read data port, setup / hold (own)   +4.9 / +15.0 ps       +14.8 / +15.6 ps
Flat setup at SS / hold at FF (own)  +12.5 / +5.3 ps       +9.6 / +4.7 ps
Placed cells (own)                   39,911                39,912
==================================== ===================== =====================

The sign-off slack and the clock check's slews at TT and SS equal those of trial ``top-b-split-2``, which ran the same stages on release 1.2's tree. The worst
setup path at SS in sign-off runs from ``u_fetch.gen_slice[5].head_ptr`` to ``u_fetch.sel_addr[17]``
(+9.6 ps); the worst hold at FF is +4.7 ps.

Release bars
------------

The run's sign-off steps use the project's configuration without ``--release``. Once the run had ended,
``signoff run signoff/LEVEL.toml -D rev=REV -j 4 --release`` ran on the release's final databases, all four
side by side from 22:56 to 23:52 UTC, in a clone of commit 5e08fdb with ``signoff/pending`` removed (the
sign-off configuration, benches and pending list of the commit that records this release). Last lines:

::

    SIGNOFF PASS vdec_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_slice-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vdec_top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run counts no extra bench, so the slice's mutant M-2 survives there (``survivor 108 (control)``),
and the slices pass the mutant bars with 19 of 20 control mutants, as in the release's own sign-off runs.

Recorded figures
----------------

Neither the release's sign-off runs nor its release-bar runs were recorded, so ``runs/signoff.csv`` still held
the rows of ``slice-base-make-8``, ``slice-b-make-10``, ``top-base-make-5`` and ``top-b-make-4``. The release's
four final databases were then signed off again with ``--record``, one at a time, with the configuration,
benches and pending list of commit 645b291:

::

    signoff run signoff/LEVEL.toml -D rev=REV -j 4 --record --out build/signoff/LEVEL-REV

The runs are ``release-1.3-vdec_slice-base``, ``release-1.3-vdec_slice-b``, ``release-1.3-vdec_top-base`` and
``release-1.3-vdec_top-b``. The tool names each row of the file by the configuration's name
(``vdec_slice-base`` and so on), not by the run. A recording run writes its figures rather than comparing
them, so ``record`` reads N/A and each level counts one check fewer than in the release. Last lines:

::

    SIGNOFF PASS vdec_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_slice-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vdec_top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Revision B's top (``release-1.3-vdec_top-b``) started at 09:09 UTC, after the base top's run, and recorded
setup +9.6 ps, hold +4.7 ps and 365.2 mW.

A top's run reads its slice's run from ``build/signoff/vdec_slice-REV``: the ``levels`` check needs that run
to have passed on the same GDS, and each slice counts with the power of its own run. A first run of the base
top, started before the slices', failed ``levels`` (``no run of its own has judged this GDS``) and recorded
10.4 mW of power, the top's own cells without the slices. It was run again once both slices had passed.

The recorded figures against the rows they replace (only the figures that changed):

==================== ================= ===================== ===================
Level                Figure            Earlier row           Release 1.3
==================== ================= ===================== ===================
``vdec_slice-base``  setup at SS       +12.5 ps (make-8)     +6.2 ps
``vdec_slice-base``  hold at FF        +8.0 ps               +8.1 ps
``vdec_slice-base``  power             44.35 mW              44.32 mW
``vdec_slice-base``  cell area         2,966.2 um2           2,940.8 um2
``vdec_slice-base``  wire length       155,966 um            154,022 um
``vdec_slice-b``     hold at FF        +2.8 ps (make-10)     +2.3 ps
``vdec_slice-b``     power             44.32 mW              44.32 mW
``vdec_top-base``    setup at SS       +24.6 ps (make-5)     +15.6 ps
``vdec_top-base``    hold at FF        +5.2 ps               +5.4 ps
``vdec_top-base``    power             365.2 mW              364.9 mW
``vdec_top-base``    cell area         5,140.2 um2           5,185.4 um2
``vdec_top-base``    wire length       841,755 um            847,887 um
``vdec_top-b``       setup at SS       +10.9 ps (make-4)     +9.6 ps
``vdec_top-b``       hold at FF        +5.4 ps               +4.7 ps
``vdec_top-b``       power             365.0 mW              365.2 mW
``vdec_top-b``       cell area         5,171.7 um2           5,225.2 um2
``vdec_top-b``       wire length       828,584 um            829,462 um
==================== ================= ===================== ===================

The slack and power equal the release's own sign-off figures above. The base slice's row came from
``slice-base-make-8``, the layout before the slice was rebuilt in ``slice-base-make-9``, which is why its setup
falls by 6.3 ps. Every change lies inside the 2% that ``record`` allows, which is why the release's runs passed
that check against the old rows.

The peak memory and wall time of each recorded run are in ``runs/release-1.3-memory.rst``.

Memory of the steps after the build
===================================

A ``make signoff`` from a clean checkout of release 1.3, on a machine with 15 cores and 47 GB, passed every
step but ``top-base-signoff``. Once the tops are built, ``flow/make_signoff.sh`` runs each top's sign-off
beside its views, flat timing and scan shift, and both revisions at the same time. Seven minutes into the
base top's sign-off the kernel's out-of-memory killer ended its ``python3`` process at 6.3 GB resident.

The steps after the build were then measured one at a time on release 1.3's final databases (run
``release-1.3-memory``). ``flow/peak_memory.sh`` ran each step and sampled the summed resident memory of its
whole process tree every second. The commands are those of the make recipes. Because the release's folders
are read-only, each check wrote into a scratch folder of its own that links the final files (``final.odb``,
``final.v``, ``final.gds``, ``final.spef``, the chains and the slice's abstract), and ``make views`` was run
as its copy, LEF, Liberty and SDC commands in turn. OpenROAD ran at 4 threads (``EXTRA_SETTINGS``), where the
flow sets 8 and 6, and every step was held to 4 cores. Other work shared the machine, so the wall times are
longer than in a quiet run. The scan shift is the check of ``runs/scan-clocks.rst``, which shifts each chain
on its own clock, and the cell mix check now also prints the area of cells, taps and macros
(``placed_area_um2``), which gives the areas of the release's rows in ``runs/table.rst``.

Peaks
-----

Peak resident memory in MB, and wall time:

============================= ================ ================ ================ ================
Step                          Slice, base      Slice, B         Top, base        Top, B
============================= ================ ================ ================ ================
Sign-off, ``-j 4``            9,921, 17 min    9,620, 17 min    13,922, 53 min   14,448, 3 min (s)
``check-scan-shift``          295, 14 s        333, 23 s        2,947, 49 min    2,914, 27 min
``check-flat-timing``         --               --               13,138, 7.1 min  12,999, 5.1 min
``views``                     722, 3.3 min     714, 3.2 min     1,046, 7.2 min   1,051, 5.2 min
``check-views``               688, 35 s        773, 42 s        1,145, 77 s      1,147, 41 s
``check-clock-tree``          716, 2.4 min     710, 1.7 min     1,095, 4.7 min   1,108, 4.4 min
``check-port-slack``          --               --               1,065, 2.7 min   1,071, 2.2 min
``check-cell-mix``            231, 3 s         193, 2 s         376, 4 s         221, 3 s
============================= ================ ================ ================ ================

A top's sign-off peaks in its first ten minutes, while it extracts and times the layout. The recorded run of
the base top reached 13,922 MB at 503 s. Its first run, which ran before the slices' and beside the other
checks on the same four cores (84 minutes in all), peaked higher, 18,352 MB at 413 s, since the sign-off runs
its checks side by side and which of them overlap depends on how fast each one goes. Revision B's top reached
14,448 MB in the first 160 s of a run that was stopped after 3 minutes (marked "s", it had started ahead of
its slice). Its recorded run from 09:09 UTC passed, but its sampler wrote no figure, so it is not in the
table. A slice's sign-off peaks in its
first two minutes (87 and 102 s).

In ``make signoff`` both revisions reach this part together. Two top sign-offs (13.9 to 18.4 GB each), two
flat timing checks (13.1 and 13.0 GB), two scan shifts (2.9 GB each) and two view builds (1.0 GB each) add up
to 62 to 71 GB at their peaks, against the 47 GB of the machine.

The flat timing check runs its eight sessions four at a time, and each session of the flat view holds the top
and the eight slices' netlists and parasitics, so it peaks at 13 GB. The scan shift peaks while Icarus
compiles the netlists (at 33 to 54 s), and its simulation then holds about 1.3 GB.

Build stages
------------

The build stages (synthesis, placement, clock tree, global and detailed route, ECO) were not run again: the
release's databases are read-only here, and a rebuild takes hours. Their logs give only the detailed
router's own figures (``DRT-0267``, the process's peak so far, in any stage that calls it) and Yosys's figure
at the end of synthesis. Placement, the clock tree stage and the ECO's timing repair print none.

============================================ ================ ================ ================ ================
Stage (log)                                  Slice, base      Slice, B         Top, base        Top, B
============================================ ================ ================ ================ ================
Synthesis (``synth.log``)                    185              185              187              187
Clock split (``clock_split.log``)            --               --               1,395            1,365
Global route, pin access (``global_route``)  867              859              1,395            1,414
Detailed route (``detail_route.log``)        11,615           11,087           18,262           21,933
ECO reroute (``eco.log``)                    12,802           12,820           --               --
ECO mending (``eco_mend.log``)               --               11,859           --               --
============================================ ================ ================ ================ ================

Synthesis runs once for both revisions. ``make signoff`` builds the two tops at the same time, so their
detailed routes can overlap, and the two alone then take 40 GB.

What was not measured
---------------------

* The build stages, as above, and ``check-flow`` and ``xcheck``, which read the placed database and the RTL.
* The whole sign-off run of revision B's top, which had not ended when this record was written.
* Steps running together. The figures are of one step each, and a schedule adds the peaks of whatever it runs
  at the same time.

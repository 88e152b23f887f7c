Release 1.8: every level built from an empty folder
====================================================

Release 1.8 is release 1.6's RTL (commit ce8bdb7, unchanged since) with the flow of commit ee56df5, whose
top tree stage splits wide nets of tree buffers: a net of a tree builder's or a split buffer, under another
such net, that drives 4 or more tree buffers spread over more than 80 um (the box of its loads and its driver,
half the perimeter) hands half of its loads, along the box's longer side, to a new buffer of the same cell.
In release 1.7 one such net, ``clknet_1_0_0_u_dealer.data_clk`` (eight leaf buffers over 88.7 um), broke the
own limit of 60 ps on every tree pin at TT on the base top.

Two invocations of ``make SIGNOFF_RECORD="vdec_slice vdec_top" signoff`` ran from an empty build folder. The
first (run ``release-1.8``, 2026-12-25) did not end within its session, and its build folder did not survive
the session: the machine was replaced. The second (run ``release-1.8-2``, 2026-12-31) started again from an
empty folder, with the same flow stages and a new booking of memory in ``flow/make_signoff.sh``. Its section
comes first, then the first invocation's.

Second invocation (run release-1.8-2)
-------------------------------------

``make SIGNOFF_RECORD="vdec_slice vdec_top" signoff`` ran in a fresh clone at commit 501d95d, with ``build/``
a link to an empty folder under ``/var/cache``, started at 15:24 UTC on 2026-12-31. Commit 501d95d differs
from 76b19e7 only in run records, the README and ``flow/make_signoff.sh``, which now books a top's stages up
to global route (4 GB) apart from its detailed routing and later stages (22 GB), so that the slices'
sign-offs run beside the tops' early stages. No input of a build stage changed. The thread counts are those
that the flow pins, as in the first invocation. Every sign-off ran with ``--record``.

This machine ran the same stages more slowly than the first invocation's: the slices were built in 123
minutes (revision B) and 156 (base), against 91 and 116. Each stage that has ended gave the first
invocation's figures:

* The shared synthesis took 3 minutes, and the four-state reset check (``xcheck``) passed.
* Both slices passed their own checks (placed floorplan, clock tree, cell mix, scan shift, views) and their
  sign-offs, which ran beside the tops' early stages and took 43 minutes (revision B) and 37 (base)::

      SIGNOFF PASS vdec_slice-b: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS vdec_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  Setup at SS and hold at FF read +54.8 / +8.1 ps (revision B) and +13.3 / +7.2 ps (base), power 44.118 and
  44.058 mW. The recorded rows equal those of ``runs/signoff.csv`` (the clone's copy is unchanged).
  ``lock`` is not applicable in the clone, which has no locked limits beside it.
* The tops' stages up to global route took 60 minutes (revision B) and 53 (base), and peaked at 3,673 and
  3,850 MB. Their tree stages split the same nets as the first invocation's, and their global routes read the
  same slack: revision B from -24.2 / -4.6 ps to -18.5 / +9.9 ps, the base top from -39.2 / -16.0 ps to -24.8
  / +9.8 ps (setup at SS / hold at FF).
* Revision B's top started detailed routing at 18:30 UTC, the base top at 19:01 UTC.

The router's first pass took 56 min 39 s on revision B's top and 46 min 37 s on the base top, and left
26,324 and 26,419 markers, as in the first invocation (56 and 49 minutes, about 26,000); the later passes
left the first invocation's counts too. Revision B's top routed with 0 markers at 22:28 UTC (238 minutes),
its ECO started at setup -14.9 ps at SS and hold +2.0 ps at FF with no slew pin and no tree buffer over
62 ps, and its build ended at 22:40 UTC with the flow result +17.5 / +5.6 ps (250 minutes after its stages up
to global route), as in the first invocation. Its checks and sign-off then started. At 22:42 UTC, when this
section was last written, the base top was in its 7th optimization pass (96 markers after the 6th, as in the
first invocation). At the first invocation's pace it ends its detailed routing about 23:35 UTC, after the
end of this working session, which ends every run in it. A detailed route that is stopped starts again when
the invocation is resumed in the same build folder.

First invocation (run release-1.8)
----------------------------------

``make SIGNOFF_RECORD="vdec_slice vdec_top" signoff`` ran in a fresh clone at commit 76b19e7 (the flow of
commit ee56df5 and later run records only), with ``build/`` a link to an empty folder under ``/var/cache``,
started at 03:04 UTC on 2026-12-25, with the thread counts that the flow pins (slices at 8 threads side by
side, tops at 8 (base) and 6 (revision B) threads, sign-off at ``-j 4``). Every stage of every level ran: nothing was kept
from an earlier run. Every sign-off ran with ``--record``.

The shared synthesis took 2 minutes. Revision B's slice was built in 91 minutes and the base slice in 116,
side by side. Revision B's top started when its slice ended, and the base top when the base slice ended.
Both tops' detailed routing started at 05:27 (revision B) and 05:47 UTC (base). After the router's first pass
(56 and 49 minutes) each top had about 26,000 markers, after the first optimization pass 5,357 (revision B)
and 5,966 (base), and after the second 4,473 and 4,863. Revision B's top routed with 0 markers in 3 h 42 min
(11 optimization passes) and its build ended at 09:31 UTC after 293 minutes. The slices' checks and sign-offs
had waited for memory (``flow/make_signoff.sh`` books 22 GB for each top build, within 44 GB) until then.

Both slices passed their own checks (placed floorplan, clock tree, cell mix, scan shift, views) and their
sign-offs, which took 39 and 40 minutes and give release 1.7's figures::

    SIGNOFF PASS vdec_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_slice-b: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS and hold at FF read +13.3 / +7.2 ps (base) and +54.8 / +8.1 ps (revision B), power 44.06 and
44.12 mW. ``lock`` is not applicable in the clone, which has no locked limits beside it. Revision B's top
checks and sign-off started at 10:12 UTC.

The base top's detailed routing was slow to converge: from its 7th optimization pass on, each pass ran on
one thread for most of its time (46 minutes for the 7th, then 5 to 10 minutes each), the markers stood at 34,
23, 23, 21 and 21 after the 7th to 11th, and the 16th pass cleared the last one: 0 markers at 10:25 UTC after
4 h 32 min. Its ECO then started at setup -18.8 ps (TNS -195.0 ps) at SS and hold -5.4 ps at FF, with no pin
over its slew limit and no tree buffer over 62 ps at SS. At that rate the invocation takes over 8 hours: the
slices 2 hours, the tops' detailed routing side by side 4 to 4.5 hours, the rest of a top's build about an
hour, and the checks and sign-offs after it, which wait for the slices' sign-offs, about 1.5 hours more. At
10:31 UTC, when this record was last written, the base top was in its ECO stages and revision B's top in its
checks and sign-off: its clock tree check (below), cell mix (40,116 cells, SLVT 1.0%, utilization 78.8%) and
port slack check had passed. No top sign-off had ended. The session ended at about 11:04 UTC with the
invocation still running, which ended it, and the build folder was lost with the machine.

Top builds
~~~~~~~~~~

============================================ ===================================== =====================
Stage                                        Base top                              Revision B's top
============================================ ===================================== =====================
Crowded tree nets split                      2                                     3
Wide leaf nets split (um)                    65.7, 85.8, 85.3                      85.5, 76.3
Wide tree nets split (um)                    88.6 (dealer)                         86.6 (dealer)
First route, tree buffers over 62 ps at SS   none                                  4, at 62.6 to 66.8 ps
                                                                                   (bin 1), split
Global route start, setup / hold             -39.2 / -16.0 ps                      -24.2 / -4.6 ps
Global route end, setup / hold               -24.8 / +9.8 ps                       -18.5 / +9.9 ps
Detailed route                               272 min, 0 markers                    222 min, 0 markers
ECO start, setup / hold                      -18.8 / -5.4 ps                       -14.9 / +2.0 ps
Cells swapped to the fastest flavour         --                                    224
Flow result after the ECO stages             --                                    +17.5 / +5.6 ps
Last hold stage                              --                                    no miss, copied
Build time                                   --                                    293 min
============================================ ===================================== =====================

Each tree stage split one wide tree net, the dealer's data clock net that broke the clock tree check in
release 1.7, and no other. The wide leaf splits are release 1.7's. The base top's tree stage and global route
equal those of run ``release-1.8-fix-base`` (the same flow from the tree stage in a copy of run
``release-1.8-try``'s build folder), so the build repeats through global route.

Revision B's top clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside the invocation, ``make LEVEL=vdec_top REV=b check-clock-tree`` ran once in the run's clone on revision
B's final database at 09:40 UTC, ahead of the invocation's own run of that check, which waits for the slice's
sign-off. It passed at every corner: the worst of its 5,988 tree pins reads 61.8 / 57.2 / 55.4 ps of slew at
SS / TT / FF, on ``bus_data[66]``'s clock pin, against the own limit of 60 ps at TT; skew 54.1 / 33.5 / 30.9
ps, latency up to 729.6 ps at SS, slice pins from the mean -15.2 to +4.6 ps at SS. The invocation's own run of
the check passed at 10:17 UTC with the same figures.


``runs/vdec_top-b-release-1.8-final.png`` is revision B's routed top of this run (its final GDS, metals M1 to
M7), drawn by ``make LEVEL=vdec_top REV=b TOP_METAL=7 routing-image``: the eight slices in two rows over the
strip of the top's own logic.

First build with the split of wide tree nets
============================================

Run ``release-1.8-try`` is ``make SIGNOFF_RECORD="vdec_slice vdec_top" signoff`` in a fresh clone at commit
91fd5c4, with ``build/`` a link to an empty folder under ``/var/cache``, started at 20:11 UTC, with the thread
counts that the flow pins. It was meant as the release that lays out release 1.6's RTL mends with the tree
stage's new split of wide tree nets (70 um bar, up to four passes). It is not a release: the split widened
the base top's merge clock gate net, and the base top's build was stopped in detailed routing.

Steps
-----

The shared synthesis took 2 minutes. The slices were built from the empty folder in 99 minutes (revision B)
and 122 minutes (base), each beside the other at 8 threads. Revision B's slice passed its own checks (clock
tree, cell mix, views, scan shift, placed floorplan); the slices' sign-offs waited behind the two top builds'
memory bookings, started after the base top was stopped, and took 39 minutes each. Both passed, with the
figures of release 1.7's slices::

    SIGNOFF PASS vdec_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_slice-b: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS and hold at FF read +13.3 / +7.2 ps (base) and +54.8 / +8.1 ps (revision B). ``lock`` is not
applicable in the clone, which has no locked limits beside it. Revision B's top was in detailed routing
when this record was written.

Tree stage
----------

============================================ ===================================== =====================
Tree stage                                   Base top                              Revision B's top
============================================ ===================================== =====================
Crowded tree nets split                      2                                     3
Wide leaf nets split (um)                    65.7, 85.8, 85.3                      85.5, 76.3
Wide tree nets split (um)                    88.6 (dealer), 75.7, 70.2, 109.0      86.6 (dealer)
                                             (merge, the last its first net)
First route, tree buffers over 62 ps at SS   2, at 266.6 and 266.5 ps              4, at 62.6 to 66.8 ps
                                             (merge's first net)                   (bin 1), split
Global route start, setup / hold             -40.0 / -10.7 ps                      -24.2 / -4.6 ps
============================================ ===================================== =====================

The wide leaf splits are the same as release 1.7's. Both tops split the dealer's data clock net that broke
the clock tree check in release 1.7 (``clknet_1_0_0_u_dealer.data_clk``, 88.6 um on the base top at this
stage). On the base top the first pass also split two level-1 nets of the merge's gated clock, which gave
its first net, ``clknet_0_u_merge.attr_clk``, four loads over 109.0 um, and the second pass split that net:
its new buffer and its moved driver both hung on the clock gate's output net, and the first route read
266.6 and 266.5 ps of input slew at SS on them. The split before the global route stage cannot feed them
from a level above a clock gate, so it left them. Such a tree would fail the own clock tree check, so the
base top's build was stopped at 01:16 UTC during detailed routing, and the invocation went on with revision
B's top.

Commit ee56df5 leaves a tree's first net whole (the split needs the driver of the net above to be a tree
builder's or a split buffer) and raises the bar to 80 um, between the dealer's net (88.6 and 86.6 um) and
the next widest (75.7 um). With that flow, the base top was built again from its tree stage in a copy of
this run's build folder (``make LEVEL=vdec_top REV=base groute``, run ``release-1.8-fix-base``): the stage
split the three wide leaves as before and only the dealer's net among the tree nets (88.6 um), its first
route read no tree buffer over 62 ps at SS, so nothing was split before the global route, and the global
route stage ended at setup -24.8 ps (TNS -62.8 ps) at SS and hold +9.8 ps at FF, against -18.2 / +9.8 ps for
the stopped base top above. That flow has not been through detailed routing or a whole build.
``runs/vdec_top-base-fix-groute.png`` is that database after the global route stage, drawn by ``make
LEVEL=vdec_top REV=base STAGE=groute image``: the eight slices over the strip of the top's own cells.

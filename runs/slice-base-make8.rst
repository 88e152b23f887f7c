Slice ECO mended on its own extraction
======================================

The ECO of ``slice-base-make-7`` (commit 57d7787) repairs slew 35% under the limit on estimated wires and then
routes every net again. After that reroute two pins still read over 320 ps at SS, and one signal net was left
shorted to a VSS via stack on M3:

::

    fail slew/func/SS: 2 pins over; worst load_slew4523/A 0.3384 ns (at most 0.32), _36228_/A1 0.3352 ns (at most 0.32)

    violation type: Short
        srcs: net:_06293_ net:VSS
        bbox = (38.2470, 24.8230) - (38.2500, 24.8570) on Layer M3

The net ``_06293_`` runs from an AO21x1 to a BUFx2 that the ECO placed right under a VSS strap on M5. The
router kept the short from its 32nd to its 40th iteration.

Fix
---

A new stage, ``flow/eco_mend.tcl`` (commit 8adc968), runs between the ECO and its flavour swaps. It reads the
ECO's own extraction, puts a BUFx6f beside the driver of each net still over its slew limit, moves the cells
of each net in a router marker half a micron east, legalizes only the new and moved cells, and routes the
changed nets again with every other wire kept. A first trial that routed the shorted net again in place, without moving its
cells, still had one short on M3 after 17 iterations and was stopped (its report was not written, so the net
was not named).

::

    eco_mend: 2 pins over their slew limit, 1 nets in router markers
    eco_mend: 1 nets buffered
    eco_mend: wire4524 moved from 38.34 um
    eco_mend: _24452_ moved from 37.638 um
    eco_mend: 7 nets ripped up: net1071, _06293_, net4523, net1179, ingress.pending.read_data\[95\], _06292_, eco_mend_slew_net_15064
    eco_mend: 0 DRC markers
    eco_mend: setup WNS 13.8 ps, TNS 0.0 ps
    eco_mend: hold WNS 0.9 ps, TNS 0.0 ps
    eco_mend: 0 pins over their slew limit

The routing and ECO stages were not run again. ``slice-base-make-8`` is the route of ``slice-base-make-6``
(stages at commits 8541001 to 5172b86), the ECO database of ``slice-base-make-7`` (``flow/eco.tcl`` has since
changed only by moving two blocks into procedures of ``flow/eco_common.tcl``), the mend stage run at 8 threads
in a scratch folder at commit 8adc968 and copied into the build, and then the swaps, finish and abstract by
make. A clean build runs all of them in one make step.

Result
------

The first whole sign-off run at commit 8adc968 failed only on the three pending rows of the earlier misses,
which no longer fail:

::

    FAIL  electrical   13 of 14 items passed, 63 s
            fail pending/*: nothing fails under the pending row vdec_slice-base:electrical: remove the row
    FAIL  lvs          7 of 8 items passed, 104 s
            fail pending/*: nothing fails under the pending row vdec_slice-base:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 227 s
            fail pending/*: nothing fails under the pending row vdec_slice-base:routing: remove the row

With those rows removed, the second whole run (``--record``) passed:

::

    SIGNOFF PASS vdec_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ======================= ======================= =======================
Figure                         ``slice-base-make-6``   ``slice-base-make-7``   ``slice-base-make-8``
============================== ======================= ======================= =======================
Slew over 320 ps at SS         4 pins, 442.6 ps        2 pins, 338.4 ps        0 pins
Router markers                 0                       1 (short to VSS)        0
Setup at SS, hold at FF        +22.7, +8.1 ps          --                      +12.5, +8.0 ps
Placed cells, utilization      22,874, 51.5%           --                      22,910, 51.5%
Port-register skew at SS       28.2 ps                 --                      29.5 ps
============================== ======================= ======================= =======================

Still open
----------

The project's own clock check fails on skew: 55.8, 43.2 and 36.2 ps at SS, TT and FF against its 30 ps, from
``dequant.scale_bias.write_data[55]`` at 169.4 ps to ``extract.high[158]`` at 225.2 ps (SS). The tree builder
balances the gated window branches coarsely against the free ones. Sign-off's ``clocks`` check passes, with
the port-register skew inside its 58.8 ps. Cell mix (SLVT share) and scan shift (4 chains of 603 flops) pass.

Revision B's slice signed off
=============================

``slice-b-make-9`` routed revision B's slice with two markers on one read pin of the pending buffer, which
the ECO's reroute kept:

::

    violation type: Short
        srcs: inst:ingress.pending.ram net:ingress.pending.read_data\[216\]
        bbox = (34.2610, 69.5520) - (34.2940, 69.5760) on Layer M4
    violation type: Metal Spacing
        srcs: net:ingress.pending.read_data\[216\] net:VDD
        bbox = (34.2340, 69.5520) - (34.2610, 69.5760) on Layer M4

The wire sat on the RAM's side of the pin, between the pin and the end of the RAM's own VDD bar, which the
kit's LEF puts in the same 0.096 um band as read pins 215 and 216. The base slice has the same RAM at the same
x, and its pin 216 routed clean there, so the shape comes from the path that the router chose to the pin.

``slice-b-make-10`` ran the ECO stage again by make at commit 8adc968 (the slew margin of 57d7787 and the new
mending stage). The ECO's reroute left the same two markers. The mending stage moved the net's load half a
micron east and routed its four nets again, which cleared them:

::

    eco_mend: 0 pins over their slew limit, 1 nets in router markers
    eco_mend: _23757_ moved from 36.45 um
    eco_mend: 4 nets ripped up: net1255, ingress.pending.read_data\[216\], _05821_, _05822_
    eco_mend: 0 DRC markers

The reroute also left setup at -30.2 ps on the ECO's extraction. The flavour swaps brought it to +10.5 ps, with
hold at +4.2 ps in the flow. The whole sign-off run (``--record``) passed:

::

    SIGNOFF PASS vdec_slice-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ======================= =======================
Figure                         ``slice-b-make-9``      ``slice-b-make-10``
============================== ======================= =======================
Router markers                 2                       0
Setup at SS, hold at FF        +48.9, +7.0 ps          +10.5, +2.8 ps
Placed cells, utilization      --, 53.8%               21,938, 53.9%
Port-register skew at SS       --                      14.6 ps
Static IR drop                 0.42%                   0.41%
============================== ======================= =======================

The own checks pass on the same layout: clock tree (skew 29.1, 19.7 and 21.3 ps at SS, TT and FF, insertion
at most 220.8 ps), cell mix (SLVT 0.6%), scan shift (4 chains of 603 flops), the floorplan and scan check of
the placed slice (26 items), and the read-back of its hand-off views (5 items).

Hold at FF is +2.8 ps, under the 4 to 6 ps by which flat timing read hold worse inside a slice than the slice
alone, so flat timing of revision B's top may miss hold inside the slices.

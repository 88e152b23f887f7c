Last hold stage on the base top
===============================

``top-base-make-4`` is the base top built by make from the clock tree stage on at commit 3addd59
(``runs/top-clock-make4.rst``). Its sign-off failed only on hold at FF, by 0.012 ps in both modes on one scan
link. Commit 103f6b6 adds a stage between the ECO and the final views, ``make eco-hold``, and the top's
final database was built again from that run's ECO database by make at that commit.

Cause
-----

::

    u_fetch.body_base[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)     397.7
    u_fetch.body_base[3]$_SDFFE_PN0P_/QN  (SDFHx1_ASAP7_75t_R)     440.0
    u_fetch.body_base[21]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)     440.6   data arrival time
    u_fetch.body_base[21]$_SDFFE_PN0P_/CLK                         463.2
                                         clock uncertainty          8.0
                                         clock reconvergence      -36.8
                                         library hold time          6.1
                                                                    0.0   slack (VIOLATED)

The two flops sit in different clock bins of the strip, 65 ps apart at FF, and the scan link between them is
a direct wire. The ECO's swap stage had already put the launching register in the slowest flavour (R), so
it had no further move.

Fix
---

A capturing register's hold time depends on its flavour. On the final database of ``top-base-make-4`` the
endpoint read:

====================== ============== ================== ===============
Capturing flop         Scan-link hold Worst hold at FF   Worst setup
====================== ============== ================== ===============
SDFHx1 L (as built)    -0.012 ps      -0.012 ps          +12.7 ps
SDFHx1 SL              -1.319 ps      -1.319 ps          +12.7 ps
SDFHx1 R               +0.332 ps      +0.332 ps          +12.7 ps
====================== ============== ================== ===============

The new stage (``flow/eco_hold.tcl``) times the swapped database on the ECO's extraction, and for each
endpoint under 0 ps gives the capturing register the flavour with the most slack at that endpoint, keeping a
swap only where neither the worst nor the total hold slack falls and setup stays over its floor. Every
flavour has the same footprint and pins, so no wire changes. A layout that meets hold is copied unchanged, as
revision B's top was (its final database and netlist are byte for byte those of ``top-b-make-3``).

::

    eco_hold: setup WNS 12.730 ps, hold WNS -0.012 ps
    eco_hold: 1 endpoints under 0 ps
    eco_hold: u_fetch.body_base[21]$_SDFFE_PN0P_/SI -0.012 ps to 0.332 ps, SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    eco_hold: 1 capturing registers swapped

Sign-off and own checks
-----------------------

The whole sign-off run at commit 103f6b6 with the stale pending row removed (``-j 8``)::

    SIGNOFF PASS vdec_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first run on the same database failed only because the pending row ``vdec_top-base:slack`` no longer had
anything under it. The figures that sign-off wrote to ``runs/signoff.csv`` come from the passing run.

============================== ===================== =====================
Figure                         Before (make-4)       After (hold stage)
============================== ===================== =====================
Setup at SS, func              +12.7 ps              +15.2 ps
Hold at FF, func and shift     -0.012 ps             +0.332 ps
Hold at SS and TT              --                    +14.3 ps, +12.9 ps
Slew at SS                     0 pins                0 pins, worst 317.7 ps
Clock-pin slew at TT           --                    47.4 ps
Port-register skew, SS/TT/FF   --                    41.0/37.1/34.7 ps
Static drop VDD / VSS          --                    1.73% / 1.73%
Power (workload, TT)           --                    365.2 mW
============================== ===================== =====================

The "before" setup is the flow's own figure after the swaps. Sign-off reads setup at SS at +15.2 ps on
``u_fetch.gen_slice[0].head_ptr`` into ``u_fetch.sel_addr[16]``.

The project's own checks on the same final database, at commit 103f6b6: flat timing passes (func setup
+15.2 ps at SS, hold +0.3 ps at FF; shift hold +0.3 ps at FF), the clock check passes at every corner (skew
59.5/57.5/57.8 ps, slices -18.3 to +38.3 ps from the mean at SS, worst tree pin 51.5 ps at TT), the port
check passes (read data +21.6 ps setup at SS and +7.0 ps hold at FF), the cell mix passes (SLVT 0.9%, 337 of
38,805 cells), scan shift flushes all 5 chains, the floorplan and scan check passes 29 items, and the views
check passes 5 items.

What stays open
---------------

The hold slack at FF is 0.33 ps, far under the 5 ps that the ECO aims for. The launching register is in the
slowest flavour, and the capture side has no slower flavour left, so the next repair of this link would be a
delay cell placed and routed on the final database.

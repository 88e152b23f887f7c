Top ECO without a full reroute
==============================

A clean ``make signoff`` was estimated at 6.3 hours, more than a session leaves for a run and its record.
The largest single stage is the top's ECO, which ripped up and routed every net of the top again: 1 h 52 min
in ``top-base-make-4`` and 1 h 56 min in ``top-b-make-3`` at 8 and 6 threads, longer than the first detailed
route (1 h 24 min and 1 h 28 min). These trials ran from the routed databases of those two runs, in a second
checkout with a build folder of its own.

Incremental reroute
-------------------

``top-b-inc-1`` ripped up only the nets whose pins or cells the ECO had changed (1,574 nets) and called the
detailed router on the rest as routed. The router reported 4,024 nets of untouched wires as broken and then
crashed (signal 11):

::

    Error: _21442_ 2 pin not visited #guides = 7
    Error: checkConnectivity break, net _00000_

The ECO extracts the routed database before it changes anything, and extraction drops the router's patches
from the database in memory (the reason the ECO already writes its database before extracting). The trial
was repeated with the extraction moved into a process of its own. No net was reported broken then, but
``top-b-inc-2`` stopped in the router's first iteration:

::

    [ERROR DRT-1231] Pin u_merge.gen_skid\[3\].word\[136\]$_DFF_P_/SE does not have access point

``top-b-inc-3`` also ripped up the nets of every cell within 2 um of a new or resized one (8,161 nets). It
stopped on the same pin, at 40% of the first iteration with 16,931 violations. The slice had stopped the same
way when its ECO first tried an incremental route. Neither trial was taken further, and their changes were
not kept.

Mending on the first route
--------------------------

``top-base-norr-1`` and ``top-b-norr-1`` left the first route as it was (``eco_reroute 0``) and handed its 9
and 13 slew pins to the mending stage, which buffers them and routes only those nets. The mending stage had
done so on the top without a marker in ``top-base-make-4``, on the ECO's rerouted database. On the first
route's database both stopped in pin access:

::

    [ERROR DRT-1231] Pin u_merge.merge_data\[64\]$_SDFF_PN0_/SE does not have access point
    [ERROR DRT-1231] Pin u_merge.gen_skid\[3\].word\[136\]$_DFF_P_/SE does not have access point

Slew at global route and after routing
--------------------------------------

Every slew pin of the two first routes is the input of a cell driven over a long wire by a BUFx2 from
placement, with one load. On the global-route estimate these pins read 198 to 239 ps, under the 224 ps at
which the global route stage repairs (30% under the limit of 320 ps), and on the extraction 320 to 350 ps,
about 1.55 times as much. Swapping the 22 drivers to SL on the routed databases, with no wire changed, left
3 pins over on revision B's top (at most 332.2 ps) and 1 on the base top (320.4 ps).

No reroute
----------

In ``top-base-make-4`` the ECO's reroute also made timing worse at the flow's extraction: setup went from
-23.3 ps after the first route to -35.5 ps, and hold from -0.8 to -8.3 ps. The top's ECO now leaves the first
route as it is (``eco_reroute 0``) and hands its markers to the mending stage (commit f6f9a97). The mending
stage first swaps the drivers of the slew pins to SL (``eco_slew_swap``) and writes the database without
routing when that clears them; a layout that still needs buffers is routed again in whole, since an
incremental route stopped there. The global route stage repairs slew 40% under the limit, so that the pins
that read up to 224 ps there are repaired before routing. The swap and hold stages repair setup and hold
without new wires. The slice keeps its full reroute.

``top-base-make-5`` is the base top built by make from the global route stage on, from the tree stage of
``top-base-make-4``, at 8 threads:

============================== ============================ ============================
Stage                          ``top-base-make-4``          ``top-base-make-5``
============================== ============================ ============================
Global route repair            264 buffers, 195 nets        1,001 buffers, 688 nets
Global route (overflow 0)      -15.2 / +10.0 ps             -18.7 / +8.4 ps
Detailed route (0 markers)     -23.3 / -0.8 ps, 9 slew pins -6.8 / +0.2 ps, 0 slew pins
ECO                            -35.5 / -8.3 ps, rerouted    left as routed
Mending stage                  -35.8 / -8.5 ps, rerouted    nothing to mend
Flavour swaps                  +12.7 / -0.0 ps              +24.6 / +5.1 ps
Hold stage                     +12.7 / +0.3 ps              nothing to repair
============================== ============================ ============================

Figures are setup at SS and hold at FF at the flow's own extraction. The swaps took 153 cells to SL for setup
and 31 launching registers to a slower flavour for hold. The ECO left two leaf buffers of
``u_dealer.data_clk`` on their branch, whose input slew reads 62.6 ps at SS against the ECO's own bar of
62.0 ps. Wall time from global route to the final database was 1 h 24 min (global route 10 min, detailed
route 69 min, the three ECO stages 4 min), against 4 h 5 min for ``top-base-make-4`` (detailed route 84 min,
ECO 112 min, mending 39 min).

``top-b-make-4`` is revision B's top built the same way from the tree stage of ``top-b-make-3``, at 6
threads. Its first route read setup +10.9 ps and hold -0.9 ps with 0 slew pins and 0 markers, and the swaps
took 19 launching registers to a slower flavour (setup +10.9 ps, hold +5.4 ps).

Sign-off and own checks
-----------------------

Both whole sign-off runs at commit d72fc1c (``-j 8`` and ``-j 6``, ``--record``)::

    SIGNOFF PASS vdec_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vdec_top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== ====================== ====================== ======================
Figure                         ``top-base-make-4``    ``top-base-make-5``    ``top-b-make-4``
============================== ====================== ====================== ======================
Setup at SS                    +15.2 ps               +24.6 ps               +10.9 ps
Hold at FF                     +0.3 ps                +5.2 ps                +5.4 ps
Slew at SS, worst pin          317.7 ps               317.6 ps               302.5 ps
Clock-pin slew at TT           47.4 ps                46.8 ps                48.0 ps
Port-register skew at SS       41.0 ps                41.4 ps                27.7 ps
Static drop VDD / VSS          1.73% / 1.73%          1.73% / 1.73%          1.83% / 1.82%
Power (workload, TT)           365.2 mW               365.2 mW               365.0 mW
Flat setup SS / hold FF        +15.2 / +0.3 ps        +24.6 / +4.3 ps        +10.9 / +4.6 ps
Top tree skew SS/TT/FF (own)   59.5/57.5/57.8 ps      62.2/59.0/57.5 ps      46.4/42.1/46.1 ps
Worst tree pin at TT (own)     51.5 ps                56.4 ps                50.4 ps
SLVT share (own)               0.9%                   0.9%                   0.7%
============================== ====================== ====================== ======================

The ``top-base-make-4`` column is that run after its hold stage (``runs/top-base-make4-hold.rst``). On both
new tops the project's own checks pass: the clock check at every corner, the port check, the cell mix, scan
shift through all 5 chains, the floorplan and scan check (29 items), flat timing, and the views check (5
items). ``make STAGE=final compare-pins`` on the two new final layouts passes (852 pins kept, 65 east pins in
order). The worst tree pin of the base top is the input of a ``u_dealer.data_clk`` leaf buffer that the ECO
left on its branch, 56.4 ps at TT against the check's 60 ps.

Top rebuilt by make on the signed-off slice
===========================================

``top-base-make-3`` is the first top built by make on the slice of ``slice-base-make-8``, with every change
made after ``top-base-eco-3``: the first clock buffer of each path within 12 um of its tap, slew repaired 30%
under the limit at global route and 35% in the ECO, the flavour swaps after the ECO's reroute, and the ECO's
new mending stage (commit 8adc968, 8 threads).

============================== =================== =================== ===================
Stage                          Setup at SS         Hold at FF          Other
============================== =================== =================== ===================
Placed                         +20.9 ps            --                  --
Clock tree                     +7.4 ps             +5.6 ps             --
Global route                   -8.8 ps             +10.1 ps            overflow 0
Detailed route (extracted)     -20.7 ps            -6.9 ps             0 markers, 18 slew pins
ECO after its reroute          -55.1 ps            -3.4 ps             0 markers, 5 slew pins
Mending stage                  -53.3 ps            -3.5 ps             0 markers, 0 slew pins
Flavour swaps                  +14.9 ps            +1.5 ps             204 cells to SL
============================== =================== =================== ===================

These are the flow's own figures on its extraction, read back as sign-off reads it. No sign-off run has
judged this top yet.

Detailed route took 89 minutes and the ECO's whole reroute about 80, with revision B's top routing beside
them at 6 threads.

Setup after the reroute
-----------------------

The ECO repaired setup to +6.2 ps on estimated wires, added 81 hold buffers and routed every net again, after
which setup read -55.1 ps (TNS -1,759.8 ps). The worst paths run from the read response port into the read
data register:

::

    Startpoint: m_axi_rresp[1] (input port clocked by core_clk)
    Endpoint: bus_data[3]$_SDFF_PN0_
                    682.9 ^ u_merge.gen_skid[2].word[195]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          640.0    1322.9 ^ input external delay
          137.0    1659.5 v _41232_/Y (AO32x1_ASAP7_75t_L)
           32.8    1692.3 v hold14858/Y (BUFx2_ASAP7_75t_R)
           28.9    1721.2 v hold11333/Y (BUFx2_ASAP7_75t_R)
           28.9    1750.1 v hold14859/Y (BUFx2_ASAP7_75t_R)
                   1746.6 ^ bus_data[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                    -55.1   slack (VIOLATED)

The input budget counts from a reference register's clock, read late with the 5% derate (682.9 ps at SS),
while the read data register's clock is read early (570.6 ps), so the path loses 112 ps against its 640 ps
budget. Without the derate the gap is about 50 ps: ``make check-clock-tree`` on the rerouted database (run in
a scratch folder) reads the top's flops from 599.9 to 652.2 ps at SS, mean 629.1 ps, skew 52.4 ps. The rest
is the derate on a tree of over 600 ps. The launch is a port, so the trunk that both clocks share earns no
reconvergence credit (the report reads 0.0 ps).
The mending stage buffered the three nets of the last five slew pins and routed their six nets again to
no marker, in 41 minutes at the top. The swap stage then sped 204 cells on the failing paths to the SL
flavour and slowed 4 registers to repair hold, which left setup at +14.9 ps and hold at +1.5 ps. The margin
on the read data port is thin: shorter insertion at the top, or a reference and port registers on one
branch, would give time back. Neither change was made in this session.

Sign-off, in part
-----------------

The finished top was judged by sign-off for the checks that its earlier misses and pending rows named, with
``--only slack,electrical,clocks,routing,macros`` and ``--only levels,placement``. Each passed; they are
listed as failed only because the pending rows of ``top-base-eco-3`` were still in place, which were then
removed:

::

    FAIL  slack        33 of 34 items passed, 141 s
            fail pending/*: nothing fails under the pending row vdec_top:slack: remove the row
    setup/func/SS pass 0.019686 ns (at least 0), m_axi_rresp[1] to bus_data[3]$_SDFF_PN0_/D
    slew/func/SS pass 0 pins over; worst place8481/A 0.312 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed, 343 s
    figures: wire_length_um=8.5117e+05 period_ns=1.176 setup_slack_ns=0.019686 hold_slack_ns=0.00402

The whole run (DRC, LVS, equivalence, power and the drop with the slices counted, the bench on the netlist)
has not been run on this top, so it is not signed off.

Own checks on the same layout: cell mix passes (SLVT 0.9%, utilization 78.8% of the core), port slack
passes at both corners (read data +19.7 ps setup at SS and +4.0 ps hold at FF, the tightest). The clock tree
check fails: slice 1's clock pin arrives +59.9 ps from the flops' mean at SS against 58.8 ps, and two tree
pins read 112.9 ps (``ring_clk``'s root) and 71.3 ps (the first buffer after the ``ring_clk`` pin) at TT
against 60 ps.
Insertion is 600.6 to 652.3 ps at SS (mean 629.2 ps), skew 51.7, 50.8 and 50.3 ps at SS, TT and FF.

``make check-flat-timing`` passes, with each slice as the netlist and parasitics of ``slice-base-make-8``:

::

    mode   corner   flat setup    top setup    flat hold     top hold
    func   slow            7.1         20.0          9.0          9.0
    func   fast          174.3        186.7          4.3          4.8
    shift  slow          803.9        803.9         22.4         22.4
    shift  fast          899.2        899.2          4.8          4.8
    flat_timing: PASS

Flat setup reads 12.9 ps worse than the top with the slices as abstracts.

Whole sign-off
--------------

``signoff run signoff/vdec_top.toml -D rev=base -j 4 --record`` at commit a9f7eb3 on the same final layout,
beside two layout runs. It took about 64 minutes, and the DRC deck finished last at 3,801 s:

::

    PASS  drc          3 of 3 items passed, 3801 s
    PASS  ir           2 of 2 items passed, 1112 s
    drop/VDD pass 1.7303 % (at most 2), 12.1 mV at gen_slice[4].u_slice (62.868, 210.79)
    drop/VSS pass 1.7287 % (at most 2), 12.1 mV at gen_slice[0].u_slice (62.676, 93.59)
    total pass 365.1 mW on the run +test=workload +ring_period_ns=10, mode func, corner TT
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vdec_top:record: remove the row
    SIGNOFF FAIL vdec_top-base (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the layout passed. The one failure is the pending row ``vdec_top:record``, which this run's
``--record`` made stale: its figures are now in ``runs/signoff.csv``. The row was removed afterwards, and the
run was not repeated, so this top has no SIGNOFF PASS line of its own.

``make check-scan-shift`` passes on it: 6,111 cycles, chains of 6,094, 6,095, 6,094, 6,095 and 164 flops, no
mismatch (27 minutes).

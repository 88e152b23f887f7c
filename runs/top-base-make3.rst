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
============================== =================== =================== ===================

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

The port budget counts from the register nearest the mean clock arrival (682.9 ps at SS), while the read data
register behind the dealer's data clock gate is clocked at 570.6 ps, 112 ps early. That register's clock comes
off the west tap through two pads and the gate, while the merge's gated registers wait behind ten pads. The
trial of the top to global route had read the same register 138 ps before the mean (``top-trial-groute-1``).
The fix belongs in the top's clock balance (``flow/top_clock.tcl``), which pads each group up to the latest on
placement estimates: the read data register's group has to reach the mean of the routed tree. That change was
not made in this session.

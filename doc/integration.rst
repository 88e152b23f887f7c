Argonaut-VDEC integration notes
===============================

Argonaut-VDEC decodes compressed vertex streams for one geometry front end of the GPU. It takes stream
descriptors, fetches block headers and bit-packed bodies over a 256-bit AXI4 read port, decodes the blocks in
eight identical slices and gives their FP32 components in block order on a 256-bit attribute port. A register
ring node gives software access to its tables and status. You place it as one hard block, ``vdec_top``, built in
ASAP7 for 850 MHz, which holds the eight ``vdec_slice`` instances and their 56 RAMs. The ports and what is seen
at them are given in the interface document, and the derivation of the outline in the plan, "Floorplan".

Outline and pins
----------------

The block is a rectangle with its origin at the lower-left corner. It comes in two revisions of the same height.
In revision B the east neighbour takes a strip of 5% of the base width along the east edge, and the slices
narrow to fit.

========================= ======================== ==================================
Item                      Base                     Revision B
========================= ======================== ==================================
Die (um)                  503.104 x 269.38         477.949 x 269.38 (0.95 of the width)
Slice die (um)            115.776 x 107.19         109.458 x 107.19
Signal routing            M1 to M7                 M1 to M7
Supply pins               M9                       M9
========================= ======================== ==================================

The abstract LEF blocks M1 to M9 over the whole block, so nothing of the chip can be routed
across it.

::

    +------------ north: core_clk, ring_clk, resets, test_mode, scan_*, status_* ------------+
    | slice 4       slice 5       slice 6       slice 7                                       |
    | slice 0       slice 1       slice 2       slice 3                                       |
    | ring node     strip: fetch, dealer, descriptor queue, merge, attribute register          |
    +------------ south: desc_*, m_axi_ar*, m_axi_r*, attr_* in the hub's pin order ---------+
    west: ring_in_*                                                            east: ring_out_*

Every south, north and west pin has the same position in both revisions. The east pins have the same order and
the same height on the new east edge. ``make compare-pins`` compares the pins of revision B with those of the
base revision. Positions below are nominal and in um from the origin. Each pin is snapped to the nearest track
of its layer and is 0.6 um deep.

====== ============================================= ========= ==========================================
Edge   Pins, in order                                Layers    Position (um)
====== ============================================= ========= ==========================================
South  the 704 pins of the table below               M5, M7    x = 6.0 to 472.104
North  ``ring_clk``, ``ring_rst_n``, ``scan_in[4]``, M5, M7    x = 20.0 to 24.0
       ``scan_out[4]``
North  ``core_rst_n``, ``test_mode``, ``scan_en``,   M5, M7    x = 239.552 to 249.552
       ``scan_in[0]`` to ``scan_in[3]``
North  ``core_clk``                                  M7        x = 251.552
North  ``scan_out[0]`` to ``scan_out[3]``,           M5, M7    x = 253.552 to 263.552
       ``status_busy``, ``status_error``
West   ``ring_in_valid``, ``ring_in_data[0]`` to     M4, M6    y = 3.0 to 22.0
       ``ring_in_data[63]``
East   ``ring_out_valid``, ``ring_out_data[0]`` to   M4, M6    y = 3.0 to 22.0, at x = 503.104 (base) or
       ``ring_out_data[63]``                                   477.949 (revision B)
====== ============================================= ========= ==========================================

Pins of a group stand evenly over its span and take its layers in turn, starting with the first. No north or
south pin lies within 30 um of the base revision's east edge.

South pin order
~~~~~~~~~~~~~~~

The geometry hub abuts the south edge, so the south pin order is fixed and the same in both revisions. The 704
pins stand 0.663 um apart from west to east, in the order below, with the bits of a bus from bit 0 upwards.
Counting from 0 at the west end, pin i is on M5 when i is even and on M7 when i is odd.

===== ================================================================ ===== =====================
Group Ports, west to east                                              Pins  Span (um)
===== ================================================================ ===== =====================
1     ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``             130   6.000 to 91.530
2     ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arready``, 42    92.193 to 119.377
      ``m_axi_arvalid``
3     ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rresp[1:0]``,        261   120.040 to 292.425
      ``m_axi_rlast``, ``m_axi_rdata[255:0]``
4     ``attr_valid``, ``attr_ready``, ``attr_keep[7:0]``,              271   293.088 to 472.104
      ``attr_last``, ``attr_stream[3:0]``, ``attr_data[255:0]``
===== ================================================================ ===== =====================

Clocks
------

``core_clk`` and ``ring_clk`` are asynchronous to each other. The ring node is the only crossing, and its
handshake is constrained inside the block, so you need not relate the two clocks.

========== =========== ============ ============================================================
Clock      Functional  Scan shift   Use
========== =========== ============ ============================================================
core_clk   850 MHz     100 MHz      Everything but the ring side of the ring node. SDC period 1176 ps.
ring_clk   100 MHz     100 MHz      Ring side of the ring node and the ``ring_clk`` scan chain
========== =========== ============ ============================================================

The constraints add 35 ps of setup and 8 ps of hold uncertainty to both clocks, and 5% early and late derates on
cells and nets. The insertion delay is the mean latency from the clock pin to the clock pins of the registers,
with each slice counted through its tree. Your clock tree must reach the block's clock pin earlier than your
own registers by this delay, because the port budgets below count from the block's registers.

========== ======================== ======================== ========================
Clock      SS                       TT                       FF
========== ======================== ======================== ========================
core_clk   |core_insertion_SS|      |core_insertion_TT|      |core_insertion_FF|
ring_clk   |ring_insertion_SS|      |ring_insertion_TT|      |ring_insertion_FF|
========== ======================== ======================== ========================

These figures are from the final database of run |figure_run| of the base revision, read by
``make check-clock-tree``. Each is the mean over the top's own registers of that clock. Each slice's
registers lie within 58.8 ps of it once the slice's own insertion delay is added to the arrival at its clock pin.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous to their clocks. Each enters a two-flop
synchronizer in its own domain with asynchronous assertion and synchronous release, followed by a registered
distribution stage. Every other flop has a synchronous reset, so both clocks must run for the whole of each
reset. ``ring_clk`` may stop outside the resets. Decoding goes on, and a ring access in flight completes once
the clock runs again. Hold each reset low for at least its minimum length, which covers the synchronizers, the
pipelines and the ring node's handshake (the plan, "Clocks and resets"):

=========== ============================================================== =====================
Reset       Minimum low time                                               At nominal clocks
=========== ============================================================== =====================
core_rst_n  16 ``core_clk`` cycles and 4 ``ring_clk`` cycles, whichever    40 ns
            is longer
ring_rst_n  4 ``ring_clk`` cycles and 48 ``core_clk`` cycles, whichever    56.5 ns
            is longer
=========== ============================================================== =====================

The two resets can be applied alone or together, in any order. ``core_rst_n`` is also the AXI port's reset, so
the AXI subordinate at the hub must be reset by the same signal, to avoid read data of the old traffic returning
after the release. No port accepts a transfer while the logic behind it is in reset, and a ring access to the
core domain in reset is answered with status 1 and is not performed. The state of the ports during each reset is
given in the plan, "Core reset alone" and "Ring reset alone".

The constraints bound each reset pin to the first stage of its synchronizer at 1000 ps and leave hold out, which
the synchronizer covers. In scan shift both resets are held high, as described below.

Scan and test
-------------

Every functional flop is a scan flop, and the block has five chains that never mix clock domains. Each
``core_clk`` chain enters at its ``scan_in`` pin, runs through the same chain of slices 0 to 7 in turn and then
through the top's ``core_clk`` flops to its ``scan_out`` pin. Chain 4 holds the top's ``ring_clk`` flops. The
reset synchronizers' asynchronous flops are on no chain.

===== ========= ================ ================= ======================================= =====================
Chain Clock     In               Out               Path                                    Flops
===== ========= ================ ================= ======================================= =====================
0     core_clk  ``scan_in[0]``   ``scan_out[0]``   chain 0 of slices 0 to 7, then the top  |chain0_length|
1     core_clk  ``scan_in[1]``   ``scan_out[1]``   chain 1 of slices 0 to 7, then the top  |chain1_length|
2     core_clk  ``scan_in[2]``   ``scan_out[2]``   chain 2 of slices 0 to 7, then the top  |chain2_length|
3     core_clk  ``scan_in[3]``   ``scan_out[3]``   chain 3 of slices 0 to 7, then the top  |chain3_length|
4     ring_clk  ``scan_in[4]``   ``scan_out[4]``   top's ``ring_clk`` flops                |chain4_length|
===== ========= ================ ================= ======================================= =====================

The chain lengths are from run |figure_run|. The scan flops have only an inverted output, so each flop inverts
the shifted bit, and a chain with an odd number of flops gives its input back inverted.

Shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` high. ``scan_en`` opens the clock gates,
and ``test_mode`` bypasses the reset synchronizers, so the reset pins drive the resets directly. Both reset pins
must therefore stay high for the whole of shift, because a reset pin that moved would clear the flops
mid-shift. Apply a reset in test with ``scan_en`` low, for the minimum length given above. The shift
constraints hold both reset pins at 1, and both modes hold ``scan_en`` and ``test_mode`` constant, so no change
of either is timed.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's registers. An
input's budget runs from that clock edge to the pin, and an output's from the pin to the next clock edge at the
capturing register, its setup included. The minimum delays are 0. The setup slack is at SS and the hold slack at
FF, in the functional mode.

============================ ============================================= =========== ======================== =======================
Interface                    Ports                                         Budget      Setup slack              Hold slack
============================ ============================================= =========== ======================== =======================
AXI4 read data               ``m_axi_rvalid``, ``m_axi_rdata``,            640 ps      |slack_read_data_setup|  |slack_read_data_hold|
                             ``m_axi_rresp``, ``m_axi_rlast`` in,
                             ``m_axi_rready`` out
AXI4 read address            ``m_axi_arvalid``, ``m_axi_araddr``,          590 ps      |slack_address_setup|    |slack_address_hold|
                             ``m_axi_arlen`` out, ``m_axi_arready`` in
Descriptor                   ``desc_valid``, ``desc_data`` in,             470 ps      |slack_descriptor_setup| |slack_descriptor_hold|
                             ``desc_ready`` out
Attribute                    ``attr_valid``, ``attr_data``, ``attr_keep``, 530 ps      |slack_attribute_setup|  |slack_attribute_hold|
                             ``attr_last``, ``attr_stream`` out,
                             ``attr_ready`` in
Register ring (``ring_clk``) ``ring_in_*`` in, ``ring_out_*`` out          4.0 ns      |slack_ring_setup|       |slack_ring_hold|
Scan and status              ``scan_in[3:0]`` in,                          300 ps in   |slack_status_setup|     |slack_status_hold|
                             ``scan_out[3:0]``, ``status_*`` out           588 ps out
Ring scan (``ring_clk``)     ``scan_in[4]``, ``scan_out[4]``               5.0 ns      |slack_ring_scan_setup|  |slack_ring_scan_hold|
============================ ============================================= =========== ======================== =======================

The first five budgets are the specification's. It leaves the scan and status ports open. The ``core_clk``
chain inputs get 300 ps, because the chains enter slice 0 from the north pins, about 400 um away, and
``scan_en`` holds those inputs unselected in this mode. The other scan and status ports get half a period of
their clock. In shift each port has 3.0 ns on its clock. The slack figures are from the final database
of run |figure_run|, read by ``make check-port-slack``, whose timer takes each slice from its Liberty view.

The constraints are ``constraints/vdec_top.sdc``, arranged by interface. They take the reference of each budget
from ``at_mean_arrival``, a procedure of the sign-off command's SDC library (``signoff help timing``). Before
the clock tree it gives the clock alone. On a built tree it adds, at each corner, a reference pin at the
register whose arrival is nearest the clock's mean, so the budgets move with the tree rather than with the
clock pin. The SDC also drives each input from a ``BUFx4_ASAP7_75t_R`` and loads each output with 4 fF, and
``ring_out_*`` with 10 fF. Your drivers and loads must be within these.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on the M9 straps of its mesh. The straps run north to south,
1.6 um wide at a pitch of 21.6 um, with 0.8 um between the ``VDD`` and ``VSS`` strap of a pair. Connect your grid
to all of them. Under them an M8 mesh at a pitch of 10.8 um drops onto the M5 straps of the strip and of
the slices. The slice's supply pins are its M5 straps, 0.12 um wide at a pitch of 2.976 um, which stop at
its core edge.

Each level is analysed with its supply pins at the nominal supply, so the block assumes no drop at its
boundary, and the drop in your grid up to the M9 pins comes on top of the figures below. The limit of 3% a rail
is shared out as 2% to the top and 1% to the slice, since their drops add. Drop and power are taken at TT with
the activity of the workload run, ``ring_clk`` at 100 MHz and 1.5 mW for each RAM.

================================== ======== ===================== =====================
Figure                             Limit    VDD                   VSS
================================== ======== ===================== =====================
Static drop, top from its M9 pins  2%       |drop_top_VDD|        |drop_top_VSS|
Static drop, slice from its M5     1%       |drop_slice_VDD|      |drop_slice_VSS|
pins
================================== ======== ===================== =====================

The block draws |power_TT| at TT in the workload run. These figures are from run |figure_run|.

Hand-off views
--------------

Each level and revision builds its views with one command, and a second reads each view back and fails on a
missing or unreadable one:

.. code-block:: sh

    make LEVEL=vdec_top REV=base views
    make LEVEL=vdec_top REV=base check-views

``LEVEL`` is ``vdec_slice`` or ``vdec_top``, and ``REV`` is ``base`` or ``b``. The views depend on the level's
final layout, so make builds the level first where it is out of date. The files are written to
``build/LEVEL/REV/views/``, with these names for the top:

========================= ==========================================================================
File                      Contents
========================= ==========================================================================
``vdec_top.gds``          Layout
``vdec_top.lef``          Abstract: outline, pins and obstructions
``vdec_top_slow.lib``     Timing model at SS, functional mode
``vdec_top_typical.lib``  Timing model at TT, functional mode
``vdec_top_fast.lib``     Timing model at FF, functional mode
``vdec_top.v``            Netlist with the scan chains
``vdec_top.spef``         Parasitics, one file for each extraction corner
``vdec_top.func.sdc``     Constraints of the functional mode
``vdec_top.shift.sdc``    Constraints of scan shift
========================= ==========================================================================

The slice's views have the same names with ``vdec_slice``. The kit has one set of extraction rules, so one SPEF
serves all timing corners. The SDC files are written by the timer after it has read the constraints, so the
budgets' reference pins are resolved in them.

Estimates
---------

The RAMs are the kit's ``fakeram7`` and ``fakeregfile`` macros, whose Liberty views are generic models at the
typical corner only. Timing applies them at SS and FF with a 10% derate, and power takes 1.5 mW for each RAM, so
every figure that rests on them is an estimate. That covers the slice's timing models, the slack of paths
through a RAM, the drop and the power. The top is timed with each slice as its abstract (LEF and Liberty of the
routed slice), so the top's timing models, its insertion delay and its figures for paths into and out of the
slices are estimates as well. ``make check-flat-timing`` times the top again with each slice as its netlist and
parasitics. The port slack rests on neither, since the port paths stay in the top's own logic.

.. |figure_run| replace:: release-1.7
.. |core_insertion_SS| replace:: 648.8 ps
.. |core_insertion_TT| replace:: 491.5 ps
.. |core_insertion_FF| replace:: 402.9 ps
.. |ring_insertion_SS| replace:: 425.5 ps
.. |ring_insertion_TT| replace:: 326.1 ps
.. |ring_insertion_FF| replace:: 271.7 ps
.. |chain0_length| replace:: 6,097
.. |chain1_length| replace:: 6,098
.. |chain2_length| replace:: 6,097
.. |chain3_length| replace:: 6,098
.. |chain4_length| replace:: 164
.. |slack_read_data_setup| replace:: +10.9 ps
.. |slack_read_data_hold| replace:: +19.5 ps
.. |slack_address_setup| replace:: +46.1 ps
.. |slack_address_hold| replace:: +18.7 ps
.. |slack_descriptor_setup| replace:: +229.8 ps
.. |slack_descriptor_hold| replace:: +15.2 ps
.. |slack_attribute_setup| replace:: +61.4 ps
.. |slack_attribute_hold| replace:: +6.5 ps
.. |slack_ring_setup| replace:: +5,150.5 ps
.. |slack_ring_hold| replace:: +15.0 ps
.. |slack_status_setup| replace:: +216.4 ps
.. |slack_status_hold| replace:: +63.0 ps
.. |slack_ring_scan_setup| replace:: +4,520.8 ps
.. |slack_ring_scan_hold| replace:: +174.3 ps
.. |drop_top_VDD| replace:: 1.72%
.. |drop_top_VSS| replace:: 1.72%
.. |drop_slice_VDD| replace:: 0.45%
.. |drop_slice_VSS| replace:: 0.38%
.. |power_TT| replace:: 362.9 mW

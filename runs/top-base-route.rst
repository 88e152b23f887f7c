Top route, base revision
========================

Run ``top-base-route-1`` routes the top that make rebuilt at commit a31bbf5 on the views of the slice of
``slice-base-make-2``, with the settings of ``top-base-groute-14``: placed WNS +101.2 ps
(``top-base-place-6``), clock tree setup +10.6 ps and hold +8.2 ps (``top-base-cts-12``), global route with
no overflow, setup +4.6 ps and hold -1.6 ps after repair (``top-base-groute-15``). Detailed routing on 8 threads
took 1 hour 20 minutes and 19 GB and ended clean:

=========== ============ ===========================
Iteration   Markers      Time
=========== ============ ===========================
0           26,951       18 min 53 s
1           5,915        20 min 30 s
2           4,616        11 min 30 s
3           362          6 min 44 s
4           85           2 min 26 s
5 to 7      17, 10, 10   14 min
8           0            6 min 35 s
=========== ============ ===========================

::

    detail_route: 0 DRC markers
    check: no antenna violations
    Total wire length = 852432 um.
    Total number of vias = 500332.

Most markers of the first passes were end-of-line keep-outs and spacing on M2 to M4 in the strip, where the
top's cells, its 4,900 hold buffers and the repair buffers of the long buses stand.

Routed timing
-------------

The ECO stage extracts the routed top and reads it at SS and FF:

::

    eco_start: setup WNS -2.7 ps, TNS -2.7 ps
    eco_start: hold WNS -11.0 ps, TNS -203.7 ps
    eco: 181 pins over their slew limit, 4 inputs unbuffered, 21 tree buffers over 62.0 ps

The tree buffers over the ECO's limit of 62 ps at SS are the first repeaters of the clock gates' feeds and
of one strip bin (up to 78.7 ps), five leaf buffers of the dealer's gated clock (up to 73.9 ps) and two of
``ring_clk``. The four unbuffered inputs are ``attr_ready``, ``m_axi_rresp[1]``, ``m_axi_rvalid`` and
``ring_in_data[59]``, whose port buffers were taken out by timing repair.

These would be mended by the slice's kind of ECO, which routes the whole level again afterwards, but the
top's route takes 80 minutes. An incremental route of only the changed nets was tried on the slice's routed
database (``slice-eco-incr-1``, with a copy of the ECO script that is not kept): with the extraction
in the same session the router counted 296,694 markers 30% into its first pass, because extraction drops the
patches of the wires that stay; with the extraction in a session of its own it counted 203 at 40%, and then
stopped:

::

    [ERROR DRT-1231] Pin dequant.fma.carry_1\[9\]$_DFFE_PP_/SE does not have access point

So the top's ECO now leaves its wires as they are (``eco_reroute 0``) and mends hold by flavour swaps only.

Top sign-off, base revision
===========================

The routed top of ``top-base-route-1`` (final view ``top-base-final-1``, commit 309f73d), with the slices of
``slice-base-make-2``, was given a whole ``signoff run`` with ``--record`` on 8 cores. It took 33 minutes,
most of it in ``drc`` (297 windows). The first run gave:

::

    SIGNOFF FAIL vdec_top-base (not signed off): 21 passed; failed: equiv, rtl, structure, crossings, power,
    ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=============== ======================================================================================
Check           Result of the first run
=============== ======================================================================================
slack           setup -2.7 ps at SS (``u_fetch.track_read_ptr[0]`` to ``m_axi_rready``); hold -4.3 ps at
                TT and -21.4 ps at FF, 430 endpoints, worst ``m_axi_rdata[229]`` into ``bus_data[229]``;
                removal -25.3 ps at SS in shift mode, ``core_rst_n`` to the core reset synchronizer
electrical      178 pins over 320 ps at SS (86 at TT, 88 at FF), worst ``_49326_/A`` at 1132 ps on the net
                of the one tie-low cell; ``attr_ready`` and ``m_axi_rvalid`` meet logic with no buffer
structure       10 constant outputs and 52 unread inputs unlisted; 4 undriven buffer inputs
equiv, rtl      ``gen_slice[0].u_slice/scan_in[0]`` to ``[3]`` differ; in ``rtl`` also 3 registers undecided
crossings       ``core_up`` and ``ring_up`` listed under their names inside the ring node
power           the workload ran ``ring_clk`` at 3 ns against its 10 ns sign-off period
ir              not run, since the power was not known
clocks          PASS, 16 of 16 (tree-pin slew within 60 ps at TT)
drc, lvs        PASS; routing PASS with 852,433 um of wire
levels          PASS: the slice's own run says SIGNOFF PASS on the same GDS and RTL
=============== ======================================================================================

Three of these were the configuration's or the bench's, and were mended and checked with ``--only``:
``crossings`` passes with the netlist's names for the reset-state crossings, ``structure`` keeps only the
undriven buffer inputs once the aligned address bits, the short burst lengths, the reserved descriptor fields
and the low RRESP bit are listed with their reasons, and ``power`` passes with the workload run at a 10 ns ring
clock (``+ring_period_ns=10``). The power is 363.4 mW, of which 353.2 mW are the eight slices' own runs.

Causes of what stays open
-------------------------

* The flow repairs hold in sessions that load the slow and the fast corner together. The same layout read
  hold -4.1 ps at FF in the flow's final timing, -22.0 ps in a session with the fast corner alone (flat timing
  script, top view) and -21.4 ps in sign-off. The repair therefore stopped short at the R register's inputs,
  whose clock arrives about 45 ps after the mean at FF.
* ``hilomap -singleton`` in synthesis leaves one tie-low cell for every constant 0 of the top, and its net
  runs to 22 loads across the die.
* Timing repair took out the port buffers of ``attr_ready`` and ``m_axi_rvalid``; the slice's ECO puts them
  back, but the top's ECO does not route.
* The scan stitch destroys the first buffer on the ``scan_in`` net and leaves the rest of that buffer chain,
  which placement's repair had put on the long wire to slice 0, without a driver.
* The top's flops join the chains ahead of slice 0, so slice 0's ``scan_in`` pins differ from the RTL's.
  ``[[inserted]]`` takes ports only (a try with ``gen_slice*.u_slice/scan_in*`` was refused: "matches no port
  of the final netlist"). Joining the top's flops after slice 7 instead rewires only the top's ``scan_out``
  ports, which ``[[inserted]]`` already lists.

Own checks on the same view
---------------------------

============================= ========================================================================
Check                         Result
============================= ========================================================================
``check-flat-timing``         FAIL: see the table below
``check-scan-shift`` (top)    PASS: chains of 6,089, 6,090, 6,089 and 6,090 flops through all eight
                              slices and the 164-flop ``ring_clk`` chain, 6,106 cycles in 1,299 s
``check-cell-mix`` (top)      PASS: 0.1% SLVT (50 of 34,805 cells), 78.8% of the core with the slices
``xcheck``                    PASS: no control output unknown after reset, 264 cycles
``check-flow`` (placed)       PASS: 29 of 29, channels at most 10.01 um
============================= ========================================================================

=========== ========= ============ ============ ============ ============
Mode        Corner    Flat setup   Top setup    Flat hold    Top hold
=========== ========= ============ ============ ============ ============
func        SS        -2.7         -2.7         +5.7         +16.3
func        FF        +222.0       +219.6       -23.2        -22.0
shift       SS        +813.8       +813.8       -32.9        -23.2
shift       FF        +902.0       +902.0       -4.2         -4.2
=========== ========= ============ ============ ============ ============

Figures are in ps. "Top" is the top with the slice's Liberty view; "flat" reads every slice as its netlist and
parasitics. In shift mode at SS flat hold reads 9.7 ps worse than the top's own view.

Second whole run
----------------

With those three mended, the whole run was repeated on the same view (commit ac5b992, 34 minutes):

::

    SIGNOFF FAIL vdec_top-base (not signed off): 23 passed; failed: ir; open: equiv, rtl, structure, slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  ir           0 of 2 items passed, 570 s
            fail drop/VDD: 2.7994 % (at most 2), 19.6 mV at gen_slice[0].u_slice (68.82, 93.6)
            fail drop/VSS: 3.2801 % (at most 2), 23 mV at gen_slice[0].u_slice (68.628, 93.59)

``ir`` ran for the first time, now that the power is known, and misses the top's share of the drop. The worst
point lies inside slice 0, fed over the 26 M9 pins through M8 and the drops onto the slice's M5 straps. Those
drops have been three cuts tall since ``top-base-groute-10``, which gave M6 back to routing but was not
weighed against the drop; the row went into ``signoff/pending`` after this run started, so the run counts it
as failed rather than open. The other misses are those of the first run, each under its pending row, and
``runs/signoff.csv`` holds this run's figures.

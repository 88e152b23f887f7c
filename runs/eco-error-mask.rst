Error mask ECO on release 1.3's tops
====================================

The ERROR_MASK register (0x0007, "Registers" and "Error status timing" in the interface document) was added
to both routed tops of release 1.3 as an ECO. ``rtl/`` stays release 1.3's. The register block, testbench and
model changes are patches in ``eco/error_mask/``, which ``make eco-sources`` applies to ``build/eco/src``,
and ``make eco-synth`` synthesizes that copy as the reference for equivalence. Runs ``eco-mask-base-1`` and
``eco-mask-b-1`` built each revision's ECO with ``make LEVEL=vdec_top REV=REV eco-finish`` (scripts of commit
5493807, 6 threads) in ``build/vdec_top/REV-eco``, from a copy of release 1.3's final database, and the
sign-off and own checks ran on the result at commit e144a0d and after.

Edit
----

``eco/error_mask.tcl`` finds the register block's nets by the register names of synthesis, adds the decode of
0x0007, the four mask flops and their next-state gates, masks the four inputs of the AND4 that feeds
``status_error``, and adds the mask to the read data and status of the answer. The equivalence check of
sign-off proves the result against the patched RTL's synthesis, and fails on release 1.3's netlist (7 registers
differ, 4 have no partner). The cells were legalized into free sites next to the register block with every
start cell locked::

    eco_mask: mask flops on clknet_leaf_44_clk_strip_bin2_0_out, 5 sinks before, driver 30.1 um away
    eco_mask: mask flops in chain 1 after table_request$_SDFFE_PN0P_, 1.0 um away
    eco_mask: hold 3.0 ps at bus_data\[70\]$_SDFF_PN0_/SI, delay cell added

Revision B's top put the flops on the same leaf (13 sinks before) after ``table_data[71]`` in chain 1, and
padded ``error_mask[0]/SI`` twice (-9.6 ps, then +9.2 ps, on placement estimates). A first version of the
script timed its endpoints as one list of names, which lost the bracket escapes, so only ``status_error`` was
timed and no pad was added. It was mended before these runs.

Route
-----

``flow/eco_route.tcl`` routed only the touched nets (84 and 85, 1,409 and 1,412 um of global route), as proved
in ``runs/top-eco-route.rst``. The detailed route took 39 min on each top, ended with 0 markers, 0 open nets
and 0 antenna violations, and moved no cell. The router also rewired 169 and 184 untouched nets at their pin
connections. The base top's first route attempt was ended by the out-of-memory killer while three other jobs
of about 17 GB ran, and was started again.

Results
-------

===================================== ======================== ========================
Figure                                Base top                 Revision B top
===================================== ======================== ========================
Cells added / removed / resized       40 / 0 / 0               41 / 0 / 0
Cells moved                           0                        0
Nets rerouted (sign-off)              278                      306
Placed cells (own), release to ECO    39,109 to 39,149         39,912 to 39,953
Setup at SS, release to ECO           +15.6 to +14.7 ps        +9.6 to +9.6 ps
Hold at FF, release to ECO            +5.4 to +5.7 ps          +4.7 to +4.6 ps
Static drop VDD / VSS                 1.73% / 1.73%            1.83% / 1.82%
Power (workload, TT)                  364.9 to 364.9 mW        365.2 to 365.2 mW
Flat setup / hold (own)               +16.8 / +5.7 ps          +9.6 / +4.6 ps
Read data port, setup at SS (own)     +14.7 ps                 +16.0 ps
Tree-pin slew at TT (own)             58.3 ps                  49.6 ps
Skew SS/TT/FF (own)                   54.5/46.7/45.2 ps        61.3/37.6/38.2 ps
SLVT share (own)                      1.6%                     0.5%
Chains 0 to 4 (scan shift)            6094/6099/6094/6095/164  6094/6099/6094/6095/164
Edit, route, finish                   3, 40, 2 min             3, 41, 3 min
===================================== ======================== ========================

Release figures are release 1.3's sign-off (``runs/release-1.3.rst``). Chain 1 held 6,095 flops in the
release. The base top's worst tree pin is still ``clkbuf_leaf_1_u_dealer.data_clk/A`` (63.6 ps at SS), whose
leaf the ECO did not touch.

Sign-off
--------

``signoff run signoff/vdec_top_eco.toml -D rev=REV -j 4 --record``::

    SIGNOFF PASS vdec_top_eco-base: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS vdec_top_eco-b: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passed its seven items in both (ports, pins, pin order, outline, placement, clock tree, listed),
with the four mask flops as the only allowed clock tree change, and ``goals`` passed (at most 50 cells added,
0 moved, 400 nets rerouted). A first run of revision B failed ``levels``, because this build had no run of the
slice, and ``goals``, with 306 nets rerouted against a first bound of 300. The slices' recorded runs of
release 1.3 were copied into ``build/signoff`` and the bound set to 400, and both tops were run again. Peaks:
15.4 GB (base) and 14.7 GB (revision B).

Raising the bound relaxed a target after a miss. The bound is 300 again in ``signoff/vdec_top_eco.toml``,
so revision B's top misses ``nets_rerouted`` with 306 (the base top meets it with 278). The ECO touched 84
and 85 nets, and the router's first two passes, which sweep the whole die, rewired 169 and 184 nets that it
never touched at their pin connections. The cause within the router is not settled. The two tops were not
signed off again against the bound of 300.

The own checks passed on both ECO tops: clock tree at every corner, cell mix, port slack, flat timing, scan
shift through all five chains (the mask flops in chain 1), views built and read back (5 passed), and the pin
comparison of the two ECO tops (852 pins kept, 65 east pins in order).

Not run
-------

A ``make signoff`` from a clean checkout that rebuilds release 1.3's levels and then the ECO was not run.
These databases come from release 1.3's final databases built by run ``release-1.3``. The ECO's scripts,
patches and configuration run at commit d0601f4. Release 1.4 carries ERROR_MASK in its RTL, so the ECO is no
longer part of ``make signoff`` or ``make ci``.

Synthesis clock gating
======================

The synthesis step "Gate wide enable registers" in ``flow/synth.tcl`` ran Yosys's ``clockgate`` right after
``synth -run :fine``. At that point every register is still a coarse cell (``$dffe``, ``$sdffe``), and the
pass acts only on fine-grained flops, so it printed ``Converted 0 FFs.`` and the only clock gates in the
netlists of release 1.3 were the ``vdec_clock_gate`` wrappers of the RTL. The wide pipeline registers of
``vdec_fma.v`` loaded through their recirculating muxes on every cycle.

Fix
---

The step now splits the registers into fine cells (``simplemap``) and legalizes them (``dfflegalize``) to
flops whose enable sits above their synchronous reset, with the reset ORed into the enable, before
``clockgate``. The pass itself does not look at a reset that overrides the enable, so without the
legalization a gated register would lose its reset behind a closed gate. ``scan_swap.tcl`` ties each
gate's SE to ``scan_en``, as for the wrappers. The step fails with ``FLOW FAIL: clockgate gated no register``
when the pass converts no flop.

Yosys 0.69 on the RTL of commit 61dc7d4 (``make LEVEL=... synth``):

=============== ============ ================== ===================== ======================
Level           Gated flops  Gates (ICGx1, L)   Enables               Area, um2 (before)
=============== ============ ================== ===================== ======================
``vdec_slice``  294          3                  ``dequant.fma``       5,468.4 (5,574.3)
                                                ``in_valid``,
                                                ``valid_1``,
                                                ``valid_2``
``vdec_top``    85           2                  ``u_ring_node``       3,611.5 (3,643.1)
                                                ``start``,
                                                ``reg_done``
=============== ============ ================== ===================== ======================

The slice's gates hold the multiply-add's first stage (155 flops, among them ``sum_1`` as the adder's
operand, ``carry_1`` and ``exp_1``), its second stage (107 flops, ``magnitude_2``, ``count_2``, ``exp_2``) and
its result (32 flops). The top's gates hold the ring node's request registers (50 flops on ``ring_clk``) and
its answer registers (35 flops on ``core_clk``). The top's area before includes neither the ERROR_MASK
register nor the other mends of 61dc7d4, so only the slice's pair compares the gating alone.

Check on a bad input
--------------------

The check was run once on the old order, a copy of ``flow/synth.tcl`` without the ``simplemap`` and
``dfflegalize`` lines, on the slice's RTL::

    Converted 0 FFs.
    ERROR: TCL interpreter returned an error: FLOW FAIL: clockgate gated no register

Layout
------

Revision B's first slice layout (run ``release-1.4``, first invocation, commit 61dc7d4) failed the own clock
tree check. The tree under the first-stage gate ``_34826_`` had 16 buffers on its first level, and nine of
them read 63 to 68 ps of input slew at SS, over the ECO's bar of 62 ps. The ECO fed each one from a new
buffer on the level above, which is the gate's own output, so the gate's x1 drive carried ten buffers::

    FAIL slew: clkbuf_0__17991_/A 201.7 ps, limit 60.0 ps
    FIGURE clock_slew_typical_ps 201.9 (eco_split_clkbuf_4_0_0__17991_/A)
    FAIL skew: 56.2 ps, limit 30.0 ps

Since commit 9cb0893 the far buffers of a branch under a clock gate share one new buffer, placed halfway
between the gate and their centroid. The run was stopped and started again from that commit in the same
checkout, and revision B's slice then passed the clock tree check.

Scan shift on each chain's own clock
=====================================

The top has four ``core_clk`` chains, which run through the eight slices, and one ``ring_clk`` chain of 164
flops from ``scan_in[4]`` to ``scan_out[4]``. Up to release 1.3 the scan shift testbench
(``tests/signoff/scan_shift.py``) ran both clocks at the same 10 ns period, with ``ring_clk`` rising 2 ns
ahead of ``core_clk``, and shifted every chain on ``core_clk`` edges. Each clock then had exactly one rising
edge in every shift cycle, so a ``ring_clk`` flop whose clock pin was wired to the ``core_clk`` tree shifted
just like its neighbours, and the check passed.

The testbench now takes each chain's clock from its header in the chain file (``chain 4 clock ring_clk``),
and each clock drives its own chains: it sets their ``scan_in`` bits after its own edges, compares their
outputs and checks every flop's place in its own last 16 cycles. ``core_clk`` runs at 10 ns with its rising
edges on whole nanoseconds, and ``ring_clk`` at 13 ns with its rising edges on half nanoseconds, so no two
edges meet. A ``ring_clk`` flop on ``core_clk`` sees one or two edges in each ring cycle and passes its input
on in the same cycle, which drops one stage from the chain. A ``core_clk`` flop on ``ring_clk`` misses an edge
in some core cycles and repeats a bit. A chain without a clock in its header, on a clock that is not a port of
the level, or running through a slice chain of another clock, stops the check with a failure. The output
lines and the final ``scan_shift: PASS`` or ``scan_shift: FAIL`` line are as before.

Runs
----

``scan-clocks-1`` ran the check on a copy of release 1.3's base top netlist (``build/vdec_top/base/final.v``)
in which the clock pin of one chain 4 flop, ``u_ring_node.response_data[12]$_SDFFE_PN0P_`` at place 84, was
connected to the ``core_clk`` port in place of ``clknet_4_5__leaf_ring_clk_strip_out``. The copy is not kept.
It failed from place 84 on, and only in chain 4:

::

    FAIL chain 4 place 84 after cycle 164: u_ring_node.response_data[12]$_SDFFE_PN0P_
    FAIL chain 4 place 89 after cycle 164: u_ring_node.response_data[4]$_SDFFE_PN0P_
    FAIL chain 4 place 90 after cycle 164: u_ring_node.response_data[14]$_SDFFE_PN0P_
    ...
    scan_shift: core_clk cycle 6000 of 6111, 721 mismatches
    scan_shift: 6111 cycles of core_clk and 180 cycles of ring_clk shifted, every flop's place checked in the last 16
    scan_shift: FAIL, 721 mismatches

``scan-clocks-2`` ran the same check on release 1.3's final netlists of both levels and revisions, with
``make check-scan-shift``'s command and the output in a folder of its own:

=============== ====================================================================== ========== =========
Netlist         Result                                                                 Cycles     Simulated
=============== ====================================================================== ========== =========
Slice, base     PASS, 4 chains of 603 flops                                            619        8 s
Slice, B        PASS, 4 chains of 603 flops                                            619        16 s
Top, base       PASS, chains of 6,094, 6,095, 6,094 and 6,095 flops, chain 4 164 flops 6,111, 180 2,880 s
Top, B          PASS, chains of 6,094, 6,095, 6,094 and 6,095 flops, chain 4 164 flops 6,111, 180 1,596 s
=============== ====================================================================== ========== =========

"Cycles" gives the ``core_clk`` and ``ring_clk`` cycles shifted. The tops' simulations ran beside a sign-off
run and each other on the same four cores, which is why they took longer than the 1,381 s of release 1.3's
base top check.

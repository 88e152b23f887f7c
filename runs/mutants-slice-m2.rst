Slice reset bench and mutant M-2
================================

The mutant check left one survivor at each level. At the slice it was the lost reset of the header credit
pulse (row M-2 of ``doc/design_review.rst``): a header taken in the cycle before a core reset is still pulsed
on ``credit_header`` in the first cycle of the reset. No top pin shows it, because the fetch's credit counters
are in reset in that cycle too. An output counts in every cycle, so the slice's outputs under reset are now
stated in the "Slice ports" section of the interface document and checked at the slice's own ports by
``tb/slice_reset_tb.sv``. The slice's sign-off runs it as an extra bench (``+slice=2`` and ``+slice=5``), with
a core reset at each of the 45 edges of a two-block sequence. The top testbench's ``resets`` run also cuts its
last phase 0 to 3 cycles after its first header beat, so that the top meets a header credit lost in a reset.
No RTL changed and the draw is the same.

Runs
----

All on the sources of the commit that adds the bench, ``-j 4`` (gate simulation ``-j 2``), while release 1.3
ran on the same machine. Gate simulation used the final netlists of release 1.2's base revision.

=========================================== ================ ====================================================
Run (``--only``)                            Result           Note
=========================================== ================ ====================================================
slice design,bench                          pass             design 14 of 14, bench 15 of 15, 34 s
slice mutants (``mutants-slice-m2``)        pass             30 of 30, control 20 of 20
slice coverage                              pass             lines 438 of 438, branches 195 of 195
slice gatesim (base)                        pass             24 of 24, 789 s
top design,bench                            pass             design 14 of 14, bench 16 of 16, 33 s
top mutants                                 pass             29 of 30, control 20 of 20, survivor 18 is M-1
top coverage                                pass             3 of 3, 91 s
top gatesim (base)                          pass             24 of 24, 318 s
=========================================== ================ ====================================================

The mutant run's notes:

::

    PASS  mutants      2 of 2 items passed, 133 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

Mutant 108 is M-2. Its run (``mutants/runs/108.log``) fails on the new check:

::

    108,control,caught,slice_reset_tb.slice=2,"rtl/vdec_ingress.v:132: dequant.fma.core_rst_n stuck at 1 in
        'if (!core_rst_n) begin', in the logic of ingress.credit_header"
    BENCH FAIL: slice_reset at edge 201: credit_header is high in the cycle after an edge under core reset

What is still open
------------------

* Sign-off counts no extra bench in a ``--release`` run. There the top testbench alone catches 19 of the 20
  control mutants, and M-2 survives.
* The ``bench`` check does not run extra benches, and gate simulation ran only the top testbench (its 24
  items have no run of ``slice_reset_tb``). The slice bench's own pass shows only through the mutant and
  coverage runs.
* M-1 at the top still survives. A probe in the top testbench counted 4,886 sequence comparisons on the ring
  side over all twelve runs with no mismatch, since only a reset shorter than its minimum leaves a stale
  acknowledge (row M-1).
* The slice bench holds the core reset for 16 cycles, the top's minimum. The interface document gives no
  minimum at the slice itself.

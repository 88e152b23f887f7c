Testbench check for the body credit limit
=========================================

A fetch that starts a slice with more body credits than the slice's body ring holds passed every run of the
testbench. The ring in ``vdec_ingress`` holds 60 beats, and the fetch starts each slice with 4 header credits
and 60 body credits (Argonaut-VDEC plan, "Fetch policy"; interface document, "Slice bus"). With 61, the fetch
can send a 61st beat into a full ring, which overwrites the oldest beat that the decoder has not read. No run
held a slice's decoder stalled behind a full output buffer long enough for its ring to fill to the credit
limit, so no run sent the extra beat.

Check
-----

``+test=longfields`` ends with a phase of the held profile (``tb/README.rst``): 64 blocks at L = 8, eight
per slice, with bodies of 27 to 34 beats that start at random beats of a 128-byte line, read with a memory
latency of one cycle and no stalls. The sink is held low until no R beat has come for 100 cycles, then opened
for 4 to 48 cycles, over and over until the phase's reads are done. A hold that ends with reads left has
stopped the fetch at the credit limits, so each such hold fills the rings of the stalled slices, each time
at another point of a body. The attribute checker compares every beat, so an overwritten body beat shows as a
wrong lane value. The run fails if the phase reads all its beats in its first hold, since then no ring
filled.

The first form of the phase held the sink once, over 32 blocks. It failed on the committed RTL with "read
all its beats with the sink held": the slices' output rows, merge rows, window and ring took every beat of
those blocks before the fetch reached a limit. The phase now holds 64 blocks and opens the sink in short
bursts. The phase adds 8,212 core cycles to the longfields run.

Before and after
----------------

The fault was a scratch copy of the RTL with ``body_credit <= 7'd61;`` in place of ``7'd60`` in
``vdec_fetch``, and the committed testbench and cases. Sign-off ran against it through a scratch copy of the
project (run ``bench-body-credit-before``), and on the committed RTL (run ``bench-body-credit``)::

    signoff run signoff/vdec_top.toml --only design,bench -j 4 --out <scratch>/out_m
    signoff run signoff/vdec_top.toml --only lock,design,bench,coverage,mutants --out build/ci/vdec_top.function
    signoff run signoff/vdec_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/vdec_slice.function

With the fault (``FAIL bench 15 of 16 items passed``), every other run passed::

    BENCH FAIL: attribute checker at edge 20167: block 368 beat 0 (phase 17, expected beat 3199): lane 7 is
    cf543d1d, expected cf1632cf

The same fault also failed ``longfields`` with ``+seed=1`` to ``+seed=8``, each at block 365 or 368. Before
the phase was added, all twelve runs passed with the fault.

On the committed RTL the longfields log reads, for the last phase::

    [edge 13028] longfields: phase 17, 1 descriptors, 1847 beats
    [edge 20278] longfields: 33 holds of the sink with reads left, 898 attribute beats still to come
    [edge 21240] longfields: phase 17 done, 1847 beats in 8212 cycles

============================== ============================ ==================================================
Check                          With the fault               Committed RTL
============================== ============================ ==================================================
bench, top                     FAIL, longfields, edge 20167 PASS, 16 of 16
coverage, top                  not run                      PASS, lines 100.0%, branches 99.8%
mutants, top                   not run                      PASS, 29 of 30 and 20 of 20
bench/coverage/mutants, slice  not run                      PASS, 15 of 15; 100.0%, 100.0%; 30/30 and 20/20
RTL simulation figure, top     --                           11.4 s, with the slice's run beside it (9.0 s
                                                            before the phase, alone)
============================== ============================ ==================================================

Weakness
--------

Whether a filled ring shows the fault depends on where each stalled decoder stands in its body when the
fetch meets the limit: an overwritten beat that the decoder has already passed, or one that it discards,
changes no output. The phase relies on many holds (33 in the default seed) at random points to meet a
case where it does. A fault that lets the fetch exceed the limit only in a narrower case may still pass.

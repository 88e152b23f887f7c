Testbench checks of status_busy
===============================

The fetch's busy term held ``sel_valid``, the read selected for the address channel. After a block whose body
is longer than its fields had left the attribute port, each read of its discarded tail was selected in turn,
so ``status_busy`` rose again for one cycle at each of them, against its row in the interface document
("Pins", ``status_busy``): it falls at the edge after the one that takes the last attribute beat in flight,
even while beats of a discarded tail are still being read, and rises at the edge after one that accepts a
descriptor. The testbench checked ``status_busy`` only at the end of each phase and at the second edge after a
descriptor was taken, so no run showed it. The mend (commit ce8bdb7) drops ``sel_valid`` from the term. The
testbench now checks the row at every edge.

Checks
------

* In every run, ``status_busy`` may rise only at the edge after one that takes a descriptor. A rise after a
  descriptor with no blocks alone is timed to its fall and noted in the log.
* A phase can ask for ``status_busy`` to be compared at every edge: low until the phase's first descriptor is
  taken, high from the next edge through the edge at which the checker has taken the phase's last attribute
  beat, and low after that until the phase ends. The flag is bit 22 of the phase record, written by
  ``tests/gen_cases.py``.
* ``+test=longfields`` gains a last phase: one descriptor, L = 1, start 0, one block of one field (class 0,
  width 0) and 34 body beats, each AR taken 12 cycles after ARVALID rises and its data one cycle after the
  address (late profile), and nothing else offered. It and the phase of one field in 20 beats followed by
  eight fields compare ``status_busy`` at every edge. The testbench now holds 20 phases a run (was 16).
* A phase ends only once its reads are all answered, or once no R beat has come for 4000 edges, so that the
  reads of a discarded tail after the last attribute beat count in the phase's read check. Before, the new
  phase ended 64 edges after its attribute beat with 27 of its 35 beats read, and failed that check.

Before and after
----------------

The RTL before the mend was a scratch copy of the tree with ``rtl/vdec_fetch.v`` taken from commit b9f4203 and
the new testbench and cases. Sign-off ran the bench on it and on the tree with the mend::

    signoff run signoff/vdec_top.toml --only lock,design,bench --out <scratch>

Before the mend (``FAIL bench 15 of 16 items passed``)::

    [edge 12568] longfields: status_busy rose with no descriptor taken at the edge before

That edge lies in the mix of discarded tails at five lane counts (phase 15), ahead of the new phase. With the
rise check made a note in a further scratch copy, the per-edge comparison stopped the run in the new phase::

    [edge 12836] longfields: status_busy is 1 after edge 62 from the phase's first descriptor taken, 12 edges after its last attribute beat

After the mend (``PASS bench 16 of 16 items passed``)::

    [edge 12773] longfields: phase 16, 1 descriptors, 1 beats
    [edge 12980] longfields: phase 16 done, 1 beats in 207 cycles

The error_mask run noted 23 rises after a lone descriptor with no blocks, each high for one edge, which the
interface row now states. The first trial of the rise check required a descriptor with blocks and stopped
error_mask at the first of them (edge 21494).

The function checks of ``make ci`` then ran on the tree with the mend and the new bench::

    signoff run signoff/vdec_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/top.function
    signoff run signoff/vdec_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/slice.function

============================ ======================================= =======================================
Check                        Top                                     Slice
============================ ======================================= =======================================
design, bench                PASS 14 of 14, PASS 16 of 16            PASS 14 of 14, PASS 15 of 15
coverage                     lines 100.0%, branches 99.8%            lines 100.0%, branches 100.0%
mutants                      29 of 30, control 20 of 20              30 of 30, control 20 of 20
============================ ======================================= =======================================

The top's survivor is the ring node's sequence bit (row M-1 of the design review), as before. The slice's
control mutants are 19 of 20 by the top testbench alone and 20 of 20 with the slice's own reset bench (row M-2).

Not run and open
----------------

* The rise check accepts a rise after any descriptor taken, and the one-cycle rise after a descriptor with no
  blocks is noted, not checked.
* The per-edge comparison runs in two phases of one run, both on the late profile. Other phases are judged by
  the rise check and the checks at the phase's end only.
* Gate simulation of the new bench was not run here; sign-off's ``gatesim`` runs it on the release's final
  netlists.

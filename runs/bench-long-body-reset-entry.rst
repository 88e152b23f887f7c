Testbench checks for discarded body tails and reset entry
=========================================================

Release 1.3's RTL had two faults that no run of the top testbench showed. A block whose body is longer than
its fields made the decoder return body credits for its tail before the fetch had read those beats, and the
fetch's 6-bit credit count wrapped past 63, so the fetch stopped before the end of the body and the slice
hung. And ``desc_ready`` and ``m_axi_rready`` were registers that the distributed reset cleared only at the
second edge after ``core_rst_n`` fell, so at that edge the descriptor queue and the dealer were already in
reset while both ports still showed ready. The RTL was mended at commit 61dc7d4 (7-bit count, both readies
gated by the block's reset). The testbench now checks both, from the plan ("Body and fields", "Fetch policy",
"Clocks and resets") and the interface document ("Descriptor port", "Slice bus").

Checks
------

* ``+test=longfields`` ends with three phases of bodies longer than their fields. At L = 1, one field in 20
  beats and then eight fields, each AR taken 12 cycles after ARVALID rises and the data one cycle after the
  address (late profile). At L = 8, one field in 34 beats on slice 0 beside full 34-beat bodies on the other
  seven slices, then eight fields on slice 0, every AR taken at once (prompt profile). Last, 19 blocks at
  five lane counts with 1 to 33 beats to discard or lengths of 35 to 63, with random bits in the tails. A hang
  fails the phase after 4,000 quiet cycles ("expected beats of phase N never came").
* Every phase that runs to its end must read as many beats as its headers and bodies hold, lengths as
  corrected. The count is in the phase record, so it applies to every run.
* In every core reset but the one from time zero, ``desc_ready`` and ``m_axi_rready`` must be low from the
  second edge after ``core_rst_n`` falls. The synchronizer asserts at once and the distribution register passes
  the reset at the first edge, so the queue and the dealer are in reset at the second.
* ``+test=resets`` ends with a phase restarted by six core resets that fall 1/24 to 23/24 of a cycle after an
  edge (seed 1 and seed 2 take points half a step apart), each while a descriptor is offered with
  ``desc_ready`` high and at least four R beats are due. The memory model keeps serving for two edges after
  each fall, so a descriptor and an R beat are offered at the second edge. The run fails unless both are
  offered there in all six rounds.

The long-body phases add 2,773 core cycles to the longfields run and the reset-entry phase about 2,100 to each
resets run. Sign-off's RTL simulation figure stayed near 6.4 s for all twelve runs (6.53 s before).

Before and after
----------------

The RTL before the mends was a scratch copy of ``rtl/`` with only the three mends reverted (6-bit
``body_credit`` starting at 60, ``desc_ready = ready_q`` with ``push = desc_valid & ready_q``, and
``m_axi_rready`` a plain register). Sign-off ran the committed bench against it through a scratch copy of the
design file and configuration, both outside ``signoff/`` (runs ``bench-faults-before`` and
``bench-faults-after`` of the run table)::

    signoff run <scratch>/vdec_top.toml --only design,bench -j 4 --out build/signoff-premend
    signoff run signoff/vdec_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/top.function
    signoff run signoff/vdec_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/slice.function

Before the mends (``FAIL bench 9 of 16 items passed``)::

    [edge 9949] longfields: phase 13, 1 descriptors, 2 beats
    BENCH FAIL: longfields at edge 14009: 1 expected beats of phase 13 never came
    [edge 11622] resets: cutting phase 1 after 97 of 460 beats, 21 reads in flight
    [edge 11624] resets: desc_ready is high at edge 2 after core_rst_n fell
    [edge 11624] resets: m_axi_rready is high at edge 2 after core_rst_n fell
    BENCH FAIL: resets at edge 11624: desc_ready is high at edge 2 after core_rst_n fell

After (``rtl/`` at 61dc7d4)::

    [edge 10158] longfields: phase 13 done, 2 beats in 209 cycles
    [edge 10759] longfields: phase 14 done, 226 beats in 555 cycles
    [edge 12622] longfields: phase 15 done, 53 beats in 1816 cycles
    [edge 19706] resets: core_rst_n fell 0.125 of a cycle after an edge; at edge 2 desc_valid 1, desc_ready 0, m_axi_rvalid 1, m_axi_rready 0
    PASS  bench        16 of 16 items passed, 97 s

=================================== ============================ ============================================
Run                                 Before the mends             After
=================================== ============================ ============================================
workload, latency, boundaries       pass                         pass
backpressure (seeds 1 and 2)        pass                         pass
longfields                          FAIL, phase 13 hangs         pass
seeds, ring, error_mask, arith      FAIL, desc_ready at edge 2   pass
resets (seeds 1 and 2)              FAIL, desc_ready at edge 2   pass, 12 reset points, both ready low
top design, bench                   FAIL bench, 9 of 16          PASS 14 of 14, PASS 16 of 16
top coverage                        not run                      lines 1151 of 1151, branches 479 of 480
top mutants                         not run                      29 of 30, control 20 of 20
slice design, bench                 not run                      PASS 14 of 14, PASS 15 of 15
slice coverage, mutants             not run                      100%, 100%, 30 of 30, control 20 of 20
=================================== ============================ ============================================

Each new check was also seen to fail alone, on the same bench binary as sign-off builds it (Verilator, run
directly):

* Case sets with only one of the three long-body phases each (generated into a scratch folder and read with
  ``+cases=``) stop on the RTL before the mends and pass after: ``1 expected beats of phase 13 never came``
  for each of the first two, ``44 expected beats`` for the mix.
* With only the dealer reverted, seeds, both resets runs, ring, error_mask and arith fail on
  ``m_axi_rready is high at edge 2 after core_rst_n fell``.
* With the edge-2 check switched off in a scratch copy of the bench, the reset-entry phase on the RTL before
  the mends showed ``desc_ready 1`` and ``m_axi_rready 1`` at edge 2 with a descriptor and an R beat offered,
  in all twelve points of both seeds.

Case A is sensitive to timing. With ARREADY one cycle earlier (11 cycles after ARVALID rises) the RTL before
the mends passes it, because an issue in the cycle of the wrap brings the 6-bit count back below 64. The
prompt phase and the mix stop at other timings.

Not run and open
----------------

* Gate simulation was not run, since this tree holds no netlists. The edge-2 check applies to the gate-level
  runs as well.
* The read count is per phase, not per address, so a beat read twice and another never would cancel. The
  memory model's AR checks still reject any read outside the case image.
* In ``test_mode`` the reset reaches the queue at the first edge, but the check starts at the second there too.
* Outside the reset-entry phase the memory model drops RVALID at the first falling edge after ``core_rst_n``
  falls, so the edge-2 check of ``m_axi_rready`` in the other runs sees no R beat offered.
* The top's mutant survivor 18 (ring node sequence bit, row M-1 of the design review) survives as before.

Design review
=============

The plan was reviewed against the requirements before any RTL was written, by working concrete cases through
it. Each fault below was shown with a failing case and fixed in the plan. The last column names the bench run
(``+test=NAME`` of the top testbench) or the flow run that covers the fix. A second reading of the plan added
the cases R-1 to R-3. The rows M-1 and M-2 are mutants of the RTL that survived the mutant check. M-1 still
survives, because no stimulus within the specification reaches it. M-2 shows at no top pin and is caught by a
bench of the slice's own ports. The rows E-1 to E-5 were found in the error mask ECO, which added ERROR_MASK to
release 1.3's routed tops, before its scripts were written. Release 1.4 carries the register in its RTL, so
the ECO's scripts, and the runs that cover E-1, E-2 and E-5, stand at commit d0601f4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With blocks dealt over all slices in one global rotation, a 16-block stream encoded for 8 slices
       continued from the wrong block on a 6-slice build, and a descriptor of another stream in between moved
       every later block to another slice.
     - high
     - Blocks are dealt per descriptor, block j to slice (start + j) mod L. A saved seed continues from block
       j - L of the same descriptor. L above ``N_SLICE`` is corrected and flagged, and NSLICE is readable.
     - ``seeds``: saved seeds at L = 8 and below, interleaved streams, a stream split over two descriptors.
   * - DR-2
     - A core reset while a ring access waits, just after the acknowledge, or a ring reset during a long
       core-side access broke the four-phase handshake: an access was accepted behind a reset, or completed
       with cleared or stale data.
     - high
     - Each domain's reset state is synchronized into the other. Accesses to a core in reset get status 1.
       The handshake carries a sequence bit, the held data registers have no reset, the core-side access time
       is bounded (24 cycles), and the minimum ring reset covers that bound.
     - ``resets``: each reset alone and both together at the minimum lengths, swept over every cycle of a ring
       access, and an access in the first cycle after each reset.
   * - DR-3
     - A core reset in mid-traffic left AXI reads in flight. Stale beats returned after the reset and were
       routed by the new tracking entries.
     - high
     - ``core_rst_n`` is also the AXI port's reset at the hub. ARVALID is held until ARREADY outside reset.
       The bench resets its memory model with ``core_rst_n``.
     - ``resets``: core reset with reads outstanding, then a descriptor in the first cycle after reset.
   * - DR-4
     - Sixteen tracking entries covered only 63 cycles of read latency. At 100 cycles the block delivered
       about 5 components a cycle.
     - medium
     - The tracking FIFO holds 64 reads and the body rings 60 beats, which covers 200 cycles at full rate.
     - ``workload``: memory latency 200 cycles, FIGURE components_per_cycle.
   * - DR-5
     - With 34-bit fields the window's next beat was due about 6 cycles after the pointer crossed into the
       high beat, while a chunk and a header could hold the single-port buffer for 5 cycles.
     - medium
     - A prefetch register beside the two-beat window, and at most five buffer writes in a row to one slice.
     - ``longfields``: 34-bit fields with back-to-back chunks to one slice, one component a cycle per slice.
   * - DR-6
     - A closed clock gate gave no edge for the synchronous reset, so a gated block counter kept its value and
       the first block after reset went to the wrong slice.
     - medium
     - The clock-gate wrapper opens every gate while reset is asserted.
     - ``resets`` from random start states (gate-level runs start at random), block order checked after reset.
   * - DR-7
     - Header bursts and body chunks could cross a 4 KB boundary, for example with a header table at
       0x4000_0F40.
     - medium
     - Header bursts stay inside 256 bytes and body chunks inside 128 bytes.
     - ``boundaries``: an assertion on every AR, with tables and bodies next to 4 KB boundaries.
   * - DR-8
     - After reset the saved history was whatever the RAM held, so a saved-seed block could not be predicted.
     - medium
     - A valid bit per stream and component in each slice, cleared by reset. An invalid entry reads zero.
     - ``seeds``: a saved-seed block as the first block after reset.
   * - DR-9
     - Field numbering restarted at each block, so a block held whole vertices. For C = 6 the longest block was
       252 fields and the port reached 7.875 components a cycle.
     - medium
     - The header gives the first component, so every block but a stream's last can hold 256 fields.
     - ``workload``: C from 1 to 8 with 256-field blocks.
   * - R-1
     - Every descriptor restarted at slice 0. Descriptors of 9 blocks at L = 8 gave slice 0 two blocks of
       every nine, so the block delivered 4.5 components a cycle.
     - high
     - The descriptor carries a start slice, and block j goes to slice (start + j) mod L, so successive
       descriptors continue the rotation.
     - ``workload``: 9-block descriptors among the traffic.
   * - R-2
     - A short zero-seed block wrote history for some components only, and a later saved-seed block of the same
       descriptor found an older mesh's history still valid for the others.
     - high
     - A zero-seed block clears the valid bits of all eight components of its stream when it starts, and
       takes nothing forwarded from earlier blocks.
     - ``seeds``: the four-field zero-seed block followed by a saved-seed block starting at component 4.
   * - R-3
     - A core reset during a ring read cleared the core side's read data after the acknowledge had been sampled,
       so the ring side returned zero with status OK.
     - medium
     - The crossing's held data registers have no reset in either direction and load through an enable only for
       a new access.
     - ``resets``: core reset swept over every cycle of a ring read; status 1, or OK with the true data.
   * - M-1
     - The ring node's sequence bit set to 1 at every access start instead of toggled (mutant of
       ``next_sequence``), so all accesses after the first one that follows a ring reset carry the same bit. An
       acknowledge left over from an abandoned access would then be taken as the answer to the next access.
     - none
     - No change. The ring side abandons an access in two cases only: when it sees a core reset, which also
       clears the core side, and in its own reset, which restarts the sequence. The minimum core reset of 4 ``ring_clk``
       cycles lets the ring side drop its request before the core side leaves reset, and the minimum ring
       reset of 48 ``core_clk`` cycles outlasts the 24-cycle core-side bound ("Clocks and resets" in the
       plan, "Register ring" in the interface document). No acknowledge outlives either reset.
     - ``resets`` and ``ring``: each reset at its minimum length, swept over every cycle of a ring access.
       The mutant survives ``signoff --only mutants`` at the top.
   * - M-2
     - The lost reset of the slice's header credit pulse (``credit_header``). A header taken in the cycle
       before a core reset is still pulsed in the first cycle of the reset.
     - none
     - No change to the RTL. The fetch's credit counters take the core reset from the same distribution stage
       as the slice, are held in it for at least 16 ``core_clk`` cycles and then start at 4 ("Clocks and
       resets" in the plan, "Slice bus" in the interface document). The pulse never reaches a counter, so no
       top pin changes. The slice's outputs under reset are specified in the interface document ("Slice
       ports") and tested at the slice's own ports.
     - ``slice_reset_tb``, an extra bench of the slice's sign-off: a core reset at each edge of a two-block
       sequence, every output held to its reset value in each cycle of the reset. The mutant is caught in
       run ``mutants-slice-m2`` (30 of 30 and 20 of 20). Sign-off counts no extra bench at a release, where
       the mutant still survives (19 of 20). ``resets`` also cuts its last phase at its first header beat,
       so the top meets a header taken in the cycle before a core reset.
   * - E-1
     - The error mask ECO on a routed top: routing only the touched nets stopped on DRT-1231 in every earlier
       trial on the routed tops, and the mending stage rips up every net and moves cells by half a micron,
       which the frozen placement of the ECO forbids.
     - high
     - The ECO routes only the nets that it touched (``flow/eco_route.tcl``), after the incremental route
       was proved on copies of both final tops. It runs neither the full rip-up nor the cell moves.
     - Sign-off's ``frozen`` check of ``signoff/vdec_top_eco.toml`` (cells moved 0) and its routing and DRC
       checks, in both revisions.
   * - E-2
     - The stages and checks write fixed names under ``build/vdec_top/REV``, so an ECO there would overwrite
       the released database, rebuild it on the next make, and let ``frozen`` compare the ECO with itself.
     - high
     - The ECO of each revision has its own folder, ``build/vdec_top/REV-eco``, whose start is a copy of the
       released final database. The own checks and the views take the folder as a setting.
     - ``make signoff``: the release's levels are rebuilt and signed off with their own configurations
       beside the ECO.
   * - E-3
     - "The OR of ERROR and ERROR_MASK", read literally, gives ``status_error`` = 1 after reset.
     - high
     - ``status_error`` is the OR over i of ERROR[i] AND ERROR_MASK[i], and 0 after reset ("Error status
       timing" in the interface document).
     - ``regs_mask_tb`` and the property ``regs_mask.sby`` on the register block, and the top testbench's
       ``error_mask`` run.
   * - E-4
     - A patch that takes the stored mask is one cycle late, and no port shows it, so the top testbench and
       both equivalence checks would pass a wrong ECO.
     - high
     - A unit bench and a formal property on the register block check ``status_error`` at the request's own
       edge.
     - ``eco/error_mask/run_regs_tb.sh`` and ``run_regs_formal.sh`` pass on the patch and fail on
       ``stored_mask.patch``, which takes the stored mask.
   * - E-5
     - A ``core_clk`` flop in chain 4 fails scan shift, a flop behind a clock gate loads late, no stage adds
       hold delay cells, the release testbench probes 0x0007 as missing, and the four-state check compiles
       ``rtl/`` only.
     - low
     - The mask flops join the nearest chain of 0 to 3 and the nearest ungated ``core_clk`` leaf with room
       for them, the ECO pads new paths under its hold target with delay cells, the patched testbench probes
       0x0008, and the four-state check runs on the patched copy.
     - Scan shift on the ECO's databases, the own clock tree check, and ``make eco-xcheck``.

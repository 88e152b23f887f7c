Argonaut-VDEC plan
==================

Argonaut-VDEC decodes compressed vertex streams for one geometry front end of the GPU. The top takes stream
descriptors, fetches block headers and bodies over an AXI4 read port, and deals whole blocks to ``N_SLICE``
identical slices over one shared 256-bit bus. Each slice extracts the bit-packed fields, restores each value
with a predictor, converts it to FP32 with the stream's scale and bias, and buffers the results. The top merges
the slices' rows back in block order onto the 256-bit attribute port. A register ring node gives software
access to the scale and bias tables and to the status.

The block is built in ASAP7 as two hardened levels, ``vdec_slice`` (placed ``N_SLICE`` times) and ``vdec_top``.
The ports, the slice bus and the registers are given in the interface document. This document is the
specification of the function, the micro-architecture, the clocking and the floorplan.

Block format
------------

Descriptor
~~~~~~~~~~

A descriptor is one 128-bit transfer on ``desc_data``.

======= ============= =============================================================================
Bits    Field         Meaning
======= ============= =============================================================================
26:0    header_table  Address of header 0, in 32-byte units (byte address = header_table x 32)
58:32   body_base     Body base address, in 32-byte units
79:64   block_count   Number of blocks, 1 to 65535
83:80   lanes         Lane count L, 1 to ``N_SLICE``
86:84   start         Slice of block 0, 0 to L - 1
======= ============= =============================================================================

Header j of the descriptor is at byte address (header_table + j) x 32, modulo 2^32. Bits 31:27, 63:59 and
127:87 are reserved.

A descriptor is corrected before use, and each correction sets ERROR.descriptor:

* L = 0 is taken as 1, and L above ``N_SLICE`` as ``N_SLICE``.
* start of L or more (after the L correction) is taken as 0.
* block_count = 0 drops the descriptor. It produces nothing.

Dealing
~~~~~~~

Block j of a descriptor goes to slice (start + j) mod L. The attribute port gives the blocks in the same
order. A descriptor can therefore continue the previous one's rotation: with start = (start' + n') mod L for a
previous descriptor of n' blocks and the same L, successive descriptors load the slices evenly, whatever
their block counts.

Header
~~~~~~

A header is one 256-bit beat.

======= ============= =============================================================================
Bits    Field         Meaning
======= ============= =============================================================================
3:0     stream        Stream, 0 to 15
7:4     components    Component count C, 1 to 8
10:8    first         Component of field 0, 0 to C - 1
19:12   fields        Field count minus one (1 to 256 fields)
21:20   predictor     0 none, 1 previous, 2 linear
22      seed          0 zero history, 1 saved history
29:24   width0        Delta width of class 0, 0 to 32 bits
35:30   width1        Delta width of class 1
41:36   width2        Delta width of class 2
47:42   width3        Delta width of class 3
53:48   length        Body length in 32-byte beats, 0 to 34
79:56   offset        Body offset from body_base in beats. Body beat b is at (body_base + offset + b) x 32, modulo 2^32.
======= ============= =============================================================================

Bits 11, 23, 55:54 and 255:80 are reserved. Out-of-range values are corrected, and each correction sets
ERROR.header. The block still gives exactly its field count of components, so the block order never breaks.

* C = 0 is taken as 1, and C above 8 as 8.
* first of C or more (after the C correction) is taken as 0.
* predictor 3 is taken as 2.
* A width above 32 is taken as 32.
* length above 34 is taken as 34.

A header beat that arrives with an AXI error response is all zeros: one field, C = 1, zero widths and no body.
It sets ERROR.header as well as ERROR.axi, because its C of 0 is corrected.

Body and fields
~~~~~~~~~~~~~~~

The body is a bit string of length x 256 bits. Bit k of the string is bit (k mod 256) of body beat
floor(k / 256). Bits at and beyond length x 256 read as zero, so a short body gives zero fields at its end,
and body beats beyond what the fields use are fetched and discarded.

Fields are packed from bit 0 without gaps. A field at bit k has the class q = bit k + 2 x bit (k + 1), then a
delta z of w = width_q bits, z = bits k + 2 to k + 1 + w, least significant bit first. The next field starts at
k + 2 + w. With w = 0 the delta is zero.

Field i of the block (0 to F - 1) belongs to component c = (first + i) mod C.

Decode
~~~~~~

All integer arithmetic is modulo 2^32.

1. Zigzag: d = (z >> 1) xor (0 - (z and 1)).
2. Prediction from the component's last two values p1 and p2:

   ========== ==================
   predictor  restored value x
   ========== ==================
   0 none     x = d
   1 previous x = p1 + d
   2 linear   x = 2 p1 - p2 + d
   ========== ==================

3. History update: p2 takes p1, and p1 takes x. This happens for every predictor.
4. Scale and bias: the output is x x scale + bias, where x is read as a signed 32-bit integer, and scale and
   bias are the FP32 words of entry (stream x 8 + c) of the table.

The product and sum are exact, and the result is rounded once, to nearest with ties to even, as below.

======================================== ==========================================================
Case                                     Output
======================================== ==========================================================
scale or bias is a NaN                   0x7FC00000
x = 0 and scale is infinite              0x7FC00000
product and bias infinite, signs differ  0x7FC00000
product infinite (x nonzero, scale inf)  infinity with the product's sign
bias infinite, product finite            bias
exact sum is zero                        +0 (0x00000000)
otherwise                                the exact sum rounded to 24 significant bits, nearest even,
                                         with an unbounded exponent; a rounded magnitude of 2^128 or
                                         more gives infinity, one below 2^-126 gives zero, each with
                                         the sign of the exact sum
======================================== ==========================================================

A subnormal scale or bias is taken as zero of its sign before all of this.

Saved history
~~~~~~~~~~~~~

Each slice keeps, for each stream s and component c, the pair (p1, p2) and a valid bit.

* A core reset clears every valid bit.
* When a block with the zero seed starts, the valid bits of all eight components of its stream are cleared.
  The clear takes effect in field order, after the last field of the slice's previous block and before the
  block's first field. Its fields then never see values of earlier blocks, whether read from the history RAM
  or forwarded.
* A block with the saved seed starts from the slice's current history of its stream.
* A field whose component's valid bit is clear uses p1 = p2 = 0. Each field sets its component's valid bit.

A block with the saved seed therefore continues from block j - L of the same descriptor, which the same slice
decoded. Its result depends only on the stream's own blocks and on L, never on other traffic, as long as no
other block of the same stream reaches that slice in between. A stream split over two descriptors keeps its
history when the second descriptor's start continues the first's rotation (start = (start' + n') mod L).

Data flow and units
-------------------

========================= ======= ========================================================================
Unit                      Level   Function
========================= ======= ========================================================================
descriptor queue          top     ``desc_*`` port, 4-entry FIFO, corrections
fetch                     top     Header bursts, body chunks, credits, AR channel
dealer                    top     R input register that drives the slice bus, routes beats by the tracking
                                  FIFO, parses headers, inserts table beats
merge                     top     Row credits, take signals, AND-OR tree, skid buffer, attribute register
ring node                 top     ``ring_clk`` node, handshake to ``core_clk``, registers
reset control             top     Reset synchronizers for both domains and registered distribution
ingress                   slice   Bus capture, header and body rings in the pending buffer, credit return
field extraction          slice   Two-beat window, prefetch register, field pointer loop, funnel shifter
predictor                 slice   Zigzag, 3-input add with its own bypass, history RAM with forwarding
dequantizer               slice   Table read each field, 3-stage fused multiply-add
output buffer             slice   Row assembly in four two-port RAMs, row credits, slice output register
configuration             slice   Table writes and reads from table beats
========================= ======= ========================================================================

Fetch policy
~~~~~~~~~~~~

The fetch works through descriptors in order. It keeps two counts for each slice, starting at 4 and 60, which
are decremented when a read is issued and incremented by the slice's credit pulses. The header count holds the
free entries of the slice's header ring. The body count holds the free entries of its body ring plus the beats
that the slice has credited ahead of their read, which are the beats of a block that its decoder discards
before they are issued (at most 34). The body count therefore reaches 94 and is 7 bits wide.

* Headers are read in bursts of up to 8 beats, for consecutive blocks, one a slice in rotation. A burst never
  crosses a 256-byte boundary or the end of the descriptor, and each of its target slices must have a free
  header entry, a free body-queue entry in the fetch and room in the merge order FIFO.
* The fetch parses each returning header, in the dealer, and queues the block's body address and length for its
  slice (two entries a slice) and the block's slice, row count, last-row lanes and stream for the merge
  (32 entries).
* Body reads are chunks of at most 4 beats that never cross a 128-byte boundary, issued round-robin over the
  slices whose queued block has body left, only when the slice has body credit for the whole chunk. A slice's
  blocks are fetched in order.
* Header bursts have priority over body chunks on the AR channel.
* The tracking FIFO holds one entry for each read in flight (64 entries: kind, first slice, L and length).
  No read is issued while it is full. Its head entry and the entry after it are copied into registers, so
  that the dealer routes from flops and not through the 64-entry read mux.

No burst crosses a 4 KB boundary, since header bursts stay inside 256 bytes and body chunks inside 128 bytes.

The dealer holds ``m_axi_rready`` low for one cycle where the next beat would be the sixth in consecutive
cycles to one slice's pending buffer, and for one cycle to insert a table beat. Otherwise ``m_axi_rready`` is high.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Cycles count from the edge that accepts a block's first body beat on R, with no stalls, to the edge at which
the attribute beat holding the block's first eight components is presented.

====== ========================================================================
Edge   Register
====== ========================================================================
0      R input register (drives the slice bus)
1      slice ingress register
2      window (bypasses the pending buffer when the decoder waits for this beat)
3      field position
4      extracted field
5      restored value
6 to 8 fused multiply-add
9-16   row assembly, components 0 to 7 written to the output RAMs; ``out_avail`` with the eighth
17     take register at the top
18     row read from the output RAMs
19     slice output register
20     merge register
21     attribute output register
====== ========================================================================

The limit is 22 cycles. Two of the three spare cycles of a direct path go to the row credit round trip: the
merge takes a row only once the slice has reported it complete, so that rows of different slices never
collide on the AND-OR tree and no row buffer is needed at the top.

Output buffer
~~~~~~~~~~~~~

Row r of a block holds its fields 8r to 8r+7 in lanes 0 to 7 (lane = field index mod 8, not the component).
The output buffer holds 64 rows. The decoder starts a field only when the row that it falls in has room,
counting the fields still in the pipeline, so the back end of the pipeline (predictor, multiply-add, row
assembly) never stalls. A row is complete when its eighth lane is written, or its last lane for the block's
last row, and the slice then pulses ``out_avail``. The top asks for rows with ``out_take`` as in the interface
document, and the slice frees a row when it reads it.

Throughput
~~~~~~~~~~

Each slice restores one component a cycle. At ``N_SLICE`` = 8 the attribute port is full, 8 components a cycle,
for 256-field blocks whose fields average 30 bits or fewer, at a read latency of up to 200 cycles. Smaller
blocks give less, because each block also takes a header beat on the read port. A block of 256 fields at 30
bits is 30 body beats and a header, so the R port carries 31 beats in every 32 cycles. The body reads average
3.8 beats, and a read latency of 200 cycles needs about 52 reads outstanding, so the tracking FIFO
holds 64. Each slice's body ring then holds about 25 beats in flight plus a chunk and the window, within its 60
entries. A descriptor of fewer than L blocks, or an L below ``N_SLICE``, leaves slices idle, and the rate falls
in proportion.

Memories
--------

Seven RAMs per slice, 56 in all. Each stands behind a wrapper in ``rtl/``, and each has a behavioural model of
the project's own under ``rtl/models``, since the kit ships empty stubs or models with other ports.

================== ====================== =============== ==============================================
Use                Macro                  Size (um)       Organisation
================== ====================== =============== ==============================================
pending buffer     ``fakeram7_64x256``    33.25 x 46.80   entries 0 to 3 header ring, 4 to 63 body ring
scale and bias     ``fakeram7_128x64``    16.72 x 21.60   entry stream x 8 + component, {bias, scale}
predictor history  ``fakeregfile_128x64`` 8.36 x 33.60    entry stream x 8 + component, {p2, p1}
output buffer      ``fakeregfile_64x64``  8.36 x 28.00    four RAMs, 64 rows, RAM m holds lanes 2m and 2m+1
================== ====================== =============== ==============================================

The single-port RAMs read the addressed word on the clock edge with ``ce_in`` high and ``we_in`` low, and
write it with ``we_in`` high. The two-port RAMs read on ``rclk`` with ``ren_in`` and write the bits of
``wmask_in`` on ``wclk`` with ``wen_in``. Read data holds until the next read. A read of a word written on the
same edge returns the old word. The Liberty views are typical only, so timing derates them by 10% and figures
that rest on them are estimates.

Clocks and resets
-----------------

========== ========= ========================================================================
Clock      Frequency Use
========== ========= ========================================================================
core_clk   850 MHz   Everything but the ring node's ring side. SDC period 1176 ps.
ring_clk   100 MHz   Ring node's ring side, asynchronous to ``core_clk``
========== ========= ========================================================================

Every control flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Data
registers that are only read under a valid bit that is reset, such as the multiply-add stages, load without a
reset, and so do the ring node's held data registers. Only the
reset synchronizers use asynchronous flops. Each reset pin enters a two-flop synchronizer in its own domain,
with asynchronous assertion and synchronous release, and a registered distribution stage follows. In
``test_mode`` the synchronizers are bypassed and the pins drive the resets directly.

Each reset must be held low for its minimum length, which covers the synchronizers, the distribution, every
pipeline and the handshake of the ring node:

=========== =====================================================================================
Reset       Minimum low time
=========== =====================================================================================
core_rst_n  16 ``core_clk`` cycles and 4 ``ring_clk`` cycles, whichever is longer
ring_rst_n  4 ``ring_clk`` cycles and 48 ``core_clk`` cycles, whichever is longer
=========== =====================================================================================

Core reset alone
~~~~~~~~~~~~~~~~

Every core-domain flop returns to its reset state, every clock gate is open during the reset, the history
valid bits are cleared, and the RAM contents are kept but no longer read. ``desc_ready`` and ``m_axi_rready``
are low from the second ``core_clk`` edge after ``core_rst_n`` falls, and ``attr_valid`` and ``m_axi_arvalid``
from the third, each one edge later when the fall comes close to an edge. All four stay low until
``core_rst_n`` rises. The AXI subordinate must be reset with the same reset, so no read of the old traffic
returns afterwards. The ring node answers each access with status 1 from the cycle after the ring side sees
the reset until it sees its release. A request that reaches the node more than 3 ``core_clk`` cycles plus 2
``ring_clk`` cycles after ``core_rst_n`` rises is not answered with status 1. The scale and bias tables keep
their contents.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring side returns to its reset state and drops any access without a response. The ring output is empty
during the reset. The ring side stays in reset for three ``ring_clk`` edges after ``ring_rst_n`` rises, four
when the rise comes close to an edge, and drops every packet that reaches it until then. The core side
finishes an access in progress, and its results that the ring side held are lost. Decode traffic is not
affected.

Ring node crossing
~~~~~~~~~~~~~~~~~~

The ring side and the core side exchange a four-phase request and acknowledge, each through a two-flop
synchronizer. The request carries held data (address, write data, write, sequence bit) and the acknowledge
carries held read data, status and the sequence bit. The held data registers have no reset and load through
an enable only when a new access starts or completes, so that a reset of either side never changes data that
the other side is about to capture. The ring side accepts an acknowledge only with its own sequence bit. The
reset state of each domain is synchronized into the other: the ring side answers with status 1 while the core
is in reset and ends an outstanding access with status 1 when the core reset is seen before the acknowledge.

Clock trees
~~~~~~~~~~~

The slice's tree starts at its clock pin at the centre of the south edge and is built in LVT buffers, with
clusters of 20 flops within 20 um and clock wires estimated on M5, where they are routed. Clusters of up
to 40 um let one leaf of the window reach 67.9 ps of slew at TT (run ``slice-base-eco-5``). The RAMs' clock
pins are taken off the tree builder's macro tree and hung on the register tree, each through a BUFx12f of
its own halfway between the RAM and the nearest leaf buffer. The four clock gates stay on the macro tree,
about 130 ps ahead of the flops, which makes the reset to the gate enables the slice's worst setup path. The
project's own check holds the tree to 30 ps of skew, 250 ps of insertion at every corner, 40 ps between a
RAM's clock and the flops' mean, and 60 ps of slew on every tree pin at TT.

The tree builder balances the gated branches coarsely against the free tree. In ``slice-base-make-8`` the
256 flops behind the window's high gate arrived 22.5 ps after the mean at SS, the branches that the ECO
splits off and speeds up to the fastest flavour arrived up to 26 ps early, and one flop of the prefetch window
hung on a branch net beside the leaf buffers, a buffer ahead of its neighbours: 55.8 ps of skew at SS. Two
steps now follow the tree builder (commits 3d25ba4 and 3ef9ef7):

* The tree stage moves every flop left on a branch net to the nearest leaf net below that branch, reached
  through buffers only, so that the flop stays behind the same clock gate (one flop in the base slice, none
  in revision B's).
* The ECO's swap stage balances the register tree by flavour before it repairs the last setup and hold
  misses. Each tree cell that drives at most a quarter of the flops takes the next faster flavour when its
  flops arrive late on average and the next slower one when they arrive early. The swap is kept where the
  flops' squared distance outside a window of 24 ps around their median at SS (late arrivals) shrinks. It is
  undone where it takes clock slew over 55 ps at SS on the nets into or out of the cell, or higher where it
  was over already, or moves a RAM's clock more than 35 ps from the flops' mean. The flavours share
  footprint and pins, so no wire changes.

``slice-base-make-9``, built by make with both steps at commit 3ef9ef7, reads 21.3, 18.9 and 21.8 ps of skew
at SS, TT and FF (``runs/slice-base-make9.rst``). Its swap stage changed the flavour of 38 tree cells. Release
1.1 (run ``release-1.1``, commit aa5e1fc) rebuilt it with the same stage logs, and built revision B's slice
with both steps: 12 tree cells swapped, 21.4, 19.0 and 20.9 ps of skew (``runs/release-1.1.rst``).

At the top, ``core_clk`` enters on the north edge over the central column channel. A trunk runs down that
channel to the middle channel and on to the strip, with one buffer beside each slice's clock pin. Trunk,
branch and bin wires are repeated at least every 45 um, since one buffer driving the 110 um trunk and both
135 um branches gave 100 to 122 ps of input slew at TT against the limit of 60 ps. The strip's
flops are grouped in bins 68 um wide, each with a root of its own, and every bin, clock gate and slice is
padded to one latency. A slice counts with the mean insertion delay of its flops at SS as the slice's own
check reads it (195.8 ps in ``slice-base-make-8``, 206.2 ps in ``slice-b-make-10``). The middle of the slow
view's clock tree paths, 172.0 ps, starts at a clock gate and left every slice 26 to 51 ps after the top's
flops before routing (``top-base-make-3``). ``ring_clk`` runs from its north pin down the 5 um west margin
and along the strip, repeated like the trunk, to the root of its own small tree over the ring flops. Left to
the tree builder and repair, the pin's first buffer sat 157 um from the pin and the root 134 um from its
driver, with 71.3 and 112.9 ps of slew at TT. The project's check of the top's tree adds the slice's mean
insertion delay, as the slice's own check reads it at the same corner, to each slice pin's arrival. It holds
every flop of the top and every slice to 5% of the period (58.8 ps) from the flops' mean, the bar that
sign-off sets for port registers, so the top's skew to 117.6 ps, and the top's insertion delay to one period.
The specification sets no skew or insertion delay for the top's own registers.

The trunk's column stands at x = 271.5 um in the base revision, 19.9 um east of the central column channel's
centre (251.6 um); the legalizer puts the repeaters on the column into the channel at 253.3 um, as signed off
in release 1.1. Revision B's channel is centred 12.7 um further west, at 238.9 um, and with the same 271.5 um
its column repeaters stood 31 um west of the trunk line; the strip segment then ran 31 um across and 35 um down, with 66.8 ps
of slew at TT in release 1.1. Revision B's trunk therefore runs on its channel's centre, and its clock may
route on M4 as well as M5 to M7: its strip holds the same logic in 95% of the width, and release 1.1's global
route took two clock nets down through the strip on M5 and back. Before the global route stage, the top routes
the clock tree's database once (``flow/clock_split.tcl``). Each tree buffer whose input slew on that route's
estimate is over 62 ps at SS (about 57 ps at TT) is fed, with the other far buffers on its net, from a new tree
buffer on the level above, so that it keeps its count of buffers from the root; the global route stage then
routes and repairs the changed tree, and at its end splits once more what its own route left over the limit,
with an incremental route and no repair after it. The trials are in ``runs/top-b-fix.rst``.

The tree builder clusters the top's flops 20 to a leaf buffer within 40 um, but the last cluster of a gated
tree can take the flops that the others left. In release 1.6 (run ``release-1.6``) leaf 12 of the dealer's
data clock spread its 20 flops over 85 um (half the perimeter of their box) on both tops, and its sink
``bus_data[69]`` read 71.3 ps of clock pin slew at TT on the base top (59.6 ps on revision B's), where no
other leaf of the base top read over 47.4 ps. The tree stage therefore splits each leaf net whose flops span
more than 60 um: the flops beyond the median along the box's longer side move to a new leaf buffer of the
same cell on the same input net, so that they keep their depth, and each of the two buffers stands at the
centroid of its half, before the groups are padded to one latency. In release 1.7 (run ``release-1.7``) it
split three leaves of the base top and two of revision B's, and sign-off read the worst register clock pin at
41.7 and 43.1 ps at TT. The base top's own check still read 62.8 ps at TT on the inputs of two leaf buffers of
the dealer's data clock, which hang on one tree net whose eight leaf buffers span 88.7 um with their driver
(``runs/release-1.7.rst``). After the leaf split, which adds its new leaf buffers to the nets above, the tree
stage therefore splits each net of four or more buffer loads whose loads span more than 80 um, where the tree
builder or the stage's own splits placed both its driver and the driver of the net above, in the same way:
the loads beyond the median move to a new buffer of the driver's cell on the driver's input net, and each
buffer stands at the centroid of its half. The split runs again on the new halves and on the nets above, up
to four passes, and the stage fails if the last pass still splits a net. A net of fewer loads stays whole,
since a half of one load would only move its wire to the net above. A tree's first net stays whole, since
its new buffer and moved driver would lengthen the clock gate's or the bin root's output net: with a bar of
70 um and no such rule, the base top's merge clock had its first net split, and the first route read 266.6 ps
of input slew at SS on both of its buffers (``runs/release-1.8-try.rst``). The nets of the trunk and the bin
paths stay whole too, since a buffer beside a bin's root would bypass the pad that balances the bin.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every functional flop is a scan flop. Chains are stitched after placement by the project's own script and
never mix clock domains: the ``ring_clk`` flops form chain 4 of the top. The top's ``core_clk`` chains 0 to 3
enter at ``scan_in``, run through chain 0 to 3 of each slice in slice order as the RTL connects them, and then
through the top's own flops to ``scan_out``. The stitch rewires only the ``scan_out`` ports, so every slice
pin keeps its RTL connection, and it ends each chain on the flop of its group nearest the output pin. Clock
gates are ICG cells behind the ``vdec_clock_gate`` wrapper, with ``scan_en`` on the test enable and the enable
forced high while the domain's reset is asserted.

During shift (``scan_en`` and ``test_mode`` high) both reset pins must be held high. With ``test_mode`` high
the pins drive the resets directly, so a reset pin that moved during shift would clear the chains' flops
mid-shift. A reset in test is applied with ``scan_en`` low, for the minimum length of the table above. The
shift mode's constraints hold both reset pins at 1 for that reason.

Floorplan
---------

Slice
~~~~~

The slice core is sized for its cells, taps and seven RAMs at 50% utilization. The outline was set at RTL
freeze from the routed frozen netlist (run ``slice-base-make-2``), in which cells, taps and RAMs cover
5,966 um2:

================================================== ===========
Item                                               Size
================================================== ===========
Cells, taps and RAMs of the routed slice           5,966 um2
Core at 50%                                        11,932 um2
Rows (389 at 0.27 um)                              105.03 um
Core width (2,104 sites of 0.054 um)               113.616 um
Die with 1.08 um on every side                     115.776 x 107.19 um
Die area (goal at most 12,450 um2)                 12,410 um2
================================================== ===========

Release 1.3's routed slice holds 6,126 um2 of cells, taps and RAMs in this core, which fills 51.3% of it (run
``release-1.3-memory``).

An earlier core of 124.2 um came from the trial netlist with an allowance of 15% for the tree and repair,
which the routed slice did not need (it filled 46.1% of that core).

The RAMs are placed by query, flush with the core edges, with a 2 um halo and their pins facing the logic.
The pending buffer stands mirrored (MY) at the west edge with its pins facing east into the window and the
field pointer. The table and history RAMs sit in the north corners next to the multiply-add and predictor.
The four output RAMs stand along the south edge of the east half as two facing pairs, so that each pair's
lane logic lies between their pin edges and right above the ``out_*`` pins. At the 113.616 um core the
output RAMs stand at x = 56.18, 74.54, 86.90 and 105.26 um from the core edge, with lane channels of 10 um
between the RAMs of each pair, and the pending buffer (33.25 um wide) keeps 23 um of rows to its east
before the first output RAM. The 298 ``bus_*`` and ``cfg_*`` pins spread over 49.8 um of the west half
(0.33 um a pin on each of the two layers), and the ``out_*`` pins of each lane pair stand in a 13 um span
over its channel. Every slice pin is on the south
edge on M5, with M3 as the second layer: ``bus_*`` and ``cfg_*`` on the west half, ``core_clk`` at the centre,
``out_*`` and ``credit_*`` on the east half. The slice routes on M1 to M5. Its grid is M1 and M2 rails with M5
straps, and its supply pins are on M5.

Top
~~~

The top places the eight slices in two rows of four, all R0, with 10 um channels between columns and between
the rows, a 40 um strip along the south edge for the top's own logic, and 5 um at the west, east and north
edges. The outline was 5 + 4 x 126.36 + 3 x 10 + 5 = 545.44 um wide and 40 + 2 x 107.19 + 10 + 5 = 269.38 um
tall in the first layouts. The slice's 50% outline makes it 5 + 4 x 115.776 + 3 x 10 + 5 = 503.10 um wide
and 269.38 um tall (135,526 um2, against the goal of at most 136,000 um2), about 1.9:1 with the long edge
south. The strip was first 25 um tall. Its cells fill only a third of
it, but every bus between the centre and the slices crosses it on M2, M4 and M6, and global routing overflowed
there 4,008 times (run ``top-base-groute-10``). At 35 um 109 overflows were left (``top-base-groute-12``). The R register and bus root, fetch, descriptor queue, merge root
and attribute register sit at the strip's centre, and the ring node at its west end. The merge's OR tree follows the
columns: a 2:1 stage at each column base joins the near and the far slice of that column, one stage joins the
columns of each half, and the root stage sits at the centre. The stage outputs are kept in synthesis, so a cut
beside the centre carries the bus and one merged row (512 wires) rather than the rows of four slices. The top routes on M1 to
M7, and M8 and M9 carry a power mesh that drops to the slices' M5 straps and the strip's rails.

The static drop limit of 3% a rail is shared as 2% for the top and 1% for the slice. The slice's drop is
0.47% from its own pins. At the top, sign-off draws each slice's current from the middle of its M5 straps, and
with M8 straps of 1.6 um at a 10.8 um pitch, three-cut drops and M9 at 21.6 um the top read 2.80% on VDD and
3.28% on VSS (``top-base-final-1``). Of the 23 mV on VSS in slice 0, 72% fell along the thin M5 straps
between the nearest drop and the middle, 21% in the three-cut stacks and 6% along M8. The grid therefore has

* a VSS and VDD pair of M8 straps, 0.96 um wide and 0.8 um apart, centred on the middle of each slice row, at
  a pitch of an eleventh of the row pitch (10.654 um), so that both rows see the same pattern,
* drops six cuts tall, which block 194 of the 1,675 M6 tracks over a slice (12%, against a third for
  full-width stacks; M6 is the only horizontal layer over a slice),
* M9 straps at 10.8 um, which gives 47 supply pins a net.

Calibrated to sign-off's figures on the old grid, OpenROAD's grid analysis read 1.72% on each rail for the
base outline and 1.82% for revision B. Sign-off of the routed top has not read the new grid with the slices'
power yet.

========= =====================================================================================
Edge      Pins
========= =====================================================================================
South     ``desc_*``, ``m_axi_ar*``, ``m_axi_r*``, ``attr_*`` (the hub's pin order, fixed at RTL freeze)
North     ``core_clk``, ``ring_clk``, resets, ``test_mode``, ``scan_*``, ``status_*``
West      ``ring_in_*``
East      ``ring_out_*``
========= =====================================================================================

No north or south pin lies within 30 um of the east edge, so that revision B keeps them in place.

Each slice's x position is rounded to 0.144 um, the common pitch of the top's M3 and M5 track grids, so that
every slice pin lies on a top track. The slices then stand at x = 5.040, 130.752, 256.608 and 382.320 um,
the channels are 9.936 or 10.080 um wide and the east margin is 5.008 um. The top's core starts one site (0.054 um)
in from the west edge, because pdngen makes a pin of every grid shape that meets the die edge, and the
supply pins must stay on M9.

South pin order
~~~~~~~~~~~~~~~

The geometry hub abuts the south edge, so the order of the south pins is fixed from RTL freeze on and is
the same in both revisions. The 704 pins stand evenly from x = 6.0 um to x = 472.104 um (the base width less
31 um), each snapped to its layer's track, alternating between M5 and M7, in this order from west to east.
Within a bus the bits run from bit 0 upwards.

===== ==================================================================== =====
Group Ports, west to east                                                  Pins
===== ==================================================================== =====
1     ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``                 130
2     ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arready``,     42
      ``m_axi_arvalid`` (the ``m_axi_ar*`` ports in name order)
3     ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rresp[1:0]``,            261
      ``m_axi_rlast``, ``m_axi_rdata[255:0]``
4     ``attr_valid``, ``attr_ready``, ``attr_keep[7:0]``, ``attr_last``,   271
      ``attr_stream[3:0]``, ``attr_data[255:0]``
===== ==================================================================== =====

Revision B
~~~~~~~~~~

The east neighbour takes a strip of 5% of the block width, so the top becomes 0.95 x 503.104 = 477.95 um wide
at the same height. Every north, south and west pin keeps its position and the east pins keep their order on
the new edge. Four slices, three 10 um channels and the 5 um margins must fit that width, so a slice die is
at most (477.95 - 10 - 30) / 4 = 109.49 um wide. Its core is 1,987 sites (107.298 um, die 109.458 um), and
the 5,966 um2 of the routed slice fill 52.9% of it against the limit of 56%. The channels stay at 10 um. Both revisions build from the same
scripts, with the outline as a setting.

At this width the base RAM plan overflows in global routing, because the bus capture, the window and the
pending buffer's read data all cross one 18.6 um corridor between the buffer and the first output RAM. In
revision B the pending buffer therefore stands in the north-west corner and the scale and bias RAM on the north
edge east of it (x = 37.26 um in the core), which leaves the capture and the window about 51 x 56 um in the
south-west with no macro. The output RAMs keep their places along the south edge.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's ports are timed against the mean clock arrival at its registers, as the top's are. In the
functional mode every input but the clock has an external delay of 500 ps and every output one of 500 ps,
with minimum delays of 0. That leaves 641 ps inside the slice after the 35 ps setup uncertainty. In the shift
mode every port has 3.0 ns. The budgets follow from the flight times across the top at SS:

============================================ ===================== =====================
Segment                                      Inputs (``bus_*``,    Outputs (``out_*``,
                                             ``out_take``, reset)  ``credit_*``, ``cfg_r*``)
============================================ ===================== =====================
Launching register at the top                55 ps                 
Repeated M6 and M7 wire, about 45 ps/100 um  170 ps (377 um)       145 ps (330 um)
Fan-out to eight slices, or three OR stages  20 ps                 75 ps
Setup of the merge or fetch register                               30 ps
Skew between top and slice registers         30 ps                 30 ps
Estimate                                     275 ps                280 ps
Budget                                       500 ps                500 ps
============================================ ===================== =====================

Inside the slice the deepest use of an input is ``out_take`` to the output RAM's read enable with the RAM's
derated setup, under 300 ps of the 641 ps.

Port hold at the top
~~~~~~~~~~~~~~~~~~~~

Each port budget counts from the register that the constraints pick nearest the clock's mean arrival, and
the pick depends on the corners loaded in the session. Sign-off times hold at FF alone, the flow's stages at
SS and FF together, and the flat timing check at FF on the flattened top, whose mean counts every slice flop.
In release 1.1 (run ``release-1.1``) revision B's top read the AXI read data paths into the R register at
+1.7 ps in the flow, -2.3 ps at sign-off and -11.6 ps flat: the three picks arrived at FF at 414.5, 410.5 and
401.1 ps. The ECO's swap stage therefore repairs hold on the paths that start at an input port, which have no
launching register to slow: each cell on such a path takes the next slower flavour in turn, from the
endpoint back, and keeps it where setup stays over its floor. The target is the ECO's hold margin (5 ps),
plus the amount by which the flow's pick arrives later at FF than the pick of a fast-only session of the same
layout (``flow/eco_reference.tcl``), plus 10 ps for the flat view. On release 1.1's routed revision B top
(run ``top-b-ecofix-2``, ``runs/top-b-fix.rst``) the offset read +2.9 ps, 441 cells were slowed, the flow's
setup fell from +15.5 to +10.7 ps, and the flat check passed with 0.5 ps of hold; without the 10 ps (run
``top-b-ecofix-1``) sign-off's slack check read +4.0 ps of hold. The allowance applies to the base top as
well: in release 1.2 (run ``release-1.2``) its offset read -3.0 ps and the stage slowed 3 cells on port paths
under its 15.0 ps target, where release 1.1's base top had none under 5 ps.

Last hold stage
~~~~~~~~~~~~~~~

The last hold stage of both levels (``flow/eco_hold.tcl``) follows the last route, so it repairs what remains
under 0 ps with flavour swaps, which share footprint and pins. For each such endpoint it tries every flavour of
the capturing register, then every flavour of the launching register, then each faster flavour of the
capturing register's clock driver, which clocks it earlier; it stops once the endpoint meets hold. A swap is
kept only where the endpoint gains, neither the worst nor the total hold slack falls and setup stays over its
floor. The clock driver takes no slower flavour, which would slow the edges at its pins. On release 1.6's base
top the earlier stage, with the capturing register alone, left a scan link at -0.397 ps from ``attr_data[2]``
(an R register, the slowest flavour) into ``u_merge.gen_skid[3].word[55]``. Run on that stage's input (run
``release-1.6-hold-trial``, commit c187138), the new stage found no register flavour that gained and took the
link to +1.899 ps with the SL flavour of its leaf buffer, ``clkbuf_leaf_12_u_merge.gen_skid[3].entry_clk``,
with setup unchanged at +8.9 ps at the flow's extraction. Sign-off did not read that database.

Verification
------------

The reference model (``model/vdec.py``) is bit exact and is the only source of expected values. Its
multiply-add is checked against exact rational arithmetic on edge cases and 20,000 random operands, and its
encoder writes the blocks that the testbench uses. The top testbench drives ``vdec_top`` from its pins,
written from this specification and the interface document, and compares every attribute beat with the
model. The same bench tests the slice where it stands, in all eight copies. The slice's outputs under reset
show at no top pin, so a small bench of the slice's own ports checks them, and the slice's sign-off runs it
beside the top testbench ("Slice reset bench" in the Top testbench document). The top testbench's runs are
listed in its "Runs" section:

================== ==========================================================================
Run                Covers
================== ==========================================================================
workload           Throughput at 200 cycles of read latency, 16 streams, C from 1 to 8, 9-block
                   descriptors that continue the rotation. FIGURE components_per_cycle.
latency            First-beat latency on every slice. FIGURE first_beat_latency_cycles.
seeds              Saved seeds at several L, a stream split over two descriptors, the short
                   zero-seed block, saved seeds first after every reset
resets             Each reset alone and both together in mid-traffic at the minimum lengths, an
                   access in the first cycle after each release
ring               Register map, busy and error statuses, each reset swept over one ring access
longfields         34-bit fields with back-to-back chunks to one slice, block changes behind short
                   bodies on every slice
boundaries         Header tables and bodies next to 4 KB, 256-byte and 128-byte boundaries
errors             Corrected descriptors and headers, AXI error responses, RLAST faults, W1C
backpressure       Random and bursty attribute sink, AR and R stalls, ring traffic alongside
arith              About 82,000 multiply-add cases on every slice: cancellation at every depth,
                   ties and sticky bits at every alignment, overflow, flush, special operands
================== ==========================================================================

The memory model checks every AR: 32-byte alignment, at most 8 beats, no 4 KB crossing, header bursts
inside 256 bytes and body chunks inside 128 bytes, and ARVALID held with a stable address until ARREADY.
The project's own checks cover what sign-off does not measure:

======================== ====================================================================================
Target                   Check
======================== ====================================================================================
``xcheck``               Four-state Icarus run of the top, no control output unknown after reset
``check-flow``           Floorplan and scan plan of a placed level: outline, channels at most 12 um, macro
                         orientation, pin sides, routing layers, every chain traced
``check-clock-tree``     Tree of a final level at SS, TT and FF: skew and insertion at the flops, each RAM's
                         or slice's clock against the flops' mean, tree-pin slew at TT
``check-port-slack``     Worst setup slack at SS and hold slack at FF of each port interface of the top
``check-scan-shift``     Shift through every chain of the final netlist, at the top through all eight slices
``check-cell-mix``       Utilization and SLVT share of a final level
``check-flat-timing``    Setup and hold of the top with every slice as its netlist and parasitics, both modes,
                         SS and FF, beside the top's own timing with the slice's Liberty view
``compare-pins``         Pins of revision B against the base revision
======================== ====================================================================================

``make signoff`` builds both levels of both revisions to GDS and runs the sign-off command and these checks,
counting every step that fails. The two revisions build side by side, the slice at 8 threads and then the
top at 8 (base) and 6 (revision B), and each level's checks run beside the next build. Each step writes its
log to ``build/make_signoff/``.

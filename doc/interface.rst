Argonaut-VDEC interface
=======================

This document gives every port of ``vdec_top`` and ``vdec_slice``, the slice bus, the register ring and its
registers. Together with the plan it is complete enough to verify the block from its pins. All signals are
active high unless the name ends in ``_n``. A valid/ready transfer takes place on a rising ``core_clk`` edge at
which both are high. Reserved fields are ignored on input and driven as zero on output.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== =====================================================================
Port           Dir   Width Description
============== ===== ===== =====================================================================
core_clk       in    1     Decode clock, 850 MHz
core_rst_n     in    1     Core reset, active low, asynchronous to ``core_clk``. Also the AXI port's reset.
ring_clk       in    1     Register ring clock, 100 MHz, asynchronous to ``core_clk``
ring_rst_n     in    1     Ring reset, active low, asynchronous to ``ring_clk``
test_mode      in    1     High in every scan mode. Bypasses the reset synchronizers.
scan_en        in    1     Scan shift enable. Also opens every clock gate. Both resets must be high while it is.
scan_in        in    5     Chain inputs. Bits 3 to 0 are ``core_clk`` chains, bit 4 is the ``ring_clk`` chain.
scan_out       out   5     Chain outputs, numbered as ``scan_in``
status_busy    out   1     A descriptor or block is in flight (registered, ``core_clk``). Rises at the edge after
                           the one that accepts a descriptor with blocks, and falls at the edge after the one that
                           takes the last attribute beat in flight, even while beats of a body's discarded tail
                           are still being read. It rises at no other edge, but for a descriptor with no blocks,
                           which holds it high for one cycle when nothing else is in flight.
status_error   out   1     Any bit of ERROR that ERROR_MASK enables is set (registered, ``core_clk``)
============== ===== ===== =====================================================================

Descriptor port
~~~~~~~~~~~~~~~

============== ===== ===== =====================================================================
desc_valid     in    1     Descriptor valid. It may fall before ``desc_ready`` rises, which withdraws the descriptor.
desc_ready     out   1     Queue has space. Low while the core domain is in reset.
desc_data      in    128   Descriptor, format in the plan
============== ===== ===== =====================================================================

AXI4 read port
~~~~~~~~~~~~~~

The port is an AXI4 read manager with one ID and 256-bit data. ARSIZE, ARBURST and ARID are not driven, so the
interconnect must take their AXI4 defaults (32-byte beats, INCR, ID 0). The write channels are absent.

============== ===== ===== =====================================================================
m_axi_arvalid  out   1     Address valid. Once raised it stays high until ``m_axi_arready``.
m_axi_arready  in    1     Address ready
m_axi_araddr   out   32    Byte address, always 32-byte aligned (bits 4 to 0 are zero)
m_axi_arlen    out   8     Beats minus one, at most 7 (bits 7 to 3 are zero)
m_axi_rvalid   in    1     Read data valid
m_axi_rready   out   1     Read data ready: a register ANDed with the block's distributed reset
m_axi_rdata    in    256   Read data
m_axi_rresp    in    2     OKAY (0) or EXOKAY (1) is good. SLVERR (2) and DECERR (3) replace the beat by zeros
                           and set ERROR.axi.
m_axi_rlast    in    1     Last beat. A value that disagrees with the tracked burst length sets ERROR.rlast.
============== ===== ===== =====================================================================

Attribute port
~~~~~~~~~~~~~~

============== ===== ===== =====================================================================
attr_valid     out   1     Attribute beat valid. Once high, it and the beat hold until ``attr_ready`` takes it.
attr_ready     in    1     Sink ready
attr_data      out   256   Eight FP32 components, lane k in bits 32k+31 to 32k. Lanes not in ``attr_keep`` are zero.
attr_keep      out   8     Lane k holds a component. All ones on every beat but the last of a block.
attr_last      out   1     Last beat of a block
attr_stream    out   4     Stream of the block
============== ===== ===== =====================================================================

Beat r of a block holds fields 8r to 8r+7 of that block in lanes 0 to 7. A block of F fields gives
ceil(F/8) beats, and the last has ``attr_keep`` = 2^(F - 8(ceil(F/8)-1)) - 1. Blocks leave in the order of
their descriptors and, within a descriptor, in block order. Beats of two blocks never share a beat.

Register ring port
~~~~~~~~~~~~~~~~~~

============== ===== ===== =====================================================================
ring_in_valid  in    1     Packet valid at this hop (``ring_clk``)
ring_in_data   in    64    Packet
ring_out_valid out   1     Packet valid to the next hop, from a register
ring_out_data  out   64    Packet, from a register
============== ===== ===== =====================================================================

Slice ports
-----------

``vdec_slice`` has every pin on its south edge. Its reset input is the top's synchronized core reset, which is
synchronous to ``core_clk`` at the slice. In each cycle that follows an edge at which ``core_rst_n`` is low,
``credit_header``, ``credit_body``, ``out_avail``, ``out_valid`` and ``cfg_rvalid`` are low and ``out_data`` and
``cfg_rdata`` are zero.

============== ===== ===== =====================================================================
Port           Dir   Width Description
============== ===== ===== =====================================================================
core_clk       in    1     Decode clock
core_rst_n     in    1     Synchronous reset, active low
test_mode      in    1     Scan mode
scan_en        in    1     Scan shift enable, opens every clock gate
scan_in        in    4     Chain inputs
scan_out       out   4     Chain outputs
bus_valid      in    1     Slice bus beat valid (from the top's R input register)
bus_kind       in    2     0 body, 1 header, 2 table write, 3 table read
bus_slice      in    3     Target slice of a body, header or table read beat. A table write goes to every slice.
bus_data       in    256   Beat
credit_header  out   1     Pulse: one header entry of the pending buffer was freed
credit_body    out   1     Pulse: one body entry of the pending buffer was freed
out_avail      out   1     Pulse: one more row is complete in the output buffer
out_take       in    1     Pulse: send the next row
out_valid      out   1     The row asked for two cycles earlier is on ``out_data``
out_data       out   256   Row, zero while ``out_valid`` is low
cfg_slice_id   in    3     This slice's index, tied at the top
cfg_rvalid     out   1     Pulse: table read data on ``cfg_rdata``
cfg_rdata      out   32    Table read data, zero while ``cfg_rvalid`` is low
============== ===== ===== =====================================================================

Slice bus
~~~~~~~~~

The top's R input register drives one bus to every slice. A slice takes a beat when ``bus_valid`` is high
and either ``bus_kind`` is 2, or ``bus_slice`` equals ``cfg_slice_id``. The top sends a header or body beat only
against a credit, so a slice never refuses a beat and the bus has no ready. A slice never receives beats to
its pending buffer in six consecutive cycles.

========= =================================================================================================
bus_kind  Data
========= =================================================================================================
0 body    One body beat of the block that the slice is fetching, in order
1 header  The 256-bit block header
2 write   Table write: bits 31 to 0 scale, 63 to 32 bias, 70 to 64 entry (stream x 8 + component)
3 read    Table read: bits 70 to 64 entry, bit 71 selects bias (1) or scale (0)
========= =================================================================================================

Credits start at 4 headers and 60 body beats for each slice after a core reset. The slice returns a header
credit when its decoder takes the header, and a body credit for each body beat that its decoder has passed or
discarded.

Output handshake
~~~~~~~~~~~~~~~~

The slice pulses ``out_avail`` once for each row that it completes, in block order. The top counts them for
each slice and pulses ``out_take`` only while its count for that slice is above zero. The slice answers each
take with ``out_valid`` and the row exactly two cycles after the edge that set ``out_take``: the edge after
it reads the row, the next loads the slice output register. Several takes may be in flight.

Table reads
~~~~~~~~~~~

A table read beat makes the addressed slice pulse ``cfg_rvalid`` with the 32-bit word within 8 cycles of
the beat's edge at the slice ingress register.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. Each node registers the packet once, so a packet moves
one hop a cycle. The requester injects a request with the hop count of the target and takes the response off
the ring when it comes round.

Packet format
~~~~~~~~~~~~~

====== ======== ==================================================================================
Bits   Field    Meaning
====== ======== ==================================================================================
31:0   data     Write data in a request. In a response, the read data of a read with status 0, and 0 otherwise.
47:32  address  Register number
55:48  hop      Hops still to go. A node takes a request with hop 0 and decrements it otherwise.
56     write    1 write, 0 read
57     response 0 request, 1 response
59:58  status   In a response: 0 OK, 1 core in reset, 2 busy, 3 no such register. Ignored in a request.
63:60  tag      Returned unchanged in the response
====== ======== ==================================================================================

A node passes every response, and every request with a nonzero hop count (decremented), to its output in the
next cycle. A request with hop 0 is for the node. If the node has no access outstanding and the core domain
is out of reset, the node starts the access and sends an empty slot (``ring_out_valid`` low) in its place.
Otherwise it turns the packet into a response at once: status 1 while the core domain is in reset (the
access is not performed), status 2 while another access is outstanding. The response of a started access is
sent in the first empty slot after the access completes, with address, write, tag and hop 0 of the request.
An access is outstanding from its start until its response has left the node.
A request for a register that does not exist is performed as a no-op and answered with status 3.

A started access completes within 24 ``core_clk`` cycles plus three ``ring_clk`` cycles of synchronization
each way. If the core domain enters reset while an access is outstanding and before its acknowledge has
reached the ring side, the access ends with status 1. It may then have been performed or not. A ring reset
drops an outstanding access without a response. A core-side access that the ring reset interrupts still
finishes on the core side.

Registers
~~~~~~~~~

========= =========== ====== =====================================================================
Number    Name        Access Description
========= =========== ====== =====================================================================
0x0000    ID          RO     0x56444543
0x0001    NSLICE      RO     ``N_SLICE``
0x0002    ERROR       W1C    Sticky errors: bit 0 descriptor, 1 header, 2 axi, 3 rlast. Writing 1 clears a bit.
0x0003    STATUS      RO     Bit 0 busy, bits 15 to 8 blocks completed on the attribute port, modulo 256
0x0004    SCALE       RW     Scale staging register. Reset value 0.
0x0005    BIAS        RW     Bias staging register. Reset value 0.
0x0006    TABLE_WRITE WO     Writes {BIAS, SCALE} to entry data[6:0] of every slice's table. Bits 31 to 7 are
                             ignored. Reads return 0.
0x0007    ERROR_MASK  RW     Bit i enables ERROR bit i onto ``status_error``. Bits 31 to 4 read 0 and ignore
                             writes. Reset value 0xF.
0x1000 +  TABLE       RO     Table of slice s, entry e, scale (h = 0) or bias (h = 1), at 0x1000 + 256 s + 2 e + h,
                             for s below ``N_SLICE``
========= =========== ====== =====================================================================

A write to a read-only register is ignored and answered with status 0. Every register is reset by the core
reset, and the tables are not reset. The first register number that does not exist below 0x1000 is 0x0008.

Error status timing
~~~~~~~~~~~~~~~~~~~

The ring node hands each started access to the register block as a one-cycle request on ``core_clk``. No port
shows that cycle, since the ring crosses clocks. Let edge n be the ``core_clk`` edge at which the register block
samples the request (the request is high in the cycle that ends with edge n). At edge n, ERROR and ERROR_MASK
take their new values, and ``status_error`` after edge n is the OR over i of ERROR[i] AND ERROR_MASK[i], both
taken as the values that they get at edge n. A mask write therefore shows at ``status_error`` at edge n, the
edge that samples the request, and an error that a source signals in the same cycle counts at the same edge.
``status_error`` is 0 after reset.

An error that a source (descriptor, header, AXI or RLAST) signals in the cycle that ends with edge n sets its
ERROR bit at edge n, whether or not the bit is masked, and a masked bit never raises ``status_error``. ERROR_MASK
is reset by the core reset only, so a ring reset leaves it as it is.

At the ports, an enabled error shows at ``status_error`` 2 ``core_clk`` edges after the edge that accepts the R
beat that carries it, or 1 edge for an AXI error response, and 2 edges after the edge that accepts a corrected
descriptor into an idle block.

Where requests meet
-------------------

======================================================== ====================================================================
Case                                                     Outcome
======================================================== ====================================================================
Table write against decode reads of the same entry       Each field uses the whole old or the whole new 64-bit entry.
                                                         Which one is free, so software writes an entry only while no
                                                         block of its stream is in flight. Blocks of a descriptor
                                                         accepted after the write's response use the new entry.
Table write or read against decode reads                 The table access takes the RAM and the decoder waits one cycle.
History read and write of one entry in flight            The read returns the value of the latest earlier field of that
                                                         stream and component. Values 1 to 3 fields back are forwarded,
                                                         so the RAM is never read before its write has landed.
Bus write against decoder read of the pending buffer     The bus write wins. The decoder reads in the next free cycle.
Ring access against a core reset                         Status 1 if the reset is seen before the acknowledge, with or
                                                         without the access performed. Otherwise OK, with the true read data.
Ring access against a ring reset                         Dropped without a response. The core side finishes the access.
Second ring request while one is outstanding             Answered at once with status 2, not performed.
Request for this node arriving with a response slot      Responses always pass. The pending response waits for an empty slot.
Attribute backpressure while the merge switches          No beat is lost or repeated. The skid buffer holds the rows in
slices                                                   flight, and the next block follows without an idle cycle once
                                                         ``attr_ready`` returns.
Descriptor on the same edge as core reset release        Not accepted: ``desc_ready`` rises one cycle after release at the earliest.
ERROR_MASK write against a new error in the same cycle   Both count at once. ``status_error`` after that edge is the OR of
                                                         the new ERROR bits with the new mask.
ERROR write-1-clear against a new error of the same bit  The new error wins and the bit stays set, masked or not.
Write-1-clear of a masked ERROR bit                      The bit is cleared. ``status_error`` does not change on its account.
Error of a masked source                                 ERROR records it. ``status_error`` stays as the other bits make it.
======================================================== ====================================================================

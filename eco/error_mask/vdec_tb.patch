--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,7 +9,8 @@
 You select a run with ``+test=NAME`` and, for some runs, ``+seed=N``. The core clock period comes from
 ``+period_ns``. ``+ring_period_ns`` overrides the run's ring clock period; the power run uses it to clock
 the ring at its 10 ns sign-off period. The bench reads its case files relative to the repository root, so run
-it from there.
+it from there. ``+cases=FOLDER`` reads them from another folder, such as a patched copy whose cases are
+generated there.
 
 Parts
 -----
@@ -34,12 +35,14 @@
 A run is a sequence of phases. A phase is a list of descriptors and the beats they must produce. Where a
 phase starts with a core reset, the model decodes it from cleared history. At the end of every phase the
 testbench reads ERROR and STATUS over the ring and compares them with the model's values, checks
-``status_error`` and ``status_busy``, and clears ERROR bits by writing 1 where the case asks for it.
+``status_error`` against the ERROR bits that ERROR_MASK enables and ``status_busy``, and clears ERROR bits by
+writing 1 where the case asks for it.
 
 A phase can also name a profile, which sets the memory model and the sink for that phase in place of the
-run's own settings, and it can raise ``test_mode`` (with ``scan_en`` low) before its resets. Table entries
-that a later phase needs are loaded over the ring before the phase starts, and every eighth of them is read
-back from one slice.
+run's own settings, and it can raise ``test_mode`` (with ``scan_en`` low) before its resets. A phase can also
+set ERROR_MASK, which the testbench writes before the phase, with random bits above bit 3, and reads back.
+Table entries that a later phase needs are loaded over the ring before the phase starts, and every eighth of
+them is read back from one slice.
 
 ========== ==================================================================================
 Profile    Settings
@@ -103,8 +106,9 @@
                                        staging registers and TABLE_WRITE, table read-back from every slice,
                                        pass-through of requests and responses, a response waiting behind a
                                        full ring, a busy request (status 2, not performed), status 1 during
-                                       a long core reset. Then core reset, ring reset and both, swept over
-                                       every core cycle (every second, every fourth) of one access.
+                                       a long core reset, which also sets ERROR_MASK back to 0xF. Then
+                                       core reset, ring reset and both, swept over every core cycle
+                                       (every second, every fourth) of one access.
 ``+test=longfields``           3 ns    Blocks of 34-bit fields to slice 0 alone, then over every slice.
                                        Prints ``FIGURE long_field_components_per_cycle`` for slice 0 and
                                        fails below 0.99. Then twelve phases of block changes (saturated
@@ -120,6 +124,18 @@
                                        to 63), special table values, SLVERR and DECERR beats on headers
                                        and bodies, EXOKAY beats, wrong RLAST, ERROR bits read and cleared
                                        by W1C.
+``+test=error_mask``           3 ns    ERROR_MASK's reset value, its four stored bits, and its neighbours
+                                       (SCALE, ERROR, the missing 0x0008) written around it. Then the
+                                       phases of the errors run, and each error source (descriptor,
+                                       header, AXI response, RLAST) once with its bit masked, while
+                                       ``status_error`` must stay low, and once with only its bit
+                                       enabled. After each phase that sets ERROR, all 16 masks are
+                                       written and ``status_error`` must match each write's answer. All
+                                       four sources under mask 0x6, and a W1C of the two masked bits
+                                       while ``status_error`` must stay high. Then the timing checks
+                                       below, and reads of ERROR_MASK and 0x0008 and a write of
+                                       ERROR_MASK in the first ring cycle after a core reset, a ring
+                                       reset and both.
 ``+test=backpressure +seed=N`` 3 ns    Short and long blocks at every L with random memory latency, ARREADY
                                        and RVALID stalls, and a random (odd seeds) or bursty (even seeds)
                                        sink. Table reads and writes over the ring run beside the traffic.
@@ -142,6 +158,23 @@
 The ring clock runs at 3 ns in most runs, so that tables load quickly. The ring node is asynchronous to the
 core clock, so any ratio is valid, and the reset and ring runs use the specified 10 ns.
 
+Error status timing
+-------------------
+
+The edge at which the register block takes a ring request is not visible at the pins, so the error_mask run
+measures it. The testbench injects these ring writes only at ring edges of one fixed phase of the core clock
+(every 49th ring edge with the 3 ns ring clock). The edge at which a write-1-clear of a set and enabled ERROR bit
+lowers ``status_error`` is taken as the request edge, and the run fails unless two such writes give the same
+count of core edges from the ring edge. A lone descriptor error is timed in the same way, from the edge that
+takes its descriptor to the edge at which ``status_error`` rises.
+
+An ERROR_MASK write from the same phase must then move ``status_error`` at the request edge, both when it masks
+a set bit and when it enables it. Last, a descriptor error is placed 2 edges before to 2 edges after the request
+edge of an ERROR_MASK write that masks its bit, of one that enables it, and of a write-1-clear of its bit while
+the bit is set. At each core edge of the access, ``status_error`` must be the OR of the ERROR bits set by then
+with the mask of that edge, the new mask from the request edge on. An error at the request edge of the clear
+or later must set the bit again. A design that uses the stored mask at the request edge fails these checks.
+
 Checks on the AXI read port
 ---------------------------
 
@@ -156,6 +189,12 @@
 * A ring request that arrives in the first ring cycles after a ring reset ends, while the node's own reset is
   still being released, may be dropped. It must never give a wrong answer.
 * A ring request answered during a core reset must have status 1, or status OK with the true data.
+* A ring access in the first ring cycle after a reset may get status 1 after a core reset, or be dropped after a
+  ring reset. The error_mask run then repeats the access at once until it is performed. Its answer must be
+  status 0 for ERROR_MASK, with the mask that the reset left, and status 3 for 0x0008.
+* The error_mask run takes the request edge of an ERROR_MASK write from a write-1-clear of ERROR injected at the
+  same phase of the two clocks. This relies on the ring node handing every write to the register block in the
+  same number of core cycles from that phase, which holds in a simulation without delays.
 * A header replaced by zeros after an AXI error goes through the usual corrections, so it also sets
   ERROR.header (C = 0 is corrected to 1).
 * A TABLE_WRITE answered OK has been performed, so every slice must then hold the new entry, even when a
--- a/tb/attribute_checker.sv
+++ b/tb/attribute_checker.sv
@@ -61,7 +61,7 @@
     int record_phase;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    $readmemh({CASE_FOLDER, test, ".exp"}, records);
+    $readmemh(case_file(test, "exp"), records);
     record_count = int'(records[0]);
     for (int index = 0; index < PHASE_DEPTH; index++) begin
       phase_first[index] = record_count + 1;
--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -61,7 +61,7 @@
     string test;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    $readmemh({CASE_FOLDER, test, ".mem"}, records);
+    $readmemh(case_file(test, "mem"), records);
     record_count = int'(records[0]);
     for (int index = 1; index <= record_count; index++)
       slot_of[records[index][282:256]] = index;
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -42,6 +42,8 @@
   localparam logic [15:0] REG_SCALE = 16'h0004;
   localparam logic [15:0] REG_BIAS = 16'h0005;
   localparam logic [15:0] REG_TABLE_WRITE = 16'h0006;
+  localparam logic [15:0] REG_ERROR_MASK = 16'h0007;
+  localparam logic [15:0] REG_FIRST_MISSING = 16'h0008;
   localparam logic [15:0] REG_TABLE = 16'h1000;
 
   localparam logic [31:0] ID_VALUE = 32'h5644_4543;
@@ -65,6 +67,16 @@
     logic [31:0] data;
   } packet_t;
 
+  // Case file of a run, from +cases=FOLDER where the cases are generated outside the run's folder
+  function automatic string case_file(input string test, input string suffix);
+    string folder;
+    if (!$value$plusargs("cases=%s", folder))
+      folder = CASE_FOLDER;
+    if (folder.len() > 0 && folder[folder.len() - 1] != "/")
+      folder = {folder, "/"};
+    return {folder, test, ".", suffix};
+  endfunction
+
   function automatic logic [15:0] table_register(int slice_index, int entry, bit bias);
     return REG_TABLE + 16'(256 * slice_index + 2 * entry + int'(bias));
   endfunction
--- a/tb/descriptor_driver.sv
+++ b/tb/descriptor_driver.sv
@@ -34,7 +34,7 @@
     int phase;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    $readmemh({CASE_FOLDER, test, ".desc"}, records);
+    $readmemh(case_file(test, "desc"), records);
     record_count = int'(records[0]);
     for (int index = 0; index < PHASE_DEPTH; index++) begin
       phase_first[index] = record_count + 1;
--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -187,6 +187,11 @@
     return int'(phases[phase + 1][31:28]);
   endfunction
 
+  // The record holds the ERROR_MASK bits that are cleared, so that zero stands for the reset value
+  function automatic logic [3:0] phase_mask(input int phase);
+    return ~phases[phase + 1][35:32];
+  endfunction
+
   // Table records of later phases carry the phase at whose start they are loaded
   function automatic int table_phase(input int index);
     return int'(table_records[index][79:72]);
@@ -314,6 +319,26 @@
     if (core_rst_n && taken_edges[1] && !status_busy)
       fail("status_busy is low at the second edge after a descriptor was taken");
 
+  // ERROR_MASK as last written, and a status_error level that must hold while set
+  logic [3:0] error_mask_now = 4'hF;
+  int status_hold = -1;
+  logic mask_checks = 1'b0;
+
+  always @(negedge core_clk)
+    if (core_rst_n && status_hold >= 0 && status_error != status_hold[0])
+      fail($sformatf("status_error is %b, but ERROR and ERROR_MASK hold it at %0d", status_error, status_hold));
+
+  // Record status_error after each edge, and the edge that takes a descriptor, for the timing checks
+  logic status_after [256];
+  longint descriptor_edge = 0;
+
+  always @(negedge core_clk)
+    status_after[core_edge[7:0]] = status_error;
+
+  always @(posedge core_clk)
+    if (core_rst_n && desc_valid && desc_ready)
+      descriptor_edge <= core_edge + 1;
+
   always @(negedge ring_clk) begin
     if (!ring_rst_n) begin
       ring_low_edges++;
@@ -433,6 +458,7 @@
       staged_scale = '0;
       staged_bias = '0;
       staged_known = 1'b1;
+      error_mask_now = 4'hF;
     end else if (next_phase >= 0)
       switch_phase(next_phase);
 
@@ -501,6 +527,13 @@
       fail($sformatf("%s (register %h) reads %h, expected %h", name, address, data, expected));
   endtask
 
+  // Write ERROR_MASK with random upper bits, which must read back as zero
+  task automatic write_error_mask(input logic [3:0] mask);
+    ring_write(REG_ERROR_MASK, {28'(random_next(random_state)), mask});
+    error_mask_now = mask;
+    expect_register(REG_ERROR_MASK, 32'(mask), "ERROR_MASK after a write");
+  endtask
+
   // Wait until the core side answers again after a core reset
   task automatic wait_core_ready();
     int status;
@@ -605,6 +638,8 @@
     end
     note($sformatf("[edge %0d] %s: phase %0d, %0d descriptors, %0d beats", core_edge, test_name, phase,
                    descriptors.phase_end[phase] - descriptors.phase_first[phase], attributes.phase_beats(phase)));
+    if (phase_mask(phase) != error_mask_now)
+      write_error_mask(phase_mask(phase));
     if (phase_test_mode(phase) && !test_mode) begin
       note($sformatf("[edge %0d] %s: test_mode raised, scan_en low", core_edge, test_name));
       test_mode = 1'b1;
@@ -644,20 +679,46 @@
 
     error = phase_error(phase);
     expect_register(REG_ERROR, 32'(error), "ERROR");
-    if (status_error != (error != 0))
-      fail($sformatf("status_error is %b with ERROR %h", status_error, error));
+    if (status_error != ((error & error_mask_now) != 0))
+      fail($sformatf("status_error is %b with ERROR %h and ERROR_MASK %h", status_error, error, error_mask_now));
     expect_register(REG_STATUS, 32'(phase_blocks(phase)) << 8, "STATUS");
     if ((attributes.blocks_since_reset & 255) != phase_blocks(phase))
       fail($sformatf("%0d blocks taken since reset, the model completes %0d (modulo 256)",
                      attributes.blocks_since_reset, phase_blocks(phase)));
+    status_hold = -1;
+    if (mask_checks && error != 0)
+      mask_sweep(error);
     if (phase_clear(phase) != 0) begin
+      // Hold status_error where the clear must leave it: bits that stay enabled keep it high, and bits that
+      // the mask hides never raised it
+      if (mask_checks && (error & ~phase_clear(phase) & error_mask_now) != 0)
+        status_hold = 1;
+      else if (mask_checks && (error & error_mask_now) == 0)
+        status_hold = 0;
       ring_write(REG_ERROR, 32'(phase_clear(phase)));
       error = error & ~phase_clear(phase);
       expect_register(REG_ERROR, 32'(error), "ERROR after clearing");
       wait_edges(8);
-      if (status_error != (error != 0))
-        fail($sformatf("status_error is %b after ERROR was cleared to %h", status_error, error));
+      if (status_error != ((error & error_mask_now) != 0))
+        fail($sformatf("status_error is %b after ERROR was cleared to %h with ERROR_MASK %h", status_error, error,
+                       error_mask_now));
+      status_hold = -1;
+    end
+  endtask
+
+  // Every ERROR_MASK value against the ERROR bits of a phase, then the phase's own mask again
+  task automatic mask_sweep(input int error);
+    logic [3:0] kept;
+    kept = error_mask_now;
+    for (int mask = 0; mask < 16; mask++) begin
+      ring_write(REG_ERROR_MASK, {28'(random_next(random_state)), 4'(mask)});
+      if (status_error != ((error & mask) != 0))
+        fail($sformatf("status_error is %b when the write of ERROR_MASK %h is answered, with ERROR %h", status_error,
+                       mask, error));
+      expect_register(REG_ERROR_MASK, 32'(mask), "ERROR_MASK in the sweep");
     end
+    expect_register(REG_ERROR, 32'(error), "ERROR after the ERROR_MASK sweep");
+    write_error_mask(kept);
   endtask
 
   task automatic run_phases();
@@ -846,7 +907,7 @@
     verify_table(2);
 
     // Registers that do not exist
-    missing[0] = 16'h0007;
+    missing[0] = REG_FIRST_MISSING;
     missing[1] = 16'h0100;
     missing[2] = 16'h0FFF;
     missing[3] = table_register(CASE_SLICES, 0, 1'b0);
@@ -916,6 +977,7 @@
     int tag;
     int status;
     logic [31:0] data;
+    write_error_mask(4'h9);
     @(negedge core_clk);
     start = $realtime;
     note($sformatf("[edge %0d] ring: core reset for %0.1f ns", core_edge, 30.0 * ring_period));
@@ -933,7 +995,9 @@
     end
     #(start + 30.0 * ring_period + 0.001 - $realtime) core_rst_n = 1'b1;
     attributes.blocks_since_reset = 0;
+    error_mask_now = 4'hF;
     wait_core_ready();
+    expect_register(REG_ERROR_MASK, 32'hF, "ERROR_MASK after core reset");
     expect_register(REG_SCALE, 32'd0, "SCALE after core reset");
     expect_register(REG_BIAS, 32'd0, "BIAS after core reset");
     expect_register(REG_STATUS, 32'd0, "STATUS after core reset");
@@ -1184,6 +1248,310 @@
     end
   endtask
 
+  // ERROR_MASK
+
+  // Reset value, stored bits and neighbours of ERROR_MASK
+  task automatic mask_register_access();
+    logic [31:0] values [7];
+    logic [31:0] data;
+    int status;
+    values = '{32'h0000_0000, 32'hFFFF_FFF0, 32'h0000_000A, 32'h8765_4325, 32'h0000_0010, 32'hFFFF_FFFF,
+               32'h7FFF_FFF6};
+    expect_register(REG_ERROR_MASK, 32'hF, "ERROR_MASK after reset");
+    status_hold = 0;
+    foreach (values[index]) begin
+      ring_write(REG_ERROR_MASK, values[index]);
+      expect_register(REG_ERROR_MASK, values[index] & 32'hF,
+                      $sformatf("ERROR_MASK after a write of %h", values[index]));
+    end
+
+    // Check that the neighbours and ERROR_MASK keep their own values
+    ring_write(REG_SCALE, 32'h0000_0007);
+    ring_write(REG_ERROR, 32'hFFFF_FFFF);
+    ring.access(1'b1, REG_FIRST_MISSING, 32'h0000_0009, status, data);
+    if (status != STATUS_NO_REGISTER)
+      fail($sformatf("write of missing register %h gave status %0d", REG_FIRST_MISSING, status));
+    expect_register(REG_ERROR_MASK, 32'h6, "ERROR_MASK after writes of SCALE, ERROR and the first missing register");
+    expect_register(REG_SCALE, 32'h0000_0007, "SCALE after ERROR_MASK writes");
+    expect_register(REG_ERROR, 32'd0, "ERROR after ERROR_MASK writes");
+    staged_scale = 32'h0000_0007;
+    write_error_mask(4'hF);
+    status_hold = -1;
+    note($sformatf("[edge %0d] error_mask: reset value, stored bits and neighbours checked", core_edge));
+  endtask
+
+  // Ring edges at one phase of the core clock, from which a write reaches the register block at a repeatable edge
+  longint locked_phase_ps = -1;
+  int lock_ring_cycles = 0;
+  longint lock_core_cycles = 0;
+
+  function automatic longint core_phase_ps();
+    return longint'($realtime * 1000.0) % longint'(core_period * 1000.0);
+  endfunction
+
+  // Wait for a falling ring edge at the locked phase, and give the core edge count of the same phase one repeat later
+  task automatic plan_locked(output longint inject_edge);
+    longint common;
+    longint other;
+    longint rest;
+    if (lock_ring_cycles == 0) begin
+      common = longint'(core_period * 1000.0);
+      other = longint'(ring_period * 1000.0);
+      while (other != 0) begin
+        rest = common % other;
+        common = other;
+        other = rest;
+      end
+      lock_ring_cycles = int'(longint'(core_period * 1000.0) / common);
+      lock_core_cycles = longint'(ring_period * 1000.0) / common;
+    end
+    @(negedge ring_clk);
+    if (locked_phase_ps < 0)
+      locked_phase_ps = core_phase_ps();
+    for (int count = 0; core_phase_ps() != locked_phase_ps; count++) begin
+      if (count > lock_ring_cycles) begin
+        fail("no ring edge returns to the locked phase of the core clock");
+        break;
+      end
+      @(negedge ring_clk);
+    end
+    inject_edge = core_edge + lock_core_cycles;
+  endtask
+
+  // Inject a write at the planned ring edge
+  task automatic write_locked(input longint inject_edge, input logic [15:0] address, input logic [31:0] data,
+                              output int tag);
+    repeat (lock_ring_cycles) @(negedge ring_clk);
+    if (core_edge != inject_edge || core_phase_ps() != locked_phase_ps)
+      fail($sformatf("the ring edge planned after core edge %0d came after edge %0d", inject_edge, core_edge));
+    ring.issue_now(1'b1, address, data, tag);
+  endtask
+
+  // Offer the phase's descriptor so that the given edge takes it
+  task automatic offer_descriptor(input int phase, input longint target);
+    descriptors.allowance = 0;
+    descriptors.start_phase(phase);
+    do
+      @(negedge core_clk);
+    while (core_edge < target - 2);
+    if (core_edge != target - 2)
+      fail($sformatf("the descriptor for edge %0d was planned too late", target));
+    #(core_period / 4.0);
+    descriptors.allowance = 1;
+  endtask
+
+  // First edge from start to stop after which status_error had the given value, or -1
+  function automatic longint status_edge(input longint start, input longint stop, input logic value);
+    for (longint index = start; index <= stop; index++)
+      if (status_after[index[7:0]] == value)
+        return index;
+    return -1;
+  endfunction
+
+  task automatic collect_write(input int tag, input string name);
+    int status;
+    logic [31:0] unused;
+    ring.collect(tag, 1'b0, status, unused);
+    if (status != STATUS_OK)
+      fail($sformatf("%s gave status %0d", name, status));
+    wait_edges(2);
+  endtask
+
+  // Edges at which status_error follows ERROR_MASK writes and descriptor errors, each measured from a port event.
+  // A write-1-clear of ERROR from the same clock phase gives the edge of the register block's request.
+  task automatic error_status_timing(input int phase);
+    longint inject;
+    longint planned;
+    longint request;
+    longint seen;
+    longint hand_off [2];
+    longint error_delay [2];
+    logic [3:0] old_mask;
+    logic [3:0] new_mask;
+    logic expected;
+    string change;
+    int tag;
+    if (attributes.phase_beats(phase) != 0 || phase_error(phase) != 1
+        || descriptors.phase_end[phase] - descriptors.phase_first[phase] != 1) begin
+      fail($sformatf("phase %0d must be one descriptor error alone", phase));
+      return;
+    end
+    if (error_mask_now != 4'hF)
+      write_error_mask(4'hF);
+
+    // Measure twice the edge of a descriptor error after its descriptor, and of a write-1-clear after its ring edge
+    for (int round = 0; round < 2; round++) begin
+      planned = core_edge + 8;
+      offer_descriptor(phase, planned);
+      wait_edges(64);
+      seen = status_edge(planned, core_edge - 1, 1'b1);
+      if (descriptor_edge != planned || seen < 0) begin
+        fail($sformatf("descriptor planned for edge %0d taken at edge %0d, status_error rose at edge %0d", planned,
+                       descriptor_edge, seen));
+        return;
+      end
+      error_delay[round] = seen - planned;
+      plan_locked(inject);
+      write_locked(inject, REG_ERROR, 32'h1, tag);
+      collect_write(tag, "write-1-clear of ERROR from the locked phase");
+      seen = status_edge(inject, core_edge - 1, 1'b0);
+      if (seen < 0) begin
+        fail("status_error stays high after a write-1-clear of ERROR");
+        return;
+      end
+      hand_off[round] = seen - inject;
+    end
+    if (hand_off[0] != hand_off[1] || error_delay[0] != error_delay[1])
+      fail($sformatf("timing not repeatable: write-1-clear after %0d and %0d edges, descriptor error after %0d and %0d",
+                     hand_off[0], hand_off[1], error_delay[0], error_delay[1]));
+    note($sformatf("[edge %0d] error_mask: descriptor error after %0d edges, write-1-clear %0d edges after its ring edge",
+                   core_edge, error_delay[0], hand_off[0]));
+
+    // Check that ERROR_MASK writes act at the edge of the write-1-clear
+    offer_descriptor(phase, core_edge + 8);
+    wait_edges(64);
+    for (int index = 0; index < 2; index++) begin
+      new_mask = (index == 0) ? 4'hE : 4'hF;
+      plan_locked(inject);
+      write_locked(inject, REG_ERROR_MASK, {28'(random_next(random_state)), new_mask}, tag);
+      collect_write(tag, "ERROR_MASK write from the locked phase");
+      error_mask_now = new_mask;
+      seen = status_edge(inject, core_edge - 1, new_mask[0]);
+      if (seen != inject + hand_off[0])
+        fail($sformatf("ERROR_MASK write of %h moved status_error at edge %0d, not at edge %0d of its request",
+                       new_mask, seen, inject + hand_off[0]));
+    end
+
+    // Sweep a descriptor error over the edges around a write that masks, enables or clears its bit. A clear
+    // finds the bit already set, and a new error at its request edge or later must set it again.
+    for (int mode = 0; mode < 3; mode++)
+      for (int offset = -2; offset <= 2; offset++) begin
+        old_mask = (mode == 1) ? 4'hE : 4'hF;
+        new_mask = (mode == 0) ? 4'hE : 4'hF;
+        change = (mode == 2) ? "write-1-clear of ERROR" : $sformatf("ERROR_MASK %h to %h", old_mask, new_mask);
+        ring_write(REG_ERROR, 32'h1);
+        if (error_mask_now != old_mask)
+          write_error_mask(old_mask);
+        if (mode == 2) begin
+          offer_descriptor(phase, core_edge + 8);
+          wait_edges(32);
+        end
+        plan_locked(inject);
+        request = inject + hand_off[0];
+        planned = request + offset - error_delay[0];
+        fork
+          if (mode == 2)
+            write_locked(inject, REG_ERROR, 32'h1, tag);
+          else
+            write_locked(inject, REG_ERROR_MASK, {28'(random_next(random_state)), new_mask}, tag);
+          offer_descriptor(phase, planned);
+        join
+        collect_write(tag, $sformatf("%s beside a descriptor error", change));
+        error_mask_now = new_mask;
+        while (core_edge < request + 8)
+          @(negedge core_clk);
+        if (descriptor_edge != planned)
+          fail($sformatf("descriptor planned for edge %0d taken at edge %0d", planned, descriptor_edge));
+        for (seen = inject; seen <= request + 6; seen++) begin
+          if (mode == 2)
+            expected = (seen < request) || (offset >= 0 && seen >= planned + error_delay[0]);
+          else
+            expected = (seen >= planned + error_delay[0]) && ((seen >= request) ? new_mask[0] : old_mask[0]);
+          if (status_after[seen[7:0]] != expected) begin
+            fail($sformatf("%s at edge %0d, error at edge %0d: status_error %b after edge %0d", change, request,
+                           planned + error_delay[0], status_after[seen[7:0]], seen));
+            break;
+          end
+        end
+        expect_register(REG_ERROR, (mode == 2 && offset < 0) ? 32'h0 : 32'h1,
+                        $sformatf("ERROR after a descriptor error beside a %s", change));
+      end
+    ring_write(REG_ERROR, 32'h1);
+    descriptors.allowance = -1;
+    note($sformatf("[edge %0d] error_mask: errors 2 edges before to 2 after ERROR and ERROR_MASK writes checked",
+                   core_edge));
+  endtask
+
+  // ERROR_MASK and the first missing register in the first ring cycle after each reset. An access that the
+  // reset answers with status 1 or drops is repeated until it is performed.
+  task automatic reset_probes();
+    int kinds [3];
+    int tag;
+    int first;
+    int status;
+    int repeats;
+    logic write;
+    logic [15:0] address;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic drop_allowed;
+    string kind;
+    string action;
+    kinds = '{RESET_CORE, RESET_RING, RESET_CORE | RESET_RING};
+    write_error_mask(4'h5);
+    foreach (kinds[index])
+      for (int access = 0; access < 3; access++) begin
+        write = access == 2;
+        address = (access == 1) ? REG_FIRST_MISSING : REG_ERROR_MASK;
+        value = {28'(random_next(random_state)), 4'(access + 4 * index)};
+        drop_allowed = (kinds[index] & RESET_RING) != 0;
+        @(negedge core_clk);
+        hold_resets(kinds[index], -1);
+        ring.issue_now(write, address, value, tag);
+        ring.collect(tag, drop_allowed, status, data);
+        first = status;
+        repeats = 0;
+        while (((status == STATUS_RESET && (kinds[index] & RESET_CORE) != 0) || status == STATUS_DROPPED)
+               && repeats < 20) begin
+          ring.issue(write, address, value, tag);
+          ring.collect(tag, drop_allowed, status, data);
+          repeats++;
+        end
+        case (kinds[index])
+          RESET_CORE: kind = "core reset";
+          RESET_RING: kind = "ring reset";
+          default: kind = "core and ring resets";
+        endcase
+        if (address == REG_FIRST_MISSING && status != STATUS_NO_REGISTER)
+          fail($sformatf("read of %h after %s gave status %0d, not 3", address, kind, status));
+        else if (address == REG_ERROR_MASK && status != STATUS_OK)
+          fail($sformatf("access of ERROR_MASK after %s gave status %0d", kind, status));
+        else if (address == REG_ERROR_MASK && !write && data != 32'(error_mask_now))
+          fail($sformatf("ERROR_MASK reads %h after %s, expected %h", data, kind, error_mask_now));
+        if (write)
+          error_mask_now = value[3:0];
+        action = "read";
+        if (write)
+          action = "write";
+        note($sformatf("[edge %0d] error_mask: %s of %h right after %s: %s, then status %0d after %0d repeats",
+                       core_edge, action, address, kind,
+                       (first == STATUS_DROPPED) ? "dropped" : $sformatf("status %0d", first), status, repeats));
+        expect_register(REG_ERROR_MASK, 32'(error_mask_now), $sformatf("ERROR_MASK after %s", kind));
+      end
+  endtask
+
+  task automatic test_error_mask();
+    int left;
+    mask_checks = 1'b1;
+    mask_register_access();
+
+    // Hold status_error where the bits left over or the mask fix it for the whole phase
+    left = 0;
+    for (int phase = 0; phase < phase_count - 1; phase++) begin
+      start_phase(phase);
+      if ((left & error_mask_now) != 0)
+        status_hold = 1;
+      else if ((phase_error(phase) & error_mask_now) == 0)
+        status_hold = 0;
+      finish_phase(phase);
+      left = phase_error(phase) & ~phase_clear(phase);
+    end
+
+    error_status_timing(phase_count - 1);
+    reset_probes();
+    mask_checks = 1'b0;
+  endtask
+
   // Settings of each run
   task automatic configure();
     memory.random_state = random_seed(seed, 1);
@@ -1239,6 +1607,11 @@
         memory.latency_max = 90;
         watchdog_edges = 30000;
       end
+      "error_mask": begin
+        memory.latency_min = 30;
+        memory.latency_max = 90;
+        watchdog_edges = 60000;
+      end
       "arith": begin
         memory.latency_min = 20;
         memory.latency_max = 20;
@@ -1287,10 +1660,12 @@
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 1.176;
-    $readmemh({CASE_FOLDER, test_name, ".phase"}, phases);
-    $readmemh({CASE_FOLDER, test_name, ".tab"}, table_records);
+    $readmemh(case_file(test_name, "phase"), phases);
+    $readmemh(case_file(test_name, "tab"), table_records);
     phase_count = int'(phases[0]);
     table_count = int'(table_records[0]);
+    if ($isunknown(phases[0]) || phase_count == 0)
+      fail($sformatf("no phase records in %s", case_file(test_name, "phase")));
     configure();
     #0.01;
     note($sformatf("[edge %0d] %s: seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns, %0d phases", core_edge, test_name, seed,
@@ -1319,6 +1694,7 @@
       "longfields": test_longfields();
       "backpressure": test_backpressure();
       "arith": test_arith();
+      "error_mask": test_error_mask();
       default: run_phases();
     endcase
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -9,6 +9,9 @@
 The generator uses fixed seeds, so its output is the same on every machine. Each run of the top testbench has
 five files, all read with ``$readmemh``. The first record of each is the record count.
 
+The error_mask run's files are generated only in the error mask ECO's patched copy, since release 1.3's RTL
+has no ERROR_MASK. ``python3 tests/gen_cases.py error_mask`` writes that run's files alone.
+
 ========= ====== =====================================================================================
 Suffix    Bits   Record
 ========= ====== =====================================================================================
@@ -17,10 +20,13 @@
 ``exp``   296    Data (255:0), keep (263:256), stream (267:264), last (268), block (287:272), phase (295:288)
 ``tab``   80     Scale (31:0), bias (63:32), entry (71:64), phase that loads it (79:72)
 ``phase`` 64     ERROR (7:0), blocks modulo 256 (15:8), resets before (17:16), cut (20), test mode (21), ERROR
-                 clear mask (27:24), profile (31:28)
+                 clear mask (27:24), profile (31:28), ERROR_MASK bits cleared (35:32)
 ========= ====== =====================================================================================
 
 Memory flags: bit 0 header beat, bit 1 body beat, bit 2 first body beat of a block, bits 4 and 3 RRESP, bit 5
 inverted RLAST. Resets before a phase: bit 0 core, bit 1 ring. A cut phase is ended by a reset in
 mid-traffic, so only a prefix of its beats is expected. Table records of phase 0 are loaded at the start of
 the run, the others before their phase. Profiles: 0 the run's settings, 1 saturated, 2 starved, 3 piled.
+
+A phase record holds the complement of the ERROR_MASK that the testbench writes before the phase, so that the
+zero bits of the release's records stand for the reset value 0xF.
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -427,8 +427,11 @@
 
     # Phases
 
-    def phase(self, reset_before=0, cut=False, clear_mask=0, profile=PROFILE_RUN, test_mode=False):
-        """Start a phase. A phase after a core reset decodes from cleared history."""
+    def phase(self, reset_before=0, cut=False, clear_mask=0, profile=PROFILE_RUN, test_mode=False, mask=None):
+        """Start a phase. A phase after a core reset decodes from cleared history.
+
+        mask is the ERROR_MASK that the testbench writes before the phase, and it stays until the next core reset.
+        """
         self.finish_phase()
         if self.model is None:
             self.model = vdec.Vdec(self.table)
@@ -436,8 +439,14 @@
             self.model.reset()
         if reset_before & RESET_CORE:
             self.encoder.reset()
+
+        # Refuse a mask that the resets would undo, since the testbench writes it before them
+        if mask is not None:
+            if reset_before & RESET_CORE and mask != vdec.ERROR_BITS:
+                raise ValueError(f"{self.name}: a core reset before the phase would clear ERROR_MASK {mask:#x}")
+            self.model.write_error_mask(mask)
         self.phases.append(dict(reset_before=reset_before, cut=cut, clear_mask=clear_mask, profile=profile,
-                                test_mode=test_mode))
+                                test_mode=test_mode, mask=self.model.error_mask))
         self.pending = []
 
     def at(self, header_byte, body_byte):
@@ -587,9 +596,10 @@
 
         phase_records = []
         for phase in self.phases:
-            phase_records.append(phase["profile"] << 28 | phase["clear_mask"] << 24 | int(phase["test_mode"]) << 21
-                                 | int(phase["cut"]) << 20 | phase["reset_before"] << 16 | phase["blocks"] << 8
-                                 | phase["error"])
+            masked = ~phase["mask"] & vdec.ERROR_BITS
+            phase_records.append(masked << 32 | phase["profile"] << 28 | phase["clear_mask"] << 24
+                                 | int(phase["test_mode"]) << 21 | int(phase["cut"]) << 20 | phase["reset_before"] << 16
+                                 | phase["blocks"] << 8 | phase["error"])
         self.write_file("phase", PHASE_BITS, phase_records)
 
         print(f"{self.name}: {len(self.phases)} phases, {len(descriptor_records)} descriptors, {self.blocks} blocks, "
@@ -878,6 +888,11 @@
 def errors():
     """Corrected descriptors and headers, AXI error responses and a wrong RLAST."""
     case = Case("errors", 8)
+    error_traffic(case)
+    case.write()
+
+
+def error_traffic(case):
     case.random_table(range(16))
     case.at(0x0500_0000, 0x0510_0000)
     rng = case.rng
@@ -938,6 +953,75 @@
     # Clean traffic after the errors are cleared
     case.phase()
     case.add(flow.blocks(3, 7, 6, 50, 1), 6, 2)
+
+
+def error_mask():
+    """The errors run's traffic, then each error source with its ERROR bit masked and then enabled alone, all four
+    sources under a partial mask, and last a lone descriptor error for the status timing."""
+    case = Case("error_mask", 8)
+    error_traffic(case)
+    case.at(0x0540_0000, 0x0550_0000)
+    rng = case.rng
+    widths = (0, 8, 16, 32)
+    flow = Streams(case, widths)
+
+    def body_beat(blocks, j, b):
+        body_base = case.pending[-1] >> 32 & vdec.BEAT_ADDRESS_MASK
+        return (body_base + blocks[j].offset + b) & vdec.BEAT_ADDRESS_MASK
+
+    # A descriptor with no blocks and one with L = 0
+    def descriptor_error():
+        case.add(flow.blocks(1, 3, 3, 40, 1), 8, rng.randrange(8))
+        case.add([], 8, 0)
+        case.add(flow.blocks(2, 4, 3, 24, 1), 0, 0)
+
+    # A header with predictor 3 between good ones
+    def header_error():
+        bad = block(6, 6, 0, 3, 1, widths, random_deltas(rng, widths, 40))
+        case.add(flow.blocks(5, 3, 3, 32, 1) + [bad] + flow.blocks(5, 3, 2, 32, 1), 8, rng.randrange(8))
+
+    # An error response on one body beat
+    def axi_error(kind):
+        blocks = case.add(flow.blocks(3, 7, 4, 80, 1), 8, rng.randrange(8))
+        kind.add(body_beat(blocks, 2, 1))
+
+    # RLAST early on one body burst or missing on another
+    def rlast_error(last):
+        blocks = case.add(flow.blocks(4, 5, 4, 60, 1), 8, rng.randrange(8))
+        beat = len(blocks[1].body) - 1 if last else 1
+        case.rlast_flip.add(body_beat(blocks, 1, beat))
+
+    sources = ((vdec.ERROR_DESCRIPTOR, descriptor_error, descriptor_error),
+               (vdec.ERROR_HEADER, header_error, header_error),
+               (vdec.ERROR_AXI, lambda: axi_error(case.memory.errors), lambda: axi_error(case.decerr)),
+               (vdec.ERROR_RLAST, lambda: rlast_error(False), lambda: rlast_error(True)))
+    expected = []
+
+    # Each source masked, then enabled alone
+    for bit, masked_traffic, enabled_traffic in sources:
+        case.phase(clear_mask=bit, mask=vdec.ERROR_BITS & ~bit)
+        masked_traffic()
+        case.phase(clear_mask=bit, mask=bit)
+        enabled_traffic()
+        expected += [bit, bit]
+
+    # All four at once with two of them masked, which the testbench then clears
+    case.phase(clear_mask=vdec.ERROR_DESCRIPTOR | vdec.ERROR_RLAST, mask=vdec.ERROR_HEADER | vdec.ERROR_AXI)
+    for _, traffic_of_source, _ in sources:
+        traffic_of_source()
+    case.phase(clear_mask=vdec.ERROR_HEADER | vdec.ERROR_AXI, mask=vdec.ERROR_BITS)
+    case.add(flow.blocks(7, 8, 4, 50, 1), 6, 2)
+    expected += [vdec.ERROR_BITS, vdec.ERROR_HEADER | vdec.ERROR_AXI]
+
+    # Lone descriptor error, offered by the testbench at chosen edges
+    case.phase(clear_mask=vdec.ERROR_DESCRIPTOR)
+    case.add([], 8, 0)
+    expected.append(vdec.ERROR_DESCRIPTOR)
+
+    case.finish_phase()
+    found = [phase["error"] for phase in case.phases[-len(expected):]]
+    if found != expected:
+        raise ValueError(f"error_mask: phases set ERROR {found}, not {expected}")
     case.write()
 
 
@@ -1028,7 +1112,7 @@
     case.write()
 
 
-RUNS = (workload, latency, seeds, resets, ring, longfields, boundaries, errors, backpressure, arith)
+RUNS = (workload, latency, seeds, resets, ring, longfields, boundaries, errors, error_mask, backpressure, arith)
 
 
 def main():

// Argonaut-VDEC top testbench

module vdec_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bench_pkg::*;

  localparam int RESET_SETTLE_EDGES = 10;
  localparam int RING_RESET_SETTLE_EDGES = 3;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.176;
  real ring_period = 10.0;
  longint watchdog_edges = 200000;
  logic [63:0] random_state = 64'h5;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  longint core_edge = 0;
  longint ring_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Start the ring clock off the core clock's grid so that no edges coincide
  initial begin
    #0.37;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  // Set once the verdict is printed, to silence every later message
  logic finished = 1'b0;

  // Design ports
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;
  wire status_busy;
  wire status_error;
  wire desc_valid;
  wire desc_ready;
  wire [127:0] desc_data;
  wire m_axi_arvalid;
  wire m_axi_arready;
  wire [31:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire m_axi_rvalid;
  wire m_axi_rready;
  wire [255:0] m_axi_rdata;
  wire [1:0] m_axi_rresp;
  wire m_axi_rlast;
  wire attr_valid;
  wire attr_ready;
  wire [255:0] attr_data;
  wire [7:0] attr_keep;
  wire attr_last;
  wire [3:0] attr_stream;
  wire ring_in_valid;
  wire [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;

  vdec_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .status_busy   (status_busy),
    .status_error  (status_error),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .attr_valid    (attr_valid),
    .attr_ready    (attr_ready),
    .attr_data     (attr_data),
    .attr_keep     (attr_keep),
    .attr_last     (attr_last),
    .attr_stream   (attr_stream),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  axi_memory memory (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .halt         (finished),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast)
  );

  descriptor_driver descriptors (
    .core_clk  (core_clk),
    .desc_valid(desc_valid),
    .desc_data (desc_data),
    .desc_ready(desc_ready)
  );

  attribute_checker attributes (
    .core_clk   (core_clk),
    .halt       (finished),
    .attr_valid (attr_valid),
    .attr_ready (attr_ready),
    .attr_data  (attr_data),
    .attr_keep  (attr_keep),
    .attr_last  (attr_last),
    .attr_stream(attr_stream)
  );

  ring_requester ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .halt          (finished),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // Case phases and table
  logic [PHASE_BITS-1:0] phases [0:PHASE_DEPTH];
  logic [TABLE_BITS-1:0] table_records [0:TABLE_DEPTH];
  int phase_count = 0;
  int table_count = 0;

  function automatic int phase_error(input int phase);
    return int'(phases[phase + 1][7:0]);
  endfunction

  function automatic int phase_blocks(input int phase);
    return int'(phases[phase + 1][15:8]);
  endfunction

  function automatic int phase_reset(input int phase);
    return int'(phases[phase + 1][17:16]);
  endfunction

  function automatic logic phase_cut(input int phase);
    return phases[phase + 1][20];
  endfunction

  function automatic logic phase_test_mode(input int phase);
    return phases[phase + 1][21];
  endfunction

  function automatic logic phase_busy_trace(input int phase);
    return phases[phase + 1][22];
  endfunction

  function automatic int phase_clear(input int phase);
    return int'(phases[phase + 1][27:24]);
  endfunction

  function automatic int phase_profile(input int phase);
    return int'(phases[phase + 1][31:28]);
  endfunction

  // Header and body beats that the phase's descriptors read
  function automatic int phase_reads(input int phase);
    return int'(phases[phase + 1][55:40]);
  endfunction

  // The record holds the ERROR_MASK bits that are cleared, so that zero stands for the reset value
  function automatic logic [3:0] phase_mask(input int phase);
    return ~phases[phase + 1][35:32];
  endfunction

  // Table records of later phases carry the phase at whose start they are loaded
  function automatic int table_phase(input int index);
    return int'(table_records[index][79:72]);
  endfunction

  // Table contents as loaded so far, {bias, scale}
  logic [63:0] table_now [128];

  function automatic logic [31:0] table_value(input int entry, input logic bias);
    return bias ? table_now[entry][63:32] : table_now[entry][31:0];
  endfunction

  // Failures
  int failures = 0;
  string first_failure = "";
  realtime first_failure_time = 0;

  task automatic fail(input string text);
    failures++;
    if (failures == 1) begin
      first_failure = $sformatf("%s at edge %0d: %s", test_name, core_edge, text);
      first_failure_time = $realtime;
    end
    if (failures <= 10)
      note($sformatf("[edge %0d] %s: %s", core_edge, test_name, text));
  endtask

  function automatic int all_failures();
    return failures + memory.failures + attributes.failures + ring.failures;
  endfunction

  // End the run at the first failure of any part of the bench
  initial begin
    string reason;
    realtime earliest;
    forever begin
      @(negedge core_clk);
      if (all_failures() > 0 && !finished) begin
        finished = 1'b1;
        reason = "";
        earliest = 0;
        if (failures > 0) begin
          reason = first_failure;
          earliest = first_failure_time;
        end
        if (memory.failures > 0 && (reason == "" || memory.first_failure_time < earliest)) begin
          reason = memory.first_failure;
          earliest = memory.first_failure_time;
        end
        if (attributes.failures > 0 && (reason == "" || attributes.first_failure_time < earliest)) begin
          reason = attributes.first_failure;
          earliest = attributes.first_failure_time;
        end
        if (ring.failures > 0 && (reason == "" || ring.first_failure_time < earliest)) begin
          reason = ring.first_failure;
          earliest = ring.first_failure_time;
        end
        $display("BENCH FAIL: %s", reason);
        $finish;
      end
    end
  end

  // Watchdog
  initial begin
    forever begin
      @(negedge core_clk);
      if (core_edge > watchdog_edges && !finished)
        fail($sformatf("watchdog: the run did not finish within %0d core cycles", watchdog_edges));
    end
  end

  task automatic note(input string text);
    if (!finished)
      $display("%s", text);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Outputs while a reset has acted
  int core_low_edges = 0;
  int ring_low_edges = 0;
  int release_edges = 0;
  logic busy_seen = 1'b0;

  // Core edges since core_rst_n fell. The reset from time zero is not judged here, since the synchronizer
  // starts in an unknown state.
  int entry_edges = 0;
  logic entry_armed = 1'b0;

  always @(posedge core_clk) begin
    entry_edges <= core_rst_n ? 0 : entry_edges + 1;
    if (core_rst_n)
      entry_armed <= 1'b1;
  end

  always @(negedge core_clk) begin
    // Check desc_ready and m_axi_rready from the second edge after core_rst_n falls. The synchronizer asserts
    // at once and the distribution register passes it at the first edge, so the queue and the dealer are in
    // reset at the second, and a descriptor or R beat taken there would be lost.
    if (!core_rst_n && entry_armed && entry_edges >= 1) begin
      if (desc_ready)
        fail($sformatf("desc_ready is high at edge %0d after core_rst_n fell", entry_edges + 1));
      if (m_axi_rready && m_axi_rvalid)
        fail($sformatf("m_axi_rready is high at edge %0d after core_rst_n fell, with an R beat offered",
                       entry_edges + 1));
      else if (m_axi_rready)
        fail($sformatf("m_axi_rready is high at edge %0d after core_rst_n fell", entry_edges + 1));
    end

    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges >= RESET_SETTLE_EDGES) begin
        if (desc_ready)
          fail("desc_ready is high during core reset");
        if (attr_valid)
          fail("attr_valid is high during core reset");
        if (m_axi_arvalid)
          fail("m_axi_arvalid is high during core reset");
        if (m_axi_rready)
          fail("m_axi_rready is high during core reset");
        if (status_busy || status_error)
          fail("a status output is high during core reset");
        release_edges = 2;
      end
    end else begin
      // Check desc_ready at the first two edges after the pin rises, which the two-flop synchronizer and the
      // distribution register take. In test_mode the pin reaches the flops directly, so desc_ready may rise at
      // the first edge, and a descriptor offered at that edge is still refused.
      if (release_edges > 0 && desc_ready && !test_mode)
        fail($sformatf("desc_ready is high at edge %0d after core reset is released", 3 - release_edges));
      if (release_edges > 0)
        release_edges--;
      core_low_edges = 0;
      if (status_busy)
        busy_seen = 1'b1;
    end
  end

  // A descriptor taken with blocks shows in status_busy from the second edge on
  logic [1:0] taken_edges = '0;

  always @(posedge core_clk)
    taken_edges <= {taken_edges[0], core_rst_n && desc_valid && desc_ready && desc_data[79:64] != 16'd0};

  always @(negedge core_clk)
    if (core_rst_n && taken_edges[1] && !status_busy)
      fail("status_busy is low at the second edge after a descriptor was taken");

  // status_busy rises only at the edge after one that takes a descriptor, so once it has fallen it stays low
  // until a descriptor is taken. Judged from the second edge after core_rst_n rises. A rise after a descriptor
  // with no blocks alone is timed to its fall and noted.
  logic [1:0] taken_empty = '0;
  logic busy_before = 1'b0;
  logic busy_judged = 1'b0;
  int empty_busy_edges = -1;

  always @(posedge core_clk)
    taken_empty <= {taken_empty[0], core_rst_n && desc_valid && desc_ready && desc_data[79:64] == 16'd0};

  always @(negedge core_clk) begin
    if (core_rst_n && busy_judged && busy_before === 1'b0 && status_busy !== 1'b0) begin
      if (!taken_edges[1] && !taken_empty[1])
        fail("status_busy rose with no descriptor taken at the edge before");
      empty_busy_edges = (!taken_edges[1] && taken_empty[1]) ? 0 : -1;
    end
    if (empty_busy_edges >= 0) begin
      if (!core_rst_n || taken_edges[0]) begin
        empty_busy_edges = -1;
      end else if (status_busy === 1'b1) begin
        empty_busy_edges++;
      end else begin
        note($sformatf("[edge %0d] %s: status_busy high for %0d edges after a descriptor with no blocks",
                       core_edge, test_name, empty_busy_edges));
        empty_busy_edges = -1;
      end
    end
    busy_before = status_busy;
    busy_judged = core_rst_n;
  end

  // A phase marked for it compares status_busy at every edge: low until the phase's first descriptor is taken,
  // high from the edge after that through the edge that takes the phase's last attribute beat, and low from the
  // edge after that until the phase ends
  logic busy_trace = 1'b0;
  longint trace_taken = -1;
  longint trace_last = -1;

  always @(negedge core_clk) begin
    logic expected;
    if (busy_trace && core_rst_n) begin
      if (trace_taken < 0 && taken_edges[0])
        trace_taken = core_edge;
      if (trace_taken >= 0 && trace_last < 0 && attributes.phase_done())
        trace_last = core_edge;
      expected = trace_taken >= 0 && core_edge > trace_taken && (trace_last < 0 || core_edge <= trace_last);
      if (status_busy !== expected)
        fail($sformatf("status_busy is %b after edge %0d from the phase's first descriptor taken, %s", status_busy,
                       trace_taken < 0 ? 0 : core_edge - trace_taken,
                       trace_last < 0 ? "with attribute beats still owed" :
                       $sformatf("%0d edges after its last attribute beat", core_edge - trace_last)));
    end
  end

  // ERROR_MASK as last written, and a status_error level that must hold while set
  logic [3:0] error_mask_now = 4'hF;
  int status_hold = -1;
  logic mask_checks = 1'b0;

  always @(negedge core_clk)
    if (core_rst_n && status_hold >= 0 && status_error != status_hold[0])
      fail($sformatf("status_error is %b, but ERROR and ERROR_MASK hold it at %0d", status_error, status_hold));

  // Record status_error after each edge, and the edge that takes a descriptor, for the timing checks
  logic status_after [256];
  longint descriptor_edge = 0;

  always @(negedge core_clk)
    status_after[core_edge[7:0]] = status_error;

  always @(posedge core_clk)
    if (core_rst_n && desc_valid && desc_ready)
      descriptor_edge <= core_edge + 1;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      if (ring_low_edges >= RING_RESET_SETTLE_EDGES && ring_out_valid && !finished)
        fail("ring_out_valid is high during ring reset");
    end else
      ring_low_edges = 0;
  end

  // Progress
  initial begin
    forever begin
      wait_edges(5000);
      note($sformatf("[edge %0d] %s: %0d beats and %0d blocks checked, %0d reads, %0d ring responses", core_edge,
                     test_name, attributes.beats, attributes.blocks, memory.ar_count, ring.responses));
    end
  end

  // Resets

  function automatic real core_reset_length();
    return (16.0 * core_period > 4.0 * ring_period) ? 16.0 * core_period : 4.0 * ring_period;
  endfunction

  function automatic real ring_reset_length();
    return (48.0 * core_period > 4.0 * ring_period) ? 48.0 * core_period : 4.0 * ring_period;
  endfunction

  logic [31:0] staged_scale = '0;
  logic [31:0] staged_bias = '0;
  logic staged_known = 1'b0;
  int first_access_status = 0;
  logic [31:0] first_access_data = '0;
  logic [15:0] first_access_address = REG_ID;

  // Memory and sink settings of the run, and of the phases that name a profile
  int run_latency_min;
  int run_latency_max;
  int run_ar_stall;
  int run_r_stall;
  int run_ready_mode;
  int run_ready_percent;

  task automatic apply_profile(input int profile);
    memory.latency_min = run_latency_min;
    memory.latency_max = run_latency_max;
    memory.ar_stall_percent = run_ar_stall;
    memory.r_stall_percent = run_r_stall;
    memory.ar_delay = 0;
    attributes.ready_mode = run_ready_mode;
    attributes.ready_percent = run_ready_percent;
    case (profile)
      PROFILE_SATURATED: begin
        memory.latency_min = 60;
        memory.latency_max = 60;
        memory.ar_stall_percent = 0;
        memory.r_stall_percent = 0;
        attributes.ready_mode = 0;
      end
      PROFILE_STARVED: begin
        memory.latency_min = 1;
        memory.latency_max = 40;
        memory.ar_stall_percent = 20;
        memory.r_stall_percent = 45;
      end
      PROFILE_PILED: begin
        memory.latency_min = 8;
        memory.latency_max = 24;
        memory.ar_stall_percent = 0;
        memory.r_stall_percent = 0;
        attributes.ready_mode = 1;
        attributes.ready_percent = 70;
      end
      PROFILE_LATE: begin
        memory.latency_min = 1;
        memory.latency_max = 1;
        memory.ar_stall_percent = 0;
        memory.r_stall_percent = 0;
        memory.ar_delay = 12;
        attributes.ready_mode = 0;
      end
      PROFILE_PROMPT, PROFILE_HELD: begin
        memory.latency_min = 1;
        memory.latency_max = 1;
        memory.ar_stall_percent = 0;
        memory.r_stall_percent = 0;
        attributes.ready_mode = (profile == PROFILE_HELD) ? 3 : 0;
      end
      default: ;
    endcase
  endtask

  // Expect the beats of a phase and offer its descriptors
  longint reads_before = 0;

  task automatic switch_phase(input int phase);
    reads_before = memory.beat_count;
    apply_profile(phase_profile(phase));
    attributes.start_phase(phase);
    descriptors.start_phase(phase);
  endtask

  // Pulse the resets in mask at their minimum lengths, from the falling core edge at which the task is called.
  // A phase given in next_phase is offered during the reset, so that its first descriptor meets the first edge
  // after release.
  task automatic hold_resets(input int mask, input int next_phase);
    realtime start;
    real core_length;
    real ring_length;
    string kind;
    core_length = core_reset_length();
    ring_length = ring_reset_length();
    start = $realtime;
    case (mask)
      RESET_CORE: kind = $sformatf("core reset for %0.1f ns", core_length);
      RESET_RING: kind = $sformatf("ring reset for %0.1f ns", ring_length);
      default: kind = $sformatf("core and ring resets for %0.1f and %0.1f ns", core_length, ring_length);
    endcase
    note($sformatf("[edge %0d] %s: %s", core_edge, test_name, kind));
    if ((mask & RESET_CORE) != 0)
      core_rst_n <= 1'b0;
    if ((mask & RESET_RING) != 0) begin
      ring_rst_n <= 1'b0;
      ring.drop_all();
    end

    // Switch phases once the reset has acted
    if ((mask & RESET_CORE) != 0) begin
      wait_edges(RESET_SETTLE_EDGES + 1);
      descriptors.abandon();
      if (next_phase >= 0)
        switch_phase(next_phase);
      else
        attributes.start_phase(attributes.phase);
      attributes.blocks_since_reset = 0;
      staged_scale = '0;
      staged_bias = '0;
      staged_known = 1'b1;
      error_mask_now = 4'hF;
    end else if (next_phase >= 0)
      switch_phase(next_phase);

    // Release each reset at its own length. The extra picosecond keeps the release off a clock edge.
    if (((mask & RESET_CORE) != 0) && ((mask & RESET_RING) != 0)) begin
      if (core_length < ring_length) begin
        #(start + core_length + 0.001 - $realtime) core_rst_n = 1'b1;
        #(start + ring_length + 0.001 - $realtime) ring_rst_n = 1'b1;
      end else begin
        #(start + ring_length + 0.001 - $realtime) ring_rst_n = 1'b1;
        #(start + core_length + 0.001 - $realtime) core_rst_n = 1'b1;
      end
    end else if ((mask & RESET_CORE) != 0)
      #(start + core_length + 0.001 - $realtime) core_rst_n = 1'b1;
    else
      #(start + ring_length + 0.001 - $realtime) ring_rst_n = 1'b1;
  endtask

  // Pulse the resets in mask from the next falling core edge, and inject a ring read in the first ring cycle
  // after the last release
  task automatic pulse_resets(input int mask, input int next_phase);
    int tag;
    logic [31:0] expected;
    @(negedge core_clk);
    hold_resets(mask, next_phase);

    // Read a register in the first ring cycle after release
    first_access_address = (ring_edge % 2 == 0 || table_count == 0) ? REG_ID :
                           table_register(0, int'(table_records[1][71:64]), 1'b0);
    expected = (first_access_address == REG_ID) ? ID_VALUE : table_records[1][31:0];
    ring.issue_now(1'b0, first_access_address, 32'd0, tag);
    ring.collect(tag, (mask & RESET_RING) != 0, first_access_status, first_access_data);
    if (first_access_status == STATUS_OK && first_access_data != expected)
      fail($sformatf("read of %h in the first ring cycle after reset gave OK with %h, not %h",
                     first_access_address, first_access_data, expected));
    else if (first_access_status == STATUS_BUSY || first_access_status == STATUS_NO_REGISTER)
      fail($sformatf("read of %h in the first ring cycle after reset gave status %0d", first_access_address,
                     first_access_status));
    else if (first_access_status == STATUS_RESET && (mask & RESET_CORE) == 0)
      fail($sformatf("read of %h after a ring reset alone gave status 1", first_access_address));
    note($sformatf("[edge %0d] %s: read in the first ring cycle after reset: %s", core_edge, test_name,
                   (first_access_status == STATUS_DROPPED) ? "dropped" : $sformatf("status %0d", first_access_status)));
  endtask

  // Registers

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    int status;
    ring.access(1'b0, address, 32'd0, status, data);
    if (status != STATUS_OK)
      fail($sformatf("read of register %h gave status %0d", address, status));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    int status;
    logic [31:0] unused;
    ring.access(1'b1, address, data, status, unused);
    if (status != STATUS_OK)
      fail($sformatf("write of register %h gave status %0d", address, status));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    ring_read(address, data);
    if (data != expected)
      fail($sformatf("%s (register %h) reads %h, expected %h", name, address, data, expected));
  endtask

  // Write ERROR_MASK with random upper bits, which must read back as zero
  task automatic write_error_mask(input logic [3:0] mask);
    ring_write(REG_ERROR_MASK, {28'(random_next(random_state)), mask});
    error_mask_now = mask;
    expect_register(REG_ERROR_MASK, 32'(mask), "ERROR_MASK after a write");
  endtask

  // Wait until the core side answers again after a core reset
  task automatic wait_core_ready();
    int status;
    logic [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring.access(1'b0, REG_ID, 32'd0, status, data);
      if (status == STATUS_OK) begin
        if (data != ID_VALUE)
          fail($sformatf("ID reads %h", data));
        return;
      end
      if (status != STATUS_RESET)
        fail($sformatf("ID read after reset gave status %0d", status));
      wait_edges(4);
    end
    fail("the ring node still answers status 1 long after core reset");
  endtask

  task automatic check_identity();
    logic [31:0] data;
    expect_register(REG_ID, ID_VALUE, "ID");
    ring_read(REG_NSLICE, data);
    if (data != CASE_SLICES)
      fail($sformatf("NSLICE reads %0d, but the cases are generated for %0d slices", data, CASE_SLICES));
  endtask

  // Load the table records of one phase, writing SCALE and BIAS only where the staged value changes
  task automatic load_table(input int phase);
    logic [31:0] scale;
    logic [31:0] bias;
    int entry;
    int loaded;
    loaded = 0;
    for (int index = 1; index <= table_count; index++) begin
      if (table_phase(index) != phase)
        continue;
      entry = int'(table_records[index][71:64]);
      scale = table_records[index][31:0];
      bias = table_records[index][63:32];
      if (!staged_known || scale != staged_scale)
        ring_write(REG_SCALE, scale);
      if (!staged_known || bias != staged_bias)
        ring_write(REG_BIAS, bias);
      staged_scale = scale;
      staged_bias = bias;
      staged_known = 1'b1;
      ring_write(REG_TABLE_WRITE, 32'(entry));
      table_now[entry] = {bias, scale};
      loaded++;
    end
    if (loaded > 0)
      note($sformatf("[edge %0d] %s: %0d table entries loaded for phase %0d", core_edge, test_name, loaded, phase));
  endtask

  // Read back table entries from every slice
  task automatic verify_table(input int step);
    int entry;
    int checked;
    checked = 0;
    for (int index = 1; index <= table_count && table_phase(index) == 0; index += step) begin
      entry = int'(table_records[index][71:64]);
      for (int slice_index = 0; slice_index < CASE_SLICES; slice_index++) begin
        expect_register(table_register(slice_index, entry, 1'b0), table_records[index][31:0],
                        $sformatf("TABLE slice %0d entry %0d scale", slice_index, entry));
        expect_register(table_register(slice_index, entry, 1'b1), table_records[index][63:32],
                        $sformatf("TABLE slice %0d entry %0d bias", slice_index, entry));
        checked += 2;
      end
    end
    note($sformatf("[edge %0d] %s: %0d table words read back", core_edge, test_name, checked));
  endtask

  // Read back every eighth entry that a phase loaded, from each slice in turn
  task automatic check_loaded(input int phase);
    int entry;
    int count;
    int slice_index;
    logic bias_half;
    count = 0;
    for (int index = 1; index <= table_count; index++)
      if (table_phase(index) == phase) begin
        if (count % 8 == 0) begin
          entry = int'(table_records[index][71:64]);
          slice_index = (count / 8) % CASE_SLICES;
          bias_half = (count / 8) % 2 == 1;
          expect_register(table_register(slice_index, entry, bias_half),
                          bias_half ? table_records[index][63:32] : table_records[index][31:0],
                          $sformatf("TABLE slice %0d entry %0d for phase %0d", slice_index, entry, phase));
        end
        count++;
      end
  endtask

  // Phases

  longint phase_start_edge = 0;

  task automatic start_phase(input int phase);
    if (phase > 0) begin
      load_table(phase);
      check_loaded(phase);
    end
    note($sformatf("[edge %0d] %s: phase %0d, %0d descriptors, %0d beats", core_edge, test_name, phase,
                   descriptors.phase_end[phase] - descriptors.phase_first[phase], attributes.phase_beats(phase)));
    if (phase_mask(phase) != error_mask_now)
      write_error_mask(phase_mask(phase));
    if (phase_test_mode(phase) && !test_mode) begin
      note($sformatf("[edge %0d] %s: test_mode raised, scan_en low", core_edge, test_name));
      test_mode = 1'b1;
    end
    if (phase_reset(phase) != 0)
      pulse_resets(phase_reset(phase), phase);
    else
      switch_phase(phase);
    busy_seen = 1'b0;
    trace_taken = -1;
    trace_last = -1;
    busy_trace = phase_busy_trace(phase);
    phase_start_edge = core_edge;
  endtask

  // Wait for every beat of a phase, then check the status registers
  task automatic finish_phase(input int phase);
    logic [31:0] data;
    int error;
    longint beats_seen;
    longint quiet;
    beats_seen = attributes.beats;
    quiet = 0;
    while (!(attributes.phase_done() && descriptors.idle() && memory.in_flight() == 0)) begin
      @(negedge core_clk);
      quiet = (attributes.beats == beats_seen && !attr_valid) ? quiet + 1 : 0;
      beats_seen = attributes.beats;
      if (quiet == 4000) begin
        fail($sformatf("%0d expected beats of phase %0d never came", attributes.beats_left(), phase));
        return;
      end
    end
    // The reads of a discarded tail may go on after the last attribute beat. Wait for them while each comes
    // within 4000 edges of the one before; the read count below judges what came.
    quiet = 0;
    beats_seen = memory.beat_count;
    while (memory.beat_count - reads_before < phase_reads(phase) && quiet < 4000) begin
      @(negedge core_clk);
      quiet = (memory.beat_count == beats_seen) ? quiet + 1 : 0;
      beats_seen = memory.beat_count;
    end
    wait_edges(64);
    note($sformatf("[edge %0d] %s: phase %0d done, %0d beats in %0d cycles", core_edge, test_name, phase,
                   attributes.phase_beats(phase), core_edge - phase_start_edge));
    if (!busy_seen && attributes.phase_beats(phase) > 0)
      fail("status_busy never rose while the phase was in flight");
    if (memory.beat_count - reads_before != phase_reads(phase))
      fail($sformatf("phase %0d read %0d beats, but its headers and bodies hold %0d", phase,
                     memory.beat_count - reads_before, phase_reads(phase)));
    if (status_busy)
      fail("status_busy is high with nothing in flight");

    error = phase_error(phase);
    expect_register(REG_ERROR, 32'(error), "ERROR");
    if (status_error != ((error & error_mask_now) != 0))
      fail($sformatf("status_error is %b with ERROR %h and ERROR_MASK %h", status_error, error, error_mask_now));
    expect_register(REG_STATUS, 32'(phase_blocks(phase)) << 8, "STATUS");
    if ((attributes.blocks_since_reset & 255) != phase_blocks(phase))
      fail($sformatf("%0d blocks taken since reset, the model completes %0d (modulo 256)",
                     attributes.blocks_since_reset, phase_blocks(phase)));
    status_hold = -1;
    if (mask_checks && error != 0)
      mask_sweep(error);
    if (phase_clear(phase) != 0) begin
      // Hold status_error where the clear must leave it: bits that stay enabled keep it high, and bits that
      // the mask hides never raised it
      if (mask_checks && (error & ~phase_clear(phase) & error_mask_now) != 0)
        status_hold = 1;
      else if (mask_checks && (error & error_mask_now) == 0)
        status_hold = 0;
      ring_write(REG_ERROR, 32'(phase_clear(phase)));
      error = error & ~phase_clear(phase);
      expect_register(REG_ERROR, 32'(error), "ERROR after clearing");
      wait_edges(8);
      if (status_error != ((error & error_mask_now) != 0))
        fail($sformatf("status_error is %b after ERROR was cleared to %h with ERROR_MASK %h", status_error, error,
                       error_mask_now));
      status_hold = -1;
    end
  endtask

  // Every ERROR_MASK value against the ERROR bits of a phase, then the phase's own mask again
  task automatic mask_sweep(input int error);
    logic [3:0] kept;
    kept = error_mask_now;
    for (int mask = 0; mask < 16; mask++) begin
      ring_write(REG_ERROR_MASK, {28'(random_next(random_state)), 4'(mask)});
      if (status_error != ((error & mask) != 0))
        fail($sformatf("status_error is %b when the write of ERROR_MASK %h is answered, with ERROR %h", status_error,
                       mask, error));
      expect_register(REG_ERROR_MASK, 32'(mask), "ERROR_MASK in the sweep");
    end
    expect_register(REG_ERROR, 32'(error), "ERROR after the ERROR_MASK sweep");
    write_error_mask(kept);
  endtask

  // Hold the sink low until no R beat has come for 100 cycles, then open it for 4 to 48 cycles, until the phase's
  // reads are done. Each hold that ends with reads left has stopped the fetch at the credit limits of slices
  // whose decoders have stalled behind full output buffers.
  task automatic hold_sink(input int phase);
    longint quiet;
    int reads_seen;
    int holds;
    holds = 0;
    while (memory.beat_count - reads_before < phase_reads(phase)) begin
      attributes.ready_mode = 3;
      quiet = 0;
      reads_seen = memory.beat_count;
      while (quiet < 100) begin
        @(negedge core_clk);
        quiet = (memory.beat_count == reads_seen) ? quiet + 1 : 0;
        reads_seen = memory.beat_count;
      end
      if (memory.beat_count - reads_before < phase_reads(phase))
        holds++;
      attributes.ready_mode = 0;
      wait_edges(4 + random_below(random_state, 45));
    end
    note($sformatf("[edge %0d] %s: %0d holds of the sink with reads left, %0d attribute beats still to come",
                   core_edge, test_name, holds, attributes.beats_left()));
    if (holds == 0)
      fail($sformatf("phase %0d read all its beats in its first hold of the sink, so no body ring filled", phase));
  endtask

  task automatic run_phases();
    for (int phase = 0; phase < phase_count; phase++) begin
      start_phase(phase);
      if (phase_profile(phase) == PROFILE_HELD)
        hold_sink(phase);
      finish_phase(phase);
    end
  endtask

  // Steady rate between the first beats of two blocks
  function automatic real block_rate(input int first, input int last);
    longint cycles;
    cycles = attributes.presented_edge[last] - attributes.presented_edge[first];
    if (cycles <= 0)
      return 0.0;
    return real'(attributes.components_before[last] - attributes.components_before[first]) / real'(cycles);
  endfunction

  // Tests

  task automatic test_workload();
    int first;
    int last;
    real rate;
    run_phases();
    first = 24;
    last = attributes.last_block() - 15;
    rate = block_rate(first, last);
    note($sformatf("[edge %0d] workload: blocks %0d to %0d took %0d cycles, at most %0d reads in flight", core_edge, first,
                   last, attributes.presented_edge[last] - attributes.presented_edge[first], memory.max_in_flight));
    note($sformatf("FIGURE components_per_cycle %0.4f", rate));
  endtask

  task automatic test_latency();
    longint latency;
    longint worst;
    worst = 0;
    descriptors.allowance = 0;
    start_phase(0);
    for (int block = 0; block <= attributes.last_block(); block++) begin
      descriptors.allowance = 1;
      while (attributes.blocks <= block)
        @(negedge core_clk);
      wait_edges(40);
      if (!memory.first_body_edge.exists(block) || !attributes.presented_edge.exists(block))
        fail($sformatf("block %0d has no first body beat or first attribute beat on record", block));
      else begin
        latency = attributes.presented_edge[block] - memory.first_body_edge[block];
        note($sformatf("[edge %0d] latency: block %0d, body beat taken at edge %0d, first attribute beat at edge %0d: %0d",
                       core_edge, block, memory.first_body_edge[block], attributes.presented_edge[block], latency));
        if (latency > worst)
          worst = latency;
      end
    end
    finish_phase(0);
    note($sformatf("FIGURE first_beat_latency_cycles %0d", worst));
  endtask

  task automatic test_longfields();
    real rate;
    run_phases();
    rate = block_rate(1, 7);
    note($sformatf("[edge %0d] longfields: slice 0 alone, blocks 1 to 7 took %0d cycles", core_edge,
                   attributes.presented_edge[7] - attributes.presented_edge[1]));
    note($sformatf("FIGURE long_field_components_per_cycle %0.4f", rate));
    if (rate < 0.99)
      fail($sformatf("34-bit fields to one slice give %0.4f components a cycle, not one", rate));
  endtask

  // Core reset, ring reset and both, each in mid-traffic with reads in flight
  task automatic cut_phase(input int phase, input int mask);
    int beats;
    int delay;
    start_phase(phase);
    beats = 4 + random_below(random_state, attributes.phase_beats(phase) / 2);
    delay = random_below(random_state, 64);
    while (attributes.phase_beats(phase) - attributes.beats_left() < beats)
      @(negedge core_clk);
    wait_edges(delay);
    while (memory.in_flight() == 0 && !attributes.phase_done())
      @(negedge core_clk);
    if (memory.in_flight() == 0)
      fail($sformatf("phase %0d ended before its reset", phase));
    note($sformatf("[edge %0d] resets: cutting phase %0d after %0d of %0d beats, %0d reads in flight", core_edge, phase,
                   attributes.phase_beats(phase) - attributes.beats_left(), attributes.phase_beats(phase),
                   memory.in_flight()));
    pulse_resets(mask, phase + 1);
  endtask

  task automatic test_resets();
    int beats;
    int piled;
    start_phase(0);
    finish_phase(0);

    cut_phase(1, RESET_CORE);

    // Ring reset alone in mid-traffic, with a descriptor held back for the first cycle after it
    beats = 4 + random_below(random_state, attributes.phase_beats(2) / 2);
    while (attributes.phase_beats(2) - attributes.beats_left() < beats)
      @(negedge core_clk);
    descriptors.allowance = 0;
    fork
      pulse_resets(RESET_RING, -1);
      begin
        while (ring_rst_n)
          #0.1;
        while (!ring_rst_n)
          #0.1;
        descriptors.allowance = -1;
      end
    join
    finish_phase(2);

    cut_phase(3, RESET_CORE | RESET_RING);
    finish_phase(4);

    // Core resets while headers are read, each followed by traffic that fills the header rings again
    start_phase(5);
    for (piled = 5; phase_cut(piled); piled++)
      cut_headers(piled);
    cut_first_header(piled, 3);
    finish_phase(piled);

    reset_entry_sweep(piled + 1, 6);
  endtask

  // Restart a phase by core resets that fall at evenly spaced points of the clock cycle, each while a descriptor
  // and R beats are offered. Odd and even seeds take points half a step apart. The memory model goes on for two
  // edges after the fall, so that it still offers an R beat at edge 2.
  task automatic reset_entry_sweep(input int phase, input int rounds);
    real fraction;
    realtime edge_zero;
    longint limit;
    logic [3:0] seen;
    int offers;
    memory.reset_lag = 2;
    descriptors.allowance = 2;
    start_phase(phase);
    offers = 0;
    for (int round = 0; round < rounds; round++) begin
      fraction = (real'(round) + ((seed % 2 == 1) ? 0.75 : 0.25)) / real'(rounds);

      // Wait for a run of R beats, then offer the held descriptors
      limit = core_edge + 4000;
      do begin
        @(negedge core_clk);
        #(core_period / 4.0);
      end while (memory.beats_due(core_edge + 1) < 5 && core_edge < limit);
      descriptors.allowance = -1;
      do begin
        @(negedge core_clk);
        #(core_period / 4.0);
      end while (!(desc_valid && desc_ready && memory.beats_due(core_edge + 1) >= 4) && core_edge < limit);
      if (core_edge >= limit) begin
        fail($sformatf("round %0d of the reset entry sweep found no descriptor and R beats to offer", round));
        return;
      end

      // Fall between edge 0 and edge 1, and read the outputs just before edge 2
      @(posedge core_clk);
      edge_zero = $realtime;
      #(fraction * core_period);
      fork
        hold_resets(RESET_CORE, phase);
        begin
          #(edge_zero + 1.875 * core_period - $realtime);
          seen = {desc_valid, desc_ready, m_axi_rvalid, m_axi_rready};
          descriptors.allowance = (round == rounds - 1) ? -1 : 2;
        end
      join
      note($sformatf("[edge %0d] resets: core_rst_n fell %0.3f of a cycle after an edge; at edge 2 %s", core_edge,
                     fraction, $sformatf("desc_valid %b, desc_ready %b, m_axi_rvalid %b, m_axi_rready %b", seen[3],
                                         seen[2], seen[1], seen[0])));
      if (seen[2] || seen[0])
        fail($sformatf("desc_ready or m_axi_rready is high at edge 2 after core_rst_n fell %0.3f of a cycle after an edge",
                       fraction));
      if (seen[3] && seen[1])
        offers++;
    end
    memory.reset_lag = 0;
    if (offers < rounds)
      fail($sformatf("a descriptor and an R beat were offered at edge 2 in %0d of %0d rounds", offers, rounds));
    finish_phase(phase);
  endtask

  // Restart a phase by core resets, each cutting it 0 to span cycles after its first header beat is read. That
  // beat goes to an idle slice, so one of these resets meets the cycle in which the slice's decoder takes it.
  task automatic cut_first_header(input int phase, input int span);
    int first;
    @(negedge core_clk);
    note($sformatf("[edge %0d] resets: restarting phase %0d for the header cuts", core_edge, phase));
    hold_resets(RESET_CORE, phase);
    for (int offset = 0; offset <= span; offset++) begin
      first = memory.header_beats;
      while (memory.header_beats == first)
        @(negedge core_clk);
      wait_edges(offset);
      note($sformatf("[edge %0d] resets: cutting phase %0d at offset %0d from its first header beat", core_edge, phase,
                     offset));
      hold_resets(RESET_CORE, phase);
    end
  endtask

  task automatic cut_headers(input int phase);
    int headers;
    int first;
    first = memory.header_beats;
    headers = 1 + random_below(random_state, 24);
    while (memory.header_beats - first < headers && !attributes.phase_done())
      @(negedge core_clk);
    wait_edges(random_below(random_state, 6));
    note($sformatf("[edge %0d] resets: cutting phase %0d after %0d header beats, %0d beats out, %0d reads in flight",
                   core_edge, phase, memory.header_beats - first, attributes.phase_beats(phase) - attributes.beats_left(),
                   memory.in_flight()));
    pulse_resets(RESET_CORE, phase + 1);
  endtask

  // Register map, statuses and packet handling of the ring node
  task automatic ring_registers();
    int status;
    logic [31:0] data;
    logic [15:0] missing [6];

    // Read-only registers ignore writes
    ring_write(REG_ID, 32'h1234_5678);
    ring_write(REG_NSLICE, 32'd3);
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    check_identity();
    expect_register(REG_STATUS, 32'(phase_blocks(0)) << 8, "STATUS after a write");

    // Staging registers and the write-only table port
    ring_write(REG_SCALE, 32'hA5A5_0001);
    ring_write(REG_BIAS, 32'h5A5A_0002);
    expect_register(REG_SCALE, 32'hA5A5_0001, "SCALE");
    expect_register(REG_BIAS, 32'h5A5A_0002, "BIAS");
    ring_write(REG_TABLE_WRITE, 32'd127);
    table_now[127] = {32'h5A5A_0002, 32'hA5A5_0001};
    expect_register(REG_TABLE_WRITE, 32'd0, "TABLE_WRITE");
    for (int slice_index = 0; slice_index < CASE_SLICES; slice_index++) begin
      expect_register(table_register(slice_index, 127, 1'b0), 32'hA5A5_0001, "TABLE entry 127 scale");
      expect_register(table_register(slice_index, 127, 1'b1), 32'h5A5A_0002, "TABLE entry 127 bias");
    end
    staged_scale = 32'hA5A5_0001;
    staged_bias = 32'h5A5A_0002;
    verify_table(2);

    // Registers that do not exist
    missing[0] = REG_FIRST_MISSING;
    missing[1] = 16'h0100;
    missing[2] = 16'h0FFF;
    missing[3] = table_register(CASE_SLICES, 0, 1'b0);
    missing[4] = 16'h2000;
    missing[5] = 16'hFFFF;
    foreach (missing[index]) begin
      ring.access(1'b0, missing[index], 32'd0, status, data);
      if (status != STATUS_NO_REGISTER)
        fail($sformatf("read of missing register %h gave status %0d", missing[index], status));
      ring.access(1'b1, missing[index], 32'hDEAD_BEEF, status, data);
      if (status != STATUS_NO_REGISTER)
        fail($sformatf("write of missing register %h gave status %0d", missing[index], status));
    end
    check_identity();
    note($sformatf("[edge %0d] ring: register map checked, longest access %0.1f ns", core_edge, ring.max_access_ns));
  endtask

  task automatic ring_packets();
    packet_t packet;
    int tag;
    int busy_tag;
    int status;
    logic [31:0] data;

    // Requests for other nodes and responses pass in the next cycle
    for (int index = 0; index < 24; index++) begin
      packet = packet_t'(random_next(random_state));
      packet.response = index % 3 == 0;
      if (!packet.response && packet.hop == 8'd0)
        packet.hop = 8'd1;
      ring.send_raw(packet);
      if (index % 5 == 4)
        ring.send_empty();
    end
    ring.wait_sent();

    // A response waits for an empty slot while the ring is full
    ring.issue(1'b0, REG_ID, 32'd0, tag);
    for (int index = 0; index < 48; index++) begin
      packet = packet_t'(random_next(random_state));
      packet.response = 1'b1;
      ring.send_raw(packet);
    end
    ring.collect(tag, 1'b0, status, data);
    if (status != STATUS_OK || data != ID_VALUE)
      fail($sformatf("ID read behind a full ring gave status %0d data %h", status, data));
    ring.wait_sent();

    // A second request while one is outstanding is answered busy and not performed
    ring_write(REG_SCALE, 32'h0000_1111);
    ring.issue(1'b0, table_register(3, int'(table_records[1][71:64]), 1'b1), 32'd0, tag);
    ring.issue(1'b1, REG_SCALE, 32'h0BAD_0BAD, busy_tag);
    ring.collect(busy_tag, 1'b0, status, data);
    if (status != STATUS_BUSY)
      fail($sformatf("second request while one is outstanding gave status %0d, not 2", status));
    ring.collect(tag, 1'b0, status, data);
    if (status != STATUS_OK || data != table_records[1][63:32])
      fail($sformatf("table read with a busy request behind it gave status %0d data %h", status, data));
    expect_register(REG_SCALE, 32'h0000_1111, "SCALE after a refused write");
    staged_scale = 32'h0000_1111;
    note($sformatf("[edge %0d] ring: %0d packets passed, busy and slot rules checked", core_edge, ring.passed));
  endtask

  // A long core reset answers status 1 once the ring side has seen it, and clears the registers
  task automatic ring_core_reset();
    realtime start;
    int tag;
    int status;
    logic [31:0] data;
    write_error_mask(4'h9);
    @(negedge core_clk);
    start = $realtime;
    note($sformatf("[edge %0d] ring: core reset for %0.1f ns", core_edge, 30.0 * ring_period));
    core_rst_n <= 1'b0;
    #(6.0 * ring_period);
    while ($realtime - start < 24.0 * ring_period) begin
      ring.issue(1'b0, REG_ID, 32'd0, tag);
      ring.collect(tag, 1'b0, status, data);
      if (status != STATUS_RESET)
        fail($sformatf("read during core reset gave status %0d, not 1", status));
      ring.issue(1'b1, REG_ERROR, 32'hF, tag);
      ring.collect(tag, 1'b0, status, data);
      if (status != STATUS_RESET)
        fail($sformatf("write during core reset gave status %0d, not 1", status));
    end
    #(start + 30.0 * ring_period + 0.001 - $realtime) core_rst_n = 1'b1;
    attributes.blocks_since_reset = 0;
    error_mask_now = 4'hF;
    wait_core_ready();
    expect_register(REG_ERROR_MASK, 32'hF, "ERROR_MASK after core reset");
    expect_register(REG_SCALE, 32'd0, "SCALE after core reset");
    expect_register(REG_BIAS, 32'd0, "BIAS after core reset");
    expect_register(REG_STATUS, 32'd0, "STATUS after core reset");
    staged_scale = '0;
    staged_bias = '0;
    verify_table(4);
  endtask

  // Measure one access, for the sweep span
  task automatic access_span(output int span);
    realtime start;
    logic [31:0] data;
    span = 0;
    for (int index = 0; index < 2; index++) begin
      @(negedge ring_clk);
      start = $realtime;
      ring_read(index == 0 ? REG_ID : table_register(5, int'(table_records[1][71:64]), 1'b0), data);
      if (int'(($realtime - start) / core_period) > span)
        span = int'(($realtime - start) / core_period);
    end
  endtask

  // Reset at each cycle of a ring access: status 1 or the true data for a core reset, no response or the true
  // data for a ring reset, and a working node afterwards
  task automatic sweep(input int mask, input int step, input int span);
    int tag;
    int status;
    int iteration;
    logic write;
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] old_scale;
    logic [31:0] new_scale;
    int entry;
    int outcomes [5];
    string kind;
    for (int index = 0; index < 5; index++)
      outcomes[index] = 0;
    iteration = 0;
    for (int offset = 0; offset <= span; offset += step) begin
      entry = int'(table_records[1 + iteration % table_count][71:64]);
      write = (mask == RESET_RING) && (iteration % 3 == 2);
      address = write ? REG_SCALE : (iteration % 2 == 0) ? table_register(iteration % CASE_SLICES, entry, 1'b1) :
                REG_ID;
      expected = (address == REG_ID) ? ID_VALUE : table_value(entry, 1'b1);
      old_scale = staged_scale;
      new_scale = 32'hC000_0000 + 32'(iteration);

      // Inject the access, then reset after offset core cycles
      ring.issue(write, address, new_scale, tag);
      while (!ring.injected[tag])
        @(negedge core_clk);
      wait_edges(offset);
      pulse_resets(mask, -1);
      ring.collect(tag, (mask & RESET_RING) != 0, status, data);
      outcomes[status]++;
      if (status == STATUS_OK && !write && data != expected)
        fail($sformatf("reset %0d cycles into a read of %h: OK with %h, not %h", offset, address, data, expected));
      else if (status == STATUS_RESET && (mask & RESET_CORE) == 0)
        fail($sformatf("ring reset %0d cycles into an access gave status 1", offset));
      else if (status == STATUS_BUSY || status == STATUS_NO_REGISTER)
        fail($sformatf("reset %0d cycles into an access of %h gave status %0d", offset, address, status));

      // The node recovers, and a stale acknowledge is never taken for a new access
      if ((mask & RESET_CORE) != 0)
        wait_core_ready();
      expect_register(table_register((iteration + 3) % CASE_SLICES, entry, 1'b0), table_value(entry, 1'b0),
                      $sformatf("TABLE entry %0d scale after a reset %0d cycles into an access", entry, offset));
      if ((mask & RESET_CORE) != 0) begin
        expect_register(REG_SCALE, 32'd0, "SCALE after core reset");
        staged_scale = '0;
        staged_bias = '0;
      end else if (write) begin
        ring_read(REG_SCALE, data);
        if (data != old_scale && data != new_scale)
          fail($sformatf("SCALE is %h after a ring reset %0d cycles into its write, neither %h nor %h", data, offset,
                         old_scale, new_scale));
        staged_scale = data;
      end
      iteration++;
    end
    case (mask)
      RESET_CORE: kind = "core reset";
      RESET_RING: kind = "ring reset";
      default: kind = "core and ring resets";
    endcase
    note($sformatf("[edge %0d] ring: %s swept over %0d offsets: %0d OK, %0d status 1, %0d dropped", core_edge, kind, iteration,
                   outcomes[STATUS_OK], outcomes[STATUS_RESET], outcomes[STATUS_DROPPED]));
  endtask

  task automatic test_ring();
    int span;
    start_phase(0);
    finish_phase(0);
    ring_registers();
    ring_packets();
    ring_core_reset();
    access_span(span);
    note($sformatf("[edge %0d] ring: one access takes up to %0d core cycles, longest %0.1f ns (limit %0.1f ns)", core_edge,
                   span, ring.max_access_ns, ring.response_limit_ns));
    sweep(RESET_CORE, 1, span + 2);
    sweep(RESET_RING, 2, span + 2);
    sweep(RESET_CORE | RESET_RING, 4, span + 2);
    start_phase(1);
    finish_phase(1);
  endtask

  // Ring traffic next to decode: reads of entries in use, writes and reads of stream 15's entries
  task automatic ring_beside_traffic(input int phase);
    logic [31:0] data;
    logic [31:0] scale;
    logic [31:0] bias;
    int entry;
    int slice_index;
    int count;
    logic bias_half;
    count = 0;
    while (!attributes.phase_done()) begin
      entry = int'(table_records[1 + random_below(random_state, table_count)][71:64]);
      slice_index = random_below(random_state, CASE_SLICES);
      bias_half = random_below(random_state, 2) == 1;
      if (entry < 120)
        expect_register(table_register(slice_index, entry, bias_half), table_value(entry, bias_half),
                        "TABLE beside traffic");
      entry = 120 + random_below(random_state, 8);
      scale = 32'(random_next(random_state));
      bias = 32'(random_next(random_state));
      ring_write(REG_SCALE, scale);
      ring_write(REG_BIAS, bias);
      ring_write(REG_TABLE_WRITE, 32'(entry));
      table_now[entry] = {bias, scale};
      expect_register(table_register(slice_index, entry, 1'b0), scale, "stream 15 scale beside traffic");
      expect_register(table_register(slice_index, entry, 1'b1), bias, "stream 15 bias beside traffic");
      staged_scale = scale;
      staged_bias = bias;
      count++;
    end
    note($sformatf("[edge %0d] backpressure: %0d table updates and reads beside traffic", core_edge, count));
  endtask

  // Pairs of table writes to stream 15 while other streams saturate the read port. Each entry is read back
  // right after its TABLE_WRITE answer and again after the second write has changed SCALE and BIAS.
  task automatic table_writes_beside_traffic();
    logic [31:0] scale [2];
    logic [31:0] bias [2];
    int entry [2];
    int slice_index;
    int count;
    count = 0;
    while (!attributes.phase_done()) begin
      entry[0] = 120 + random_below(random_state, 8);
      entry[1] = 120 + (entry[0] + 1 + random_below(random_state, 7)) % 8;
      slice_index = count % CASE_SLICES;
      for (int index = 0; index < 2; index++) begin
        scale[index] = 32'(random_next(random_state));
        bias[index] = 32'(random_next(random_state));
        ring_write(REG_SCALE, scale[index]);
        ring_write(REG_BIAS, bias[index]);
        ring_write(REG_TABLE_WRITE, 32'(entry[index]));
        table_now[entry[index]] = {bias[index], scale[index]};
        expect_register(table_register((slice_index + 3 * index) % CASE_SLICES, entry[index], index == 1),
                        table_value(entry[index], index == 1), "stream 15 entry right after its TABLE_WRITE");
      end
      staged_scale = scale[1];
      staged_bias = bias[1];
      for (int index = 0; index < 4; index++)
        expect_register(table_register((slice_index + 1 + index) % CASE_SLICES, entry[index / 2], index % 2 == 1),
                        table_value(entry[index / 2], index % 2 == 1), "stream 15 entry after a second TABLE_WRITE");
      count++;
    end
    note($sformatf("[edge %0d] arith: %0d pairs of table writes beside traffic", core_edge, count));
    if (count < 4)
      fail("fewer than four pairs of table writes met the traffic");
  endtask

  // Core reset at each core cycle of a TABLE_WRITE. An OK answer means that every slice holds the new entry.
  // After status 1 every slice holds the whole old or the whole new entry.
  task automatic table_write_sweep(input int entry, input int span);
    int tag;
    int status;
    int outcomes [5];
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [31:0] scale;
    logic [31:0] bias;
    logic [31:0] answer;
    for (int index = 0; index < 5; index++)
      outcomes[index] = 0;
    for (int offset = 0; offset <= span; offset++) begin
      old_value = table_now[entry];
      new_value = {32'hB000_0000 + 32'(offset), 32'h3000_0000 + 32'(random_below(random_state, 1 << 20))};
      ring_write(REG_SCALE, new_value[31:0]);
      ring_write(REG_BIAS, new_value[63:32]);
      ring.issue(1'b1, REG_TABLE_WRITE, 32'(entry), tag);
      while (!ring.injected[tag])
        @(negedge core_clk);
      wait_edges(offset);
      pulse_resets(RESET_CORE, -1);
      ring.collect(tag, 1'b0, status, answer);
      outcomes[status]++;
      if (status != STATUS_OK && status != STATUS_RESET)
        fail($sformatf("core reset %0d cycles into a TABLE_WRITE gave status %0d", offset, status));
      wait_core_ready();
      for (int slice_index = offset % 2; slice_index < CASE_SLICES; slice_index += 2) begin
        ring_read(table_register(slice_index, entry, 1'b0), scale);
        ring_read(table_register(slice_index, entry, 1'b1), bias);
        if (status == STATUS_OK && {bias, scale} != new_value)
          fail($sformatf("TABLE_WRITE answered OK %0d cycles before a core reset, but slice %0d holds %h, not %h",
                         offset, slice_index, {bias, scale}, new_value));
        else if ({bias, scale} != new_value && {bias, scale} != old_value)
          fail($sformatf("slice %0d holds %h after a core reset %0d cycles into a TABLE_WRITE, neither %h nor %h",
                         slice_index, {bias, scale}, offset, old_value, new_value));
        else if (slice_index > 1 && {bias, scale} != table_now[entry])
          fail($sformatf("slices disagree on entry %0d after a core reset %0d cycles into a TABLE_WRITE", entry,
                         offset));
        table_now[entry] = {bias, scale};
      end
    end
    staged_scale = '0;
    staged_bias = '0;
    note($sformatf("[edge %0d] arith: core reset swept over %0d cycles of a TABLE_WRITE: %0d OK, %0d status 1", core_edge,
                   span + 1, outcomes[STATUS_OK], outcomes[STATUS_RESET]));
  endtask

  task automatic test_arith();
    int span;
    for (int phase = 0; phase < phase_count; phase++) begin
      start_phase(phase);
      if (phase_profile(phase) == PROFILE_SATURATED)
        table_writes_beside_traffic();
      finish_phase(phase);
    end
    access_span(span);
    table_write_sweep(126, span + 2);
  endtask

  task automatic test_backpressure();
    start_phase(0);
    ring_beside_traffic(0);
    finish_phase(0);
    note($sformatf("[edge %0d] backpressure: %0d sink stalls at block changes", core_edge, attributes.switch_stalls));
    if (attributes.switch_stalls == 0)
      fail("attr_ready was never low while the merge changed blocks");
    for (int phase = 1; phase < phase_count; phase++) begin
      start_phase(phase);
      finish_phase(phase);
    end
  endtask

  // ERROR_MASK

  // Reset value, stored bits and neighbours of ERROR_MASK
  task automatic mask_register_access();
    logic [31:0] values [7];
    logic [31:0] data;
    int status;
    values = '{32'h0000_0000, 32'hFFFF_FFF0, 32'h0000_000A, 32'h8765_4325, 32'h0000_0010, 32'hFFFF_FFFF,
               32'h7FFF_FFF6};
    expect_register(REG_ERROR_MASK, 32'hF, "ERROR_MASK after reset");
    status_hold = 0;
    foreach (values[index]) begin
      ring_write(REG_ERROR_MASK, values[index]);
      expect_register(REG_ERROR_MASK, values[index] & 32'hF,
                      $sformatf("ERROR_MASK after a write of %h", values[index]));
    end

    // Check that the neighbours and ERROR_MASK keep their own values
    ring_write(REG_SCALE, 32'h0000_0007);
    ring_write(REG_ERROR, 32'hFFFF_FFFF);
    ring.access(1'b1, REG_FIRST_MISSING, 32'h0000_0009, status, data);
    if (status != STATUS_NO_REGISTER)
      fail($sformatf("write of missing register %h gave status %0d", REG_FIRST_MISSING, status));
    expect_register(REG_ERROR_MASK, 32'h6, "ERROR_MASK after writes of SCALE, ERROR and the first missing register");
    expect_register(REG_SCALE, 32'h0000_0007, "SCALE after ERROR_MASK writes");
    expect_register(REG_ERROR, 32'd0, "ERROR after ERROR_MASK writes");
    staged_scale = 32'h0000_0007;
    write_error_mask(4'hF);
    status_hold = -1;
    note($sformatf("[edge %0d] error_mask: reset value, stored bits and neighbours checked", core_edge));
  endtask

  // Ring edges at one phase of the core clock, from which a write reaches the register block at a repeatable edge
  longint locked_phase_ps = -1;
  int lock_ring_cycles = 0;
  longint lock_core_cycles = 0;

  function automatic longint core_phase_ps();
    return longint'($realtime * 1000.0) % longint'(core_period * 1000.0);
  endfunction

  // Wait for a falling ring edge at the locked phase, and give the core edge count of the same phase one repeat later
  task automatic plan_locked(output longint inject_edge);
    longint common;
    longint other;
    longint rest;
    if (lock_ring_cycles == 0) begin
      common = longint'(core_period * 1000.0);
      other = longint'(ring_period * 1000.0);
      while (other != 0) begin
        rest = common % other;
        common = other;
        other = rest;
      end
      lock_ring_cycles = int'(longint'(core_period * 1000.0) / common);
      lock_core_cycles = longint'(ring_period * 1000.0) / common;
    end
    @(negedge ring_clk);
    if (locked_phase_ps < 0)
      locked_phase_ps = core_phase_ps();
    for (int count = 0; core_phase_ps() != locked_phase_ps; count++) begin
      if (count > lock_ring_cycles) begin
        fail("no ring edge returns to the locked phase of the core clock");
        break;
      end
      @(negedge ring_clk);
    end
    inject_edge = core_edge + lock_core_cycles;
  endtask

  // Inject a write at the planned ring edge
  task automatic write_locked(input longint inject_edge, input logic [15:0] address, input logic [31:0] data,
                              output int tag);
    repeat (lock_ring_cycles) @(negedge ring_clk);
    if (core_edge != inject_edge || core_phase_ps() != locked_phase_ps)
      fail($sformatf("the ring edge planned after core edge %0d came after edge %0d", inject_edge, core_edge));
    ring.issue_now(1'b1, address, data, tag);
  endtask

  // Offer the phase's descriptor so that the given edge takes it
  task automatic offer_descriptor(input int phase, input longint target);
    descriptors.allowance = 0;
    descriptors.start_phase(phase);
    do
      @(negedge core_clk);
    while (core_edge < target - 2);
    if (core_edge != target - 2)
      fail($sformatf("the descriptor for edge %0d was planned too late", target));
    #(core_period / 4.0);
    descriptors.allowance = 1;
  endtask

  // First edge from start to stop after which status_error had the given value, or -1
  function automatic longint status_edge(input longint start, input longint stop, input logic value);
    for (longint index = start; index <= stop; index++)
      if (status_after[index[7:0]] == value)
        return index;
    return -1;
  endfunction

  task automatic collect_write(input int tag, input string name);
    int status;
    logic [31:0] unused;
    ring.collect(tag, 1'b0, status, unused);
    if (status != STATUS_OK)
      fail($sformatf("%s gave status %0d", name, status));
    wait_edges(2);
  endtask

  // Edges at which status_error follows ERROR_MASK writes and descriptor errors, each measured from a port event.
  // A write-1-clear of ERROR from the same clock phase gives the edge of the register block's request.
  task automatic error_status_timing(input int phase);
    longint inject;
    longint planned;
    longint request;
    longint seen;
    longint hand_off [2];
    longint error_delay [2];
    logic [3:0] old_mask;
    logic [3:0] new_mask;
    logic expected;
    string change;
    int tag;
    if (attributes.phase_beats(phase) != 0 || phase_error(phase) != 1
        || descriptors.phase_end[phase] - descriptors.phase_first[phase] != 1) begin
      fail($sformatf("phase %0d must be one descriptor error alone", phase));
      return;
    end
    if (error_mask_now != 4'hF)
      write_error_mask(4'hF);

    // Measure twice the edge of a descriptor error after its descriptor, and of a write-1-clear after its ring edge
    for (int round = 0; round < 2; round++) begin
      planned = core_edge + 8;
      offer_descriptor(phase, planned);
      wait_edges(64);
      seen = status_edge(planned, core_edge - 1, 1'b1);
      if (descriptor_edge != planned || seen < 0) begin
        fail($sformatf("descriptor planned for edge %0d taken at edge %0d, status_error rose at edge %0d", planned,
                       descriptor_edge, seen));
        return;
      end
      error_delay[round] = seen - planned;
      plan_locked(inject);
      write_locked(inject, REG_ERROR, 32'h1, tag);
      collect_write(tag, "write-1-clear of ERROR from the locked phase");
      seen = status_edge(inject, core_edge - 1, 1'b0);
      if (seen < 0) begin
        fail("status_error stays high after a write-1-clear of ERROR");
        return;
      end
      hand_off[round] = seen - inject;
    end
    if (hand_off[0] != hand_off[1] || error_delay[0] != error_delay[1])
      fail($sformatf("timing not repeatable: write-1-clear after %0d and %0d edges, descriptor error after %0d and %0d",
                     hand_off[0], hand_off[1], error_delay[0], error_delay[1]));
    note($sformatf("[edge %0d] error_mask: descriptor error after %0d edges, write-1-clear %0d edges after its ring edge",
                   core_edge, error_delay[0], hand_off[0]));

    // Check that ERROR_MASK writes act at the edge of the write-1-clear
    offer_descriptor(phase, core_edge + 8);
    wait_edges(64);
    for (int index = 0; index < 2; index++) begin
      new_mask = (index == 0) ? 4'hE : 4'hF;
      plan_locked(inject);
      write_locked(inject, REG_ERROR_MASK, {28'(random_next(random_state)), new_mask}, tag);
      collect_write(tag, "ERROR_MASK write from the locked phase");
      error_mask_now = new_mask;
      seen = status_edge(inject, core_edge - 1, new_mask[0]);
      if (seen != inject + hand_off[0])
        fail($sformatf("ERROR_MASK write of %h moved status_error at edge %0d, not at edge %0d of its request",
                       new_mask, seen, inject + hand_off[0]));
    end

    // Sweep a descriptor error over the edges around a write that masks, enables or clears its bit. A clear
    // finds the bit already set, and a new error at its request edge or later must set it again.
    for (int mode = 0; mode < 3; mode++)
      for (int offset = -2; offset <= 2; offset++) begin
        old_mask = (mode == 1) ? 4'hE : 4'hF;
        new_mask = (mode == 0) ? 4'hE : 4'hF;
        change = (mode == 2) ? "write-1-clear of ERROR" : $sformatf("ERROR_MASK %h to %h", old_mask, new_mask);
        ring_write(REG_ERROR, 32'h1);
        if (error_mask_now != old_mask)
          write_error_mask(old_mask);
        if (mode == 2) begin
          offer_descriptor(phase, core_edge + 8);
          wait_edges(32);
        end
        plan_locked(inject);
        request = inject + hand_off[0];
        planned = request + offset - error_delay[0];
        fork
          if (mode == 2)
            write_locked(inject, REG_ERROR, 32'h1, tag);
          else
            write_locked(inject, REG_ERROR_MASK, {28'(random_next(random_state)), new_mask}, tag);
          offer_descriptor(phase, planned);
        join
        collect_write(tag, $sformatf("%s beside a descriptor error", change));
        error_mask_now = new_mask;
        while (core_edge < request + 8)
          @(negedge core_clk);
        if (descriptor_edge != planned)
          fail($sformatf("descriptor planned for edge %0d taken at edge %0d", planned, descriptor_edge));
        for (seen = inject; seen <= request + 6; seen++) begin
          if (mode == 2)
            expected = (seen < request) || (offset >= 0 && seen >= planned + error_delay[0]);
          else
            expected = (seen >= planned + error_delay[0]) && ((seen >= request) ? new_mask[0] : old_mask[0]);
          if (status_after[seen[7:0]] != expected) begin
            fail($sformatf("%s at edge %0d, error at edge %0d: status_error %b after edge %0d", change, request,
                           planned + error_delay[0], status_after[seen[7:0]], seen));
            break;
          end
        end
        expect_register(REG_ERROR, (mode == 2 && offset < 0) ? 32'h0 : 32'h1,
                        $sformatf("ERROR after a descriptor error beside a %s", change));
      end
    ring_write(REG_ERROR, 32'h1);
    descriptors.allowance = -1;
    note($sformatf("[edge %0d] error_mask: errors 2 edges before to 2 after ERROR and ERROR_MASK writes checked",
                   core_edge));
  endtask

  // ERROR_MASK and the first missing register in the first ring cycle after each reset. An access that the
  // reset answers with status 1 or drops is repeated until it is performed.
  task automatic reset_probes();
    int kinds [3];
    int tag;
    int first;
    int status;
    int repeats;
    logic write;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic drop_allowed;
    string kind;
    string action;
    kinds = '{RESET_CORE, RESET_RING, RESET_CORE | RESET_RING};
    write_error_mask(4'h5);
    foreach (kinds[index])
      for (int access = 0; access < 3; access++) begin
        write = access == 2;
        address = (access == 1) ? REG_FIRST_MISSING : REG_ERROR_MASK;
        value = {28'(random_next(random_state)), 4'(access + 4 * index)};
        drop_allowed = (kinds[index] & RESET_RING) != 0;
        @(negedge core_clk);
        hold_resets(kinds[index], -1);
        ring.issue_now(write, address, value, tag);
        ring.collect(tag, drop_allowed, status, data);
        first = status;
        repeats = 0;
        while (((status == STATUS_RESET && (kinds[index] & RESET_CORE) != 0) || status == STATUS_DROPPED)
               && repeats < 20) begin
          ring.issue(write, address, value, tag);
          ring.collect(tag, drop_allowed, status, data);
          repeats++;
        end
        case (kinds[index])
          RESET_CORE: kind = "core reset";
          RESET_RING: kind = "ring reset";
          default: kind = "core and ring resets";
        endcase
        if (address == REG_FIRST_MISSING && status != STATUS_NO_REGISTER)
          fail($sformatf("read of %h after %s gave status %0d, not 3", address, kind, status));
        else if (address == REG_ERROR_MASK && status != STATUS_OK)
          fail($sformatf("access of ERROR_MASK after %s gave status %0d", kind, status));
        else if (address == REG_ERROR_MASK && !write && data != 32'(error_mask_now))
          fail($sformatf("ERROR_MASK reads %h after %s, expected %h", data, kind, error_mask_now));
        if (write)
          error_mask_now = value[3:0];
        action = "read";
        if (write)
          action = "write";
        note($sformatf("[edge %0d] error_mask: %s of %h right after %s: %s, then status %0d after %0d repeats",
                       core_edge, action, address, kind,
                       (first == STATUS_DROPPED) ? "dropped" : $sformatf("status %0d", first), status, repeats));
        expect_register(REG_ERROR_MASK, 32'(error_mask_now), $sformatf("ERROR_MASK after %s", kind));
      end
  endtask

  task automatic test_error_mask();
    int left;
    mask_checks = 1'b1;
    mask_register_access();

    // Hold status_error where the bits left over or the mask fix it for the whole phase
    left = 0;
    for (int phase = 0; phase < phase_count - 1; phase++) begin
      start_phase(phase);
      if ((left & error_mask_now) != 0)
        status_hold = 1;
      else if ((phase_error(phase) & error_mask_now) == 0)
        status_hold = 0;
      finish_phase(phase);
      left = phase_error(phase) & ~phase_clear(phase);
    end

    error_status_timing(phase_count - 1);
    reset_probes();
    mask_checks = 1'b0;
  endtask

  // Settings of each run
  task automatic configure();
    memory.random_state = random_seed(seed, 1);
    descriptors.random_state = random_seed(seed, 2);
    attributes.random_state = random_seed(seed, 3);
    random_state = random_seed(seed, 4);
    ring_period = 3.0;
    case (test_name)
      "workload": begin
        memory.latency_min = 200;
        memory.latency_max = 200;
        watchdog_edges = 60000;
      end
      "latency": begin
        memory.latency_min = 24;
        memory.latency_max = 24;
        watchdog_edges = 20000;
      end
      "seeds": begin
        memory.latency_min = 60;
        memory.latency_max = 60;
        descriptors.gap_percent = 20;
        watchdog_edges = 40000;
      end
      "resets": begin
        ring_period = 10.0;
        memory.latency_min = 50;
        memory.latency_max = 120;
        memory.ar_stall_percent = 10;
        attributes.ready_mode = 1;
        attributes.ready_percent = 90;
        watchdog_edges = 60000;
      end
      "ring": begin
        ring_period = 10.0;
        memory.latency_min = 30;
        memory.latency_max = 30;
        watchdog_edges = 400000;
      end
      "longfields": begin
        memory.latency_min = 100;
        memory.latency_max = 100;
        watchdog_edges = 60000;
      end
      "boundaries": begin
        memory.latency_min = 40;
        memory.latency_max = 40;
        memory.ar_stall_percent = 20;
        watchdog_edges = 30000;
      end
      "errors": begin
        memory.latency_min = 30;
        memory.latency_max = 90;
        watchdog_edges = 30000;
      end
      "error_mask": begin
        memory.latency_min = 30;
        memory.latency_max = 90;
        watchdog_edges = 60000;
      end
      "arith": begin
        memory.latency_min = 20;
        memory.latency_max = 20;
        watchdog_edges = 200000;
      end
      "backpressure": begin
        descriptors.gap_percent = 30;
        if (seed % 2 == 1) begin
          memory.latency_min = 1;
          memory.latency_max = 120;
          memory.ar_stall_percent = 30;
          memory.r_stall_percent = 25;
          attributes.ready_mode = 1;
          attributes.ready_percent = 55;
        end else begin
          memory.latency_min = 150;
          memory.latency_max = 200;
          memory.ar_stall_percent = 10;
          memory.r_stall_percent = 50;
          attributes.ready_mode = 2;
        end
        watchdog_edges = 60000;
      end
      default:
        fail($sformatf("no run named %s", test_name));
    endcase
    // The power run clocks the ring at its sign-off period
    if ($value$plusargs("ring_period_ns=%f", ring_period))
      ;
    run_latency_min = memory.latency_min;
    run_latency_max = memory.latency_max;
    run_ar_stall = memory.ar_stall_percent;
    run_r_stall = memory.r_stall_percent;
    run_ready_mode = attributes.ready_mode;
    run_ready_percent = attributes.ready_percent;
    ring.response_limit_ns = 24.0 * core_period + 10.0 * ring_period;
    ring.drop_grace_ns = 3.0 * ring_period;
    ring.slot_ns = ring_period;
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    $readmemh(case_file(test_name, "phase"), phases);
    $readmemh(case_file(test_name, "tab"), table_records);
    phase_count = int'(phases[0]);
    table_count = int'(table_records[0]);
    if ($isunknown(phases[0]) || phase_count == 0)
      fail($sformatf("no phase records in %s", case_file(test_name, "phase")));
    configure();
    #0.01;
    note($sformatf("[edge %0d] %s: seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns, %0d phases", core_edge, test_name, seed,
                   core_period, ring_period, phase_count));

    // Both resets from the first cycle, each at its minimum length
    #(core_reset_length() + 0.001 - $realtime) core_rst_n = 1'b1;
    #(ring_reset_length() + 0.001 - $realtime) ring_rst_n = 1'b1;
    memory.enable = 1'b1;
    attributes.enable = 1'b1;
    ring.enable = 1'b1;
    staged_known = 1'b1;

    // Let the ring side leave its reset synchronizer before the first access
    repeat (4) @(negedge ring_clk);
    wait_core_ready();
    check_identity();
    load_table(0);
    verify_table((table_count + 1) / 2);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "ring": test_ring();
      "longfields": test_longfields();
      "backpressure": test_backpressure();
      "arith": test_arith();
      "error_mask": test_error_mask();
      default: run_phases();
    endcase

    wait_edges(16);
    if (all_failures() == 0 && !finished) begin
      note($sformatf("[edge %0d] %s: %0d beats, %0d blocks, %0d reads, %0d ring responses, longest ring access %0.1f ns",
                     core_edge, test_name, attributes.beats, attributes.blocks, memory.ar_count, ring.responses,
                     ring.max_access_ns));
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

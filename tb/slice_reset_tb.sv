// Slice reset testbench

module slice_reset_tb;
  import bench_pkg::random_next;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_EDGES = 16;
  localparam int QUIET_EDGES = 100;
  localparam logic [6:0] READ_ENTRY = 7'd21;
  localparam logic [63:0] READ_VALUE = 64'h3E80_0000_4049_0FDB;
  localparam logic [6:0] SCALED_ENTRIES [4] = '{7'd16, 7'd17, 7'd18, 7'd40};

  // Run settings
  int slice_id = 2;
  real core_period = 1.176;
  longint watchdog_edges = 40000;

  // Clock
  logic core_clk = 1'b0;
  longint core_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  // Slice ports
  logic core_rst_n = 1'b0;
  logic bus_valid = 1'b0;
  logic [1:0] bus_kind = '0;
  logic [2:0] bus_slice = '0;
  logic [255:0] bus_data = '0;
  logic out_take = 1'b0;
  wire credit_header;
  wire credit_body;
  wire out_avail;
  wire out_valid;
  wire [255:0] out_data;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [3:0] scan_out;

  vdec_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .bus_valid    (bus_valid),
    .bus_kind     (bus_kind),
    .bus_slice    (bus_slice),
    .bus_data     (bus_data),
    .credit_header(credit_header),
    .credit_body  (credit_body),
    .out_avail    (out_avail),
    .out_take     (out_take),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .cfg_slice_id (slice_id[2:0]),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata)
  );

  // Failures end the run at once
  logic failed = 1'b0;

  task automatic fail(input string text);
    if (!failed)
      $display("BENCH FAIL: slice_reset at edge %0d: %s", core_edge, text);
    failed = 1'b1;
    $finish;
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (core_edge > watchdog_edges)
        fail($sformatf("watchdog: the run did not finish within %0d core cycles", watchdog_edges));
    end
  end

  // Random beats
  logic [63:0] random_state;

  function automatic logic [255:0] random_beat();
    return {random_next(random_state), random_next(random_state), random_next(random_state),
            random_next(random_state)};
  endfunction

  // Header with delta widths 0, 4, 10 and 32, previous-value predictor and zero seed
  function automatic logic [255:0] header(input int stream, input int components, input int fields, input int length);
    logic [255:0] value;
    value = '0;
    value[3:0] = 4'(stream);
    value[7:4] = 4'(components);
    value[19:12] = 8'(fields - 1);
    value[21:20] = 2'd1;
    value[35:30] = 6'd4;
    value[41:36] = 6'd10;
    value[47:42] = 6'd32;
    value[53:48] = 6'(length);
    return value;
  endfunction

  // Outputs seen since the last release
  int header_credits;
  int body_credits;
  int rows_avail;
  int rows_sent;
  int reads_answered;
  int takes_owed;
  int last_activity;
  logic [1:0] take_pipe;
  int read_deadline;

  task automatic clear_counts();
    header_credits = 0;
    body_credits = 0;
    rows_avail = 0;
    rows_sent = 0;
    reads_answered = 0;
    takes_owed = 0;
    last_activity = -1;
    take_pipe = '0;
    read_deadline = -1;
  endtask

  // Judge the outputs that the last edge left. core_rst_n only changes at falling edges, so its value here is
  // the one that the last edge sampled.
  task automatic check_outputs(input int cycle);
    if (!core_rst_n) begin
      if (credit_header)
        fail("credit_header is high in the cycle after an edge under core reset");
      if (credit_body)
        fail("credit_body is high in the cycle after an edge under core reset");
      if (out_avail)
        fail("out_avail is high in the cycle after an edge under core reset");
      if (out_valid)
        fail("out_valid is high in the cycle after an edge under core reset");
      if (out_data != '0)
        fail("out_data is not zero in the cycle after an edge under core reset");
      if (cfg_rvalid)
        fail("cfg_rvalid is high in the cycle after an edge under core reset");
      if (cfg_rdata != '0)
        fail("cfg_rdata is not zero in the cycle after an edge under core reset");
      return;
    end

    // Count credits and rows
    if (credit_header)
      header_credits++;
    if (credit_body)
      body_credits++;
    if (out_avail) begin
      rows_avail++;
      takes_owed++;
    end
    if (credit_header || credit_body || out_avail || out_valid || cfg_rvalid)
      last_activity = cycle;

    // Answer each take two cycles after the edge that set it
    if (out_valid != take_pipe[1])
      fail($sformatf("out_valid is %b, but a take was %0s two cycles before", out_valid,
                     take_pipe[1] ? "set" : "not set"));
    if (out_valid && out_data[31:0] == 32'd0)
      fail("a row sent with out_valid has a zero first component");
    if (out_valid)
      rows_sent++;
    if (!out_valid && out_data != '0)
      fail("out_data is not zero while out_valid is low");

    // Answer the table read within 8 cycles
    if (cfg_rvalid) begin
      if (read_deadline < 0)
        fail("cfg_rvalid pulsed with no table read outstanding");
      else if (cfg_rdata != READ_VALUE[31:0])
        fail($sformatf("table read returned %h, not %h", cfg_rdata, READ_VALUE[31:0]));
      reads_answered++;
      read_deadline = -1;
    end else if (cfg_rdata != '0)
      fail("cfg_rdata is not zero while cfg_rvalid is low");
    if (read_deadline >= 0 && cycle > read_deadline)
      fail("no cfg_rvalid within 8 cycles of a table read");
  endtask

  // Drive one beat, or none, for the next edge
  task automatic drive_beat(input logic valid, input logic [1:0] kind, input int slice, input logic [255:0] data);
    bus_valid = valid;
    bus_kind = valid ? kind : 2'd0;
    bus_slice = valid ? 3'(slice) : 3'd0;
    bus_data = valid ? data : '0;
  endtask

  // Two blocks from the first edge after release: A of 24 fields over 2 body beats, a table read, then B of 8
  // fields over 1 beat. Idle cycles carry beats for other slices. A core reset is sampled at edge reset_at
  // after release, or never when reset_at is negative.
  task automatic run_blocks(input int reset_at);
    int cycle;
    int other;
    logic [255:0] body_a0;
    logic [255:0] body_a1;
    logic [255:0] body_b0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    body_a0 = random_beat();
    body_a1 = random_beat();
    body_b0 = random_beat();
    clear_counts();

    // Release with block A's header on the bus
    core_rst_n = 1'b1;
    drive_beat(1'b1, 2'd1, slice_id, header(2, 3, 24, 2));
    cycle = 0;
    forever begin
      @(negedge core_clk);
      check_outputs(cycle);
      if (reset_at < 0 && cycle > last_activity + QUIET_EDGES)
        break;
      cycle++;

      // Enter the reset so that edge reset_at samples it
      if (cycle == reset_at) begin
        core_rst_n = 1'b0;
        drive_beat(1'b0, 2'd0, 0, '0);
        out_take = 1'b0;
        break;
      end

      case (cycle)
        1: drive_beat(1'b1, 2'd0, slice_id, body_a0);
        2: drive_beat(1'b1, 2'd0, slice_id, body_a1);
        3: begin
          drive_beat(1'b1, 2'd3, slice_id, {184'd0, 1'b0, READ_ENTRY, 64'd0});
          read_deadline = cycle + 8;
        end
        4: drive_beat(1'b1, 2'd1, slice_id, header(5, 1, 8, 1));
        5: drive_beat(1'b1, 2'd0, slice_id, body_b0);
        default: begin
          other = (slice_id + 1 + int'(random_next(random_state) % 7)) % 8;
          if (random_next(random_state) % 2 == 0)
            drive_beat(1'b1, (random_next(random_state) % 3 == 0) ? 2'd3 : 2'(random_next(random_state) % 2), other,
                       random_beat());
          else
            drive_beat(1'b0, 2'd0, 0, '0);
        end
      endcase

      // Take a row while one is owed
      out_take = takes_owed > 0;
      if (out_take)
        takes_owed--;
      take_pipe = {take_pipe[0], out_take};
    end
  endtask

  // Hold the reset for its length, judging every cycle
  task automatic hold_reset();
    core_rst_n = 1'b0;
    drive_beat(1'b0, 2'd0, 0, '0);
    out_take = 1'b0;
    repeat (RESET_EDGES) begin
      @(negedge core_clk);
      check_outputs(0);
    end
  endtask

  // Check what a whole run of both blocks returned
  task automatic check_whole(input string name);
    if (header_credits != 2 || body_credits != 3 || rows_avail != 4 || rows_sent != 4 || reads_answered != 1)
      fail($sformatf("%s: %0d header and %0d body credits, %0d rows completed, %0d sent and %0d reads answered, %s",
                     name, header_credits, body_credits, rows_avail, rows_sent, reads_answered,
                     "against 2, 3, 4, 4 and 1"));
    $display("[edge %0d] slice_reset: %s: 2 header and 3 body credits, 4 rows, 1 table read, %s %0d", core_edge, name,
             "last output at release edge plus", last_activity);
  endtask

  // Run
  initial begin
    int span;
    if (!$value$plusargs("slice=%d", slice_id))
      slice_id = 2;
    #0.01;
    $display("[edge %0d] slice_reset: slice %0d, core_clk %0.3f ns", core_edge, slice_id, core_period);

    // Reset from time zero, then load the entry that the reads return and scale 1.0 and bias 0.5 for the
    // components of both blocks, so that no result is zero
    hold_reset();
    core_rst_n = 1'b1;
    drive_beat(1'b1, 2'd2, slice_id, {185'd0, READ_ENTRY, READ_VALUE});
    foreach (SCALED_ENTRIES[index]) begin
      @(negedge core_clk);
      drive_beat(1'b1, 2'd2, slice_id, {185'd0, SCALED_ENTRIES[index], 32'h3F00_0000, 32'h3F80_0000});
    end
    @(negedge core_clk);
    drive_beat(1'b0, 2'd0, 0, '0);
    @(negedge core_clk);
    hold_reset();

    // Both blocks with no reset, which sets the span of the sweep
    run_blocks(-1);
    check_whole("whole run");
    span = last_activity + 2;

    // A core reset at each edge from the first after release to past the last output
    for (int reset_at = 1; reset_at <= span; reset_at++) begin
      hold_reset();
      run_blocks(reset_at);
    end
    $display("[edge %0d] slice_reset: core reset swept over %0d edges after release", core_edge, span);

    // The slice works again after the sweep
    hold_reset();
    run_blocks(-1);
    check_whole("after the sweep");

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

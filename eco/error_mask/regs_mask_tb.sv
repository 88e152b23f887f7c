// Error mask unit bench

`timescale 1ns / 1ps

module regs_mask_tb;

  localparam int N_SLICE = 8;

  logic                  clk;
  logic                  rst_n;
  logic                  reg_request;
  logic [15:0]           reg_addr;
  logic [31:0]           reg_wdata;
  logic                  reg_write;
  logic [3:0]            error_in;

  wire                   reg_done;
  wire  [31:0]           reg_rdata;
  wire  [1:0]            reg_status;
  wire                   table_request;
  wire                   table_read;
  wire  [2:0]            table_slice;
  wire  [71:0]           table_data;
  wire                   status_busy;
  wire                   status_error;

  // Reference state after the latest edge
  logic [3:0]            model_error;
  logic [3:0]            model_mask;
  logic                  model_status;

  int                    checks;
  int                    failures;
  int                    seed;

  vdec_regs #(.N_SLICE (N_SLICE)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_request      (reg_request),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_write        (reg_write),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .reg_status       (reg_status),
    .error_descriptor (error_in[0]),
    .error_header     (error_in[1]),
    .error_axi        (error_in[2]),
    .error_rlast      (error_in[3]),
    .busy             (1'b0),
    .block_done       (1'b0),
    .table_request    (table_request),
    .table_read       (table_read),
    .table_slice      (table_slice),
    .table_data       (table_data),
    .table_done       (1'b0),
    .cfg_rvalid       ({N_SLICE{1'b0}}),
    .cfg_rdata        ({32*N_SLICE{1'b0}}),
    .status_busy      (status_busy),
    .status_error     (status_error)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("regs_mask_tb: mismatch at %0t: %s", $time, what);
      end
    end
  endtask

  // Run one edge with the given inputs, then check status_error against the reference
  // Inputs change 1 ns after the edge, so the register block samples them at the next edge.
  task automatic edge_with(input bit reset, input bit request, input bit write, input logic [15:0] address,
                           input logic [31:0] data, input logic [3:0] errors);
    logic [3:0] clear;
    logic [3:0] error_next;
    logic [3:0] mask_next;
    logic [31:0] read_expected;
    logic [1:0] status_expected;

    rst_n = ~reset;
    reg_request = request;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    error_in = errors;

    // Reference values for this edge
    clear = (request && write && address == 16'h0002) ? data[3:0] : 4'd0;
    error_next = (model_error & ~clear) | errors;
    mask_next = (request && write && address == 16'h0007) ? data[3:0] : model_mask;
    status_expected = (address <= 16'h0007) ? 2'd0 : 2'd3;
    read_expected = 32'd0;
    if (!write && address == 16'h0002) begin
      read_expected = {28'd0, model_error};
    end
    if (!write && address == 16'h0007) begin
      read_expected = {28'd0, model_mask};
    end

    @(posedge clk);
    #1;
    if (reset) begin
      model_error = 4'd0;
      model_mask = 4'hF;
      model_status = 1'b0;
    end else begin
      model_error = error_next;
      model_mask = mask_next;
      model_status = |(error_next & mask_next);
    end
    check(status_error === model_status,
          $sformatf("status_error %b, reference %b (ERROR %h, ERROR_MASK %h)", status_error, model_status,
                    model_error, model_mask));
    if (!reset && request) begin
      check(reg_done === 1'b1, $sformatf("no answer to a request for %h", address));
      check(reg_status === status_expected,
            $sformatf("status %0d for %h, expected %0d", reg_status, address, status_expected));
      if (!write && (address == 16'h0002 || address == 16'h0007)) begin
        check(reg_rdata === read_expected,
              $sformatf("read of %h gave %h, expected %h", address, reg_rdata, read_expected));
      end
    end else begin
      check(reg_done === 1'b0, "answer without a request");
    end

    rst_n = 1'b1;
    reg_request = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0000;
    reg_wdata = 32'd0;
    error_in = 4'd0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) edge_with(1'b0, 1'b0, 1'b0, 16'h0000, 32'd0, 4'd0);
  endtask

  task automatic reset_block(input int cycles);
    repeat (cycles) edge_with(1'b1, 1'b0, 1'b0, 16'h0000, 32'd0, 4'd0);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data, input logic [3:0] errors = 4'd0);
    edge_with(1'b0, 1'b1, 1'b1, address, data, errors);
  endtask

  task automatic read_reg(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] status);
    edge_with(1'b0, 1'b1, 1'b0, address, 32'd0, 4'd0);
    check(reg_rdata === expected, $sformatf("read of %h gave %h, expected %h", address, reg_rdata, expected));
    check(reg_status === status, $sformatf("read of %h answered %0d, expected %0d", address, reg_status, status));
  endtask

  task automatic raise(input logic [3:0] errors);
    edge_with(1'b0, 1'b0, 1'b0, 16'h0000, 32'd0, errors);
  endtask

  task automatic expect_status(input bit expected, input string what);
    check(status_error === expected, $sformatf("%s: status_error %b, expected %b", what, status_error, expected));
  endtask

  // Clear every ERROR bit and set the mask, then check the quiet state
  task automatic settle(input logic [3:0] mask);
    write_reg(16'h0002, 32'h0000_000F);
    write_reg(16'h0007, {28'd0, mask});
    expect_status(1'b0, "settled");
  endtask

  initial begin
    checks = 0;
    failures = 0;
    model_error = 4'bxxxx;
    model_mask = 4'bxxxx;
    model_status = 1'bx;
    rst_n = 1'b0;
    reg_request = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0000;
    reg_wdata = 32'd0;
    error_in = 4'd0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Check the reset values
    $display("regs_mask_tb: reset values");
    reset_block(1);
    expect_status(1'b0, "after the first reset edge");
    reset_block(2);
    read_reg(16'h0007, 32'h0000_000F, 2'd0);
    read_reg(16'h0002, 32'h0000_0000, 2'd0);
    expect_status(1'b0, "after reset");
    reset_block(1);
    read_reg(16'h0008, 32'h0000_0000, 2'd3);
    reset_block(1);
    raise(4'b0001);
    expect_status(1'b1, "descriptor error with the reset mask");
    reset_block(1);
    expect_status(1'b0, "reset with an error set");
    read_reg(16'h0002, 32'h0000_0000, 2'd0);

    // Check ERROR_MASK read and write
    $display("regs_mask_tb: ERROR_MASK read and write");
    write_reg(16'h0007, 32'hA5A5_A5A5);
    read_reg(16'h0007, 32'h0000_0005, 2'd0);
    write_reg(16'h0007, 32'hFFFF_FFF0);
    read_reg(16'h0007, 32'h0000_0000, 2'd0);
    write_reg(16'h0007, 32'h0000_000A);
    read_reg(16'h0007, 32'h0000_000A, 2'd0);
    write_reg(16'h0008, 32'h0000_0005);
    check(reg_status === 2'd3, "write to 0x0008 not answered with status 3");
    read_reg(16'h0007, 32'h0000_000A, 2'd0);
    read_reg(16'h0008, 32'h0000_0000, 2'd3);
    write_reg(16'h0007, 32'h0000_000F);

    // Check a mask write at the edge of its request
    $display("regs_mask_tb: mask write timing");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      settle(4'hF);
      raise(4'b0001 << bit_index);
      expect_status(1'b1, $sformatf("error %0d unmasked", bit_index));
      idle(1);
      expect_status(1'b1, $sformatf("error %0d held", bit_index));
      write_reg(16'h0007, {28'd0, 4'hF & ~(4'b0001 << bit_index)});
      expect_status(1'b0, $sformatf("edge of the request masking bit %0d", bit_index));
      idle(1);
      expect_status(1'b0, $sformatf("bit %0d masked", bit_index));
      write_reg(16'h0007, 32'h0000_000F);
      expect_status(1'b1, $sformatf("edge of the request unmasking bit %0d", bit_index));
      idle(1);
      expect_status(1'b1, $sformatf("bit %0d unmasked again", bit_index));
    end

    // Check each mask bit against each error source
    $display("regs_mask_tb: each mask bit against each source");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int source = 0; source < 4; source++) begin
        settle(4'b0001 << bit_index);
        raise(4'b0001 << source);
        expect_status(bit_index == source, $sformatf("mask bit %0d only, error %0d", bit_index, source));
        settle(4'hF & ~(4'b0001 << bit_index));
        raise(4'b0001 << source);
        expect_status(bit_index != source, $sformatf("mask bit %0d cleared, error %0d", bit_index, source));
        read_reg(16'h0002, {28'd0, 4'b0001 << source}, 2'd0);
      end
    end

    // Check a mask write and a new error in the same cycle
    $display("regs_mask_tb: mask write and error in one cycle");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      settle(4'hF & ~(4'b0001 << bit_index));
      write_reg(16'h0007, 32'h0000_000F, 4'b0001 << bit_index);
      expect_status(1'b1, $sformatf("unmask and error %0d at one edge", bit_index));
      settle(4'hF);
      write_reg(16'h0007, {28'd0, 4'hF & ~(4'b0001 << bit_index)}, 4'b0001 << bit_index);
      expect_status(1'b0, $sformatf("mask and error %0d at one edge", bit_index));
      read_reg(16'h0002, {28'd0, 4'b0001 << bit_index}, 2'd0);
      write_reg(16'h0007, {28'd0, 4'b0001 << ((bit_index + 1) % 4)}, 4'b0001 << ((bit_index + 1) % 4));
      expect_status(1'b1, $sformatf("mask to bit %0d with its error at one edge", (bit_index + 1) % 4));
    end

    // Check write-1-clear of a masked bit
    $display("regs_mask_tb: write-1-clear of a masked bit");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      settle(4'hF & ~(4'b0001 << bit_index));
      raise(4'b0001 << bit_index);
      expect_status(1'b0, $sformatf("masked error %0d", bit_index));
      write_reg(16'h0002, {28'd0, 4'b0001 << bit_index});
      expect_status(1'b0, $sformatf("clear of masked bit %0d", bit_index));
      read_reg(16'h0002, 32'h0000_0000, 2'd0);
      write_reg(16'h0007, 32'h0000_000F);
      expect_status(1'b0, $sformatf("unmask after the clear of bit %0d", bit_index));
      write_reg(16'h0007, {28'd0, 4'hF & ~(4'b0001 << bit_index)});
      raise(4'hF);
      expect_status(1'b1, $sformatf("other errors beside masked bit %0d", bit_index));
      write_reg(16'h0002, {28'd0, 4'b0001 << bit_index});
      expect_status(1'b1, $sformatf("clear of masked bit %0d beside others", bit_index));
      read_reg(16'h0002, {28'd0, 4'hF & ~(4'b0001 << bit_index)}, 2'd0);
      raise(4'b0001 << bit_index);
      write_reg(16'h0002, {28'd0, 4'b0001 << bit_index}, 4'b0001 << bit_index);
      read_reg(16'h0002, 32'h0000_000F, 2'd0);
    end

    // Check that masked sources are recorded
    $display("regs_mask_tb: masked sources recorded in ERROR");
    settle(4'h0);
    raise(4'hF);
    expect_status(1'b0, "every source masked");
    read_reg(16'h0002, 32'h0000_000F, 2'd0);
    expect_status(1'b0, "every source masked, held");
    write_reg(16'h0007, 32'h0000_0004);
    expect_status(1'b1, "axi bit unmasked");
    reset_block(1);
    expect_status(1'b0, "reset after errors");
    read_reg(16'h0007, 32'h0000_000F, 2'd0);

    // Compare random traffic with the reference
    $display("regs_mask_tb: random traffic, seed %0d", seed);
    reset_block(2);
    for (int cycle = 0; cycle < 20000; cycle++) begin
      logic [15:0] address;
      logic [3:0] errors;
      int pick;

      pick = $unsigned($random(seed)) % 8;
      case (pick)
        0, 1, 2: address = 16'h0007;
        3, 4: address = 16'h0002;
        5: address = 16'h0008;
        6: address = 16'h0003;
        default: address = 16'h0000;
      endcase
      errors = $random(seed);
      if ($unsigned($random(seed)) % 4 != 0) begin
        errors = errors & $random(seed) & $random(seed);
      end
      if ($unsigned($random(seed)) % 500 == 0) begin
        reset_block(1 + $unsigned($random(seed)) % 3);
      end else begin
        edge_with(1'b0, $unsigned($random(seed)) % 3 == 0, $random(seed), address, $random(seed), errors);
      end
    end

    if (failures == 0) begin
      $display("regs_mask_tb: PASS, %0d checks", checks);
    end else begin
      $display("regs_mask_tb: FAIL, %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule

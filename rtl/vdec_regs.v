// Core-side registers

module vdec_regs #(
  parameter N_SLICE = 8
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire                  reg_request,
  input  wire [15:0]           reg_addr,
  input  wire [31:0]           reg_wdata,
  input  wire                  reg_write,
  output reg                   reg_done,
  output reg  [31:0]           reg_rdata,
  output reg  [1:0]            reg_status,

  input  wire                  error_descriptor,
  input  wire                  error_header,
  input  wire                  error_axi,
  input  wire                  error_rlast,
  input  wire                  busy,
  input  wire                  block_done,

  output reg                   table_request,
  output reg                   table_read,
  output reg  [2:0]            table_slice,
  output reg  [71:0]           table_data,
  input  wire                  table_done,

  input  wire [N_SLICE-1:0]    cfg_rvalid,
  input  wire [32*N_SLICE-1:0] cfg_rdata,

  output reg                   status_busy,
  output reg                   status_error
);

  localparam [31:0] ID_VALUE = 32'h56444543;
  localparam [31:0] NSLICE_VALUE = N_SLICE;

  reg [3:0]  error_bits;
  reg [3:0]  error_mask;
  reg [7:0]  blocks;
  reg [31:0] scale;
  reg [31:0] bias;
  reg        write_wait;
  reg        read_wait;
  reg        cfg_valid;
  reg [31:0] cfg_word;
  reg [31:0] cfg_or;

  wire       is_id;
  wire       is_nslice;
  wire       is_error;
  wire       is_status;
  wire       is_scale;
  wire       is_bias;
  wire       is_table_write;
  wire       is_error_mask;
  wire       is_table;
  wire       known;
  wire [3:0] error_set;
  wire [3:0] error_clear;
  wire [3:0] error_next;
  wire [3:0] error_mask_next;
  wire       table_write_start;
  wire       table_read_start;
  wire       immediate;

  integer k;

  // Decode
  assign is_id = (reg_addr == 16'h0000);
  assign is_nslice = (reg_addr == 16'h0001);
  assign is_error = (reg_addr == 16'h0002);
  assign is_status = (reg_addr == 16'h0003);
  assign is_scale = (reg_addr == 16'h0004);
  assign is_bias = (reg_addr == 16'h0005);
  assign is_table_write = (reg_addr == 16'h0006);
  assign is_error_mask = (reg_addr == 16'h0007);
  assign is_table = (reg_addr[15:12] == 4'h1) & ({1'b0, reg_addr[11:8]} < N_SLICE);
  assign known = is_id | is_nslice | is_error | is_status | is_scale | is_bias | is_table_write | is_error_mask | is_table;

  assign table_write_start = reg_request & reg_write & is_table_write;
  assign table_read_start = reg_request & ~reg_write & is_table;
  assign immediate = reg_request & ~table_write_start & ~table_read_start;

  // Sticky errors, a new error wins over a clear in the same cycle
  assign error_set = {error_rlast, error_axi, error_header, error_descriptor};
  assign error_clear = (reg_request & reg_write & is_error) ? reg_wdata[3:0] : 4'd0;
  assign error_next = (error_bits & ~error_clear) | error_set;

  // Error mask, a write counts at its own edge
  assign error_mask_next = (reg_request & reg_write & is_error_mask) ? reg_wdata[3:0] : error_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 4'd0;
      error_mask <= 4'hF;
      status_error <= 1'b0;
      status_busy <= 1'b0;
      blocks <= 8'd0;
    end else begin
      error_bits <= error_next;
      error_mask <= error_mask_next;
      status_error <= |(error_next & error_mask_next);
      status_busy <= busy;
      blocks <= blocks + {7'd0, block_done};
    end
  end

  // Staging registers
  always @(posedge clk) begin
    if (!rst_n) begin
      scale <= 32'd0;
      bias <= 32'd0;
    end else if (reg_request & reg_write) begin
      if (is_scale) begin
        scale <= reg_wdata;
      end
      if (is_bias) begin
        bias <= reg_wdata;
      end
    end
  end

  // Table beats through the dealer
  always @(posedge clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_read <= 1'b0;
      table_slice <= 3'd0;
      table_data <= 72'd0;
    end else if (table_write_start) begin
      table_request <= 1'b1;
      table_read <= 1'b0;
      table_slice <= 3'd0;
      table_data <= {1'b0, reg_wdata[6:0], bias, scale};
    end else if (table_read_start) begin
      table_request <= 1'b1;
      table_read <= 1'b1;
      table_slice <= reg_addr[10:8];
      table_data <= {reg_addr[0], reg_addr[7:1], 64'd0};
    end else if (table_done) begin
      table_request <= 1'b0;
    end
  end

  // Gather the slices' read data, which is zero when not valid
  always @* begin
    cfg_or = 32'd0;
    for (k = 0; k < N_SLICE; k = k + 1) begin
      cfg_or = cfg_or | cfg_rdata[32*k +: 32];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_word <= 32'd0;
    end else begin
      cfg_valid <= |cfg_rvalid;
      cfg_word <= cfg_or;
    end
  end

  // Answer
  always @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
      read_wait <= 1'b0;
      reg_done <= 1'b0;
      reg_rdata <= 32'd0;
      reg_status <= 2'd0;
    end else begin
      reg_done <= 1'b0;
      if (immediate) begin
        reg_done <= 1'b1;
        reg_status <= known ? 2'd0 : 2'd3;
        reg_rdata <= 32'd0;
        if (~reg_write) begin
          if (is_id) begin
            reg_rdata <= ID_VALUE;
          end
          if (is_nslice) begin
            reg_rdata <= NSLICE_VALUE;
          end
          if (is_error) begin
            reg_rdata <= {28'd0, error_bits};
          end
          if (is_status) begin
            reg_rdata <= {16'd0, blocks, 7'd0, status_busy};
          end
          if (is_scale) begin
            reg_rdata <= scale;
          end
          if (is_bias) begin
            reg_rdata <= bias;
          end
          if (is_error_mask) begin
            reg_rdata <= {28'd0, error_mask};
          end
        end
      end
      if (table_write_start) begin
        write_wait <= 1'b1;
      end else if (write_wait & table_done) begin
        write_wait <= 1'b0;
        reg_done <= 1'b1;
        reg_status <= 2'd0;
        reg_rdata <= 32'd0;
      end
      if (table_read_start) begin
        read_wait <= 1'b1;
      end else if (read_wait & cfg_valid) begin
        read_wait <= 1'b0;
        reg_done <= 1'b1;
        reg_status <= 2'd0;
        reg_rdata <= cfg_word;
      end
    end
  end

endmodule

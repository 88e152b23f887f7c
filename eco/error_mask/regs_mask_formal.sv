// Error mask status property

module regs_mask_formal (
  input wire         clk,
  input wire         rst_n,
  input wire         reg_request,
  input wire [15:0]  reg_addr,
  input wire [31:0]  reg_wdata,
  input wire         reg_write,
  input wire [3:0]   errors,
  input wire         busy,
  input wire         block_done,
  input wire         table_done,
  input wire [7:0]   cfg_rvalid,
  input wire [255:0] cfg_rdata
);

  wire        reg_done;
  wire [31:0] reg_rdata;
  wire [1:0]  reg_status;
  wire        table_request;
  wire        table_read;
  wire [2:0]  table_slice;
  wire [71:0] table_data;
  wire        status_busy;
  wire        status_error;

  vdec_regs #(.N_SLICE (8)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_request      (reg_request),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_write        (reg_write),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .reg_status       (reg_status),
    .error_descriptor (errors[0]),
    .error_header     (errors[1]),
    .error_axi        (errors[2]),
    .error_rlast      (errors[3]),
    .busy             (busy),
    .block_done       (block_done),
    .table_request    (table_request),
    .table_read       (table_read),
    .table_slice      (table_slice),
    .table_data       (table_data),
    .table_done       (table_done),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .status_busy      (status_busy),
    .status_error     (status_error)
  );

  // Reference ERROR and ERROR_MASK
  reg         started = 1'b0;
  reg [3:0]   model_error;
  reg [3:0]   model_mask;
  reg         model_status;
  reg         last_reset;
  reg         last_mask_write;
  reg [3:0]   last_mask_data;
  reg [3:0]   last_errors;

  wire        mask_write = reg_request & reg_write & (reg_addr == 16'h0007);
  wire        error_write = reg_request & reg_write & (reg_addr == 16'h0002);
  wire [3:0]  error_next = (model_error & ~(error_write ? reg_wdata[3:0] : 4'd0)) | errors;
  wire [3:0]  mask_next = mask_write ? reg_wdata[3:0] : model_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
      model_error <= 4'd0;
      model_mask <= 4'hF;
      model_status <= 1'b0;
    end else begin
      model_error <= error_next;
      model_mask <= mask_next;
      model_status <= |(error_next & mask_next);
    end
    last_reset <= ~rst_n;
    last_mask_write <= rst_n & mask_write;
    last_mask_data <= reg_wdata[3:0];
    last_errors <= errors;
  end

  // Check status_error after each edge once a reset has been seen
  always @* begin
    if (started) begin
      assert (status_error == model_status);
      if (last_reset) begin
        assert (status_error == 1'b0);
      end
      if (last_mask_write) begin
        assert (status_error == |(model_error & last_mask_data));
      end
      if (last_mask_write && |(last_errors & last_mask_data)) begin
        assert (status_error == 1'b1);
      end
    end
  end

endmodule

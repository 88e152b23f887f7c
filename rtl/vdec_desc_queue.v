// Descriptor queue

module vdec_desc_queue #(
  parameter N_SLICE = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [127:0] desc_data,
  output wire         head_valid,
  output wire [26:0]  head_header_table,
  output wire [26:0]  head_body_base,
  output wire [15:0]  head_block_count,
  output wire [2:0]   head_lanes_m1,
  output wire [2:0]   head_start,
  input  wire         head_take,
  output reg          error_descriptor,
  output wire         not_empty
);

  localparam [3:0] LANES_MAX = N_SLICE;

  reg  [1:0]  write_ptr;
  reg  [1:0]  read_ptr;
  reg  [2:0]  count;
  reg         ready_q;
  wire [307:0] entries;
  wire [3:0]  entry_clk;
  reg  [76:0] head;

  wire       push;
  wire       drop;
  wire       pop;
  wire       count_zero;
  wire [3:0] lanes_raw;
  wire [2:0] start_raw;
  wire       lanes_zero;
  wire       lanes_over;
  wire [3:0] lanes;
  wire       start_over;
  wire       corrected;
  wire [2:0] count_next;

  integer k;
  genvar i;

  // Write the free tail entry every cycle, so that desc_valid reaches only the pointers
  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_entry
      vdec_clock_gate u_gate (
        .clk     (clk),
        .enable  (ready_q & (write_ptr == i)),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (entry_clk[i])
      );

      reg [76:0] data;

      always @(posedge entry_clk[i]) begin
        if (!rst_n) begin
          data <= 77'd0;
        end else begin
          data <= {desc_data[86:64], desc_data[58:32], desc_data[26:0]};
        end
      end

      assign entries[77*i +: 77] = data;
    end
  endgenerate

  // Read the head
  always @* begin
    head = 77'd0;
    for (k = 0; k < 4; k = k + 1) begin
      head = head | (entries[77*k +: 77] & {77{read_ptr == k[1:0]}});
    end
  end

  // Corrections
  assign lanes_raw = head[73:70];
  assign start_raw = head[76:74];
  assign lanes_zero = (lanes_raw == 4'd0);
  assign lanes_over = (lanes_raw > LANES_MAX);
  assign lanes = lanes_zero ? 4'd1 : (lanes_over ? LANES_MAX : lanes_raw);
  assign start_over = ({1'b0, start_raw} >= lanes);
  assign count_zero = (head[69:54] == 16'd0);
  assign corrected = lanes_zero | lanes_over | start_over | count_zero;

  assign head_valid = (count != 3'd0) & ~count_zero;
  assign head_header_table = head[26:0];
  assign head_body_base = head[53:27];
  assign head_block_count = head[69:54];
  assign head_lanes_m1 = lanes[2:0] - 3'd1;
  assign head_start = start_over ? 3'd0 : start_raw;

  // Pointers
  assign push = desc_valid & desc_ready;
  assign drop = (count != 3'd0) & count_zero;
  assign pop = (head_take & head_valid) | drop;
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
      ready_q <= 1'b0;
      error_descriptor <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count_next;
      ready_q <= (count_next != 3'd4);
      error_descriptor <= pop & corrected;
    end
  end

  // The queue's reset clears ready_q one edge after it is asserted, so the reset itself holds desc_ready
  // low from the first edge at which it acts.
  assign desc_ready = ready_q & rst_n;
  assign not_empty = (count != 3'd0);

endmodule

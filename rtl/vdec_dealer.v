// Read data dealer

module vdec_dealer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire [255:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,

  input  wire         track_valid,
  input  wire         track_header,
  input  wire [2:0]   track_slice,
  input  wire [2:0]   track_lanes_m1,
  input  wire [2:0]   track_len_m1,
  input  wire         track_next_valid,
  input  wire [2:0]   track_next_slice,
  output wire         track_pop,

  output reg          bus_valid,
  output reg  [1:0]   bus_kind,
  output reg  [2:0]   bus_slice,
  output reg  [255:0] bus_data,

  output reg          fill_valid,
  output reg  [2:0]   fill_slice,
  output reg  [23:0]  fill_offset,
  output reg  [5:0]   fill_length,

  output reg          order_valid,
  output reg  [2:0]   order_slice,
  output reg  [4:0]   order_rows_m1,
  output reg  [2:0]   order_keep_m1,
  output reg  [3:0]   order_stream,

  input  wire         table_request,
  input  wire         table_read,
  input  wire [2:0]   table_slice,
  input  wire [71:0]  table_data,
  output reg          table_done,

  output reg          error_header,
  output reg          error_axi,
  output reg          error_rlast
);

  reg [2:0] beat_index;
  reg [2:0] run;
  reg [2:0] run_slice;
  reg       insert;
  reg       rready_q;
  reg       last_seen;
  reg       last_expected;
  reg       last_check;

  wire       accept;
  wire       routed;
  wire [3:0] lanes;
  wire [3:0] rot_sum;
  wire [3:0] rot_slice;
  wire [3:0] rot_sum_after;
  wire [3:0] rot_slice_after;
  wire [2:0] beat_slice;
  wire       beat_last;
  wire [2:0] after_slice;
  wire       after_valid;
  wire [2:0] run_if_routed;
  wire       hold_if_routed;
  wire       insert_next;
  wire       data_clk;

  wire       header_beat;
  wire [3:0] components;
  wire       components_bad;
  wire [3:0] components_fixed;
  wire       first_bad;
  wire       predictor_bad;
  wire       width_bad;
  wire [5:0] length_raw;
  wire       length_bad;

  // Route of the beat now on R and of the beat after it
  assign lanes = {1'b0, track_lanes_m1} + 4'd1;
  assign rot_sum = {1'b0, track_slice} + {1'b0, beat_index};
  assign rot_slice = (rot_sum >= lanes) ? rot_sum - lanes : rot_sum;
  assign rot_sum_after = rot_sum + 4'd1;
  assign rot_slice_after = (rot_sum_after >= lanes) ? rot_sum_after - lanes : rot_sum_after;
  assign beat_slice = track_header ? rot_slice[2:0] : track_slice;
  assign beat_last = (beat_index == track_len_m1);
  assign after_slice = beat_last ? track_next_slice : (track_header ? rot_slice_after[2:0] : track_slice);
  assign after_valid = ~beat_last | track_next_valid;

  // The dealer's reset clears rready_q one edge after it is asserted, so the reset itself holds
  // m_axi_rready low from the first edge at which it acts.
  assign m_axi_rready = rready_q & rst_n;
  assign accept = m_axi_rvalid & m_axi_rready;
  assign routed = accept & track_valid;
  assign track_pop = routed & beat_last;

  // Hold R for one cycle before a sixth beat in a row to one slice
  assign run_if_routed = ((run != 3'd0) & (run_slice == beat_slice)) ? run + 3'd1 : 3'd1;
  assign hold_if_routed = (run_if_routed == 3'd5) & after_valid & (after_slice == beat_slice);

  // Hold R for one cycle to insert a table beat
  assign insert_next = table_request & ~insert & ~table_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      insert <= 1'b0;
      table_done <= 1'b0;
      beat_index <= 3'd0;
      run <= 3'd0;
      run_slice <= 3'd0;
    end else begin
      rready_q <= ~insert_next & ~(routed & hold_if_routed);
      insert <= insert_next;
      table_done <= insert;
      if (routed) begin
        if (beat_last) begin
          beat_index <= 3'd0;
        end else begin
          beat_index <= beat_index + 3'd1;
        end
      end
      if (routed) begin
        run <= run_if_routed;
        run_slice <= beat_slice;
      end else begin
        run <= 3'd0;
      end
    end
  end

  // R input register, which drives the slice bus
  always @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_kind <= 2'd0;
      bus_slice <= 3'd0;
    end else if (insert) begin
      bus_valid <= 1'b1;
      bus_kind <= table_read ? 2'd3 : 2'd2;
      bus_slice <= table_slice;
    end else begin
      bus_valid <= routed;
      bus_kind <= {1'b0, track_header};
      bus_slice <= beat_slice;
    end
  end

  vdec_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (accept | insert),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // Replace a beat with an error response by zeros
  always @(posedge data_clk) begin
    if (!rst_n) begin
      bus_data <= 256'd0;
    end else if (insert) begin
      bus_data <= {184'd0, table_data};
    end else begin
      bus_data <= m_axi_rdata & {256{~m_axi_rresp[1]}};
    end
  end

  // Check RLAST one cycle later
  always @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
      last_expected <= 1'b0;
      last_check <= 1'b0;
      error_rlast <= 1'b0;
      error_axi <= 1'b0;
    end else begin
      last_seen <= m_axi_rlast;
      last_expected <= beat_last;
      last_check <= routed;
      error_rlast <= last_check & (last_seen != last_expected);
      error_axi <= routed & m_axi_rresp[1];
    end
  end

  // Parse each header on the bus
  assign header_beat = bus_valid & (bus_kind == 2'd1);
  assign components = bus_data[7:4];
  assign components_bad = (components == 4'd0) | (components > 4'd8);
  assign components_fixed = (components == 4'd0) ? 4'd1 : (components > 4'd8 ? 4'd8 : components);
  assign first_bad = ({1'b0, bus_data[10:8]} >= components_fixed);
  assign predictor_bad = (bus_data[21:20] == 2'd3);
  assign width_bad = (bus_data[29:24] > 6'd32) | (bus_data[35:30] > 6'd32) | (bus_data[41:36] > 6'd32) | (bus_data[47:42] > 6'd32);
  assign length_raw = bus_data[53:48];
  assign length_bad = (length_raw > 6'd34);

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_slice <= 3'd0;
      fill_offset <= 24'd0;
      fill_length <= 6'd0;
      order_valid <= 1'b0;
      order_slice <= 3'd0;
      order_rows_m1 <= 5'd0;
      order_keep_m1 <= 3'd0;
      order_stream <= 4'd0;
      error_header <= 1'b0;
    end else begin
      fill_valid <= header_beat;
      fill_slice <= bus_slice;
      fill_offset <= bus_data[79:56];
      fill_length <= length_bad ? 6'd34 : length_raw;
      order_valid <= header_beat;
      order_slice <= bus_slice;
      order_rows_m1 <= bus_data[19:15];
      order_keep_m1 <= bus_data[14:12];
      order_stream <= bus_data[3:0];
      error_header <= header_beat & (components_bad | first_bad | predictor_bad | width_bad | length_bad);
    end
  end

endmodule

// Header and body fetch

module vdec_fetch #(
  parameter N_SLICE = 8
) (
  input  wire               clk,
  input  wire               rst_n,

  input  wire               desc_valid,
  input  wire [26:0]        desc_header_table,
  input  wire [26:0]        desc_body_base,
  input  wire [15:0]        desc_block_count,
  input  wire [2:0]         desc_lanes_m1,
  input  wire [2:0]         desc_start,
  output wire               desc_take,

  input  wire [N_SLICE-1:0] credit_header,
  input  wire [N_SLICE-1:0] credit_body,

  input  wire               fill_valid,
  input  wire [2:0]         fill_slice,
  input  wire [23:0]        fill_offset,
  input  wire [5:0]         fill_length,

  input  wire               merge_release,

  output reg                m_axi_arvalid,
  input  wire               m_axi_arready,
  output wire [31:0]        m_axi_araddr,
  output wire [7:0]         m_axi_arlen,

  output wire               track_valid,
  output wire               track_header,
  output wire [2:0]         track_slice,
  output wire [2:0]         track_lanes_m1,
  output wire [2:0]         track_len_m1,
  output wire               track_next_valid,
  output wire [2:0]         track_next_slice,
  input  wire               track_pop,

  output wire               busy
);

  localparam [3:0] LAST_SLICE = N_SLICE - 1;

  // Descriptor in progress
  reg        desc_active;
  reg [26:0] header_addr;
  reg [26:0] body_base;
  reg [15:0] blocks_left;
  reg [2:0]  lanes_m1;
  reg [2:0]  next_slice;

  // Selected read, issued one cycle later
  reg               sel_valid;
  reg               sel_header;
  reg [26:0]        sel_addr;
  reg [2:0]         sel_len_m1;
  reg [2:0]         sel_slice;
  reg [N_SLICE-1:0] sel_mask;
  reg [2:0]         sel_next_slice;
  reg [5:0]         sel_rest;

  // Blocks held in the merge order FIFO or on their way to it
  reg [5:0] merge_reserved;

  // Credit pulses from the slices
  reg [N_SLICE-1:0] credit_header_q;
  reg [N_SLICE-1:0] credit_body_q;

  // Read address queue
  reg        ar_second_valid;
  reg [29:0] ar_head;
  reg [29:0] ar_second;

  // Tracking FIFO
  wire [639:0] track_entries;
  reg  [5:0] track_write_ptr;
  reg  [5:0] track_read_ptr;
  reg  [6:0] track_count;
  wire [5:0] track_next_ptr;
  wire [5:0] track_after_ptr;
  reg        track_popped;
  wire [6:0] track_level;
  wire [9:0] track_issue_entry;
  reg  [9:0] track_head_entry;
  reg  [9:0] track_next_entry;
  reg  [9:0] track_after_entry;
  (* keep *) wire [9:0] track_head_updated;
  (* keep *) wire [9:0] track_next_updated;
  (* keep *) wire [9:0] track_after_updated;

  // Per-slice state, flattened
  wire [N_SLICE-1:0]    header_ready;
  wire [N_SLICE-1:0]    body_eligible;
  wire [3*N_SLICE-1:0]  body_chunk;
  wire [27*N_SLICE-1:0] body_addr;
  wire [6*N_SLICE-1:0]  body_length;
  wire [27*N_SLICE-1:0] fill_bases;

  // Body queue updates, shared by the slices
  reg  [26:0] fill_base;
  wire [26:0] fill_addr;
  wire [26:0] take_addr;

  wire issue;
  wire issue_header;
  wire issue_body;
  wire [3:0] issue_count;
  wire select_start;
  wire [3:0] lanes;
  wire [7:0] header_ready_all;
  wire [7:0] in_lanes;
  wire [5:0] merge_reserved_next;

  // Burst limits kept ready in registers
  reg [23:0] rotation;
  reg [3:0]  header_cap;
  reg [3:0]  merge_cap;

  reg [7:0]  ready_rot;
  reg [3:0]  lead;
  reg [3:0]  burst;
  reg [7:0]  burst_mask;
  reg [2:0]  next_after;

  reg [N_SLICE-1:0] above;
  reg [2:0]         pick;
  reg [N_SLICE-1:0] pick_select;
  reg [26:0]        pick_addr;
  reg [2:0]         pick_chunk;
  reg [5:0]         pick_length;
  reg [2:0]         rr_next;

  integer j;
  genvar s;

  // Slices in rotation order from base, valid for the first count_m1 + 1 places
  function [23:0] rotation_of;
    input [2:0] base;
    input [2:0] count_m1;
    integer i;
    reg [3:0] sum;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        sum = {1'b0, base} + i[3:0];
        if (sum > {1'b0, count_m1}) begin
          sum = sum - {1'b0, count_m1} - 4'd1;
        end
        rotation_of[3*i +: 3] = sum[2:0];
      end
    end
  endfunction

  // Headers up to the 256-byte boundary and the descriptor end
  function [3:0] header_cap_of;
    input [2:0]  addr_low;
    input [15:0] blocks;
    reg   [3:0]  to_boundary;
    begin
      to_boundary = 4'd8 - {1'b0, addr_low};
      if (blocks < {12'd0, to_boundary}) begin
        header_cap_of = blocks[3:0];
      end else begin
        header_cap_of = to_boundary;
      end
    end
  endfunction

  assign lanes = {1'b0, lanes_m1} + 4'd1;
  assign header_ready_all = {{(8-N_SLICE){1'b0}}, header_ready};

  assign in_lanes = ~(8'hfe << lanes_m1);

  // Header burst: consecutive ready slices from the rotation point
  always @* begin
    for (j = 0; j < 8; j = j + 1) begin
      ready_rot[j] = in_lanes[j] & header_ready_all[rotation[3*j +: 3]];
    end

    lead = 4'd8;
    for (j = 7; j >= 0; j = j - 1) begin
      if (!ready_rot[j]) begin
        lead = j[3:0];
      end
    end

    burst = lead;
    if (header_cap < burst) begin
      burst = header_cap;
    end
    if (merge_cap < burst) begin
      burst = merge_cap;
    end
    if (!desc_active) begin
      burst = 4'd0;
    end

    burst_mask = 8'd0;
    for (j = 0; j < 8; j = j + 1) begin
      if (j[3:0] < burst) begin
        burst_mask[rotation[3*j +: 3]] = 1'b1;
      end
    end

    if (burst == lanes) begin
      next_after = next_slice;
    end else begin
      next_after = rotation[3*burst[2:0] +: 3];
    end
  end

  // Body chunk: round robin from the slice after the last one served
  always @* begin : body_pick
    integer k;
    for (k = 0; k < N_SLICE; k = k + 1) begin
      above[k] = body_eligible[k] & (k[2:0] >= rr_next);
    end
    pick = 3'd0;
    for (k = N_SLICE - 1; k >= 0; k = k - 1) begin
      if (body_eligible[k]) begin
        pick = k[2:0];
      end
    end
    for (k = N_SLICE - 1; k >= 0; k = k - 1) begin
      if (above[k]) begin
        pick = k[2:0];
      end
    end

    pick_addr = 27'd0;
    pick_chunk = 3'd0;
    pick_length = 6'd0;
    for (k = 0; k < N_SLICE; k = k + 1) begin
      pick_select[k] = (pick == k[2:0]);
      pick_addr = pick_addr | (body_addr[27*k +: 27] & {27{pick_select[k]}});
      pick_chunk = pick_chunk | (body_chunk[3*k +: 3] & {3{pick_select[k]}});
      pick_length = pick_length | (body_length[6*k +: 6] & {6{pick_select[k]}});
    end
  end

  // Select with the queues' room known, issue in the next cycle
  assign select_start = ~sel_valid & ~ar_second_valid & ~track_level[6];
  assign issue = sel_valid;
  assign issue_header = sel_valid & sel_header;
  assign issue_body = sel_valid & ~sel_header;
  assign issue_count = {1'b0, sel_len_m1} + 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      sel_header <= 1'b0;
      sel_addr <= 27'd0;
      sel_len_m1 <= 3'd0;
      sel_slice <= 3'd0;
      sel_mask <= {N_SLICE{1'b0}};
      sel_next_slice <= 3'd0;
      sel_rest <= 6'd0;
      rr_next <= 3'd0;
    end else if (select_start & (burst != 4'd0)) begin
      sel_valid <= 1'b1;
      sel_header <= 1'b1;
      sel_addr <= header_addr;
      sel_len_m1 <= burst[2:0] - 3'd1;
      sel_slice <= next_slice;
      sel_mask <= burst_mask[N_SLICE-1:0];
      sel_next_slice <= next_after;
    end else if (select_start & (|body_eligible)) begin
      sel_valid <= 1'b1;
      sel_header <= 1'b0;
      sel_addr <= pick_addr;
      sel_len_m1 <= pick_chunk - 3'd1;
      sel_rest <= pick_length - {3'd0, pick_chunk};
      sel_slice <= pick;
      sel_mask <= pick_select;
      if ({1'b0, pick} == LAST_SLICE) begin
        rr_next <= 3'd0;
      end else begin
        rr_next <= pick + 3'd1;
      end
    end else begin
      sel_valid <= 1'b0;
    end
  end

  // Descriptor in progress
  assign desc_take = ~desc_active & desc_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_active <= 1'b0;
      header_addr <= 27'd0;
      body_base <= 27'd0;
      blocks_left <= 16'd0;
      lanes_m1 <= 3'd0;
      next_slice <= 3'd0;
      rotation <= 24'd0;
      header_cap <= 4'd0;
    end else if (desc_take) begin
      desc_active <= 1'b1;
      header_addr <= desc_header_table;
      body_base <= desc_body_base;
      blocks_left <= desc_block_count;
      lanes_m1 <= desc_lanes_m1;
      next_slice <= desc_start;
      rotation <= rotation_of(desc_start, desc_lanes_m1);
      header_cap <= header_cap_of(desc_header_table[2:0], desc_block_count);
    end else if (issue_header) begin
      desc_active <= (blocks_left != {12'd0, issue_count});
      header_addr <= header_addr + {23'd0, issue_count};
      blocks_left <= blocks_left - {12'd0, issue_count};
      next_slice <= sel_next_slice;
      rotation <= rotation_of(sel_next_slice, lanes_m1);
      header_cap <= header_cap_of(header_addr[2:0] + issue_count[2:0], blocks_left - {12'd0, issue_count});
    end
  end

  // Merge order FIFO room
  assign merge_reserved_next = merge_reserved + (issue_header ? {2'd0, issue_count} : 6'd0) - {5'd0, merge_release};

  always @(posedge clk) begin
    if (!rst_n) begin
      merge_reserved <= 6'd0;
      merge_cap <= 4'd8;
    end else begin
      merge_reserved <= merge_reserved_next;
      merge_cap <= (merge_reserved_next > 6'd24) ? 4'd0 - merge_reserved_next[3:0] : 4'd8;
    end
  end

  // Register the credit pulses near the strip
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_header_q <= {N_SLICE{1'b0}};
      credit_body_q <= {N_SLICE{1'b0}};
    end else begin
      credit_header_q <= credit_header;
      credit_body_q <= credit_body;
    end
  end

  // Add the offset to the reserved base of the slice being filled
  always @* begin : fill_select
    integer k;
    fill_base = 27'd0;
    for (k = 0; k < N_SLICE; k = k + 1) begin
      fill_base = fill_base | (fill_bases[27*k +: 27] & {27{fill_slice == k[2:0]}});
    end
  end

  assign fill_addr = fill_base + {3'd0, fill_offset};

  // Advance the chunk's slice past the chunk
  assign take_addr = sel_addr + {23'd0, issue_count};

  // Per-slice credits and body queue
  generate
    for (s = 0; s < N_SLICE; s = s + 1) begin : gen_slice
      reg         ready;
      reg  [2:0]  header_credit;
      reg  [6:0]  body_credit;
      reg  [1:0]  queued;
      reg  [1:0]  filled;
      reg         reserve_ptr;
      reg         fill_ptr;
      reg         head_ptr;
      reg  [26:0] addr0;
      reg  [26:0] addr1;
      reg  [5:0]  length0;
      reg  [5:0]  length1;

      wire        reserve;
      wire        fill;
      wire        take;
      wire        done;
      wire [26:0] head_addr;
      wire [5:0]  head_length;
      wire [2:0]  boundary;
      wire [2:0]  chunk;
      wire [2:0]  header_credit_next;
      wire [1:0]  queued_next;

      assign reserve = issue_header & sel_mask[s];
      assign fill = fill_valid & (fill_slice == s);
      assign take = issue_body & sel_mask[s];
      assign head_addr = head_ptr ? addr1 : addr0;
      assign head_length = head_ptr ? length1 : length0;
      assign done = (filled != 2'd0) & (head_length == 6'd0);

      // Chunk stops at the 128-byte boundary and at the body end
      assign boundary = 3'd4 - {1'b0, head_addr[1:0]};
      assign chunk = (head_length < {3'd0, boundary}) ? head_length[2:0] : boundary;

      assign header_credit_next = header_credit - {2'd0, reserve} + {2'd0, credit_header_q[s]};
      assign queued_next = queued + {1'b0, reserve} - {1'b0, done};
      assign header_ready[s] = ready;
      assign body_eligible[s] = (filled != 2'd0) & (head_length != 6'd0) & (body_credit >= {4'd0, chunk});
      assign body_chunk[3*s +: 3] = chunk;
      assign body_addr[27*s +: 27] = head_addr;
      assign body_length[6*s +: 6] = head_length;
      assign fill_bases[27*s +: 27] = fill_ptr ? addr1 : addr0;

      // Credits
      // body_credit counts the free entries of the slice's body ring plus the beats that the slice has
      // credited ahead of their read: a block's beats that its decoder discards before they are issued
      // (at most 34), so it reaches 94 and needs 7 bits.
      always @(posedge clk) begin
        if (!rst_n) begin
          header_credit <= 3'd4;
          body_credit <= 7'd60;
          ready <= 1'b1;
        end else begin
          header_credit <= header_credit_next;
          ready <= (header_credit_next != 3'd0) & (queued_next != 2'd2);
          body_credit <= body_credit - (take ? {3'd0, issue_count} : 7'd0) + {6'd0, credit_body_q[s]};
        end
      end

      // Queue pointers
      always @(posedge clk) begin
        if (!rst_n) begin
          queued <= 2'd0;
          filled <= 2'd0;
          reserve_ptr <= 1'b0;
          fill_ptr <= 1'b0;
          head_ptr <= 1'b0;
        end else begin
          queued <= queued_next;
          filled <= filled + {1'b0, fill} - {1'b0, done};
          if (reserve) begin
            reserve_ptr <= ~reserve_ptr;
          end
          if (fill) begin
            fill_ptr <= ~fill_ptr;
          end
          if (done) begin
            head_ptr <= ~head_ptr;
          end
        end
      end

      // Entry 0
      always @(posedge clk) begin
        if (!rst_n) begin
          addr0 <= 27'd0;
          length0 <= 6'd0;
        end else if (reserve & ~reserve_ptr) begin
          addr0 <= body_base;
        end else if (fill & ~fill_ptr) begin
          addr0 <= fill_addr;
          length0 <= fill_length;
        end else if (take & ~head_ptr) begin
          addr0 <= take_addr;
          length0 <= sel_rest;
        end
      end

      // Entry 1
      always @(posedge clk) begin
        if (!rst_n) begin
          addr1 <= 27'd0;
          length1 <= 6'd0;
        end else if (reserve & reserve_ptr) begin
          addr1 <= body_base;
        end else if (fill & fill_ptr) begin
          addr1 <= fill_addr;
          length1 <= fill_length;
        end else if (take & head_ptr) begin
          addr1 <= take_addr;
          length1 <= sel_rest;
        end
      end
    end
  endgenerate

  // Read address queue, two entries, head on the port
  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      ar_second_valid <= 1'b0;
      ar_head <= 30'd0;
      ar_second <= 30'd0;
    end else begin
      if (~m_axi_arvalid | m_axi_arready) begin
        if (ar_second_valid) begin
          ar_head <= ar_second;
        end else if (issue) begin
          ar_head <= {sel_addr, sel_len_m1};
        end
        m_axi_arvalid <= ar_second_valid | issue;
        ar_second_valid <= ar_second_valid & issue;
      end else begin
        ar_second_valid <= ar_second_valid | issue;
      end
      if (issue) begin
        ar_second <= {sel_addr, sel_len_m1};
      end
    end
  end

  assign m_axi_araddr = {ar_head[29:3], 5'd0};
  assign m_axi_arlen = {5'd0, ar_head[2:0]};

  // Tracking FIFO, one entry a read in flight
  // The count takes a pop one cycle late, so that the late read-data valid reaches only the pointer.
  // The occupancy is the count less that pop.
  assign track_level = track_count - {6'd0, track_popped};

  always @(posedge clk) begin
    if (!rst_n) begin
      track_write_ptr <= 6'd0;
      track_read_ptr <= 6'd0;
      track_count <= 7'd0;
      track_popped <= 1'b0;
    end else begin
      if (issue) begin
        track_write_ptr <= track_write_ptr + 6'd1;
      end
      if (track_pop) begin
        track_read_ptr <= track_read_ptr + 6'd1;
      end
      track_popped <= track_pop;
      track_count <= track_level + {6'd0, issue};
    end
  end

  assign track_issue_entry = {sel_header, sel_slice, lanes_m1, sel_len_m1};

  generate
    for (s = 0; s < 64; s = s + 1) begin : gen_track
      reg [9:0] entry;

      always @(posedge clk) begin
        if (!rst_n) begin
          entry <= 10'd0;
        end else if (issue & (track_write_ptr == s)) begin
          entry <= track_issue_entry;
        end
      end

      assign track_entries[10*s +: 10] = entry;
    end
  endgenerate

  // Read the entry two places after the head
  always @* begin : track_read
    integer k;
    track_after_entry = 10'd0;
    for (k = 0; k < 64; k = k + 1) begin
      track_after_entry = track_after_entry | (track_entries[10*k +: 10] & {10{track_after_ptr == k[5:0]}});
    end
  end

  assign track_next_ptr = track_read_ptr + 6'd1;
  assign track_after_ptr = track_read_ptr + 6'd2;

  // Hold the head and the entry after it in registers
  // Each place takes a read issued into it in the same cycle, which the array shows only a cycle later. Both
  // choices come from the pointer before it moves, so that the late pop only selects between them. The choices
  // are kept, since synthesis otherwise folds the pop into the bypass selects and lengthens the path from
  // m_axi_rvalid.
  assign track_head_updated = (issue & (track_write_ptr == track_read_ptr)) ? track_issue_entry : track_head_entry;
  assign track_next_updated = (issue & (track_write_ptr == track_next_ptr)) ? track_issue_entry : track_next_entry;
  assign track_after_updated = (issue & (track_write_ptr == track_after_ptr)) ? track_issue_entry : track_after_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      track_head_entry <= 10'd0;
      track_next_entry <= 10'd0;
    end else if (track_pop) begin
      track_head_entry <= track_next_updated;
      track_next_entry <= track_after_updated;
    end else begin
      track_head_entry <= track_head_updated;
      track_next_entry <= track_next_updated;
    end
  end

  assign track_valid = (track_level != 7'd0);
  assign track_header = track_head_entry[9];
  assign track_slice = track_head_entry[8:6];
  assign track_lanes_m1 = track_head_entry[5:3];
  assign track_len_m1 = track_head_entry[2:0];
  assign track_next_valid = (track_level > 7'd1);
  assign track_next_slice = track_next_entry[8:6];

  // Busy while a descriptor has headers to issue or a block has attribute beats still owed. A read that is
  // only selected belongs to one of these or to the discarded tail of a block that has left, which keeps
  // status_busy low as the interface gives it.
  assign busy = desc_active | (merge_reserved != 6'd0);

endmodule

// AXI4 read memory model

module axi_memory (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         halt,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [31:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);
  timeunit 1ns;
  timeprecision 1ps;
  import bench_pkg::*;

  // Settings, written by the test program
  logic enable = 1'b0;
  int latency_min = 20;
  int latency_max = 20;
  int ar_stall_percent = 0;
  int r_stall_percent = 0;
  int ar_delay = 0;
  int reset_lag = 0;
  logic [63:0] random_state = 64'h1;

  // Case image
  logic [MEMORY_BITS-1:0] records [0:MEMORY_DEPTH-1];
  int record_count = 0;
  int slot_of [logic [26:0]];

  // Bursts accepted and not yet returned, oldest first
  logic [26:0] burst_address [$];
  int burst_length [$];
  longint burst_ready [$];
  int beat_index = 0;
  longint last_ready = 0;
  logic beat_taken = 1'b0;
  logic beat_held = 1'b0;

  // ARVALID held without ARREADY at the last edge
  logic ar_waiting = 1'b0;
  logic [31:0] ar_waiting_address = '0;
  logic [7:0] ar_waiting_length = '0;

  // Cycles that ARVALID has been high for the present address, and edges since core_rst_n fell
  int ar_age = 0;
  int reset_edges = 0;

  // Statistics
  longint core_edge = 0;
  int ar_count = 0;
  int beat_count = 0;
  int header_beats = 0;
  int max_in_flight = 0;
  int error_beats = 0;
  longint first_body_edge [int];
  int failures = 0;
  string first_failure = "";
  realtime first_failure_time = 0;

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh(case_file(test, "mem"), records);
    record_count = int'(records[0]);
    for (int index = 1; index <= record_count; index++)
      slot_of[records[index][282:256]] = index;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
  end

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    reset_edges <= core_rst_n ? 0 : reset_edges + 1;
  end

  function automatic int in_flight();
    return burst_length.size();
  endfunction

  // Beats of the accepted bursts that can be presented by the given edge, less those already taken
  function automatic int beats_due(input longint by_edge);
    int count;
    count = -beat_index;
    foreach (burst_ready[index])
      if (burst_ready[index] <= by_edge)
        count += burst_length[index] + 1;
    return count;
  endfunction

  task automatic fail(input string text);
    failures++;
    if (failures == 1) begin
      first_failure = $sformatf("memory at edge %0d: %s", core_edge, text);
      first_failure_time = $realtime;
    end
    if (failures <= 10 && !halt)
      $display("[edge %0d] memory: %s", core_edge, text);
  endtask

  // Check one read address against AXI4 and the fetch rules
  task automatic check_read(input logic [31:0] address, input logic [7:0] length);
    int headers;
    int bodies;
    int beats;
    int unmapped;
    logic [26:0] beat;
    headers = 0;
    bodies = 0;
    unmapped = 0;
    beats = int'(length) + 1;
    if (address[4:0] != 5'd0)
      fail($sformatf("AR address %h is not 32-byte aligned", address));
    if (length > 8'd7)
      fail($sformatf("AR %h has ARLEN %0d, above 7", address, length));
    if (int'(address[11:0]) + 32 * beats > 4096)
      fail($sformatf("AR %h with ARLEN %0d crosses a 4 KB boundary", address, length));
    for (int index = 0; index < beats; index++) begin
      beat = address[31:5] + 27'(index);
      if (!slot_of.exists(beat))
        unmapped++;
      else begin
        if (records[slot_of[beat]][288 + FLAG_HEADER])
          headers++;
        if (records[slot_of[beat]][288 + FLAG_BODY])
          bodies++;
      end
    end
    if (unmapped != 0)
      fail($sformatf("AR %h with ARLEN %0d reads %0d beats that no block uses", address, length, unmapped));
    else if (headers == beats) begin
      if (int'(address[7:0]) + 32 * beats > 256)
        fail($sformatf("header burst %h with ARLEN %0d crosses a 256-byte boundary", address, length));
    end else if (bodies == beats) begin
      if (beats > 4)
        fail($sformatf("body chunk %h has %0d beats, above 4", address, beats));
      if (int'(address[6:0]) + 32 * beats > 128)
        fail($sformatf("body chunk %h with ARLEN %0d crosses a 128-byte boundary", address, length));
    end else
      fail($sformatf("AR %h with ARLEN %0d mixes header and body beats", address, length));
  endtask

  always @(negedge core_clk) begin
    logic arready;
    logic present;
    logic [26:0] beat;
    logic [MEMORY_BITS-1:0] record;
    longint ready;

    // With a reset lag the model goes on as before for that many edges after core_rst_n falls, as a
    // subordinate whose own reset takes that long to act
    if (!core_rst_n && reset_edges >= reset_lag) begin
      // Drop every read in flight, as the subordinate shares the core reset
      burst_address.delete();
      burst_length.delete();
      burst_ready.delete();
      beat_index = 0;
      beat_taken = 1'b0;
      beat_held = 1'b0;
      ar_waiting = 1'b0;
      ar_age = 0;
      last_ready = 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end else begin
      // Retire the beat taken at the last edge
      if (beat_taken) begin
        beat_taken = 1'b0;
        beat_index++;
        if (beat_index > burst_length[0]) begin
          void'(burst_address.pop_front());
          void'(burst_length.pop_front());
          void'(burst_ready.pop_front());
          beat_index = 0;
        end
      end

      // Address channel
      if (enable && ar_waiting && !(m_axi_arvalid && m_axi_araddr == ar_waiting_address
                                    && m_axi_arlen == ar_waiting_length))
        fail($sformatf("ARVALID for %h dropped or its address changed before ARREADY", ar_waiting_address));
      arready = (random_below(random_state, 100) >= ar_stall_percent);
      if (ar_delay > 0) begin
        // Raise ARREADY ar_delay cycles after ARVALID rises for each address. ar_age counts the edges that
        // have seen ARVALID for it, the coming one included.
        if (m_axi_arvalid)
          ar_age++;
        arready = m_axi_arvalid && ar_age > ar_delay;
      end
      if (m_axi_arvalid && arready) begin
        ar_age = 0;
        if (enable)
          check_read(m_axi_araddr, m_axi_arlen);
        ready = core_edge + 1 + longint'(latency_min) + longint'(random_below(random_state, latency_max - latency_min + 1));
        if (ready < last_ready)
          ready = last_ready;
        last_ready = ready;
        burst_address.push_back(m_axi_araddr[31:5]);
        burst_length.push_back(int'(m_axi_arlen));
        burst_ready.push_back(ready);
        ar_count++;
        if (burst_length.size() > max_in_flight)
          max_in_flight = burst_length.size();
      end
      ar_waiting = m_axi_arvalid && !arready;
      ar_waiting_address = m_axi_araddr;
      ar_waiting_length = m_axi_arlen;
      m_axi_arready <= arready;

      // Read data channel; a presented beat stays until it is taken
      present = 1'b0;
      if (burst_length.size() > 0 && burst_ready[0] <= core_edge + 1)
        present = beat_held || (random_below(random_state, 100) >= r_stall_percent);
      if (present) begin
        beat = burst_address[0] + 27'(beat_index);
        record = slot_of.exists(beat) ? records[slot_of[beat]] : '0;
        m_axi_rdata <= record[255:0];
        m_axi_rresp <= record[288 + FLAG_RESP +: 2];
        m_axi_rlast <= (beat_index == burst_length[0]) ^ record[288 + FLAG_RLAST_FLIP];
        beat_taken = m_axi_rready;
        if (m_axi_rready) begin
          beat_count++;
          if (record[288 + FLAG_HEADER])
            header_beats++;
          if (record[288 + FLAG_RESP + 1])
            error_beats++;
          if (record[288 + FLAG_FIRST_BODY] && !first_body_edge.exists(int'(record[311:296])))
            first_body_edge[int'(record[311:296])] = core_edge + 1;
        end
      end
      beat_held = present && !m_axi_rready;
      m_axi_rvalid <= present;
    end
  end

endmodule

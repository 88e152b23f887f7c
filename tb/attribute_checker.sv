// Attribute sink and checker

module attribute_checker (
  input  logic         core_clk,
  input  logic         halt,
  input  logic         attr_valid,
  output logic         attr_ready,
  input  logic [255:0] attr_data,
  input  logic [7:0]   attr_keep,
  input  logic         attr_last,
  input  logic [3:0]   attr_stream
);
  timeunit 1ns;
  timeprecision 1ps;
  import bench_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_HELD = 3;

  // Settings, written by the test program
  logic enable = 1'b0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_high_max = 24;
  int burst_low_max = 40;
  logic [63:0] random_state = 64'h3;

  // Expected beats and the phase ranges
  logic [EXPECTED_BITS-1:0] records [0:EXPECTED_DEPTH-1];
  int record_count = 0;
  int phase_first [PHASE_DEPTH];
  int phase_end [PHASE_DEPTH];
  logic first_beat [0:EXPECTED_DEPTH-1];

  // Next expected beat is pointer, up to stop - 1
  int pointer = 1;
  int stop = 1;
  int phase = -1;

  // Sink state
  logic ready_level = 1'b1;
  int ready_run = 0;
  logic last_taken = 1'b0;

  // Statistics
  longint core_edge = 0;
  longint beats = 0;
  longint components = 0;
  int blocks = 0;
  int blocks_since_reset = 0;
  int switch_stalls = 0;
  longint presented_edge [int];
  longint components_before [int];
  int failures = 0;
  string first_failure = "";
  realtime first_failure_time = 0;

  initial begin
    string test;
    int record_phase;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh(case_file(test, "exp"), records);
    record_count = int'(records[0]);
    for (int index = 0; index < PHASE_DEPTH; index++) begin
      phase_first[index] = record_count + 1;
      phase_end[index] = record_count + 1;
    end
    for (int index = 1; index <= record_count; index++) begin
      record_phase = int'(records[index][295:288]);
      if (phase_first[record_phase] > index)
        phase_first[record_phase] = index;
      phase_end[record_phase] = index + 1;
      first_beat[index] = (index == 1) || records[index - 1][268];
    end
    attr_ready = 1'b0;
  end

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  task automatic fail(input string text);
    failures++;
    if (failures == 1) begin
      first_failure = $sformatf("attribute checker at edge %0d: %s", core_edge, text);
      first_failure_time = $realtime;
    end
    if (failures <= 10 && !halt)
      $display("[edge %0d] attributes: %s", core_edge, text);
  endtask

  // Expect the beats of one phase from the next one on
  task automatic start_phase(input int next_phase);
    phase = next_phase;
    pointer = phase_first[next_phase];
    stop = phase_end[next_phase];
  endtask

  function automatic logic phase_done();
    return pointer >= stop;
  endfunction

  function automatic int phase_beats(input int of_phase);
    return phase_end[of_phase] - phase_first[of_phase];
  endfunction

  function automatic int beats_left();
    return stop - pointer;
  endfunction

  function automatic int block_of(input int index);
    return int'(records[index][287:272]);
  endfunction

  function automatic int last_block();
    return int'(records[record_count][287:272]);
  endfunction

  // Compare one beat taken from the port with the next expected one
  task automatic check_beat();
    logic [EXPECTED_BITS-1:0] expected;
    int block;
    int row;
    string where;
    expected = records[pointer];
    block = int'(expected[287:272]);
    row = 0;
    for (int index = pointer - 1; index >= 1 && !records[index][268] && int'(records[index][287:272]) == block; index--)
      row++;
    where = $sformatf("block %0d beat %0d (phase %0d, expected beat %0d)", block, row, phase, pointer);
    if (attr_keep != expected[263:256])
      fail($sformatf("%s: keep %b, expected %b", where, attr_keep, expected[263:256]));
    else if (attr_last != expected[268])
      fail($sformatf("%s: last %b, expected %b", where, attr_last, expected[268]));
    else if (attr_stream != expected[267:264])
      fail($sformatf("%s: stream %0d, expected %0d", where, attr_stream, expected[267:264]));
    else
      for (int lane = 0; lane < 8; lane++) begin
        if (expected[256 + lane] && attr_data[32 * lane +: 32] != expected[32 * lane +: 32]) begin
          fail($sformatf("%s: lane %0d is %h, expected %h", where, lane, attr_data[32 * lane +: 32],
                         expected[32 * lane +: 32]));
          break;
        end
        if (!expected[256 + lane] && attr_data[32 * lane +: 32] != 32'd0) begin
          fail($sformatf("%s: lane %0d is not kept but holds %h", where, lane, attr_data[32 * lane +: 32]));
          break;
        end
      end
  endtask

  always @(negedge core_clk) begin
    logic ready;

    // Sink ready for the coming edge
    case (ready_mode)
      READY_RANDOM: ready = (random_below(random_state, 100) < ready_percent);
      READY_BURSTS: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = 1 + random_below(random_state, ready_level ? burst_high_max : burst_low_max);
        end
        ready_run--;
        ready = ready_level;
      end
      READY_HELD: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    attr_ready <= ready;

    if (enable) begin
      // Count sink stalls where the merge changes blocks
      if (!ready && ((attr_valid && attr_last) || last_taken))
        switch_stalls++;
      last_taken = 1'b0;

      if (attr_valid) begin
        if (pointer < stop && first_beat[pointer] && !presented_edge.exists(block_of(pointer))) begin
          presented_edge[block_of(pointer)] = core_edge;
          components_before[block_of(pointer)] = components;
        end
        if (ready) begin
          if (pointer >= stop)
            fail($sformatf("beat of stream %0d beyond the expected list (phase %0d, %0d beats expected)",
                           attr_stream, phase, (phase >= 0) ? phase_beats(phase) : 0));
          else begin
            check_beat();
            pointer++;
          end
          beats++;
          components += $countones(attr_keep);
          if (attr_last) begin
            blocks++;
            blocks_since_reset++;
            last_taken = 1'b1;
          end
        end
      end
    end
  end

endmodule

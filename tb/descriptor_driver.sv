// Descriptor driver

module descriptor_driver (
  input  logic         core_clk,
  output logic         desc_valid,
  output logic [127:0] desc_data,
  input  logic         desc_ready
);
  timeunit 1ns;
  timeprecision 1ps;
  import bench_pkg::*;

  // Settings, written by the test program
  int gap_percent = 0;
  int allowance = -1;
  logic [63:0] random_state = 64'h2;

  // Case descriptors and the phase ranges
  logic [DESCRIPTOR_BITS-1:0] records [0:DESCRIPTOR_DEPTH-1];
  int record_count = 0;
  int phase_first [PHASE_DEPTH];
  int phase_end [PHASE_DEPTH];

  // Descriptors still to send are next to stop - 1
  int next = 1;
  int stop = 1;
  logic taken = 1'b0;
  int accepted = 0;
  longint core_edge = 0;
  longint last_accept_edge = 0;

  initial begin
    string test;
    int phase;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh(case_file(test, "desc"), records);
    record_count = int'(records[0]);
    for (int index = 0; index < PHASE_DEPTH; index++) begin
      phase_first[index] = record_count + 1;
      phase_end[index] = record_count + 1;
    end
    for (int index = 1; index <= record_count; index++) begin
      phase = int'(records[index][135:128]);
      if (phase_first[phase] > index)
        phase_first[phase] = index;
      phase_end[phase] = index + 1;
    end
    desc_valid = 1'b0;
    desc_data = '0;
  end

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  // Send the descriptors of one phase
  task automatic start_phase(input int phase);
    next = phase_first[phase];
    stop = phase_end[phase];
    taken = 1'b0;
  endtask

  // Drop what is left after a core reset
  task automatic abandon();
    stop = next;
    taken = 1'b0;
  endtask

  function automatic logic idle();
    return next >= stop && !desc_valid;
  endfunction

  always @(negedge core_clk) begin
    logic valid;
    logic held;
    held = desc_valid && !taken;
    if (taken) begin
      taken = 1'b0;
      next++;
      accepted++;
      last_accept_edge = core_edge;
      if (allowance > 0)
        allowance--;
    end

    valid = 1'b0;
    if (next < stop && allowance != 0)
      valid = held || (random_below(random_state, 100) >= gap_percent);
    desc_valid <= valid;
    desc_data <= valid ? records[next][127:0] : '0;
    taken = valid && desc_ready;
  end

endmodule

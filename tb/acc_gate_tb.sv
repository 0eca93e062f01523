// Root clock gate checks

package acc_gate_edges;

  localparam int GATES = 5;
  localparam int FRONT_END = 0;
  localparam int NLMS = 1;
  localparam int CROSSING = 2;
  localparam int LANE_0 = 3;
  localparam int LANE_1 = 4;

  longint unsigned count[GATES];
  bit found[GATES];

  // Match a gate by its instance path, which a flat netlist writes as one escaped name
  function automatic int gate_index(input string path);
    string plain;
    string wanted[GATES];

    wanted[FRONT_END] = "dut.u_gate_front_end.u_cell.u_probe";
    wanted[NLMS] = "dut.u_gate_nlms.u_cell.u_probe";
    wanted[CROSSING] = "dut.u_ring.u_crossing.u_gate.u_cell.u_probe";
    wanted[LANE_0] = "dut.g_lane[0].u_gate.u_cell.u_probe";
    wanted[LANE_1] = "dut.g_lane[1].u_gate.u_cell.u_probe";

    plain = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        plain = {plain, path.substr(index, index)};
    for (int gate = 0; gate < GATES; gate++)
      if (plain.len() >= wanted[gate].len() &&
          plain.substr(plain.len() - wanted[gate].len(), plain.len() - 1) == wanted[gate])
        return gate;
    return -1;
  endfunction

endpackage

// Edge counter in every clock gate cell
module acc_gate_probe (
  input wire gated_clk
);

  int gate;

  initial begin
    gate = acc_gate_edges::gate_index($sformatf("%m"));
    if (gate >= 0)
      acc_gate_edges::found[gate] = 1'b1;
  end

  always @(posedge gated_clk)
    if (gate >= 0)
      acc_gate_edges::count[gate]++;

endmodule

bind sg13g2_slgcp_1 acc_gate_probe u_probe (.gated_clk(GCLK));

module acc_gate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import acc_gate_edges::*;

  localparam longint SAMPLE_CYCLES = 124;
  localparam longint CLEAR_CYCLES = 128;
  localparam longint TAPS = 96;
  localparam longint EVALUATE_PASSES = 4;

  // Last open edges after a pass start
  localparam longint FRONT_END_STORE_LAST = 21;
  localparam longint FRONT_END_LAST = 110;
  localparam longint NLMS_FIRST_LAST = 17;
  localparam longint NLMS_SECOND_FIRST = 114;

  // A settings transfer, a second update behind it included, ends within this time of the last ring_update
  localparam longint TRANSFER_RING_PERIODS = 5;
  localparam longint TRANSFER_CORE_PERIODS = 8;
  localparam longint RING_RESET_CORE_PERIODS = 4;
  localparam longint RING_PERIOD_PS = 50000;

  acc_tb bench ();

  string gate_name[GATES];
  longint unsigned seen[GATES];
  bit allowed[2][GATES];
  longint edge_number;
  int errors;

  // Run state of the current pass
  longint lane_pass;
  int lane_run;
  int evaluated;
  int search;
  int unknown_passes;

  // Passes since the core reset, for the pass counter
  longint pass_number;
  longint pass_release;
  longint skipped_passes;

  // Resets and ring activity
  longint last_update_ps;
  longint last_ring_reset_ps;
  bit core_reset_seen;
  longint period_ps;

  initial begin
    gate_name[FRONT_END] = "front end";
    gate_name[NLMS] = "NLMS unit";
    gate_name[CROSSING] = "crossing";
    gate_name[LANE_0] = "lane 0";
    gate_name[LANE_1] = "lane 1";
    edge_number = 0;
    errors = 0;
    lane_pass = -1;
    lane_run = -1;
    evaluated = -1;
    search = 0;
    pass_number = -1;
    pass_release = -1;
    skipped_passes = 0;
    unknown_passes = 0;
    last_update_ps = -1;
    last_ring_reset_ps = 0;
    core_reset_seen = 1'b1;
    for (int slot = 0; slot < 2; slot++)
      for (int gate = 0; gate < GATES; gate++)
        allowed[slot][gate] = 1'b1;
  end

  // Record ring updates
  always @(posedge bench.ring_clk)
    if (bench.ring_update === 1'b1)
      last_update_ps = $time;

  // Find the expected output of the pass that starts at edge start
  function automatic int pass_output(input longint start);
    longint output_at;

    output_at = start + SAMPLE_CYCLES;
    while (search < bench.expected_count && longint'(bench.expected[search][79:48]) < output_at)
      search++;
    if (search >= bench.expected_count || longint'(bench.expected[search][79:48]) != output_at)
      return -1;
    return search;
  endfunction

  // Decide whether the lanes run in the newest pass
  // The outputs of pass q carry the flags that made r(q), so the lanes run when one of the expected outputs
  // of the pass and the TAPS passes before it has a flag set.
  function automatic int lanes_run(input int newest);
    int first;

    if (newest < 0)
      return -1;
    first = newest;
    while (first > 0 && newest - (first - 1) <= int'(TAPS) &&
           longint'(bench.expected[first - 1][79:48]) > bench.release_edge)
      first--;
    for (int index = first; index <= newest; index++)
      if (bench.expected[index][33] === 1'b1 || bench.expected[index][32] === 1'b1)
        return 1;
    return 0;
  endfunction

  // Decide whether pass p evaluates a side
  // A side is evaluated when the pass counter is 0 or its present flag of pass p - 1 is set, as carried by the
  // outputs of pass p.
  function automatic int side_evaluated(input longint p, input int newest);
    if (p % EVALUATE_PASSES == 0)
      return 1;
    if (newest < 0)
      return -1;
    return (bench.expected[newest][33] === 1'b1 || bench.expected[newest][32] === 1'b1) ? 1 : 0;
  endfunction

  // Open edges of edge k, from the schedule after edge k - 1
  function automatic void decide(input longint k, output bit open_edges[GATES]);
    bit in_reset;
    bit clearing;
    bit in_pass;
    longint start;
    longint offset;

    in_reset = bench.rst_n !== 1'b1 || bench.release_edge < 0;
    clearing = in_reset || k < bench.release_edge + 2 + CLEAR_CYCLES;
    start = bench.pass_start;
    offset = k - start;
    in_pass = bench.pass_active && offset >= 1 && offset <= SAMPLE_CYCLES;

    // Count passes from the core reset
    if (bench.release_edge != pass_release) begin
      pass_release = bench.release_edge;
      pass_number = -1;
    end

    // Follow the run state of the pass
    if (bench.pass_active && start != lane_pass) begin
      int newest;

      lane_pass = start;
      pass_number++;
      newest = pass_output(start);
      lane_run = lanes_run(newest);
      evaluated = side_evaluated(pass_number, newest);
      if (lane_run < 0 || evaluated < 0)
        unknown_passes++;
      if (evaluated == 0)
        skipped_passes++;
    end

    // The front end stays open after the history store only when a side is evaluated
    open_edges[FRONT_END] = clearing || (in_pass && (offset <= FRONT_END_STORE_LAST ||
                                                     (evaluated != 0 && offset <= FRONT_END_LAST)));
    open_edges[NLMS] = clearing || (in_pass && (offset <= NLMS_FIRST_LAST || offset >= NLMS_SECOND_FIRST));
    open_edges[LANE_0] = clearing || (in_pass && lane_run != 0);
    open_edges[LANE_1] = open_edges[LANE_0];

    // Crossing: ring reset, a settings transfer, or the status capture at a pass end
    open_edges[CROSSING] = bench.ring_rst_n !== 1'b1 ||
                           $time - last_ring_reset_ps < RING_RESET_CORE_PERIODS * period_ps ||
                           (last_update_ps >= 0 &&
                            $time - last_update_ps < TRANSFER_RING_PERIODS * RING_PERIOD_PS +
                                                     TRANSFER_CORE_PERIODS * period_ps) ||
                           (bench.pass_active && offset == SAMPLE_CYCLES);
  endfunction

  // Judge the gate edges of one clk edge half a period before the next
  // A core reset opens every core gate, so an edge is allowed when rst_n is low at this check or the one before.
  // The resets are sampled here because a hierarchical event control on a bench variable does not wake in Verilator.
  always @(negedge bench.clk) begin
    longint unsigned now[GATES];
    bit open_edges[GATES];
    bit core_reset_near;

    period_ps = bench.period_ps;
    edge_number = bench.core_edge;
    if (edge_number == 1)
      for (int gate = 0; gate < GATES; gate++)
        if (!found[gate]) begin
          $display("acc_gate_tb: ERROR: root clock gate of the %s not found", gate_name[gate]);
          $display("BENCH FAIL");
          $fatal(1, "root clock gate missing");
        end

    core_reset_near = core_reset_seen || bench.rst_n !== 1'b1;
    core_reset_seen = bench.rst_n !== 1'b1;
    if (bench.ring_rst_n !== 1'b1)
      last_ring_reset_ps = $time;
    for (int gate = 0; gate < GATES; gate++) begin
      now[gate] = count[gate];
      if (edge_number > 1 && now[gate] != seen[gate] && !allowed[0][gate] && !(core_reset_near && gate != CROSSING)) begin
        errors++;
        $display("acc_gate_tb: ERROR at edge %0d: %s gated clock rose while its gate must be closed (%0d edges; pass start %0d, pass %0d, lanes run %0d, evaluated %0d)",
                 edge_number, gate_name[gate], now[gate] - seen[gate], bench.pass_start, pass_number, lane_run,
                 evaluated);
      end
      seen[gate] = now[gate];
    end
    if (errors > 0) begin
      $display("BENCH FAIL %0d gate errors", errors);
      $fatal(1, "gated clock edge while idle");
    end

    allowed[0] = allowed[1];
    decide(edge_number + 2, open_edges);
    allowed[1] = open_edges;
  end

  final begin
    $display("acc_gate_tb: gated clock edges: front end %0d, NLMS unit %0d, crossing %0d, lane 0 %0d, lane 1 %0d; %0d passes without a side evaluated, %0d passes of unknown run state",
             count[FRONT_END], count[NLMS], count[CROSSING], count[LANE_0], count[LANE_1], skipped_passes,
             unknown_passes);
    for (int gate = 0; gate < GATES; gate++)
      if (count[gate] == 0) begin
        $display("acc_gate_tb: ERROR: the %s gated clock never rose", gate_name[gate]);
        $display("BENCH FAIL");
      end
  end

endmodule

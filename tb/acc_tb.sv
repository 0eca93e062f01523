// Quesnel-ACC testbench

module acc_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_EVENTS = 1 << 18;
  localparam int MAX_OUTPUTS = 1 << 18;
  localparam longint SAMPLE_CYCLES = 124;
  localparam longint CLEAR_CYCLES = 128;
  localparam int PROGRESS_OUTPUTS = 500;

  localparam longint CORE_INPUT_PS = 1000;
  localparam longint RESET_PS = 2000;
  localparam longint RING_INPUT_PS = 10000;
  localparam longint RING_FIRST_RISE_PS = 25000;
  localparam longint RING_HALF_PS = 25000;
  localparam longint RING_PERIOD_PS = 50000;

  localparam logic [7:0] OP_SAMPLE = 8'h01;
  localparam logic [7:0] OP_CORE_RESET = 8'h02;
  localparam logic [7:0] OP_RING_RESET = 8'h03;
  localparam logic [7:0] OP_RING_WRITE = 8'h04;
  localparam logic [7:0] OP_RING_READ = 8'h05;
  localparam logic [7:0] OP_RING_MASK = 8'h06;
  localparam logic [7:0] OP_RING_STOP = 8'h07;
  localparam logic [7:0] OP_RING_START = 8'h08;
  localparam logic [7:0] OP_RING_UPDATE = 8'h09;
  localparam logic [7:0] OP_END = 8'hFF;

  // Ports
  logic clk;
  logic rst_n;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic in_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_valid;
  wire out_upper;
  wire out_lower;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_shift;
  logic ring_update;
  logic ring_capture;
  logic ring_di;
  wire ring_do;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  acc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_valid    (in_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_valid   (out_valid),
    .out_upper   (out_upper),
    .out_lower   (out_lower),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_capture(ring_capture),
    .ring_di     (ring_di),
    .ring_do     (ring_do),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run files
  logic [95:0] events [MAX_EVENTS];
  logic [79:0] expected [MAX_OUTPUTS];
  int event_count;
  int expected_count;
  string test_name;
  longint period_ps;
  longint end_cycle;
  int max_errors;
  int error_count;

  // Event lists
  int sample_events[$];
  longint gate_time[$];
  bit gate_start[$];

  // Clock state
  longint core_edge;
  longint ring_edges;
  longint ring_rise_ps;
  longint ring_next_rise_ps;

  // Reset state
  longint core_release_ps;
  longint ring_release_edge;
  event ring_reset_armed;
  bit core_released;
  bit ring_released;
  bit core_reset_pulse;

  // Ring accesses
  int ring_op_event[$];
  longint ring_op_first_edge[$];
  logic [47:0] ring_op_mask[$];
  event ring_op_queued;
  int ring_ops_pending;
  int ring_reads_done;
  logic [47:0] pending_mask;
  bit pending_mask_valid;

  // Output checking
  int next_output;
  int missing_reported;
  bit previous_valid;
  logic [33:0] previous_outputs;
  bit have_previous;

  // Sample schedule
  longint release_edge;
  bit pass_active;
  longint pass_start;
  bit held;
  longint held_edge;
  longint flight_start[$];
  longint flight_input[$];
  bit flight_held[$];
  longint sample_cycles;

  // Latency marker
  bit marker_set;
  logic [31:0] marker_value;
  longint marker_pulses;
  longint latency_samples;

  function automatic logic [7:0] event_opcode(input int index);
    return events[index][95:88];
  endfunction

  function automatic longint event_cycle(input int index);
    return longint'({32'd0, events[index][87:56]});
  endfunction

  function automatic logic [55:0] event_argument(input int index);
    return events[index][55:0];
  endfunction

  function automatic longint output_edge(input int index);
    return longint'({32'd0, expected[index][79:48]});
  endfunction

  function automatic void fail(input longint edge_number, input string message);
    error_count++;
    $display("acc_tb: ERROR at edge %0d: %s", edge_number, message);
    if (error_count >= max_errors) begin
      $display("acc_tb: run %s stopped after %0d errors", test_name, error_count);
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "run %s failed", test_name);
    end
  endfunction

  function automatic void abort_run(input string message);
    $display("acc_tb: ERROR: %s", message);
    $display("BENCH FAIL");
    $fatal(1, "run %s failed", test_name);
  endfunction

  // Wait for an absolute time
  /* verilator lint_off ZERODLY */
  task automatic wait_until(input longint time_ps);
    if (time_ps > $time)
      #(time_ps - $time);
  endtask
  /* verilator lint_on ZERODLY */

  task automatic next_ring_step();
    @(posedge ring_clk);
    wait_until(ring_rise_ps + RING_INPUT_PS);
  endtask

  // Load and check the run files
  task automatic load_files();
    string event_file;
    string expected_file;
    logic [7:0] opcode;
    logic [55:0] argument;

    for (int index = 0; index < MAX_EVENTS; index++)
      events[index] = '0;
    for (int index = 0; index < MAX_OUTPUTS; index++)
      expected[index] = '0;

    event_file = {"tests/cases/", test_name, ".evt"};
    expected_file = {"tests/cases/", test_name, ".exp"};
    $readmemh(event_file, events);
    $readmemh(expected_file, expected);

    event_count = 0;
    while (event_count < MAX_EVENTS && event_opcode(event_count) != 8'h00)
      event_count++;
    expected_count = 0;
    while (expected_count < MAX_OUTPUTS && output_edge(expected_count) != 0)
      expected_count++;
    if (event_count == 0)
      abort_run($sformatf("no events read from %s", event_file));
    if (event_count == MAX_EVENTS)
      abort_run($sformatf("%s has more than %0d events", event_file, MAX_EVENTS));
    if (expected_count == MAX_OUTPUTS)
      abort_run($sformatf("%s has more than %0d outputs", expected_file, MAX_OUTPUTS));

    end_cycle = -1;
    for (int index = 0; index < event_count; index++) begin
      opcode = event_opcode(index);
      argument = event_argument(index);
      if (index > 0 && event_cycle(index) < event_cycle(index - 1))
        abort_run($sformatf("%s line %0d: cycle %0d is before the previous event", event_file, index + 1,
                            event_cycle(index)));
      if (opcode == 8'h00 || (opcode > OP_RING_UPDATE && opcode != OP_END))
        abort_run($sformatf("%s line %0d: unknown opcode 0x%02h", event_file, index + 1, opcode));
      if (opcode == OP_RING_UPDATE && argument[7:0] > 8'd47)
        abort_run($sformatf("%s line %0d: ring update with %0d shifts, at most 47 allowed", event_file, index + 1,
                            argument[7:0]));
      if (opcode == OP_SAMPLE)
        sample_events.push_back(index);
      if (opcode == OP_RING_STOP || opcode == OP_RING_START) begin
        gate_time.push_back(event_cycle(index) * period_ps);
        gate_start.push_back(opcode == OP_RING_START);
      end
      if (opcode == OP_END && end_cycle < 0)
        end_cycle = event_cycle(index);
    end
    if (end_cycle < 0)
      abort_run($sformatf("%s has no end event", event_file));

    for (int index = 0; index < expected_count; index++) begin
      if (expected[index][47:34] != 14'd0)
        abort_run($sformatf("%s line %0d: bits 47:34 are not zero", expected_file, index + 1));
      if (index > 0 && output_edge(index) <= output_edge(index - 1))
        abort_run($sformatf("%s line %0d: edge %0d is not after the previous output", expected_file, index + 1,
                            output_edge(index)));
    end
  endtask

  // Core clock and per-edge checks
  task automatic drive_clock();
    for (longint n = 1; ; n++) begin
      wait_until(n * period_ps - period_ps / 2);
      check_edge(n);
      clk = 1'b0;
      wait_until(n * period_ps);
      core_edge = n;
      clk = 1'b1;
    end
  endtask

  // Ring clock with stop and start
  task automatic drive_ring_clock();
    longint m;
    longint rise;
    longint fall;
    longint resume;
    int gate;

    m = 0;
    gate = 0;
    forever begin
      rise = RING_FIRST_RISE_PS + m * RING_PERIOD_PS;
      fall = rise + RING_HALF_PS;
      ring_next_rise_ps = rise;
      wait_until(rise);
      ring_edges++;
      ring_rise_ps = rise;
      ring_clk = 1'b1;
      wait_until(fall);
      ring_clk = 1'b0;

      // Ignore starts while running
      while (gate < gate_time.size() && gate_start[gate] && gate_time[gate] < fall)
        gate++;

      if (gate < gate_time.size() && !gate_start[gate] && gate_time[gate] < fall) begin
        $display("acc_tb: ring_clk stopped at %0d ns after ring edge %0d", fall / 1000, ring_edges);
        gate++;
        while (gate < gate_time.size() && !gate_start[gate])
          gate++;
        if (gate == gate_time.size()) begin
          ring_next_rise_ps = -1;
          return;
        end

        // Resume on the grid
        if (gate_time[gate] < RING_FIRST_RISE_PS)
          resume = 0;
        else
          resume = (gate_time[gate] - RING_FIRST_RISE_PS) / RING_PERIOD_PS + 1;
        m = (resume > m) ? resume : m + 1;
        gate++;
        $display("acc_tb: ring_clk resumes at %0d ns", (RING_FIRST_RISE_PS + m * RING_PERIOD_PS) / 1000);
      end else begin
        m++;
      end
    end
  endtask

  // Sample events
  task automatic drive_samples();
    int index;
    longint cycle;
    logic [55:0] argument;

    for (int position = 0; position < sample_events.size(); position++) begin
      index = sample_events[position];
      cycle = event_cycle(index);
      argument = event_argument(index);
      wait_until((cycle - 1) * period_ps + CORE_INPUT_PS);
      in_valid = 1'b1;
      in_i = argument[31:16];
      in_q = argument[15:0];

      // Drop in_valid unless the next sample is at the next edge
      if (position + 1 == sample_events.size() || event_cycle(sample_events[position + 1]) != cycle + 1) begin
        wait_until(cycle * period_ps + CORE_INPUT_PS);
        in_valid = 1'b0;
      end
    end
  endtask

  // Core reset, released by the control loop
  task automatic assert_core_reset(input longint cycle, input longint length);
    rst_n = 1'b0;
    core_reset_pulse = 1'b1;
    core_release_ps = (cycle + length) * period_ps + RESET_PS;
    $display("acc_tb: edge %0d: core reset for %0d cycles", cycle, length);
  endtask

  task automatic release_core_reset(input longint time_ps);
    while (core_release_ps >= 0 && core_release_ps <= time_ps) begin
      wait_until(core_release_ps);
      rst_n = 1'b1;
      core_released = 1'b1;
      core_release_ps = -1;
    end
  endtask

  // Count the ring edges up to a time, inclusive
  // Correct the count because the control loop runs 2 ns after clk, when a ring edge due at that instant
  // may not exist yet.
  function automatic longint ring_edges_until(input longint time_ps);
    if (ring_rise_ps > time_ps)
      return ring_edges - 1;
    if (ring_next_rise_ps >= 0 && ring_next_rise_ps <= time_ps && ring_rise_ps != ring_next_rise_ps)
      return ring_edges + 1;
    return ring_edges;
  endfunction

  // Ring reset, released on ring_clk
  task automatic assert_ring_reset(input longint cycle, input longint length);
    ring_rst_n = 1'b0;
    ring_release_edge = ring_edges_until($time) + 1 + length;
    $display("acc_tb: edge %0d: ring reset for %0d ring edges", cycle, length);
    ->ring_reset_armed;
  endtask

  task automatic drive_ring_release();
    forever begin
      while (ring_release_edge < 0)
        @(ring_reset_armed);
      while (ring_edges < ring_release_edge)
        @(posedge ring_clk);
      wait_until(ring_rise_ps + RING_INPUT_PS);
      if (ring_edges == ring_release_edge) begin
        ring_rst_n = 1'b1;
        ring_released = 1'b1;
        ring_release_edge = -1;
      end
    end
  endtask

  // Ring write, entered 10 ns after edge m0
  task automatic ring_write(input logic [47:0] frame);
    ring_shift = 1'b1;
    ring_di = frame[0];
    for (int bit_index = 1; bit_index < 48; bit_index++) begin
      next_ring_step();
      ring_di = frame[bit_index];
    end

    next_ring_step();
    ring_shift = 1'b0;
    ring_di = 1'b0;
    ring_update = 1'b1;

    next_ring_step();
    ring_update = 1'b0;
  endtask

  // Ring update after a partial shift, entered 10 ns after edge m0
  task automatic send_update(input int shifts, input logic value);
    for (int bit_index = 0; bit_index < shifts; bit_index++) begin
      ring_shift = 1'b1;
      ring_di = value;
      next_ring_step();
    end
    ring_shift = 1'b0;
    ring_di = 1'b0;
    ring_update = 1'b1;

    next_ring_step();
    ring_update = 1'b0;
  endtask

  // Ring read, entered 10 ns after edge m0
  task automatic ring_read(input longint cycle, input logic [47:0] frame, input logic [47:0] mask);
    logic [47:0] seen;
    logic [47:0] differ;

    ring_capture = 1'b1;

    next_ring_step();
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    ring_di = 1'b0;
    seen[0] = ring_do;
    for (int bit_index = 1; bit_index < 48; bit_index++) begin
      next_ring_step();
      seen[bit_index] = ring_do;
    end
    ring_shift = 1'b0;

    ring_reads_done++;
    differ = (seen ^ frame) & mask;
    if (differ !== 48'd0)
      fail(core_edge, $sformatf("ring read %0d (event at edge %0d): expected 0x%012h, seen 0x%012h, mask 0x%012h, bits differing 0x%012h",
                                ring_reads_done, cycle, frame, seen, mask, differ));
    else
      $display("acc_tb: ring read %0d (event at edge %0d): 0x%012h under mask 0x%012h", ring_reads_done, cycle, seen,
               mask);
  endtask

  // Ring accesses in order
  task automatic run_ring_ops();
    int index;
    longint first_edge;
    logic [47:0] mask;
    logic [55:0] argument;
    logic [47:0] frame;

    forever begin
      while (ring_op_event.size() == 0)
        @(ring_op_queued);
      index = ring_op_event.pop_front();
      first_edge = ring_op_first_edge.pop_front();
      mask = ring_op_mask.pop_front();

      // Wait for ring edge m0
      while (ring_edges < first_edge)
        @(posedge ring_clk);
      if (ring_edges > first_edge || $time > ring_rise_ps + RING_INPUT_PS)
        fail(core_edge, $sformatf("ring access of edge %0d overlaps the previous one", event_cycle(index)));
      wait_until(ring_rise_ps + RING_INPUT_PS);

      argument = event_argument(index);
      frame = argument[47:0];
      if (event_opcode(index) == OP_RING_WRITE) begin
        $display("acc_tb: edge %0d: ring write 0x%012h", event_cycle(index), frame);
        ring_write(frame);
      end else if (event_opcode(index) == OP_RING_UPDATE) begin
        $display("acc_tb: edge %0d: ring update after %0d shifts of %b", event_cycle(index), argument[7:0],
                 argument[16]);
        send_update(int'(argument[7:0]), argument[16]);
      end else begin
        ring_read(event_cycle(index), frame, mask);
      end
      ring_ops_pending--;
    end
  endtask

  // Timed events other than samples
  task automatic run_control();
    logic [7:0] opcode;
    longint cycle;
    logic [55:0] argument;

    for (int index = 0; index < event_count; index++) begin
      opcode = event_opcode(index);
      cycle = event_cycle(index);
      argument = event_argument(index);
      if (opcode == OP_SAMPLE)
        continue;
      release_core_reset(cycle * period_ps + RESET_PS);
      wait_until(cycle * period_ps + RESET_PS);

      case (opcode)
        OP_CORE_RESET:
          assert_core_reset(cycle, longint'(argument[15:0]));
        OP_RING_RESET:
          assert_ring_reset(cycle, longint'(argument[15:0]));
        OP_RING_WRITE, OP_RING_READ, OP_RING_UPDATE: begin
          ring_op_event.push_back(index);
          ring_op_first_edge.push_back(ring_edges_until(cycle * period_ps) + 1);
          if (opcode == OP_RING_READ) begin
            ring_op_mask.push_back(pending_mask_valid ? pending_mask : 48'hFFFFFFFFFFFF);
            pending_mask_valid = 1'b0;
          end else begin
            ring_op_mask.push_back(48'd0);
          end
          ring_ops_pending++;
          ->ring_op_queued;
        end
        OP_RING_MASK: begin
          pending_mask = argument[47:0];
          pending_mask_valid = 1'b1;
        end
        OP_END: begin
          finish_run(cycle);
        end
        default: begin
        end
      endcase
    end
  endtask

  // Sample schedule of the sequencer
  function automatic void clear_schedule();
    pass_active = 1'b0;
    held = 1'b0;
    flight_start.delete();
    flight_input.delete();
    flight_held.delete();
  endfunction

  function automatic void start_pass(input longint n, input longint input_edge, input bit was_held);
    pass_active = 1'b1;
    pass_start = n;
    flight_start.push_back(n);
    flight_input.push_back(input_edge);
    flight_held.push_back(was_held);
  endfunction

  function automatic void step_schedule(input longint n);
    bit accept;
    bit clearing;
    bit busy;
    bit started;

    accept = n >= release_edge + 2;
    clearing = n < release_edge + 2 + CLEAR_CYCLES;
    busy = pass_active && n > pass_start && n < pass_start + SAMPLE_CYCLES;
    started = 1'b0;

    // Start a held sample
    if (!busy && !clearing && held) begin
      start_pass(n, held_edge, 1'b1);
      held = 1'b0;
      started = 1'b1;
    end

    // Start or hold a new sample
    if (in_valid === 1'b1 && accept) begin
      if (!marker_set) begin
        marker_set = 1'b1;
        marker_value = {in_i, in_q};
      end
      if (!started && !busy && !clearing) begin
        start_pass(n, n, 1'b0);
      end else begin
        held = 1'b1;
        held_edge = n;
      end
    end
  endfunction

  // Pair an out_valid with its pass
  function automatic void pair_output(input longint n, input logic [33:0] seen);
    longint start;
    longint input_edge;
    bit was_held;

    if (marker_set && latency_samples < 0 && marker_value != 32'd0 && seen[31:0] === marker_value)
      latency_samples = marker_pulses;

    if (flight_start.size() == 0) begin
      fail(n, "out_valid while no pass runs by the sample schedule");
      return;
    end
    start = flight_start.pop_front();
    input_edge = flight_input.pop_front();
    was_held = flight_held.pop_front();
    if (n != start + SAMPLE_CYCLES)
      fail(n, $sformatf("out_valid of the pass started at edge %0d is at edge %0d, the schedule gives edge %0d", start, n,
                        start + SAMPLE_CYCLES));
    if (!was_held && n - input_edge > sample_cycles)
      sample_cycles = n - input_edge;
  endfunction

  // Compare an out_valid with the next expected output
  function automatic void compare_output(input longint n, input logic [33:0] seen);
    logic [79:0] record;

    if (next_output >= expected_count) begin
      fail(n, $sformatf("unexpected out_valid after all %0d expected outputs: upper %0b lower %0b i 0x%04h q 0x%04h",
                        expected_count, seen[33], seen[32], seen[31:16], seen[15:0]));
      return;
    end
    record = expected[next_output];
    if (output_edge(next_output) != n || record[33:0] !== seen)
      fail(n, $sformatf("output %0d: expected edge %0d upper %0b lower %0b i 0x%04h q 0x%04h, seen edge %0d upper %0b lower %0b i 0x%04h q 0x%04h",
                        next_output, output_edge(next_output), record[33], record[32], record[31:16], record[15:0], n,
                        seen[33], seen[32], seen[31:16], seen[15:0]));
    next_output++;
    if (next_output % PROGRESS_OUTPUTS == 0)
      $display("acc_tb: %0d of %0d outputs checked at edge %0d", next_output, expected_count, n);
  endfunction

  // Check edge n half a period before it, clear of every input change, to avoid races with the DUT's own updates
  function automatic void check_edge(input longint n);
    logic [33:0] outputs_now;
    bit in_reset;
    bit reset_seen;

    outputs_now = {out_upper, out_lower, out_i, out_q};
    in_reset = rst_n !== 1'b1;
    reset_seen = in_reset || core_reset_pulse;

    // Follow resets in the schedule
    if (in_reset) begin
      clear_schedule();
      release_edge = -1;
    end else if (core_reset_pulse || release_edge < 0) begin
      clear_schedule();
      release_edge = n;
    end
    core_reset_pulse = 1'b0;
    if (release_edge >= 0)
      step_schedule(n);
    if (marker_set && latency_samples < 0 && in_valid === 1'b1)
      marker_pulses++;

    // Check levels
    if (core_released && (^{outputs_now, out_valid}) === 1'bx)
      fail(n, $sformatf("X or Z on the outputs: out_valid %b upper %b lower %b i %h q %h", out_valid, out_upper,
                        out_lower, out_i, out_q));
    if (scan_out !== 8'd0)
      fail(n, $sformatf("scan_out is %b, expected 0", scan_out));
    if (ring_released && ring_do !== 1'b0 && ring_do !== 1'b1)
      fail(n, $sformatf("ring_do is %b", ring_do));
    if (ring_released && ring_rst_n !== 1'b1 && ring_do !== 1'b0)
      fail(n, "ring_do is not 0 while ring_rst_n is low");
    if (core_released && in_reset) begin
      if (out_valid !== 1'b0)
        fail(n, "out_valid is high while rst_n is low");
      else if (outputs_now !== 34'd0)
        fail(n, $sformatf("outputs are not 0 while rst_n is low: upper %b lower %b i %h q %h", out_upper, out_lower,
                          out_i, out_q));
    end

    // Check out_valid
    if (out_valid === 1'b1 && !in_reset) begin
      if (previous_valid)
        fail(n, "out_valid is high for a second cycle");
      compare_output(n, outputs_now);
      pair_output(n, outputs_now);
    end
    if (!reset_seen && have_previous && out_valid !== 1'b1 && outputs_now !== previous_outputs)
      fail(n, $sformatf("outputs changed without out_valid: upper %b lower %b i %h q %h, before upper %b lower %b i %h q %h",
                        outputs_now[33], outputs_now[32], outputs_now[31:16], outputs_now[15:0], previous_outputs[33],
                        previous_outputs[32], previous_outputs[31:16], previous_outputs[15:0]));
    if (next_output < expected_count && output_edge(next_output) < n && missing_reported != next_output) begin
      missing_reported = next_output;
      fail(n, $sformatf("output %0d: no out_valid at edge %0d", next_output, output_edge(next_output)));
    end

    previous_valid = out_valid === 1'b1;
    previous_outputs = outputs_now;
    have_previous = 1'b1;
  endfunction

  // End of the run
  function automatic void finish_run(input longint cycle);
    if (next_output < expected_count)
      fail(cycle, $sformatf("%0d of %0d expected outputs not seen, the first is output %0d at edge %0d",
                            expected_count - next_output, expected_count, next_output, output_edge(next_output)));
    if (ring_ops_pending > 0)
      fail(cycle, $sformatf("%0d ring accesses not finished at the end event", ring_ops_pending));
    if (test_name == "workload") begin
      if (sample_cycles < 0)
        fail(cycle, "no sample passed without hold, sample_cycles unknown");
      if (latency_samples < 0)
        fail(cycle, "marker sample 0 not found at the output, latency_samples unknown");
    end

    if (sample_cycles >= 0)
      $display("FIGURE sample_cycles %0d", sample_cycles);
    if (latency_samples >= 0)
      $display("FIGURE latency_samples %0d", latency_samples);
    $display("acc_tb: run %s ended at edge %0d: %0d outputs, %0d ring reads, %0d errors", test_name, cycle, next_output,
             ring_reads_done, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "run %s failed", test_name);
    end
  endfunction

  // Hard time limit
  task automatic watchdog(input longint limit_cycles);
    wait_until(limit_cycles * period_ps);
    abort_run($sformatf("watchdog: run %s did not end by edge %0d", test_name, limit_cycles));
  endtask

  initial begin
    real period_ns;
    longint limit_cycles;

    // Hold the inputs idle and both resets asserted
    clk = 1'b0;
    rst_n = 1'b0;
    in_i = 16'd0;
    in_q = 16'd0;
    in_valid = 1'b0;
    ring_clk = 1'b0;
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_di = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;

    error_count = 0;
    core_edge = 0;
    ring_edges = 0;
    ring_rise_ps = -1;
    ring_next_rise_ps = -1;
    core_release_ps = -1;
    ring_release_edge = -1;
    release_edge = -1;
    missing_reported = -1;
    sample_cycles = -1;
    latency_samples = -1;

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      abort_run("no +test=NAME given");
    end
    period_ns = 7.518;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps < 10)
      abort_run($sformatf("+period_ns=%f is too short", period_ns));
    max_errors = 5;
    void'($value$plusargs("max_errors=%d", max_errors));

    load_files();

    limit_cycles = 2 * end_cycle + 1000;
    void'($value$plusargs("max_cycles=%d", limit_cycles));
    $display("acc_tb: run %s, %0d events, %0d expected outputs, end at edge %0d, clk period %0d ps", test_name,
             event_count, expected_count, end_cycle, period_ps);

    fork
      drive_clock();
      drive_ring_clock();
      drive_ring_release();
      drive_samples();
      run_ring_ops();
      run_control();
      watchdog(limit_cycles);
    join_none
  end

endmodule

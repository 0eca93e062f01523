// Power activity harness

module acc_power;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_EVENTS = 1 << 18;
  localparam int MAX_OUTPUTS = 1 << 18;
  localparam longint PERIOD_PS = 7518;
  localparam longint CORE_INPUT_PS = 1000;
  localparam longint RESET_PS = 2000;
  localparam longint RING_INPUT_PS = 10000;
  localparam longint RING_FIRST_RISE_PS = 25000;
  localparam longint RING_PERIOD_PS = 50000;

  // The memory clear takes 128 cycles after the two-stage reset synchronizer releases
  localparam int SYNC_EDGES = 2;
  localparam int CLEAR_CYCLES = 128;

  localparam logic [7:0] OP_SAMPLE = 8'h01;
  localparam logic [7:0] OP_CORE_RESET = 8'h02;
  localparam logic [7:0] OP_RING_RESET = 8'h03;
  localparam logic [7:0] OP_END = 8'hFF;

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
  wire ring_do;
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
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_capture(1'b0),
    .ring_di     (1'b0),
    .ring_do     (ring_do),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  logic [95:0] events [MAX_EVENTS];
  logic [79:0] expected [MAX_OUTPUTS];
  int event_count;
  int expected_count;
  string test_name;
  string saif_file;

  longint core_edge;
  longint ring_edges;
  longint ring_release_edge;
  int next_output;
  int errors;

  int edges_after_release;
  bit window_open;
  longint window_start_ps;
  longint window_edges;

  function automatic longint event_cycle(input int index);
    return longint'({32'd0, events[index][87:56]});
  endfunction

  function automatic void stop(input string message);
    $display("acc_power: ERROR: %s", message);
    $display("POWER RUN FAIL");
    $fatal(1, "%s", message);
  endfunction

  // Delays here are never zero
  /* verilator lint_off ZERODLY */
  task automatic wait_until(input longint time_ps);
    if (time_ps > $time)
      #(time_ps - $time);
  endtask
  /* verilator lint_on ZERODLY */

  // Load the case
  task automatic load_files();
    logic [7:0] opcode;

    for (int index = 0; index < MAX_EVENTS; index++)
      events[index] = '0;
    for (int index = 0; index < MAX_OUTPUTS; index++)
      expected[index] = '0;
    $readmemh({"tests/cases/", test_name, ".evt"}, events);
    $readmemh({"tests/cases/", test_name, ".exp"}, expected);

    event_count = 0;
    while (event_count < MAX_EVENTS && events[event_count][95:88] != 8'h00)
      event_count++;
    expected_count = 0;
    while (expected_count < MAX_OUTPUTS && expected[expected_count][79:48] != 32'd0)
      expected_count++;
    if (event_count == 0)
      stop($sformatf("no events in tests/cases/%s.evt", test_name));

    // Accept only what a power run needs, so that a case with ring traffic is not silently cut short
    for (int index = 0; index < event_count; index++) begin
      opcode = events[index][95:88];
      if (opcode != OP_SAMPLE && opcode != OP_CORE_RESET && opcode != OP_RING_RESET && opcode != OP_END)
        stop($sformatf("tests/cases/%s.evt line %0d: opcode 0x%02h is not supported for power runs", test_name,
                       index + 1, opcode));
    end
    if (events[event_count - 1][95:88] != OP_END)
      stop($sformatf("tests/cases/%s.evt does not close with an end event", test_name));
  endtask

  // Drive the core clock
  initial begin
    clk = 1'b0;
    core_edge = 0;
    forever begin
      wait_until((core_edge + 1) * PERIOD_PS - PERIOD_PS / 2);
      clk = 1'b0;
      wait_until((core_edge + 1) * PERIOD_PS);
      core_edge++;
      clk = 1'b1;
    end
  end

  // Drive the ring clock
  initial begin
    ring_clk = 1'b0;
    ring_edges = 0;
    forever begin
      wait_until(RING_FIRST_RISE_PS + ring_edges * RING_PERIOD_PS);
      ring_edges++;
      ring_clk = 1'b1;
      wait_until(RING_FIRST_RISE_PS + (ring_edges - 1) * RING_PERIOD_PS + RING_PERIOD_PS / 2);
      ring_clk = 1'b0;
    end
  end

  // Release the ring reset on its ring edge
  always @(posedge ring_clk) begin
    if (ring_release_edge >= 0 && ring_edges == ring_release_edge) begin
      wait_until($time + RING_INPUT_PS);
      ring_rst_n = 1'b1;
      ring_release_edge = -1;
    end
  end

  // Compare outputs half a period before their edge, as the testbench does
  always @(negedge clk) begin
    if (rst_n === 1'b1 && out_valid === 1'b1) begin
      if (next_output >= expected_count) begin
        errors++;
        $display("acc_power: ERROR: unexpected output before edge %0d", core_edge + 1);
      end else if (expected[next_output][79:48] != core_edge + 1 ||
                   expected[next_output][33:0] !== {out_upper, out_lower, out_i, out_q}) begin
        errors++;
        $display("acc_power: ERROR: output %0d expected at edge %0d as %h, seen at edge %0d as %h", next_output,
                 expected[next_output][79:48], expected[next_output][33:0], core_edge + 1,
                 {out_upper, out_lower, out_i, out_q});
      end
      next_output++;
      if (errors >= 5)
        stop("the netlist does not reproduce the expected outputs");
    end
  end

  // Count edges from the last release of rst_n
  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      edges_after_release = -1;
    else if (edges_after_release < 0)
      edges_after_release = 1;
    else
      edges_after_release++;
    if (window_open)
      window_edges++;

    // Open the window after the memory clear
    if (!window_open && edges_after_release == SYNC_EDGES + CLEAR_CYCLES + 1) begin
      window_open = 1'b1;
      window_start_ps = $time;
      $display("acc_power: window opens at %0d ps, edge %0d", $time, core_edge);
      $dumpfile(saif_file);
      $dumpvars(0, dut);
    end
  end

  // Run the events
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_i = 16'd0;
    in_q = 16'd0;
    in_valid = 1'b0;
    ring_release_edge = -1;
    next_output = 0;
    errors = 0;
    edges_after_release = -1;
    window_open = 1'b0;
    window_edges = 0;

    if (!$value$plusargs("test=%s", test_name))
      stop("no +test=NAME given");
    if (!$value$plusargs("saif=%s", saif_file))
      stop("no +saif=FILE given");
    load_files();
    $display("acc_power: run %s, %0d events, %0d expected outputs", test_name, event_count, expected_count);

    for (int index = 0; index < event_count; index++) begin
      automatic longint cycle = event_cycle(index);
      automatic logic [55:0] argument = events[index][55:0];

      case (events[index][95:88])
        OP_SAMPLE: begin
          wait_until((cycle - 1) * PERIOD_PS + CORE_INPUT_PS);
          in_valid = 1'b1;
          in_i = argument[31:16];
          in_q = argument[15:0];
          if (index + 1 == event_count || events[index + 1][95:88] != OP_SAMPLE ||
              event_cycle(index + 1) != cycle + 1) begin
            wait_until(cycle * PERIOD_PS + CORE_INPUT_PS);
            in_valid = 1'b0;
          end
        end
        OP_CORE_RESET: begin
          wait_until(cycle * PERIOD_PS + RESET_PS);
          if (window_open)
            stop($sformatf("core reset at edge %0d inside the power window", cycle));
          rst_n = 1'b0;
          fork
            begin
              automatic longint release_ps = (cycle + longint'(argument[15:0])) * PERIOD_PS + RESET_PS;
              wait_until(release_ps);
              rst_n = 1'b1;
            end
          join_none
        end
        OP_RING_RESET: begin
          wait_until(cycle * PERIOD_PS + RESET_PS);
          ring_rst_n = 1'b0;
          ring_release_edge = ring_edges + 1 + longint'(argument[15:0]);
        end
        OP_END: begin
          wait_until(cycle * PERIOD_PS + RESET_PS);
          if (!window_open)
            stop("the run ended before the power window opened");
          if (next_output != expected_count)
            stop($sformatf("%0d of %0d outputs seen", next_output, expected_count));
          if (errors != 0)
            stop($sformatf("%0d outputs differ", errors));
          $display("acc_power: window closes at %0d ps after %0d clk edges", $time, window_edges);
          $display("WINDOW %0d %0d %0d", window_start_ps, $time, window_edges);
          $display("POWER RUN PASS");
          $finish;
        end
        default: ;
      endcase
    end
  end

endmodule

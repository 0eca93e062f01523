// Lane restart check

module acc_lane_restart_check #(
  parameter int INDEX = 0
) (
  input wire        clk,
  input wire        rst_n,
  input wire        pass_start,
  input wire [6:0]  pass_cycle,
  input wire        step_valid,
  input wire [63:0] read_data
);

  bit restart;
  bit ran;
  longint restarts;
  longint stops;
  longint words;
  int errors;

  initial begin
    restart = 1'b0;
    ran = 1'b0;
    restarts = 0;
    stops = 0;
    words = 0;
    errors = 0;
  end

  // Note a pass that clears the step, and whether a stop or a reset came before it
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      restart <= 1'b0;
      ran <= 1'b0;
    end else if (pass_start) begin
      restart <= !step_valid;
      ran <= 1'b1;
      if (!step_valid)
        restarts++;
      if (!step_valid && ran)
        stops++;
    end

  // Check the 48 update operands of that pass, which the lane takes in even pass cycles 2 to 96
  always @(posedge clk)
    if (rst_n && restart && !pass_cycle[0] && pass_cycle >= 7'd2 && pass_cycle <= 7'd96) begin
      words++;
      if (read_data !== 64'd0) begin
        errors++;
        $display("acc_lane_restart_check: ERROR: lane %0d read %016h in pass cycle %0d of a pass that cleared the step",
                 INDEX, read_data, pass_cycle);
        $display("LANE RESTART CHECK FAIL");
        $fatal(1, "non-zero update operand in a restart pass");
      end
    end

  final
    $display("acc_lane_restart_check: lane %0d: %0d restart passes (%0d after a stop), %0d update operands read as zero",
             INDEX, restarts, stops, words);

endmodule

bind acc_lane acc_lane_restart_check #(.INDEX(INDEX)) u_restart_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .pass_start (pass_start),
  .pass_cycle (pass_cycle),
  .step_valid (step_valid),
  .read_data  (history_read_data)
);

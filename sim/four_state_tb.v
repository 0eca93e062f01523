// Four-state reset testbench
`timescale 1ns/10ps

module four_state_tb;

    localparam real CLK_HALF = 3.759;
    localparam real RING_HALF = 25.0;
    localparam integer RING_RESET_CYCLES = 4;
    localparam integer CORE_RESET_DELAY = 3;
    localparam integer SYNC_EDGES = 1;
    localparam integer SAMPLE_CYCLES = 124;

    reg         clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg  [15:0] in_i = 16'd0;
    reg  [15:0] in_q = 16'd0;
    reg         in_valid = 1'b0;
    reg         ring_shift = 1'b0;
    reg         ring_update = 1'b0;
    reg         ring_capture = 1'b0;
    reg         ring_di = 1'b0;
    reg         scan_en = 1'b0;
    reg         scan_mode = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [15:0] out_i;
    wire [15:0] out_q;
    wire        out_valid;
    wire        out_upper;
    wire        out_lower;
    wire        ring_do;
    wire [7:0]  scan_out;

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

    always #(CLK_HALF) clk = ~clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    // Count clk edges
    integer edge_count = 0;
    integer release_edge = -1;
    integer cycles = 400;

    always @(posedge clk) edge_count <= edge_count + 1;

    // Release the ring reset after a ring_clk edge, then the core reset between clk edges
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #1 ring_rst_n = 1'b1;
        $display("four_state: ring reset released at %0.3f ns", $realtime);
        repeat (CORE_RESET_DELAY) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        release_edge = edge_count + 1;
        $display("four_state: core reset released at %0.3f ns, before clk edge %0d", $realtime, release_edge);
    end

    // Check the outputs at every clk edge once the synchronizer has let go
    integer checked = 0;
    integer control_errors = 0;
    integer data_errors = 0;
    integer first_control = -1;
    integer first_data = -1;
    reg [11:0] control;

    always @(posedge clk) begin
        control = {out_valid, out_upper, out_lower, ring_do, scan_out};
        if (release_edge >= 0 && edge_count + 1 >= release_edge + SYNC_EDGES) begin
            checked = checked + 1;
            if (^control === 1'bx) begin
                if (control_errors < 10)
                    $display("four_state: edge %0d: unknown control output out_valid=%b out_upper=%b out_lower=%b ring_do=%b scan_out=%b",
                             edge_count + 1, out_valid, out_upper, out_lower, ring_do, scan_out);
                if (first_control < 0) first_control = edge_count + 1;
                control_errors = control_errors + 1;
            end
            if (^{out_i, out_q} === 1'bx) begin
                if (data_errors < 10)
                    $display("four_state: edge %0d: unknown data output out_i=%b out_q=%b", edge_count + 1, out_i, out_q);
                if (first_data < 0) first_data = edge_count + 1;
                data_errors = data_errors + 1;
            end
        end
    end

    // Count output pulses
    integer pulses = 0;

    always @(posedge clk) if (out_valid === 1'b1) pulses = pulses + 1;

    // Feed optional samples after the quiet window
    integer samples = 0;
    integer sample;
    integer seed = 32'h0ddba11;

    initial begin
        if (!$value$plusargs("samples=%d", samples)) samples = 0;
        wait (release_edge >= 0);
        wait (edge_count >= release_edge + cycles);
        for (sample = 0; sample < samples; sample = sample + 1) begin
            @(negedge clk);
            in_i = $random(seed) % 4096;
            in_q = $random(seed) % 4096;
            in_valid = 1'b1;
            @(negedge clk);
            in_valid = 1'b0;
            repeat (SAMPLE_CYCLES - 1) @(negedge clk);
        end
    end

`ifdef GATESIM_FLOP_LIST
    `include "flops.vh"
`endif

    // Report progress and results
    integer limit;

    initial begin
        wait (release_edge >= 0);
        limit = release_edge + cycles + samples * SAMPLE_CYCLES + (samples > 0 ? 200 : 0);
        while (edge_count < limit) begin
            @(posedge clk);
            if ((edge_count - release_edge) % 100 == 0)
                $display("four_state: %0d edges after release, %0d checked, %0d with unknown outputs",
                         edge_count - release_edge, checked, control_errors + data_errors);
        end
        #1;
        $display("four_state: final out_valid=%b out_upper=%b out_lower=%b ring_do=%b scan_out=%b",
                 out_valid, out_upper, out_lower, ring_do, scan_out);
        $display("four_state: final out_i=%h out_q=%h", out_i, out_q);
        $display("four_state: %0d samples in, %0d out_valid pulses", samples, pulses);
`ifdef GATESIM_FLOP_LIST
        count_unknown_flops;
`endif
        $display("four_state: control outputs: %0d of %0d edges unknown, first at edge %0d", control_errors, checked, first_control);
        $display("four_state: data outputs: %0d of %0d edges unknown, first at edge %0d", data_errors, checked, first_data);
        if (checked < cycles - SYNC_EDGES)
            $display("four_state: RESULT FAIL only %0d edges checked", checked);
        else if (control_errors == 0 && data_errors == 0)
            $display("four_state: RESULT PASS");
        else
            $display("four_state: RESULT FAIL");
        $finish;
    end

endmodule

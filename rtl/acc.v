// Adjacent-channel canceller top

module acc #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    input  wire        in_valid,
    output wire [15:0] out_i,
    output wire [15:0] out_q,
    output wire        out_valid,
    output wire        out_upper,
    output wire        out_lower,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_shift,
    input  wire        ring_update,
    input  wire        ring_capture,
    input  wire        ring_di,
    output wire        ring_do,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam COUNT_WIDTH = (LANES > 2) ? 9 : 8;

    wire                   core_rst_n;
    wire                   front_end_clk;
    wire                   nlms_clk;

    wire                   pass_start;
    wire [6:0]             pass_cycle;
    wire                   clear;
    wire [6:0]             clear_count;
    wire [15:0]            sample_i;
    wire [15:0]            sample_q;
    wire                   run;
    wire                   step_valid;
    wire [COUNT_WIDTH-1:0] count;
    wire                   newest_upper;
    wire                   newest_lower;
    wire [7:0]             mu_mant;
    wire [3:0]             mu_exp;
    wire                   upper_enable;
    wire                   lower_enable;
    wire [7:0]             det_on;
    wire [7:0]             det_off;
    wire [1:0]             loop_gain;
    wire                   front_end_gate_enable;
    wire                   nlms_gate_enable;
    wire                   lane_gate_enable;
    wire                   status_load;
    wire [3:0]             status;
    wire [31:0]            core_settings;

    wire [63:0]            reference;
    wire                   present_upper;
    wire                   present_lower;
    wire                   evaluated;
    wire [15:0]            step_i;
    wire [15:0]            step_q;
    wire [15:0]            delayed_i;
    wire [15:0]            delayed_q;
    wire [64*LANES-1:0]    oldest_word;
    wire [40*LANES-1:0]    lane_sum_i;
    wire [40*LANES-1:0]    lane_sum_q;

    // Core reset
    acc_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst_sync_n(core_rst_n)
    );

    acc_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .in_i            (in_i),
        .in_q            (in_q),
        .in_valid        (in_valid),
        .core_settings   (core_settings),
        .present_upper   (present_upper),
        .present_lower   (present_lower),
        .evaluated       (evaluated),
        .pass_start      (pass_start),
        .pass_cycle      (pass_cycle),
        .clear           (clear),
        .clear_count     (clear_count),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .run             (run),
        .step_valid      (step_valid),
        .count           (count),
        .newest_upper    (newest_upper),
        .newest_lower    (newest_lower),
        .mu_mant         (mu_mant),
        .mu_exp          (mu_exp),
        .upper_enable    (upper_enable),
        .lower_enable    (lower_enable),
        .det_on          (det_on),
        .det_off         (det_off),
        .loop_gain       (loop_gain),
        .front_end_gate_enable(front_end_gate_enable),
        .nlms_gate_enable(nlms_gate_enable),
        .lane_gate_enable(lane_gate_enable),
        .status_load     (status_load),
        .status          (status)
    );

    // Front end
    acc_clock_gate u_gate_front_end (
        .clk        (clk),
        .enable     (front_end_gate_enable),
        .test_enable(scan_en),
        .gated_clk  (front_end_clk)
    );

    acc_front_end u_front_end (
        .clk          (front_end_clk),
        .rst_n        (core_rst_n),
        .pass_start   (pass_start),
        .pass_cycle   (pass_cycle),
        .clear        (clear),
        .clear_count  (clear_count),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .upper_enable (upper_enable),
        .lower_enable (lower_enable),
        .det_on       (det_on),
        .det_off      (det_off),
        .loop_gain    (loop_gain),
        .reference    (reference),
        .present_upper(present_upper),
        .present_lower(present_lower),
        .evaluated    (evaluated)
    );

    // Lanes, each fed by the oldest word of the one before
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire        lane_clk;
            wire [63:0] newest_word;

            if (lane == 0) begin : g_first
                assign newest_word = reference;
            end else begin : g_next
                assign newest_word = oldest_word[64*lane-1:64*(lane-1)];
            end

            acc_clock_gate u_gate (
                .clk        (clk),
                .enable     (lane_gate_enable),
                .test_enable(scan_en),
                .gated_clk  (lane_clk)
            );

            acc_lane #(
                .INDEX(lane)
            ) u_lane (
                .clk        (lane_clk),
                .rst_n      (core_rst_n),
                .pass_start (pass_start),
                .pass_cycle (pass_cycle),
                .run        (run),
                .clear      (clear),
                .clear_count(clear_count),
                .mu_exp     (mu_exp),
                .step_i     (step_i),
                .step_q     (step_q),
                .step_valid (step_valid),
                .newest_word(newest_word),
                .oldest_word(oldest_word[64*lane+63:64*lane]),
                .sum_i      (lane_sum_i[40*lane+39:40*lane]),
                .sum_q      (lane_sum_q[40*lane+39:40*lane])
            );
        end
    endgenerate

    // NLMS unit and wanted delay
    acc_clock_gate u_gate_nlms (
        .clk        (clk),
        .enable     (nlms_gate_enable),
        .test_enable(scan_en),
        .gated_clk  (nlms_clk)
    );

    acc_wanted_delay u_wanted_delay (
        .clk       (nlms_clk),
        .rst_n     (core_rst_n),
        .pass_start(pass_start),
        .clear     (clear),
        .sample_i  (sample_i),
        .sample_q  (sample_q),
        .delayed_i (delayed_i),
        .delayed_q (delayed_q)
    );

    acc_nlms #(
        .LANES(LANES)
    ) u_nlms (
        .clk         (nlms_clk),
        .rst_n       (core_rst_n),
        .pass_start  (pass_start),
        .pass_cycle  (pass_cycle),
        .run         (run),
        .count       (count),
        .mu_mant     (mu_mant),
        .newest_upper(newest_upper),
        .newest_lower(newest_lower),
        .lane_sum_i  (lane_sum_i),
        .lane_sum_q  (lane_sum_q),
        .delayed_i   (delayed_i),
        .delayed_q   (delayed_q),
        .step_i      (step_i),
        .step_q      (step_q),
        .out_i       (out_i),
        .out_q       (out_q),
        .out_upper   (out_upper),
        .out_lower   (out_lower),
        .out_valid   (out_valid)
    );

    // Register ring
    acc_ring u_ring (
        .clk          (clk),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_capture (ring_capture),
        .ring_di      (ring_di),
        .ring_do      (ring_do),
        .scan_en      (scan_en),
        .status_load  (status_load),
        .status       (status),
        .core_settings(core_settings)
    );

    // Scan chains are added at insertion
    assign scan_out = 8'd0;

endmodule

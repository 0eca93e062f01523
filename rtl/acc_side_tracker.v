// Front-end engine of one side

module acc_side_tracker #(
    parameter [23:0] NOMINAL = 24'd3679214
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rotate_load,
    input  wire        iterate,
    input  wire        vectoring,
    input  wire [3:0]  shift,
    input  wire        gain_load,
    input  wire        swap,
    input  wire        pair_load,
    input  wire        fold_load,
    input  wire        multiply,
    input  wire        accumulate,
    input  wire        preset,
    input  wire        vector_load,
    input  wire        detect,
    input  wire        level_step,
    input  wire        decide,
    input  wire        loop_step,
    input  wire        regenerate_prepare,
    input  wire        regenerate_load,
    input  wire        regenerate,
    input  wire        nco_prepare,
    input  wire        output_load,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,
    input  wire [31:0] tap_word,
    input  wire [15:0] coefficient,
    input  wire        enable,
    input  wire [7:0]  det_on,
    input  wire [7:0]  det_off,
    input  wire [1:0]  loop_gain,
    output wire [31:0] filter_word,
    output reg  [31:0] reference,
    output reg         present
);

    reg  [19:0] x;
    reg  [19:0] y;
    reg  [19:0] angle;
    reg  [23:0] theta;
    reg  [19:0] correction;
    reg  [16:0] level;
    reg  [19:0] phi_last;
    reg         present_next;

    wire [19:0] x_next;
    wire [19:0] y_next;
    wire [19:0] angle_next;
    wire [15:0] result_i;
    wire [15:0] result_q;

    wire        start;
    wire        upper_quarter;
    wire        lower_quarter;
    wire [19:0] start_x;
    wire [19:0] start_y;
    wire [19:0] turned_x;
    wire [19:0] turned_y;
    wire [19:0] filter_x;
    wire [19:0] filter_y;
    wire        filter_negative;
    wire [19:0] vector_x;
    wire [19:0] vector_y;
    wire [19:0] phase_a;
    wire [19:0] phase_b;
    wire        phase_carry;
    wire [19:0] phase_sum;
    wire [17:0] x_rounded;
    wire [15:0] y_rounded;
    wire [19:0] level_error;
    wire [16:0] level_delta;
    wire        present_decision;
    wire [19:0] phase_shifted;
    wire [20:0] correction_sum;
    wire        correction_overflow;

    // Start the rotation from the sample, or from (39797, 0) = A x 4 / K when regenerating
    assign start = rotate_load | (regenerate_load & present_next);
    assign start_x = rotate_load ? {{2{sample_i[15]}}, sample_i, 2'b00} : 20'd39797;
    assign start_y = rotate_load ? {{2{sample_q[15]}}, sample_q, 2'b00} : 20'd0;

    // Turn by a quarter when the prepared angle is beyond +-2^18
    assign upper_quarter = (angle[19:18] == 2'b01);
    assign lower_quarter = (angle[19:18] == 2'b10);
    assign turned_x = upper_quarter ? 20'd0 - start_y : (lower_quarter ? start_y : start_x);
    assign turned_y = upper_quarter ? start_x : (lower_quarter ? 20'd0 - start_x : start_y);

    // Mirror the filter output into the right half-plane for vectoring
    assign filter_x = {{2{result_i[15]}}, result_i, 2'b00};
    assign filter_y = {{2{result_q[15]}}, result_q, 2'b00};
    assign filter_negative = result_i[15];
    assign vector_x = filter_negative ? 20'd0 - filter_x : filter_x;
    assign vector_y = filter_negative ? 20'd0 - filter_y : filter_y;

    // Share one adder for -(theta >> 4), (theta >> 4) + phi and phi - phi_last
    assign phase_a = detect ? angle : (theta[23:4] ^ {20{nco_prepare}});
    assign phase_b = detect ? ~phi_last : (nco_prepare ? 20'd0 : phi_last);
    assign phase_carry = detect | nco_prepare;
    assign phase_sum = phase_a + phase_b + {19'd0, phase_carry};

    // Round x and y as (v + 2) >> 2
    assign x_rounded = x[19:2] + {17'd0, x[1]};
    assign y_rounded = y[17:2] + {15'd0, y[1]};

    // Keep mag - level in x between detection and the level step
    assign level_error = {{2{x_rounded[17]}}, x_rounded} - {3'b000, level};

    acc_cordic u_cordic (
        .x          (x),
        .y          (y),
        .angle      (angle),
        .vectoring  (vectoring),
        .shift      (shift),
        .x_next     (x_next),
        .y_next     (y_next),
        .angle_next (angle_next)
    );

    // CORDIC registers; regeneration runs only while the side is present
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 20'd0;
            y <= 20'd0;
        end else if (start) begin
            x <= turned_x;
            y <= turned_y;
        end else if (vector_load) begin
            x <= vector_x;
            y <= vector_y;
        end else if (detect) begin
            x <= level_error;
        end else if (iterate | (regenerate & present_next)) begin
            x <= x_next;
            y <= y_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle <= 20'd0;
        end else if (start) begin
            angle <= {angle[19], angle[19], angle[17:0]};
        end else if (vector_load) begin
            angle <= {filter_negative, 19'd0};
        end else if (detect | nco_prepare | (regenerate_prepare & present_next)) begin
            angle <= phase_sum;
        end else if (iterate | (regenerate & present_next)) begin
            angle <= angle_next;
        end
    end

    acc_channel_filter u_channel_filter (
        .clk         (clk),
        .rst_n       (rst_n),
        .gain_load   (gain_load),
        .pair_load   (pair_load),
        .fold_load   (fold_load),
        .swap        (swap),
        .multiply    (multiply),
        .accumulate  (accumulate),
        .preset      (preset),
        .rotated_i   (x_next),
        .rotated_q   (y_next),
        .tap_word    (tap_word),
        .coefficient (coefficient),
        .result_i    (result_i),
        .result_q    (result_q)
    );

    assign filter_word = {result_i, result_q};

    // Level detector with hysteresis
    assign level_delta = {x[19], x[19:4]};
    assign present_decision = enable & (present ? (level >= {3'b000, det_off, 6'd0}) : (level > {3'b000, det_on, 6'd0}));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 17'd0;
        end else if (level_step) begin
            level <= level + level_delta;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present_next <= 1'b0;
        end else if (decide) begin
            present_next <= present_decision;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phi_last <= 20'd0;
        end else if (detect) begin
            phi_last <= angle;
        end
    end

    // Frequency loop on the phase step left in the angle register, held while absent
    assign phase_shifted = ($signed(angle) >>> 10) >>> loop_gain;
    assign correction_sum = {correction[19], correction} + {phase_shifted[19], phase_shifted};
    assign correction_overflow = correction_sum[20] ^ correction_sum[19];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction <= 20'd0;
        end else if (loop_step & present_next) begin
            correction <= correction_overflow ? {correction_sum[20], {19{~correction_sum[20]}}} : correction_sum[19:0];
        end
    end

    // NCO step once the regeneration angle is prepared
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= 24'd0;
        end else if (regenerate_load) begin
            theta <= theta + NOMINAL + {{4{correction[19]}}, correction};
        end
    end

    // Reference r(p+1) and present flag
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference <= 32'd0;
            present <= 1'b0;
        end else if (output_load) begin
            reference <= present_next ? {x_rounded[15:0], y_rounded} : 32'd0;
            present <= present_next;
        end
    end

endmodule

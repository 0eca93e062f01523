// Front-end engine of one side

module acc_side_tracker #(
    parameter [23:0] NOMINAL = 24'd3679214
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rotate_load,
    input  wire        iterate,
    input  wire        vectoring,
    input  wire [3:0]  iteration,
    input  wire        gain_load,
    input  wire        swap,
    input  wire        pair_load,
    input  wire        fold_load,
    input  wire        multiply,
    input  wire        accumulate,
    input  wire        preset,
    input  wire        vector_load,
    input  wire        detect,
    input  wire        difference,
    input  wire        level_step,
    input  wire        decide,
    input  wire        loop_step,
    input  wire        regenerate_prepare,
    input  wire        regenerate_load,
    input  wire        regenerate,
    input  wire        nco_prepare,
    input  wire        output_load,
    input  wire        evaluate,
    input  wire        side_window,
    input  wire        skip_step,
    input  wire        skip_prepare,
    input  wire        reference_sum,
    input  wire        reference_excess,
    input  wire        reference_bound,
    input  wire        reference_floor,
    input  wire        reference_scale,
    input  wire        reference_limit,
    input  wire [16:0] input_level,
    input  wire [16:0] opposite_level,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,
    input  wire [31:0] tap_word,
    input  wire [15:0] coefficient,
    input  wire        enable,
    input  wire [7:0]  det_on,
    input  wire [7:0]  det_hold,
    input  wire [1:0]  loop_gain,
    output wire [31:0] filter_word,
    output reg  [16:0] level,
    output reg  [31:0] reference,
    output reg         present
);

    reg  [19:0] x;
    reg  [19:0] y;
    reg  [19:0] angle;
    reg  [23:0] theta;
    reg  [19:0] correction;
    reg  [19:0] phi_last;
    reg         present_next;
    reg  [3:0]  x_shift;
    reg  [3:0]  y_shift;
    reg  [17:0] arctangent;
    reg  [19:0] threshold;

    wire        active;
    wire        iterate_side;
    wire        nco_step;
    wire        nco_load;
    wire [19:0] x_next;
    wire [19:0] y_next;
    wire [19:0] angle_next;
    wire [15:0] result_i;
    wire [15:0] result_q;

    wire        start;
    wire        upper_quarter;
    wire        lower_quarter;
    wire [19:0] sample_x;
    wire [19:0] sample_y;
    wire [19:0] sample_turned_x;
    wire [19:0] sample_turned_y;
    wire [19:0] regenerate_x;
    wire [19:0] regenerate_y;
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
    wire [19:0] magnitude;
    wire [19:0] level_error;
    wire [16:0] level_delta;
    wire [16:0] opposite_weighted;
    wire [19:0] excess_line;
    wire [19:0] wanted_bound;
    wire [19:0] input_floor;
    wire [19:0] scaled;
    wire [19:0] absolute;
    wire        present_decision;
    wire [19:0] phase_shifted;
    wire [20:0] correction_sum;
    wire        correction_overflow;

    // Hold a skipped side between pass cycles 22 and 100
    // Only the rotation, the gain stage and the store run, and the NCO step moves to cycles 17 and 18,
    // so that synthesis gates the filter, CORDIC and detector registers from these enables.
    assign active = evaluate | ~side_window;
    assign iterate_side = iterate & active;
    assign nco_step = evaluate ? regenerate_load : skip_step;
    assign nco_load = evaluate ? nco_prepare : skip_prepare;

    // Start the rotation from the sample, or from (39797, 0) = A x 4 / K when regenerating
    assign start = rotate_load | (regenerate_load & present_next);
    assign sample_x = {{2{sample_i[15]}}, sample_i, 2'b00};
    assign sample_y = {{2{sample_q[15]}}, sample_q, 2'b00};

    // Turn by a quarter when the prepared angle is beyond +-2^18
    // Turn both starts and let rotate_load pick one, to keep the late pass start off the negation.
    assign upper_quarter = (angle[19:18] == 2'b01);
    assign lower_quarter = (angle[19:18] == 2'b10);
    assign sample_turned_x = upper_quarter ? 20'd0 - sample_y : (lower_quarter ? sample_y : sample_x);
    assign sample_turned_y = upper_quarter ? sample_x : (lower_quarter ? 20'd0 - sample_x : sample_y);
    assign regenerate_x = (upper_quarter | lower_quarter) ? 20'd0 : 20'd39797;
    assign regenerate_y = upper_quarter ? 20'd39797 : (lower_quarter ? 20'd0 - 20'd39797 : 20'd0);
    assign turned_x = rotate_load ? sample_turned_x : regenerate_x;
    assign turned_y = rotate_load ? sample_turned_y : regenerate_y;

    // Mirror the filter output into the right half-plane for vectoring
    assign filter_x = {{2{result_i[15]}}, result_i, 2'b00};
    assign filter_y = {{2{result_q[15]}}, result_q, 2'b00};
    assign filter_negative = result_i[15];
    assign vector_x = filter_negative ? 20'd0 - filter_x : filter_x;
    assign vector_y = filter_negative ? 20'd0 - filter_y : filter_y;

    // Share one adder for -(theta >> 4), (theta >> 4) + phi and phi - phi_last
    assign phase_a = detect ? angle : (theta[23:4] ^ {20{nco_load}});
    assign phase_b = detect ? ~phi_last : (nco_load ? 20'd0 : phi_last);
    assign phase_carry = detect | nco_load;
    assign phase_sum = phase_a + phase_b + {19'd0, phase_carry};

    // Round x and y as (v + 2) >> 2
    assign x_rounded = x[19:2] + {17'd0, x[1]};
    assign y_rounded = y[17:2] + {15'd0, y[1]};

    // Keep mag in x after detection, then mag - level until the level step
    assign magnitude = {{2{x_rounded[17]}}, x_rounded};
    assign level_error = x - {3'b000, level};

    // Register the iteration index for each shifter
    // Keep a copy for every shifter of both sides, so that a copy drives 20 multiplexers instead of 80.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_shift <= 4'd0;
            y_shift <= 4'd0;
        end else if (active) begin
            x_shift <= iteration;
            y_shift <= iteration;
        end
    end

    // Look up atan(2^-i) one cycle ahead, one turn is 2^20
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arctangent <= 18'd0;
        end else if (active) begin
            case (iteration)
                4'd0: arctangent <= 18'd131072;
                4'd1: arctangent <= 18'd77376;
                4'd2: arctangent <= 18'd40884;
                4'd3: arctangent <= 18'd20753;
                4'd4: arctangent <= 18'd10417;
                4'd5: arctangent <= 18'd5213;
                4'd6: arctangent <= 18'd2607;
                4'd7: arctangent <= 18'd1304;
                4'd8: arctangent <= 18'd652;
                4'd9: arctangent <= 18'd326;
                4'd10: arctangent <= 18'd163;
                4'd11: arctangent <= 18'd81;
                4'd12: arctangent <= 18'd41;
                4'd13: arctangent <= 18'd20;
                4'd14: arctangent <= 18'd10;
                default: arctangent <= 18'd5;
            endcase
        end
    end

    acc_cordic u_cordic (
        .x          (x),
        .y          (y),
        .angle      (angle),
        .vectoring  (vectoring),
        .x_shift    (x_shift),
        .y_shift    (y_shift),
        .arctangent (arctangent),
        .x_next     (x_next),
        .y_next     (y_next),
        .angle_next (angle_next)
    );

    // CORDIC registers
    // Regeneration runs only while the side is present. The loads never fall in the same cycle, so the
    // iteration takes the first select, nearest the flop.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 20'd0;
            y <= 20'd0;
        end else if (iterate_side | (regenerate & present_next)) begin
            x <= x_next;
            y <= y_next;
        end else if (start) begin
            x <= turned_x;
            y <= turned_y;
        end else if (vector_load & evaluate) begin
            x <= vector_x;
            y <= vector_y;
        end else if (detect & evaluate) begin
            x <= magnitude;
        end else if (difference & evaluate) begin
            x <= level_error;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle <= 20'd0;
        end else if (iterate_side | (regenerate & present_next)) begin
            angle <= angle_next;
        end else if (start) begin
            angle <= {angle[19], angle[19], angle[17:0]};
        end else if (vector_load & evaluate) begin
            angle <= {filter_negative, 19'd0};
        end else if ((detect & evaluate) | nco_load | (regenerate_prepare & present_next)) begin
            angle <= phase_sum;
        end
    end

    acc_channel_filter u_channel_filter (
        .clk         (clk),
        .rst_n       (rst_n),
        .gain_load   (gain_load),
        .pair_load   (pair_load & active),
        .fold_load   (fold_load & active),
        .swap        (swap & active),
        .multiply    (multiply & active),
        .accumulate  (accumulate & active),
        .preset      (preset & active),
        .rotated_i   (x_next),
        .rotated_q   (y_next),
        .tap_word    (tap_word),
        .coefficient (coefficient),
        .result_i    (result_i),
        .result_q    (result_q)
    );

    assign filter_word = {result_i, result_q};

    // Side reference and threshold
    // Both are formed in cycles 22 to 27, before the opposite level updates in cycle 77. Store the lowest
    // level that holds or turns on the side, plus 1 when it is absent, so that the decision is one compare.
    // The register is signed until the floor step, because the excess line goes negative under a strong
    // opposite neighbour.
    assign opposite_weighted = opposite_level + (opposite_level >> 1) + (opposite_level >> 4);
    assign excess_line = {2'b00, input_level, 1'b0} - {threshold[18:0], 1'b0} + {3'b000, threshold[19:3]} +
                         {4'b0000, threshold[19:4]};
    assign wanted_bound = {3'b000, input_level} - {5'b00000, opposite_level[16:2]};
    assign input_floor = {5'b00000, input_level[16:2]} + {6'b000000, input_level[16:3]};
    assign scaled = {3'b000, threshold[19:3]} + {4'b0000, threshold[19:4]} + 20'd1;
    assign absolute = {6'b000000, present ? det_hold : det_on, 5'b00000, ~present};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 20'd0;
        end else if (reference_sum & evaluate) begin
            threshold <= {3'b000, opposite_weighted};
        end else if (reference_excess & evaluate) begin
            threshold <= excess_line;
        end else if (reference_bound & evaluate) begin
            threshold <= ($signed(threshold) < $signed(wanted_bound)) ? threshold : wanted_bound;
        end else if (reference_floor & evaluate) begin
            threshold <= ($signed(threshold) > $signed(input_floor)) ? threshold : input_floor;
        end else if (reference_scale & evaluate) begin
            threshold <= present ? {3'b000, threshold[19:3]} : scaled;
        end else if (reference_limit & evaluate) begin
            threshold <= (threshold > absolute) ? threshold : absolute;
        end
    end

    // Level detector with hysteresis, faster while absent
    assign level_delta = present ? {x[19], x[19:4]} : x[18:2];
    assign present_decision = enable & ({3'b000, level} >= threshold);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 17'd0;
        end else if (level_step & evaluate) begin
            level <= level + level_delta;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present_next <= 1'b0;
        end else if (decide & evaluate) begin
            present_next <= present_decision;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phi_last <= 20'd0;
        end else if (detect & evaluate) begin
            phi_last <= angle;
        end
    end

    // Frequency loop
    // Run only while present in both passes, and keep corr when the side turns present, because its
    // phi_last can be up to four passes old. The regeneration angle loads at the same edge, so the loop
    // reads the step just before it goes.
    assign phase_shifted = ($signed(angle) >>> 10) >>> loop_gain;
    assign correction_sum = {correction[19], correction} + {phase_shifted[19], phase_shifted};
    assign correction_overflow = correction_sum[20] ^ correction_sum[19];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction <= 20'd0;
        end else if (loop_step & present_next & present) begin
            correction <= correction_overflow ? {correction_sum[20], {19{~correction_sum[20]}}} : correction_sum[19:0];
        end
    end

    // NCO step once the regeneration angle is prepared, or in cycle 17 when skipped
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= 24'd0;
        end else if (nco_step) begin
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

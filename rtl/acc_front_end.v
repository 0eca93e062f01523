// Front end

module acc_front_end (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pass_start,
    input  wire [6:0]  pass_cycle,
    input  wire        clear,
    input  wire [6:0]  clear_count,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,
    input  wire        upper_enable,
    input  wire        lower_enable,
    input  wire [7:0]  det_on,
    input  wire [7:0]  det_off,
    input  wire [1:0]  loop_gain,
    output wire [63:0] reference,
    output wire        present_upper,
    output wire        present_lower,
    output wire        evaluated
);

    reg         vectoring;
    reg         iterate;
    reg         regenerate;
    reg         swap;
    reg         gain_load;
    reg         multiply;
    reg         accumulate;
    reg         preset;
    reg         ram_enable;
    reg         ram_write;
    reg         ram_older;
    reg         newer_step;
    reg         older_step;
    reg         tap_load;
    reg         pair_load;
    reg         fold_load;
    reg         vector_load;
    reg         detect;
    reg         difference;
    reg         level_step;
    reg         decide;
    reg         loop_step;
    reg         regenerate_prepare;
    reg         regenerate_load;
    reg         nco_prepare;
    reg         output_load;
    reg         setup;
    reg         input_add;
    reg         input_difference;
    reg         input_step;
    reg         side_window;
    reg         skip_step;
    reg         skip_prepare;
    reg         pointer_skip;
    reg         reference_sum;
    reg         reference_excess;
    reg         reference_bound;
    reg         reference_floor;
    reg         reference_scale;
    reg         reference_limit;
    reg  [1:0]  pass_count;
    reg         evaluate_upper;
    reg         evaluate_lower;
    reg  [7:0]  det_hold;
    reg  [17:0] input_sum;
    reg  [16:0] input_level;
    reg  [15:0] coefficient;
    reg  [15:0] coefficient_next;
    reg  [4:0]  newer;
    reg  [4:0]  older;
    reg  [31:0] tap_upper;
    reg  [31:0] tap_lower;

    wire        even;
    wire        vector_window;
    wire        reads;
    wire        realign;
    wire        clear_write;
    wire [3:0]  iteration;
    wire [31:0] filter_upper;
    wire [31:0] filter_lower;
    wire [63:0] ram_data;
    wire [63:0] ram_read_data;
    wire [16:0] level_upper;
    wire [16:0] level_lower;

    // Decode the schedule one cycle ahead, so every step starts from a register
    assign even = ~pass_cycle[0];
    assign vector_window = (pass_cycle >= 7'd58) & (pass_cycle <= 7'd73);
    assign reads = (pass_cycle >= 7'd20) & (pass_cycle <= 7'd51);
    assign realign = (pass_cycle >= 7'd58) & (pass_cycle <= 7'd71);
    assign clear_write = clear & (clear_count < 7'd31);
    assign iteration = pass_cycle[3:0] + {1'b0, vector_window, vector_window, 1'b0};

    // Register the strobes
    // Mask every cycle-21 strobe with evaluated, because a strobe decoded in the last open cycle
    // (20 or 109) stays set while the root gate is closed and acts at the next pass start.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vectoring <= 1'b0;
            iterate <= 1'b0;
            regenerate <= 1'b0;
            swap <= 1'b0;
            gain_load <= 1'b0;
            multiply <= 1'b0;
            accumulate <= 1'b0;
            preset <= 1'b0;
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_older <= 1'b0;
            newer_step <= 1'b0;
            older_step <= 1'b0;
            tap_load <= 1'b0;
            pair_load <= 1'b0;
            fold_load <= 1'b0;
            vector_load <= 1'b0;
            detect <= 1'b0;
            difference <= 1'b0;
            level_step <= 1'b0;
            decide <= 1'b0;
            loop_step <= 1'b0;
            regenerate_prepare <= 1'b0;
            regenerate_load <= 1'b0;
            nco_prepare <= 1'b0;
            output_load <= 1'b0;
            setup <= 1'b0;
            input_add <= 1'b0;
            input_difference <= 1'b0;
            input_step <= 1'b0;
            side_window <= 1'b0;
            skip_step <= 1'b0;
            skip_prepare <= 1'b0;
            pointer_skip <= 1'b0;
            reference_sum <= 1'b0;
            reference_excess <= 1'b0;
            reference_bound <= 1'b0;
            reference_floor <= 1'b0;
            reference_scale <= 1'b0;
            reference_limit <= 1'b0;
        end else begin
            vectoring <= vector_window;
            iterate <= pass_start | ((pass_cycle >= 7'd1) & (pass_cycle <= 7'd15)) | vector_window;
            regenerate <= (pass_cycle >= 7'd80) & (pass_cycle <= 7'd95);
            gain_load <= (pass_cycle == 7'd15);
            swap <= (pass_cycle == 7'd16) | ((pass_cycle >= 7'd24) & (pass_cycle <= 7'd54) & even);
            multiply <= (pass_cycle == 7'd16) | (pass_cycle == 7'd17) | ((pass_cycle >= 7'd24) & (pass_cycle <= 7'd55));
            accumulate <= (pass_cycle == 7'd17) | (pass_cycle == 7'd18) | ((pass_cycle >= 7'd25) & (pass_cycle <= 7'd56));
            preset <= (pass_cycle == 7'd16) | (pass_cycle == 7'd24);
            ram_enable <= (pass_cycle == 7'd19) | (reads & (pass_cycle != 7'd51) & evaluated) | clear_write;
            ram_write <= (pass_cycle == 7'd19) | clear_write;
            ram_older <= reads & even & evaluated;
            newer_step <= (((reads & ~even) | realign) & evaluated) | clear_write;
            older_step <= ((reads & even) | vector_window) & evaluated;
            tap_load <= (pass_cycle >= 7'd21) & (pass_cycle <= 7'd51);
            pair_load <= (pass_cycle >= 7'd22) & (pass_cycle <= 7'd52) & even;
            fold_load <= (pass_cycle >= 7'd23) & (pass_cycle <= 7'd53) & ~even;
            vector_load <= (pass_cycle == 7'd57);
            detect <= (pass_cycle == 7'd74);
            difference <= (pass_cycle == 7'd75);
            level_step <= (pass_cycle == 7'd76);
            decide <= (pass_cycle == 7'd77);
            loop_step <= (pass_cycle == 7'd78);
            regenerate_prepare <= (pass_cycle == 7'd78);
            regenerate_load <= (pass_cycle == 7'd79);
            nco_prepare <= (pass_cycle == 7'd96);
            output_load <= (pass_cycle == 7'd108);
            setup <= pass_start;
            input_add <= (pass_cycle == 7'd1);
            input_difference <= (pass_cycle == 7'd2);
            input_step <= (pass_cycle == 7'd3);
            side_window <= (pass_cycle >= 7'd21) & (pass_cycle <= 7'd99);
            skip_step <= (pass_cycle == 7'd16);
            skip_prepare <= (pass_cycle == 7'd17);
            pointer_skip <= (pass_cycle == 7'd19) & ~evaluated;
            reference_sum <= (pass_cycle == 7'd21);
            reference_excess <= (pass_cycle == 7'd22);
            reference_bound <= (pass_cycle == 7'd23);
            reference_floor <= (pass_cycle == 7'd24);
            reference_scale <= (pass_cycle == 7'd25);
            reference_limit <= (pass_cycle == 7'd26);
        end
    end

    // Pick the evaluated sides in pass cycle 1, then advance the pass counter
    // Each side's present flag still holds pass p - 1 here, because the flags load in cycle 109.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_count <= 2'd0;
            evaluate_upper <= 1'b0;
            evaluate_lower <= 1'b0;
            det_hold <= 8'd0;
        end else if (setup) begin
            pass_count <= pass_count + 2'd1;
            evaluate_upper <= present_upper | (pass_count == 2'd0);
            evaluate_lower <= present_lower | (pass_count == 2'd0);
            det_hold <= (det_off < det_on) ? det_off : det_on;
        end
    end

    assign evaluated = evaluate_upper | evaluate_lower;

    // Step the input level in cycles 1 to 4: |x_i|, plus |x_q|, minus the level, then the level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_sum <= 18'd0;
        end else if (setup) begin
            input_sum <= {2'b00, sample_i ^ {16{sample_i[15]}}} + {17'd0, sample_i[15]};
        end else if (input_add) begin
            input_sum <= input_sum + {2'b00, sample_q ^ {16{sample_q[15]}}} + {17'd0, sample_q[15]};
        end else if (input_difference) begin
            input_sum <= input_sum - {1'b0, input_level};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_level <= 17'd0;
        end else if (input_step) begin
            input_level <= input_level + {{3{input_sum[17]}}, input_sum[17:4]};
        end
    end

    // Look up the gain constant 0.5/K x 2^16 for cycles 17 and 18, then the folded taps two cycles each.
    // The middle word is folded with itself, so it takes h[15] / 2.
    always @(*) begin
        case (pass_cycle[6:1])
            6'd8: coefficient_next = 16'd19898;
            6'd12: coefficient_next = -16'sd44;
            6'd13: coefficient_next = -16'sd15;
            6'd14: coefficient_next = 16'd43;
            6'd15: coefficient_next = 16'd134;
            6'd16: coefficient_next = 16'd212;
            6'd17: coefficient_next = 16'd184;
            6'd18: coefficient_next = -16'sd38;
            6'd19: coefficient_next = -16'sd447;
            6'd20: coefficient_next = -16'sd871;
            6'd21: coefficient_next = -16'sd993;
            6'd22: coefficient_next = -16'sd480;
            6'd23: coefficient_next = 16'd832;
            6'd24: coefficient_next = 16'd2790;
            6'd25: coefficient_next = 16'd4916;
            6'd26: coefficient_next = 16'd6566;
            6'd27: coefficient_next = 16'd3595;
            default: coefficient_next = 16'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient <= 16'd0;
        end else begin
            coefficient <= coefficient_next;
        end
    end

    // Circular buffer pointers
    // A pass that evaluates neither side reads nothing and moves both pointers one word on in cycle 20.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newer <= 5'd0;
        end else if (pointer_skip) begin
            newer <= older;
        end else if (newer_step) begin
            newer <= (newer == 5'd0) ? 5'd30 : newer - 5'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older <= 5'd1;
        end else if (older_step | pointer_skip) begin
            older <= (older == 5'd30) ? 5'd0 : older + 5'd1;
        end
    end

    // Channel-filter history
    // The middle word v(p-15) is read once and stays in the tap register for its second use.
    assign ram_data = {filter_upper, filter_lower};

    acc_sram_1p64x64 u_filter_ram (
        .clk    (clk),
        .enable (ram_enable),
        .write  (ram_write),
        .addr   ({1'b0, ram_older ? older : newer}),
        .wdata  (ram_data),
        .mask   ({64{1'b1}}),
        .rdata  (ram_read_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_upper <= 32'd0;
        end else if (tap_load & evaluate_upper) begin
            tap_upper <= ram_read_data[63:32];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_lower <= 32'd0;
        end else if (tap_load & evaluate_lower) begin
            tap_lower <= ram_read_data[31:0];
        end
    end

    acc_side_tracker #(
        .NOMINAL (24'd3679214)
    ) u_upper (
        .clk                (clk),
        .rst_n              (rst_n),
        .rotate_load        (pass_start),
        .iterate            (iterate),
        .vectoring          (vectoring),
        .iteration          (iteration),
        .gain_load          (gain_load),
        .swap               (swap),
        .pair_load          (pair_load),
        .fold_load          (fold_load),
        .multiply           (multiply),
        .accumulate         (accumulate),
        .preset             (preset),
        .vector_load        (vector_load),
        .detect             (detect),
        .difference         (difference),
        .level_step         (level_step),
        .decide             (decide),
        .loop_step          (loop_step),
        .regenerate_prepare (regenerate_prepare),
        .regenerate_load    (regenerate_load),
        .regenerate         (regenerate),
        .nco_prepare        (nco_prepare),
        .output_load        (output_load),
        .sample_i           (sample_i),
        .sample_q           (sample_q),
        .tap_word           (tap_upper),
        .coefficient        (coefficient),
        .enable             (upper_enable),
        .evaluate           (evaluate_upper),
        .side_window        (side_window),
        .skip_step          (skip_step),
        .skip_prepare       (skip_prepare),
        .reference_sum      (reference_sum),
        .reference_excess   (reference_excess),
        .reference_bound    (reference_bound),
        .reference_floor    (reference_floor),
        .reference_scale    (reference_scale),
        .reference_limit    (reference_limit),
        .input_level        (input_level),
        .opposite_level     (level_lower),
        .det_on             (det_on),
        .det_hold           (det_hold),
        .loop_gain          (loop_gain),
        .filter_word        (filter_upper),
        .level              (level_upper),
        .reference          (reference[63:32]),
        .present            (present_upper)
    );

    acc_side_tracker #(
        .NOMINAL (24'd13098002)
    ) u_lower (
        .clk                (clk),
        .rst_n              (rst_n),
        .rotate_load        (pass_start),
        .iterate            (iterate),
        .vectoring          (vectoring),
        .iteration          (iteration),
        .gain_load          (gain_load),
        .swap               (swap),
        .pair_load          (pair_load),
        .fold_load          (fold_load),
        .multiply           (multiply),
        .accumulate         (accumulate),
        .preset             (preset),
        .vector_load        (vector_load),
        .detect             (detect),
        .difference         (difference),
        .level_step         (level_step),
        .decide             (decide),
        .loop_step          (loop_step),
        .regenerate_prepare (regenerate_prepare),
        .regenerate_load    (regenerate_load),
        .regenerate         (regenerate),
        .nco_prepare        (nco_prepare),
        .output_load        (output_load),
        .sample_i           (sample_i),
        .sample_q           (sample_q),
        .tap_word           (tap_lower),
        .coefficient        (coefficient),
        .enable             (lower_enable),
        .evaluate           (evaluate_lower),
        .side_window        (side_window),
        .skip_step          (skip_step),
        .skip_prepare       (skip_prepare),
        .reference_sum      (reference_sum),
        .reference_excess   (reference_excess),
        .reference_bound    (reference_bound),
        .reference_floor    (reference_floor),
        .reference_scale    (reference_scale),
        .reference_limit    (reference_limit),
        .input_level        (input_level),
        .opposite_level     (level_upper),
        .det_on             (det_on),
        .det_hold           (det_hold),
        .loop_gain          (loop_gain),
        .filter_word        (filter_lower),
        .level              (level_lower),
        .reference          (reference[31:0]),
        .present            (present_lower)
    );

endmodule

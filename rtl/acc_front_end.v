// Front end: NCO, channel filter, tracking and reference regeneration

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
    output wire        present_lower
);

    reg  [3:0]  shift;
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
    reg         level_step;
    reg         decide;
    reg         loop_step;
    reg         regenerate_prepare;
    reg         regenerate_load;
    reg         nco_prepare;
    reg         output_load;
    reg  [15:0] coefficient;
    reg  [15:0] coefficient_next;
    reg  [4:0]  newer;
    reg  [4:0]  older;
    reg  [63:0] tap_word;

    wire        even;
    wire        vector_window;
    wire        reads;
    wire        realign;
    wire        clear_write;
    wire [31:0] filter_upper;
    wire [31:0] filter_lower;
    wire [63:0] ram_data;
    wire [63:0] ram_read_data;

    // Decode the schedule one cycle ahead, so every step starts from a register
    assign even = ~pass_cycle[0];
    assign vector_window = (pass_cycle >= 7'd58) & (pass_cycle <= 7'd73);
    assign reads = (pass_cycle >= 7'd20) & (pass_cycle <= 7'd51);
    assign realign = (pass_cycle >= 7'd58) & (pass_cycle <= 7'd71);
    assign clear_write = clear & (clear_count < 7'd31);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 4'd0;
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
            level_step <= 1'b0;
            decide <= 1'b0;
            loop_step <= 1'b0;
            regenerate_prepare <= 1'b0;
            regenerate_load <= 1'b0;
            nco_prepare <= 1'b0;
            output_load <= 1'b0;
        end else begin
            shift <= pass_cycle[3:0] + {1'b0, vector_window, vector_window, 1'b0};
            vectoring <= vector_window;
            iterate <= pass_start | ((pass_cycle >= 7'd1) & (pass_cycle <= 7'd15)) | vector_window;
            regenerate <= (pass_cycle >= 7'd80) & (pass_cycle <= 7'd95);
            gain_load <= (pass_cycle == 7'd15);
            swap <= (pass_cycle == 7'd16) | ((pass_cycle >= 7'd24) & (pass_cycle <= 7'd54) & even);
            multiply <= (pass_cycle == 7'd16) | (pass_cycle == 7'd17) | ((pass_cycle >= 7'd24) & (pass_cycle <= 7'd55));
            accumulate <= (pass_cycle == 7'd17) | (pass_cycle == 7'd18) | ((pass_cycle >= 7'd25) & (pass_cycle <= 7'd56));
            preset <= (pass_cycle == 7'd16) | (pass_cycle == 7'd24);
            ram_enable <= (pass_cycle == 7'd19) | (reads & (pass_cycle != 7'd51)) | clear_write;
            ram_write <= (pass_cycle == 7'd19) | clear_write;
            ram_older <= reads & even;
            newer_step <= (reads & ~even) | realign | clear_write;
            older_step <= (reads & even) | vector_window;
            tap_load <= (pass_cycle >= 7'd21) & (pass_cycle <= 7'd51);
            pair_load <= (pass_cycle >= 7'd22) & (pass_cycle <= 7'd52) & even;
            fold_load <= (pass_cycle >= 7'd23) & (pass_cycle <= 7'd53) & ~even;
            vector_load <= (pass_cycle == 7'd57);
            detect <= (pass_cycle == 7'd74);
            level_step <= (pass_cycle == 7'd75);
            decide <= (pass_cycle == 7'd76);
            loop_step <= (pass_cycle == 7'd77);
            regenerate_prepare <= (pass_cycle == 7'd78);
            regenerate_load <= (pass_cycle == 7'd79);
            nco_prepare <= (pass_cycle == 7'd96);
            output_load <= (pass_cycle == 7'd108);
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

    // Pointers of the 31-word circular buffer: v(p) is written at newer, v(p-30) sits at older = newer + 1.
    // Each pass reads the pairs v(p-30+k), v(p-k) from both ends towards v(p-15).
    // The extra steps after the reads leave newer 30 steps down and older 32 steps up, one word on per pass.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newer <= 5'd0;
        end else if (newer_step) begin
            newer <= (newer == 5'd0) ? 5'd30 : newer - 5'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older <= 5'd1;
        end else if (older_step) begin
            older <= (older == 5'd30) ? 5'd0 : older + 5'd1;
        end
    end

    // Channel-filter history: write v(p) in cycle 20, read the pairs in cycles 21 to 51.
    // The middle word v(p-15) is read once and stays in the tap register for its second use.
    // The write data is zero during the clear because the accumulators are still at their reset value.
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
            tap_word <= 64'd0;
        end else if (tap_load) begin
            tap_word <= ram_read_data;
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
        .shift              (shift),
        .gain_load          (gain_load),
        .swap               (swap),
        .pair_load          (pair_load),
        .fold_load          (fold_load),
        .multiply           (multiply),
        .accumulate         (accumulate),
        .preset             (preset),
        .vector_load        (vector_load),
        .detect             (detect),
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
        .tap_word           (tap_word[63:32]),
        .coefficient        (coefficient),
        .enable             (upper_enable),
        .det_on             (det_on),
        .det_off            (det_off),
        .loop_gain          (loop_gain),
        .filter_word        (filter_upper),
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
        .shift              (shift),
        .gain_load          (gain_load),
        .swap               (swap),
        .pair_load          (pair_load),
        .fold_load          (fold_load),
        .multiply           (multiply),
        .accumulate         (accumulate),
        .preset             (preset),
        .vector_load        (vector_load),
        .detect             (detect),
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
        .tap_word           (tap_word[31:0]),
        .coefficient        (coefficient),
        .enable             (lower_enable),
        .det_on             (det_on),
        .det_off            (det_off),
        .loop_gain          (loop_gain),
        .filter_word        (filter_lower),
        .reference          (reference[31:0]),
        .present            (present_lower)
    );

endmodule

// NLMS filter lane

module acc_lane #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pass_start,
    input  wire [6:0]  pass_cycle,
    input  wire        run,
    input  wire        clear,
    input  wire [6:0]  clear_count,
    input  wire [3:0]  mu_exp,
    input  wire [15:0] step_i,
    input  wire [15:0] step_q,
    input  wire        step_valid,
    input  wire [63:0] newest_word,
    output reg  [63:0] oldest_word,
    output reg  [39:0] sum_i,
    output reg  [39:0] sum_q
);

    // Decode the pass schedule
    wire history_read_next = run & ~pass_cycle[0] & (pass_cycle <= 7'd96)
                           & (pass_start | (pass_cycle != 7'd0));
    wire history_write_next = run & (pass_cycle == 7'd95);
    wire last_read = pass_cycle == 7'd97;
    wire tap_next = run & (pass_cycle >= 7'd4) & (pass_cycle <= 7'd99);
    wire load_oldest = pass_cycle == 7'd3;
    wire load_newest = pass_cycle == 7'd8;
    wire load_step = pass_cycle == 7'd122;

    reg        upper_side;
    reg        history_read;
    reg        history_write;
    reg  [5:0] history_address;
    reg  [4:0] tap_valid;

    // Serve the upper side in odd pass cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_side <= 1'b0;
            history_read <= 1'b0;
            history_write <= 1'b0;
            tap_valid <= 5'd0;
        end else begin
            upper_side <= ~pass_cycle[0];
            history_read <= history_read_next;
            history_write <= history_write_next;
            tap_valid <= {tap_valid[3:0], tap_next};
        end
    end

    // Walk the history ring, then step back 48 words so that the next pass starts one word later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_address <= 6'd0;
        end else if (history_read) begin
            history_address <= history_address + {1'b0, last_read, 3'b000, 1'b1};
        end
    end

    // Store the history ring
    // The clear writes newest, which holds zero from the reset to the first pass.
    reg  [63:0] newest;
    wire [63:0] history_read_data;

    acc_sram_1p64x64 u_history_ram (
        .clk    (clk),
        .enable (clear | history_read | history_write),
        .write  (clear | history_write),
        .addr   (clear ? clear_count[5:0] : history_address),
        .wdata  (newest),
        .mask   ({64{1'b1}}),
        .rdata  (history_read_data)
    );

    // Capture the newest word and the history words
    reg [63:0] update_word;
    reg [63:0] product_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest <= 64'd0;
        end else if (load_newest) begin
            newest <= newest_word;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_word <= 64'd0;
            product_word <= 64'd0;
        end else if (!pass_cycle[0]) begin
            update_word <= history_read_data;
            product_word <= update_word;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest_word <= 64'd0;
        end else if (load_oldest) begin
            oldest_word <= update_word;
        end
    end

    // Hold the step, and clear it at the pass start when it does not hold s(p-1)
    // Give the cross products their own kept copies of the registers, so that no bit drives more than one product.
    reg [15:0] lane_step_i;
    reg [15:0] lane_step_q;
    reg [15:0] lane_step_i_cross;
    reg [15:0] lane_step_q_cross;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_step_i <= 16'd0;
            lane_step_q <= 16'd0;
            lane_step_i_cross <= 16'd0;
            lane_step_q_cross <= 16'd0;
        end else if (load_step) begin
            lane_step_i <= step_i;
            lane_step_q <= step_q;
            lane_step_i_cross <= step_i;
            lane_step_q_cross <= step_q;
        end else if (pass_start & ~step_valid) begin
            lane_step_i <= 16'd0;
            lane_step_q <= 16'd0;
            lane_step_i_cross <= 16'd0;
            lane_step_q_cross <= 16'd0;
        end
    end

    // Select the side of each operand word
    reg [31:0] update_reference;
    reg [31:0] product_reference;
    reg [31:0] update_reference_cross;
    reg [31:0] product_reference_cross;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_reference <= 32'd0;
            product_reference <= 32'd0;
            update_reference_cross <= 32'd0;
            product_reference_cross <= 32'd0;
        end else begin
            update_reference <= upper_side ? update_word[63:32] : update_word[31:0];
            product_reference <= upper_side ? product_word[63:32] : product_word[31:0];
            update_reference_cross <= upper_side ? update_word[63:32] : update_word[31:0];
            product_reference_cross <= upper_side ? product_word[63:32] : product_word[31:0];
        end
    end

    // Multiply S conj(R1), with the Booth digits taken from the step
    wire [32:0] update_product_i;
    wire [32:0] update_product_q;

    acc_complex_multiply #(
        .CONJUGATE (1),
        .WIDTH     (33)
    ) u_update_multiply (
        .clk       (clk),
        .rst_n     (rst_n),
        .a_i       (update_reference[31:16]),
        .a_q       (update_reference[15:0]),
        .a_i_cross (update_reference_cross[31:16]),
        .a_q_cross (update_reference_cross[15:0]),
        .b_i       (lane_step_i),
        .b_q       (lane_step_q),
        .b_i_cross (lane_step_i_cross),
        .b_q_cross (lane_step_q_cross),
        .addend_i  (33'd0),
        .addend_q  (33'd0),
        .result_i  (update_product_i),
        .result_q  (update_product_q)
    );

    // Register the update without its two low bits, which every shift drops
    reg [30:0] update_i;
    reg [30:0] update_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_i <= 31'd0;
            update_q <= 31'd0;
        end else begin
            update_i <= update_product_i[32:2];
            update_q <= update_product_q[32:2];
        end
    end

    // Draw the dither
    wire [31:0] dither;

    acc_lane_lfsr #(
        .SEED (32'h9E3779B9 + INDEX)
    ) u_lfsr (
        .clk     (clk),
        .rst_n   (rst_n),
        .advance (tap_valid[1]),
        .state   (dither)
    );

    // Scale by 2^-mu_exp
    wire signed [30:0] update_shifted_i = $signed(update_i) >>> mu_exp;
    wire signed [30:0] update_shifted_q = $signed(update_q) >>> mu_exp;

    reg [14:0] update_high_i;
    reg [14:0] update_high_q;
    reg        update_carry_i;
    reg        update_carry_q;

    // Keep the high part and the carry of the low part plus the dither
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_high_i <= 15'd0;
            update_high_q <= 15'd0;
            update_carry_i <= 1'b0;
            update_carry_q <= 1'b0;
        end else begin
            update_high_i <= update_shifted_i[30:16];
            update_high_q <= update_shifted_q[30:16];
            update_carry_i <= dither[15:0] > ~update_shifted_i[15:0];
            update_carry_q <= dither[31:16] > ~update_shifted_q[15:0];
        end
    end

    // Store the coefficients
    reg  [6:0]  coefficient_read_address;
    reg  [6:0]  coefficient_write_address;
    reg  [31:0] coefficient;
    reg  [31:0] coefficient_new;
    reg  [31:0] coefficient_cross;
    wire [31:0] coefficient_read_data;

    acc_sram_2p256x32 u_coefficient_ram (
        .clk          (clk),
        .read_enable  (tap_valid[0]),
        .read_addr    ({1'b0, coefficient_read_address}),
        .read_data    (coefficient_read_data),
        .write_enable (clear | tap_valid[3]),
        .write_addr   ({1'b0, clear ? clear_count : coefficient_write_address}),
        .write_data   (coefficient_new)
    );

    // Address the taps in operation order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_read_address <= 7'd0;
            coefficient_write_address <= 7'd0;
        end else begin
            coefficient_read_address <= tap_valid[0] ? coefficient_read_address + 7'd1 : 7'd0;
            coefficient_write_address <= tap_valid[3] ? coefficient_write_address + 7'd1 : 7'd0;
        end
    end

    // Capture the coefficient
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient <= 32'd0;
        end else begin
            coefficient <= coefficient_read_data;
        end
    end

    // Add the update and saturate
    wire [16:0] coefficient_sum_i = {coefficient[31], coefficient[31:16]} + {{2{update_high_i[14]}}, update_high_i}
                                  + {16'd0, update_carry_i};
    wire [16:0] coefficient_sum_q = {coefficient[15], coefficient[15:0]} + {{2{update_high_q[14]}}, update_high_q}
                                  + {16'd0, update_carry_q};
    wire [15:0] coefficient_new_i = (coefficient_sum_i[16] != coefficient_sum_i[15])
                                  ? {coefficient_sum_i[16], {15{coefficient_sum_i[15]}}} : coefficient_sum_i[15:0];
    wire [15:0] coefficient_new_q = (coefficient_sum_q[16] != coefficient_sum_q[15])
                                  ? {coefficient_sum_q[16], {15{coefficient_sum_q[15]}}} : coefficient_sum_q[15:0];

    // Register the new coefficient
    // The clear writes coefficient_new, so it must hold zero from the reset to the first tap.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_new <= 32'd0;
            coefficient_cross <= 32'd0;
        end else if (tap_valid[2]) begin
            coefficient_new <= {coefficient_new_i, coefficient_new_q};
            coefficient_cross <= {coefficient_new_i, coefficient_new_q};
        end
    end

    // Multiply w R0 and add the lane sums, with the Booth digits taken from the coefficient
    wire [39:0] sum_next_i;
    wire [39:0] sum_next_q;

    acc_complex_multiply #(
        .CONJUGATE (0),
        .WIDTH     (40)
    ) u_product_multiply (
        .clk       (clk),
        .rst_n     (rst_n),
        .a_i       (product_reference[31:16]),
        .a_q       (product_reference[15:0]),
        .a_i_cross (product_reference_cross[31:16]),
        .a_q_cross (product_reference_cross[15:0]),
        .b_i       (coefficient_new[31:16]),
        .b_q       (coefficient_new[15:0]),
        .b_i_cross (coefficient_cross[31:16]),
        .b_q_cross (coefficient_cross[15:0]),
        .addend_i  (sum_i),
        .addend_q  (sum_q),
        .result_i  (sum_next_i),
        .result_q  (sum_next_q)
    );

    // Accumulate the lane sums
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= 40'd0;
            sum_q <= 40'd0;
        end else if (pass_start) begin
            sum_i <= 40'd0;
            sum_q <= 40'd0;
        end else if (tap_valid[4]) begin
            sum_i <= sum_next_i;
            sum_q <= sum_next_q;
        end
    end

endmodule

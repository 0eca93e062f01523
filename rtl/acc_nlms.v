// NLMS output and step unit

module acc_nlms #(
    parameter LANES = 2,
    parameter COUNT_WIDTH = (LANES > 2) ? 9 : 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  pass_start,
    input  wire [6:0]            pass_cycle,
    input  wire                  run,
    input  wire [COUNT_WIDTH-1:0] count,
    input  wire [7:0]            mu_mant,
    input  wire                  newest_upper,
    input  wire                  newest_lower,
    input  wire [40*LANES-1:0]   lane_sum_i,
    input  wire [40*LANES-1:0]   lane_sum_q,
    input  wire [15:0]           delayed_i,
    input  wire [15:0]           delayed_q,
    output reg  [15:0]           step_i,
    output reg  [15:0]           step_q,
    output reg  [15:0]           out_i,
    output reg  [15:0]           out_q,
    output reg                   out_upper,
    output reg                   out_lower,
    output reg                   out_valid
);

    localparam SUM_WIDTH = (LANES > 2) ? 42 : 41;
    localparam Y_WIDTH = SUM_WIDTH - 14;

    // Decode the schedule
    wire divide_cycle = (pass_cycle[6:4] == 3'd0);
    wire scale_cycle = (pass_cycle == 7'd16);
    wire capture_cycle = (pass_cycle == 7'd113);
    wire output_cycle = (pass_cycle == 7'd114);
    wire error_cycle = (pass_cycle == 7'd115);
    wire product_cycle = (pass_cycle[6:1] == 6'd58);
    wire second_cycle = (pass_cycle == 7'd117);
    wire third_cycle = (pass_cycle == 7'd118);
    wire step_cycle = (pass_cycle == 7'd120);
    wire result_cycle = (pass_cycle == 7'd122);

    // Divide 2^16 by N + 1, one quotient bit a cycle
    reg  [COUNT_WIDTH-1:0] remainder;
    reg  [15:0]            quotient;
    wire [COUNT_WIDTH-1:0] remainder_in = pass_start ? {{(COUNT_WIDTH-1){1'b0}}, 1'b1} : remainder;
    wire [14:0]            quotient_in = pass_start ? 15'd0 : quotient[14:0];
    wire [COUNT_WIDTH:0]   doubled = {remainder_in, 1'b0};
    wire [COUNT_WIDTH+1:0] trial = {1'b0, doubled} + ~{2'b00, count};
    wire                   quotient_bit = ~trial[COUNT_WIDTH+1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= {COUNT_WIDTH{1'b0}};
            quotient <= 16'd0;
        end else if (divide_cycle) begin
            remainder <= quotient_bit ? trial[COUNT_WIDTH-1:0] : doubled[COUNT_WIDTH-1:0];
            quotient <= {quotient_in, quotient_bit};
        end
    end

    // Scale the step size by the quotient, M = mu_mant * RN
    // M is 0 when N = 0, which forces s = 0 without a separate clear. The product is taken modulo 2^23.
    reg  [22:0]            scale;
    wire                   step_enable = |count;
    wire [23:0]            scale_product = mu_mant * quotient;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale <= 23'd0;
        end else if (scale_cycle) begin
            scale <= step_enable ? scale_product[22:0] : 23'd0;
        end
    end

    // Capture the lane sums
    reg  [40*LANES-1:0] sum_i;
    reg  [40*LANES-1:0] sum_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= {40*LANES{1'b0}};
            sum_q <= {40*LANES{1'b0}};
        end else if (capture_cycle & run) begin
            sum_i <= lane_sum_i;
            sum_q <= lane_sum_q;
        end
    end

    // Add the lanes
    wire [SUM_WIDTH-1:0] total_i [0:LANES];
    wire [SUM_WIDTH-1:0] total_q [0:LANES];

    assign total_i[0] = {{(SUM_WIDTH-14){1'b0}}, 14'h2000};
    assign total_q[0] = {{(SUM_WIDTH-14){1'b0}}, 14'h2000};

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_sum
            assign total_i[lane+1] = total_i[lane] + {{(SUM_WIDTH-40){sum_i[40*lane+39]}}, sum_i[40*lane+39:40*lane]};
            assign total_q[lane+1] = total_q[lane] + {{(SUM_WIDTH-40){sum_q[40*lane+39]}}, sum_q[40*lane+39:40*lane]};
        end
    endgenerate

    // Round y, zero while the lanes are stopped
    reg  [Y_WIDTH-1:0] y_i;
    reg  [Y_WIDTH-1:0] y_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_i <= {Y_WIDTH{1'b0}};
            y_q <= {Y_WIDTH{1'b0}};
        end else if (output_cycle) begin
            y_i <= total_i[LANES][SUM_WIDTH-1:14] & {Y_WIDTH{run}};
            y_q <= total_q[LANES][SUM_WIDTH-1:14] & {Y_WIDTH{run}};
        end
    end

    // Subtract y from d and saturate
    wire [Y_WIDTH:0] difference_i = {{(Y_WIDTH-15){delayed_i[15]}}, delayed_i} - {y_i[Y_WIDTH-1], y_i};
    wire [Y_WIDTH:0] difference_q = {{(Y_WIDTH-15){delayed_q[15]}}, delayed_q} - {y_q[Y_WIDTH-1], y_q};
    wire             fits_i = (difference_i[Y_WIDTH:15] == {(Y_WIDTH-14){difference_i[Y_WIDTH]}});
    wire             fits_q = (difference_q[Y_WIDTH:15] == {(Y_WIDTH-14){difference_q[Y_WIDTH]}});

    wire [15:0] saturated_i = fits_i ? difference_i[15:0] : {difference_i[Y_WIDTH], {15{~difference_i[Y_WIDTH]}}};
    wire [15:0] saturated_q = fits_q ? difference_q[15:0] : {difference_q[Y_WIDTH], {15{~difference_q[Y_WIDTH]}}};

    // Error pair
    // The pair rotates in cycles 116 and 117, so the multiplier reads error_first (I, then Q) without a
    // select in its path. From cycle 118 the pair holds I and Q again.
    reg  [15:0] error_first;
    reg  [15:0] error_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_first <= 16'd0;
            error_second <= 16'd0;
        end else if (error_cycle) begin
            error_first <= saturated_i;
            error_second <= saturated_q;
        end else if (product_cycle) begin
            error_first <= error_second;
            error_second <= error_first;
        end
    end

    // Multiply by both halves of M, I in cycle 116 and Q in cycle 117
    wire signed [27:0] low_product = $signed(error_first) * $signed({1'b0, scale[11:0]});
    wire signed [26:0] high_product = $signed(error_first) * $signed({1'b0, scale[22:12]});

    reg  [15:0] product_low;
    reg  [26:0] product_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low <= 16'd0;
            product_high <= 27'd0;
        end else if (product_cycle) begin
            product_low <= low_product[27:12];
            product_high <= high_product[26:0];
        end
    end

    // Round the step, I in cycle 117 and Q in cycle 118
    // The low 12 bits of the product never carry, so only bits 27:12 of the low half are kept.
    wire [27:0] rounded = {product_high[26], product_high} + {{12{product_low[15]}}, product_low} + 28'd128;

    reg  [27:0] rounded_i;
    reg  [27:0] rounded_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_i <= 28'd0;
        end else if (second_cycle) begin
            rounded_i <= rounded;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_q <= 28'd0;
        end else if (third_cycle) begin
            rounded_q <= rounded;
        end
    end

    // Saturate both rails into the step outputs
    wire        fits_step_i = (rounded_i[27:23] == {5{rounded_i[27]}});
    wire        fits_step_q = (rounded_q[27:23] == {5{rounded_q[27]}});
    wire [15:0] saturated_step_i = fits_step_i ? rounded_i[23:8] : {rounded_i[27], {15{~rounded_i[27]}}};
    wire [15:0] saturated_step_q = fits_step_q ? rounded_q[23:8] : {rounded_q[27], {15{~rounded_q[27]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_i <= 16'd0;
            step_q <= 16'd0;
        end else if (step_cycle) begin
            step_i <= saturated_step_i;
            step_q <= saturated_step_q;
        end
    end

    // Load the outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= 16'd0;
            out_q <= 16'd0;
            out_upper <= 1'b0;
            out_lower <= 1'b0;
        end else if (result_cycle) begin
            out_i <= error_first;
            out_q <= error_second;
            out_upper <= newest_upper;
            out_lower <= newest_lower;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= result_cycle;
        end
    end

endmodule

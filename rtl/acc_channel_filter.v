// Gain compensation and channel filter of one side

module acc_channel_filter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        gain_load,
    input  wire        pair_load,
    input  wire        fold_load,
    input  wire        swap,
    input  wire        multiply,
    input  wire        accumulate,
    input  wire        preset,
    input  wire [19:0] rotated_i,
    input  wire [19:0] rotated_q,
    input  wire [31:0] tap_word,
    input  wire [15:0] coefficient,
    output wire [15:0] result_i,
    output wire [15:0] result_q
);

    reg  [31:0] pair_word;
    reg  [19:0] operand;
    reg  [19:0] waiting;
    reg  [23:0] product_0;
    reg  [23:0] product_1;
    reg  [23:0] product_2;
    reg  [21:0] product_3;
    reg  [33:0] sum_current;
    reg  [33:0] sum_waiting;

    wire [16:0] fold_i;
    wire [16:0] fold_q;
    wire [33:0] sum_next;

    // Fold the symmetric taps: v(p-30+k) waits in the pair register for v(p-k)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_word <= 32'd0;
        end else if (pair_load) begin
            pair_word <= tap_word;
        end
    end

    assign fold_i = {pair_word[31], pair_word[31:16]} + {tap_word[31], tap_word[31:16]};
    assign fold_q = {pair_word[15], pair_word[15:0]} + {tap_word[15], tap_word[15:0]};

    // Feed the I rail, then the Q rail
    // The taps are scaled by 8 so that the gain product and the filter sum share the rounding at bit 18.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand <= 20'd0;
            waiting <= 20'd0;
        end else if (gain_load) begin
            operand <= rotated_i;
            waiting <= rotated_q;
        end else if (fold_load) begin
            operand <= {fold_i, 3'b000};
            waiting <= {fold_q, 3'b000};
        end else if (swap) begin
            operand <= waiting;
        end
    end

    // Multiply by the four coefficient nibbles
    // Four short products keep the carry chains within the cycle, and the sum takes the extra terms.
    // The top product is kept to 22 bits because the sum is formed modulo 2^34.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_0 <= 24'd0;
            product_1 <= 24'd0;
            product_2 <= 24'd0;
            product_3 <= 22'd0;
        end else if (multiply) begin
            product_0 <= $signed(operand) * $signed({1'b0, coefficient[3:0]});
            product_1 <= $signed(operand) * $signed({1'b0, coefficient[7:4]});
            product_2 <= $signed(operand) * $signed({1'b0, coefficient[11:8]});
            product_3 <= $signed(operand) * $signed(coefficient[15:12]);
        end
    end

    // Add the products to the waiting sum
    // Both sums start from the rounding constant 2^17 and trade places at every step, so the adder needs
    // no rail select.
    assign sum_next = sum_waiting + {product_3, 12'd0} + {{2{product_2[23]}}, product_2, 8'd0}
                    + {{6{product_1[23]}}, product_1, 4'd0} + {{10{product_0[23]}}, product_0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_current <= 34'd0;
            sum_waiting <= 34'd0;
        end else if (preset) begin
            sum_current <= 34'd131072;
            sum_waiting <= 34'd131072;
        end else if (accumulate) begin
            sum_current <= sum_next;
            sum_waiting <= sum_current;
        end
    end

    // Take the I and Q results
    // After each I and Q step the Q sum is current. Saturation is left out because the CORDIC gain bounds
    // |v| to 23171 and |f| to 31340.
    assign result_i = sum_waiting[33:18];
    assign result_q = sum_current[33:18];

endmodule

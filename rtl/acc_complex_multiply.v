// Complex multiply-add on radix-4 Booth digits

module acc_complex_multiply #(
    parameter CONJUGATE = 0,
    parameter WIDTH = 33
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [15:0]      a_i,
    input  wire [15:0]      a_q,
    input  wire [15:0]      a_i_cross,
    input  wire [15:0]      a_q_cross,
    input  wire [15:0]      b_i,
    input  wire [15:0]      b_q,
    input  wire [15:0]      b_i_cross,
    input  wire [15:0]      b_q_cross,
    input  wire [WIDTH-1:0] addend_i,
    input  wire [WIDTH-1:0] addend_q,
    output wire [WIDTH-1:0] result_i,
    output wire [WIDTH-1:0] result_q
);

    // Multiply by four Booth digits of b, where bits holds b[base + 7:base - 1]
    // Each row replaces its sign extension with an inverted sign bit, and the constant 0xAB0000
    // (minus 2^16 + 2^18 + 2^20 + 2^22) settles the difference.
    function [23:0] booth_half;
        input [15:0] multiplicand;
        input [8:0]  bits;
        integer digit;
        reg [16:0] row;
        reg        negative;
        reg [95:0] rows;
        reg [23:0] constants;
        reg [23:0] sum_1;
        reg [23:0] carry_1;
        reg [23:0] sum_2;
        reg [23:0] carry_2;
        reg [23:0] sum_3;
        reg [23:0] carry_3;
        begin
            rows = 96'd0;
            constants = 24'hAB0000;

            // Select the rows
            for (digit = 0; digit < 4; digit = digit + 1) begin
                negative = bits[2 * digit + 2] & ~(bits[2 * digit + 1] & bits[2 * digit]);
                if (bits[2 * digit + 1] ^ bits[2 * digit])
                    row = {multiplicand[15], multiplicand};
                else if (bits[2 * digit + 2] ^ bits[2 * digit + 1])
                    row = {multiplicand, 1'b0};
                else
                    row = 17'd0;
                row = row ^ {17{negative}};
                rows[24 * digit +: 24] = {7'd0, ~row[16], row[15:0]} << (2 * digit);
                constants[2 * digit] = negative;
            end

            // Reduce five operands to two
            sum_1 = rows[23:0] ^ rows[47:24] ^ rows[71:48];
            carry_1 = ((rows[23:0] & rows[47:24]) | (rows[23:0] & rows[71:48])
                       | (rows[47:24] & rows[71:48])) << 1;
            sum_2 = sum_1 ^ carry_1 ^ rows[95:72];
            carry_2 = ((sum_1 & carry_1) | (sum_1 & rows[95:72]) | (carry_1 & rows[95:72])) << 1;
            sum_3 = sum_2 ^ carry_2 ^ constants;
            carry_3 = ((sum_2 & carry_2) | (sum_2 & constants) | (carry_2 & constants)) << 1;
            booth_half = sum_3 + carry_3;
        end
    endfunction

    reg [23:0] ii_low;
    reg [23:0] ii_high;
    reg [23:0] qq_low;
    reg [23:0] qq_high;
    reg [23:0] iq_low;
    reg [23:0] iq_high;
    reg [23:0] qi_low;
    reg [23:0] qi_high;

    // Register the low and high byte halves of the four products
    // The cross products take both factors from ports of their own, so that the caller can feed them
    // from copies of its registers and halve the load on each bit.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ii_low <= 24'd0;
            ii_high <= 24'd0;
            qq_low <= 24'd0;
            qq_high <= 24'd0;
            iq_low <= 24'd0;
            iq_high <= 24'd0;
            qi_low <= 24'd0;
            qi_high <= 24'd0;
        end else begin
            ii_low <= booth_half(a_i, {b_i[7:0], 1'b0});
            ii_high <= booth_half(a_i, b_i[15:7]);
            qq_low <= booth_half(a_q, {b_q[7:0], 1'b0});
            qq_high <= booth_half(a_q, b_q[15:7]);
            iq_low <= booth_half(a_i_cross, {b_q_cross[7:0], 1'b0});
            iq_high <= booth_half(a_i_cross, b_q_cross[15:7]);
            qi_low <= booth_half(a_q_cross, {b_i_cross[7:0], 1'b0});
            qi_high <= booth_half(a_q_cross, b_i_cross[15:7]);
        end
    end

    // Add the addend and two products, and subtract the other two when asked, as ~x + 1
    function [WIDTH-1:0] join_products;
        input [WIDTH-1:0] addend;
        input [23:0]      first_low;
        input [23:0]      first_high;
        input [23:0]      second_low;
        input [23:0]      second_high;
        input             subtract;
        reg [WIDTH-1:0] term_1;
        reg [WIDTH-1:0] term_2;
        reg [WIDTH-1:0] term_3;
        reg [WIDTH-1:0] term_4;
        reg [WIDTH-1:0] sum_1;
        reg [WIDTH-1:0] carry_1;
        reg [WIDTH-1:0] sum_2;
        reg [WIDTH-1:0] carry_2;
        reg [WIDTH-1:0] sum_3;
        reg [WIDTH-1:0] carry_3;
        begin
            term_1 = {{(WIDTH - 24){first_low[23]}}, first_low};
            term_2 = {{(WIDTH - 32){first_high[23]}}, first_high, 8'd0};
            term_3 = {{(WIDTH - 24){second_low[23]}}, second_low} ^ {WIDTH{subtract}};
            term_4 = {{(WIDTH - 32){second_high[23]}}, second_high, 8'd0} ^ {WIDTH{subtract}};
            sum_1 = term_1 ^ term_2 ^ term_3;
            carry_1 = {((term_1[WIDTH-2:0] & term_2[WIDTH-2:0]) | (term_1[WIDTH-2:0] & term_3[WIDTH-2:0])
                        | (term_2[WIDTH-2:0] & term_3[WIDTH-2:0])), subtract};
            sum_2 = sum_1 ^ carry_1 ^ term_4;
            carry_2 = {((sum_1[WIDTH-2:0] & carry_1[WIDTH-2:0]) | (sum_1[WIDTH-2:0] & term_4[WIDTH-2:0])
                        | (carry_1[WIDTH-2:0] & term_4[WIDTH-2:0])), subtract};
            sum_3 = sum_2 ^ carry_2 ^ addend;
            carry_3 = {((sum_2[WIDTH-2:0] & carry_2[WIDTH-2:0]) | (sum_2[WIDTH-2:0] & addend[WIDTH-2:0])
                        | (carry_2[WIDTH-2:0] & addend[WIDTH-2:0])), 1'b0};
            join_products = sum_3 + carry_3;
        end
    endfunction

    // Combine the products, and leave the results to the caller's registers
    generate
        if (CONJUGATE != 0) begin : g_conjugate
            assign result_i = join_products(addend_i, ii_low, ii_high, qq_low, qq_high, 1'b0);
            assign result_q = join_products(addend_q, iq_low, iq_high, qi_low, qi_high, 1'b1);
        end else begin : g_plain
            assign result_i = join_products(addend_i, ii_low, ii_high, qq_low, qq_high, 1'b1);
            assign result_q = join_products(addend_q, iq_low, iq_high, qi_low, qi_high, 1'b0);
        end
    endgenerate

endmodule

// Dither shift register, 32 steps per advance

module acc_lane_lfsr #(
    parameter [31:0] SEED = 32'h9E3779B9
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        advance,
    output reg  [31:0] state
);

    // Run 32 single steps of s = {s[30:0], s[31] ^ s[21] ^ s[1] ^ s[0]}
    function [31:0] step_32;
        input [31:0] value;
        integer count;
        begin
            step_32 = value;
            for (count = 0; count < 32; count = count + 1)
                step_32 = {step_32[30:0], step_32[31] ^ step_32[21] ^ step_32[1] ^ step_32[0]};
        end
    endfunction

    // Find the state bits that feed one bit of the advanced state
    function [31:0] source_mask;
        input [4:0] index;
        integer source;
        reg [31:0] column;
        begin
            for (source = 0; source < 32; source = source + 1) begin
                column = step_32(32'd1 << source);
                source_mask[source] = column[index];
            end
        end
    endfunction

    // Flatten each bit to one parity tree, because the stepped form is 32 gates deep
    wire [31:0] next_state;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_next_state
            localparam [4:0] TARGET = bit_index;
            localparam [31:0] MASK = source_mask(TARGET);
            assign next_state[bit_index] = ^(state & MASK);
        end
    endgenerate

    // Advance on request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SEED;
        end else if (advance) begin
            state <= next_state;
        end
    end

endmodule

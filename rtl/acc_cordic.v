// CORDIC micro-rotation

module acc_cordic (
    input  wire [19:0] x,
    input  wire [19:0] y,
    input  wire [19:0] angle,
    input  wire        vectoring,
    input  wire [3:0]  shift,
    output wire [19:0] x_next,
    output wire [19:0] y_next,
    output wire [19:0] angle_next
);

    reg  [17:0] arctangent;

    wire        positive;
    wire [19:0] x_shifted;
    wire [19:0] y_shifted;

    // Look up atan(2^-i), one turn is 2^20
    always @(*) begin
        case (shift)
            4'd0: arctangent = 18'd131072;
            4'd1: arctangent = 18'd77376;
            4'd2: arctangent = 18'd40884;
            4'd3: arctangent = 18'd20753;
            4'd4: arctangent = 18'd10417;
            4'd5: arctangent = 18'd5213;
            4'd6: arctangent = 18'd2607;
            4'd7: arctangent = 18'd1304;
            4'd8: arctangent = 18'd652;
            4'd9: arctangent = 18'd326;
            4'd10: arctangent = 18'd163;
            4'd11: arctangent = 18'd81;
            4'd12: arctangent = 18'd41;
            4'd13: arctangent = 18'd20;
            4'd14: arctangent = 18'd10;
            default: arctangent = 18'd5;
        endcase
    end

    // Turn towards zero angle, or towards y = 0 when vectoring
    assign positive = vectoring ? y[19] : ~angle[19];

    assign x_shifted = $signed(x) >>> shift;
    assign y_shifted = $signed(y) >>> shift;

    assign x_next = positive ? x - y_shifted : x + y_shifted;
    assign y_next = positive ? y + x_shifted : y - x_shifted;
    assign angle_next = positive ? angle - {2'b00, arctangent} : angle + {2'b00, arctangent};

endmodule

// CORDIC micro-rotation

module acc_cordic (
    input  wire [19:0] x,
    input  wire [19:0] y,
    input  wire [19:0] angle,
    input  wire        vectoring,
    input  wire [3:0]  x_shift,
    input  wire [3:0]  y_shift,
    input  wire [17:0] arctangent,
    output wire [19:0] x_next,
    output wire [19:0] y_next,
    output wire [19:0] angle_next
);

    wire        positive;
    wire [19:0] x_shifted;
    wire [19:0] y_shifted;
    wire [19:0] x_term;
    wire [19:0] y_term;
    wire [19:0] angle_term;

    // Turn towards zero angle, or towards y = 0 when vectoring
    assign positive = vectoring ? y[19] : ~angle[19];

    assign x_shifted = $signed(x) >>> x_shift;
    assign y_shifted = $signed(y) >>> y_shift;

    // Add or subtract in one adder each, with the direction in the operand and the carry-in
    assign x_term = y_shifted ^ {20{positive}};
    assign y_term = x_shifted ^ {20{~positive}};
    assign angle_term = {2'b00, arctangent} ^ {20{positive}};

    assign x_next = x + x_term + {19'd0, positive};
    assign y_next = y + y_term + {19'd0, ~positive};
    assign angle_next = angle + angle_term + {19'd0, positive};

endmodule

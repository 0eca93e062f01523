// Shared lane memories for the lane miter

// Both copies read the same free words. This is sound because the miter asserts that both copies drive
// their memories alike, and both start with the same memory contents.

// Return the miter's free history word in both copies
module acc_sram_1p64x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [5:0]  addr,
    input  wire [63:0] wdata,
    input  wire [63:0] mask,
    output wire [63:0] rdata
);

    assign rdata = lane_miter.history_read_data;

endmodule

// Return the miter's free coefficient word in both copies
module acc_sram_2p256x32 (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [7:0]  read_addr,
    output wire [31:0] read_data,
    input  wire        write_enable,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data
);

    assign read_data = lane_miter.coefficient_read_data;

endmodule

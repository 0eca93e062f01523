// Wanted-channel delay

module acc_wanted_delay (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pass_start,
    input  wire        clear,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,
    output reg  [15:0] delayed_i,
    output reg  [15:0] delayed_q
);

    reg         write_cycle;
    reg  [4:0]  pointer;
    wire        write;
    wire [63:0] read_data;

    // Read x(p-32) in pass cycle 0, write x(p) over it in cycle 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_cycle <= 1'b0;
        end else begin
            write_cycle <= pass_start;
        end
    end

    // The clear writes all 128 cycles, so the pointer wraps back to its start.
    // The sample register is held at zero until the first pass, so no data mux is needed.
    assign write = write_cycle | clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= 5'd0;
        end else if (write) begin
            pointer <= pointer + 5'd1;
        end
    end

    acc_sram_1p64x64 u_ram (
        .clk   (clk),
        .enable(pass_start | write),
        .write (write),
        .addr  ({1'b0, pointer}),
        .wdata ({32'd0, sample_i, sample_q}),
        .mask  ({32'd0, 32'hffffffff}),
        .rdata (read_data)
    );

    // Capture the read data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delayed_i <= 16'd0;
            delayed_q <= 16'd0;
        end else if (write_cycle) begin
            delayed_i <= read_data[31:16];
            delayed_q <= read_data[15:0];
        end
    end

endmodule

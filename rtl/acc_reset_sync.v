// Reset synchronizer

module acc_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    reg stage_1;
    reg stage_2;

    // Assert at once, release after two edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // Scan drives the reset straight from the port
    assign rst_sync_n = scan_mode ? rst_n : stage_2;

endmodule

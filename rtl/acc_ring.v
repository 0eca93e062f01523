// Register ring

module acc_ring (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_shift,
    input  wire        ring_update,
    input  wire        ring_capture,
    input  wire        ring_di,
    output wire        ring_do,
    input  wire        scan_en,
    input  wire        status_load,
    input  wire [3:0]  status,
    output wire [31:0] core_settings
);

    localparam [31:0] SETTINGS_DEFAULT = 32'h81023180;

    reg  [47:0] frame;
    reg  [31:0] settings;
    wire [3:0]  ring_status;

    // Shift or capture the frame
    // A capture wins over a shift.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame <= {16'd0, SETTINGS_DEFAULT};
        end else if (ring_capture) begin
            frame <= {12'd0, ring_status, settings};
        end else if (ring_shift) begin
            frame <= {ring_di, frame[47:1]};
        end
    end

    // Update the settings from the frame before the edge
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            settings <= SETTINGS_DEFAULT;
        end else if (ring_update) begin
            settings <= frame[31:0];
        end
    end

    assign ring_do = frame[0];

    // Transfer settings and status
    acc_crossing #(
        .SETTINGS_DEFAULT (SETTINGS_DEFAULT)
    ) u_crossing (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_update    (ring_update),
        .frame_settings (frame[31:0]),
        .settings       (settings),
        .ring_status    (ring_status),
        .clk            (clk),
        .scan_en        (scan_en),
        .status_load    (status_load),
        .status         (status),
        .core_settings  (core_settings)
    );

endmodule

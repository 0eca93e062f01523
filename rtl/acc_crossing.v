// Ring and core crossing

module acc_crossing #(
    parameter [31:0] SETTINGS_DEFAULT = 32'h81023180
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_update,
    input  wire [31:0] frame_settings,
    input  wire [31:0] settings,
    output reg  [3:0]  ring_status,
    input  wire        clk,
    input  wire        scan_en,
    input  wire        status_load,
    input  wire [3:0]  status,
    output reg  [31:0] core_settings
);

    reg  [31:0] settings_source;
    reg         settings_request;
    reg         settings_pending;
    reg         settings_acknowledge;
    wire        settings_acknowledge_ring;
    wire        settings_request_core;
    wire        settings_outstanding;
    wire        settings_send;
    wire        settings_load;

    reg  [3:0]  status_register;
    reg         status_request;
    reg         status_acknowledge;
    wire        status_request_ring;
    wire        status_acknowledge_core;
    wire        status_capture;

    wire        ring_released;
    wire        ring_reset;
    wire        gate_enable;
    wire        gated_clk;

    // Send settings at the update edge, or after the acknowledge if one is outstanding
    acc_sync u_settings_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (settings_acknowledge),
        .q     (settings_acknowledge_ring)
    );

    assign settings_outstanding = settings_request ^ settings_acknowledge_ring;
    assign settings_send = ~settings_outstanding & (ring_update | settings_pending);

    // The source has no reset, so a ring reset cannot change it while the core loads it.
    always @(posedge ring_clk) begin
        if (settings_send) begin
            settings_source <= ring_update ? frame_settings : settings;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            settings_request <= 1'b0;
        end else if (settings_send) begin
            settings_request <= ~settings_request;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            settings_pending <= 1'b0;
        end else begin
            settings_pending <= settings_outstanding & (ring_update | settings_pending);
        end
    end

    // Take the status when the ring sees a new request
    acc_sync u_status_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_request),
        .q     (status_request_ring)
    );

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_status <= 4'd0;
        end else if (status_request_ring ^ status_acknowledge) begin
            ring_status <= status_register;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_acknowledge <= 1'b0;
        end else begin
            status_acknowledge <= status_request_ring;
        end
    end

    // Synchronize into the core clock
    // These flops have no reset because a core reset must leave the crossing alone.
    acc_sync u_ring_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (ring_rst_n),
        .q     (ring_released)
    );

    acc_sync u_settings_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (settings_request),
        .q     (settings_request_core)
    );

    acc_sync u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (status_acknowledge),
        .q     (status_acknowledge_core)
    );

    assign ring_reset = ~ring_released;
    assign settings_load = settings_request_core ^ settings_acknowledge;
    assign status_capture = status_load & ~(status_request ^ status_acknowledge_core);

    // Open the core-side clock only for a load or a clear
    assign gate_enable = ring_reset | settings_load | status_capture;

    acc_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Load the settings copy, or clear it in a ring reset
    always @(posedge gated_clk) begin
        if (ring_reset) begin
            core_settings <= SETTINGS_DEFAULT;
        end else if (settings_load) begin
            core_settings <= settings_source;
        end
    end

    always @(posedge gated_clk) begin
        if (ring_reset) begin
            settings_acknowledge <= 1'b0;
        end else begin
            settings_acknowledge <= settings_request_core;
        end
    end

    // Load the status at a pass end, or clear it in a ring reset
    always @(posedge gated_clk) begin
        if (ring_reset) begin
            status_register <= 4'd0;
            status_request <= 1'b0;
        end else if (status_capture) begin
            status_register <= status;
            status_request <= ~status_request;
        end
    end

endmodule

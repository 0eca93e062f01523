// Pass sequencer

module acc_sequencer #(
    parameter LANES = 2,
    parameter COUNT_WIDTH = (LANES > 2) ? 9 : 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    input  wire        in_valid,
    input  wire [31:0] core_settings,
    input  wire        present_upper,
    input  wire        present_lower,
    input  wire        evaluated,
    output reg         pass_start,
    output reg  [6:0]  pass_cycle,
    output reg         clear,
    output reg  [6:0]  clear_count,
    output reg  [15:0] sample_i,
    output reg  [15:0] sample_q,
    output reg         run,
    output reg         step_valid,
    output reg  [COUNT_WIDTH-1:0] count,
    output wire        newest_upper,
    output wire        newest_lower,
    output wire [7:0]  mu_mant,
    output wire [3:0]  mu_exp,
    output wire        upper_enable,
    output wire        lower_enable,
    output wire [7:0]  det_on,
    output wire [7:0]  det_off,
    output wire [1:0]  loop_gain,
    output wire        front_end_gate_enable,
    output wire        nlms_gate_enable,
    output wire        lane_gate_enable,
    output wire        status_load,
    output wire [3:0]  status
);

    localparam TAPS = 48 * LANES;

    reg                pass_active;
    reg                hold_valid;
    reg  [15:0]        hold_i;
    reg  [15:0]        hold_q;
    reg                overrun;
    reg  [TAPS-1:0]    history_upper;
    reg  [TAPS-1:0]    history_lower;
    reg  [31:0]        settings;

    wire               last_cycle;
    wire               busy;
    wire               can_start;
    wire               start;
    wire               start_new;
    wire               hold_load;
    wire               oldest_upper;
    wire               oldest_lower;
    wire [COUNT_WIDTH-1:0] count_next;

    // Decide the pass start
    assign last_cycle = (pass_cycle == 7'd123);
    assign busy = pass_active & ~last_cycle;
    assign can_start = ~busy & ~clear;
    assign start = can_start & (hold_valid | in_valid);
    assign start_new = can_start & ~hold_valid & in_valid;
    assign hold_load = in_valid & ~start_new;

    // Count the pass cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            pass_cycle <= 7'd0;
            pass_start <= 1'b0;
        end else begin
            pass_active <= start | busy;
            pass_start <= start;
            if (busy) begin
                pass_cycle <= pass_cycle + 7'd1;
            end else begin
                pass_cycle <= 7'd0;
            end
        end
    end

    // Clear the memories after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear <= 1'b1;
            clear_count <= 7'd0;
        end else if (clear) begin
            clear <= ~(&clear_count);
            clear_count <= clear_count + 7'd1;
        end
    end

    // Hold a waiting sample
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= hold_load | (hold_valid & ~start);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_i <= 16'd0;
            hold_q <= 16'd0;
        end else if (hold_load) begin
            hold_i <= in_i;
            hold_q <= in_q;
        end
    end

    // Flag a replaced sample
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
        end else if (in_valid & hold_valid & ~start) begin
            overrun <= 1'b1;
        end
    end

    // Load the sample of the pass
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i <= 16'd0;
            sample_q <= 16'd0;
        end else if (start) begin
            sample_i <= hold_valid ? hold_i : in_i;
            sample_q <= hold_valid ? hold_q : in_q;
        end
    end

    // Load the working settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settings <= 32'd0;
        end else if (start) begin
            settings <= core_settings;
        end
    end

    assign mu_mant = settings[7:0];
    assign mu_exp = settings[11:8];
    assign upper_enable = settings[12];
    assign lower_enable = settings[13];
    assign det_on = settings[21:14];
    assign det_off = settings[29:22];
    assign loop_gain = settings[31:30];

    // Count the non-zero words r(p) to r(p-TAPS+1)
    assign oldest_upper = history_upper[TAPS-1];
    assign oldest_lower = history_lower[TAPS-1];
    assign count_next = count + {{(COUNT_WIDTH-1){1'b0}}, present_upper} + {{(COUNT_WIDTH-1){1'b0}}, present_lower} - {{(COUNT_WIDTH-1){1'b0}}, oldest_upper} - {{(COUNT_WIDTH-1){1'b0}}, oldest_lower};

    // Shift the present flags at the pass start
    // The lanes run when r(p) or any of the words the old count covers, r(p-1) to r(p-TAPS), is non-zero.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_upper <= {TAPS{1'b0}};
            history_lower <= {TAPS{1'b0}};
            count <= {COUNT_WIDTH{1'b0}};
            run <= 1'b0;
            step_valid <= 1'b0;
        end else if (start) begin
            history_upper <= {history_upper[TAPS-2:0], present_upper};
            history_lower <= {history_lower[TAPS-2:0], present_lower};
            count <= count_next;
            run <= present_upper | present_lower | (|count);
            step_valid <= run;
        end
    end

    assign newest_upper = history_upper[0];
    assign newest_lower = history_lower[0];

    // Open the root gates
    // A pass that evaluates neither side needs the front end only up to the history store in cycle 20.
    assign front_end_gate_enable = (pass_active & ((pass_cycle <= 7'd20) | (evaluated & (pass_cycle <= 7'd109)))) | clear;
    assign nlms_gate_enable = (pass_active & ((pass_cycle <= 7'd16) | (pass_cycle >= 7'd113))) | clear;
    assign lane_gate_enable = (pass_active & run) | clear;

    // Report the status at the pass end
    assign status_load = last_cycle;
    assign status = {run, present_lower, present_upper, overrun};

endmodule

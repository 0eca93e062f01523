// Channel filter miter for mutant 109

module channel_filter_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        present_this,
    input wire        present_other,
    input wire [19:0] rotated_i,
    input wire [19:0] rotated_q,
    input wire [31:0] tap_word,
    input wire [15:0] coefficient
);

    // Front-end clock schedule: the memory clear after a reset, then passes.
    // A pass runs cycles 0 to 109 when a side is evaluated and cycles 0 to 20 otherwise. The front-end gate is
    // closed from there to the next pass start, so the filter sees no other edge.
    reg       clear;
    reg [6:0] clear_count;
    reg [6:0] pass_cycle;
    reg [1:0] pass_count;
    reg       evaluate;
    reg       evaluate_other;
    wire      evaluated = evaluate | evaluate_other;
    wire      pass_end = (pass_cycle == 7'd109) | ((pass_cycle == 7'd20) & ~evaluated);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear <= 1'b1;
            clear_count <= 7'd0;
            pass_cycle <= 7'd0;
        end else if (clear) begin
            clear <= ~(&clear_count);
            clear_count <= clear_count + 7'd1;
        end else begin
            pass_cycle <= pass_end ? 7'd0 : pass_cycle + 7'd1;
        end
    end

    // Pick the evaluated sides in pass cycle 1, with free present flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_count <= 2'd0;
            evaluate <= 1'b0;
            evaluate_other <= 1'b0;
        end else if (!clear && pass_cycle == 7'd1) begin
            pass_count <= pass_count + 2'd1;
            evaluate <= present_this | (pass_count == 2'd0);
            evaluate_other <= present_other | (pass_count == 2'd0);
        end
    end

    // Decode the filter steps and their readers as the front end and the side tracker do
    wire even = ~pass_cycle[0];
    wire clear_write = clear & (clear_count < 7'd31);

    reg gain_load;
    reg swap;
    reg multiply;
    reg accumulate;
    reg preset;
    reg pair_load;
    reg fold_load;
    reg ram_write;
    reg vector_load;
    reg side_window;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_load <= 1'b0;
            swap <= 1'b0;
            multiply <= 1'b0;
            accumulate <= 1'b0;
            preset <= 1'b0;
            pair_load <= 1'b0;
            fold_load <= 1'b0;
            ram_write <= 1'b0;
            vector_load <= 1'b0;
            side_window <= 1'b0;
        end else begin
            gain_load <= (pass_cycle == 7'd15);
            swap <= (pass_cycle == 7'd16) | ((pass_cycle >= 7'd24) & (pass_cycle <= 7'd54) & even);
            multiply <= (pass_cycle == 7'd16) | (pass_cycle == 7'd17) | ((pass_cycle >= 7'd24) & (pass_cycle <= 7'd55));
            accumulate <= (pass_cycle == 7'd17) | (pass_cycle == 7'd18) | ((pass_cycle >= 7'd25) & (pass_cycle <= 7'd56));
            preset <= (pass_cycle == 7'd16) | (pass_cycle == 7'd24);
            pair_load <= (pass_cycle >= 7'd22) & (pass_cycle <= 7'd52) & even;
            fold_load <= (pass_cycle >= 7'd23) & (pass_cycle <= 7'd53) & ~even;
            ram_write <= (pass_cycle == 7'd19) | clear_write;
            vector_load <= (pass_cycle == 7'd57);
            side_window <= (pass_cycle >= 7'd21) & (pass_cycle <= 7'd99);
        end
    end

    // Hold the steps of a side that is not evaluated inside its window
    wire active = evaluate | ~side_window;

    // Original and mutant on the same inputs
    wire [15:0] original_i;
    wire [15:0] original_q;
    wire [15:0] mutant_i;
    wire [15:0] mutant_q;

    acc_channel_filter original (
        .clk         (clk),
        .rst_n       (rst_n),
        .gain_load   (gain_load),
        .pair_load   (pair_load & active),
        .fold_load   (fold_load & active),
        .swap        (swap & active),
        .multiply    (multiply & active),
        .accumulate  (accumulate & active),
        .preset      (preset & active),
        .rotated_i   (rotated_i),
        .rotated_q   (rotated_q),
        .tap_word    (tap_word),
        .coefficient (coefficient),
        .result_i    (original_i),
        .result_q    (original_q)
    );

    `MUTANT mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .gain_load   (gain_load),
        .pair_load   (pair_load & active),
        .fold_load   (fold_load & active),
        .swap        (swap & active),
        .multiply    (multiply & active),
        .accumulate  (accumulate & active),
        .preset      (preset & active),
        .rotated_i   (rotated_i),
        .rotated_q   (rotated_q),
        .tap_word    (tap_word),
        .coefficient (coefficient),
        .result_i    (mutant_i),
        .result_q    (mutant_q)
    );

    // Start from a reset
    // The bad variant drops this assumption, so that the copies may start from different states.
    reg first_step = 1'b1;

    always @(posedge clk) begin
        first_step <= 1'b0;
    end

`ifndef NO_RESET_START
    always @(*) begin
        if (first_step) begin
            start_in_reset: assume (!rst_n);
        end
    end
`endif

    // Compare the results where the filter RAM write and the vectoring load take them
    wire read = ram_write | (vector_load & evaluate);

    always @(*) begin
        if (rst_n && read) begin
            results_equal: assert (original_i == mutant_i && original_q == mutant_q);
        end
    end

    // Helper invariants for the induction
    // The sums agree from each preset to the read that follows it, and are zero during the clear.
    // A side that is not evaluated skips the second preset, so its sums agree only up to the history store.
    wire sums_agree = clear || (pass_cycle >= 7'd18 && pass_cycle <= 7'd20) ||
                      (evaluate && pass_cycle >= 7'd26 && pass_cycle <= 7'd58);

    always @(*) begin
        if (rst_n) begin
            operands_equal: assert (original.pair_word == mutant.pair_word && original.operand == mutant.operand &&
                                    original.waiting == mutant.waiting);
            products_equal: assert (original.product_0 == mutant.product_0 && original.product_1 == mutant.product_1 &&
                                    original.product_2 == mutant.product_2 && original.product_3 == mutant.product_3);
            if (clear) begin
                clear_zero: assert (original.product_0 == 24'd0 && original.product_1 == 24'd0 &&
                                    original.product_2 == 24'd0 && original.product_3 == 22'd0 &&
                                    original.sum_current == 34'd0 && original.sum_waiting == 34'd0);
            end
            if (sums_agree) begin
                sums_equal: assert (original.sum_current == mutant.sum_current &&
                                    original.sum_waiting == mutant.sum_waiting);
            end
            schedule: assert (clear ? pass_cycle == 7'd0 : pass_cycle <= 7'd109);
            skipped: assert (evaluated || pass_cycle <= 7'd20);
        end
    end

endmodule

// Lane miter for mutant 19

module lane_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        step_valid_next,
    input wire [3:0]  mu_exp,
    input wire [15:0] step_i,
    input wire [15:0] step_q,
    input wire [63:0] newest_word,
    input wire [63:0] history_word,
    input wire [31:0] coefficient_word
);

    // Lane clock schedule: the memory clear after a reset, then running passes back to back.
    // The lane gate is closed in stopped passes and between passes, so the lane sees no other edge.
    reg       clear;
    reg [6:0] clear_count;
    reg [6:0] pass_cycle;
    reg       step_valid;
    reg       after_restart;

    wire pass_end = clear ? (&clear_count) : (pass_cycle == 7'd123);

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

    // Pick step_valid for each pass, so that any pass may follow a stop
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            after_restart <= 1'b0;
        end else if (pass_end) begin
            step_valid <= step_valid_next;
            after_restart <= ~clear & ~step_valid;
        end
    end

    wire pass_start = ~clear & (pass_cycle == 7'd0);
    wire run = ~clear;
    wire restart = ~clear & ~step_valid;

    // Read zero as the 48 update operands of a pass that clears the step, and free words otherwise.
    // The proof rests on this, and restart_check.sh tests it on the RTL in every bench run.
    // The bad variant drops it, so that the mutant's step meets a non-zero operand.
    wire operand_read = ~pass_cycle[0] & (pass_cycle >= 7'd2) & (pass_cycle <= 7'd96);
`ifdef NO_ZERO_OPERANDS
    wire [63:0] history_read_data = history_word;
`else
    wire [63:0] history_read_data = (restart & operand_read) ? 64'd0 : history_word;
`endif
    wire [31:0] coefficient_read_data = coefficient_word;

    // Original and mutant on the same inputs
    wire [63:0] original_oldest;
    wire [39:0] original_sum_i;
    wire [39:0] original_sum_q;
    wire [63:0] mutant_oldest;
    wire [39:0] mutant_sum_i;
    wire [39:0] mutant_sum_q;

    acc_lane #(
        .INDEX (1)
    ) original (
        .clk         (clk),
        .rst_n       (rst_n),
        .pass_start  (pass_start),
        .pass_cycle  (pass_cycle),
        .run         (run),
        .clear       (clear),
        .clear_count (clear_count),
        .mu_exp      (mu_exp),
        .step_i      (step_i),
        .step_q      (step_q),
        .step_valid  (step_valid),
        .newest_word (newest_word),
        .oldest_word (original_oldest),
        .sum_i       (original_sum_i),
        .sum_q       (original_sum_q)
    );

    `MUTANT #(
        .INDEX (1)
    ) mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .pass_start  (pass_start),
        .pass_cycle  (pass_cycle),
        .run         (run),
        .clear       (clear),
        .clear_count (clear_count),
        .mu_exp      (mu_exp),
        .step_i      (step_i),
        .step_q      (step_q),
        .step_valid  (step_valid),
        .newest_word (newest_word),
        .oldest_word (mutant_oldest),
        .sum_i       (mutant_sum_i),
        .sum_q       (mutant_sum_q)
    );

    // Start from a reset
    reg first_step = 1'b1;

    always @(posedge clk) begin
        first_step <= 1'b0;
    end

    always @(*) begin
        if (first_step) begin
            start_in_reset: assume (!rst_n);
        end
    end

    // Compare the outputs, and the memory inputs that make the shared read words sound
    wire outputs_equal = original_oldest == mutant_oldest && original_sum_i == mutant_sum_i &&
                         original_sum_q == mutant_sum_q;
    wire history_ram_equal = original.u_history_ram.enable == mutant.u_history_ram.enable &&
                             original.u_history_ram.write == mutant.u_history_ram.write &&
                             original.u_history_ram.addr == mutant.u_history_ram.addr &&
                             original.u_history_ram.wdata == mutant.u_history_ram.wdata;
    wire coefficient_ram_equal = original.u_coefficient_ram.read_enable == mutant.u_coefficient_ram.read_enable &&
                                 original.u_coefficient_ram.read_addr == mutant.u_coefficient_ram.read_addr &&
                                 original.u_coefficient_ram.write_enable == mutant.u_coefficient_ram.write_enable &&
                                 original.u_coefficient_ram.write_addr == mutant.u_coefficient_ram.write_addr &&
                                 original.u_coefficient_ram.write_data == mutant.u_coefficient_ram.write_data;

    // Helper invariants for the induction
    // The step copies differ only from the clear to the load at pass cycle 122, and the update path
    // differs only where a stale or late operand meets that step, never at a coefficient load.
    // They form one assertion with the comparison, so that the induction assumes all of them in its earlier frames.
    wire step_differs = restart & (pass_cycle >= 7'd1) & (pass_cycle <= 7'd122);
    wire high_product_differs = restart & (((pass_cycle >= 7'd2) & (pass_cycle <= 7'd4)) | (pass_cycle >= 7'd101));
    wire update_differs = (restart & (((pass_cycle >= 7'd3) & (pass_cycle <= 7'd5)) | (pass_cycle >= 7'd102))) |
                          (after_restart & (pass_cycle == 7'd0));
    wire high_differs = (restart & (((pass_cycle >= 7'd4) & (pass_cycle <= 7'd6)) | (pass_cycle >= 7'd103))) |
                        (after_restart & (pass_cycle <= 7'd1));

    wire schedule = (clear ? pass_cycle == 7'd0 : pass_cycle <= 7'd123) &&
                    (!clear || (!step_valid && !after_restart));
    wire taps = original.tap_valid[0] == (run & (pass_cycle >= 7'd5) & (pass_cycle <= 7'd100)) &&
                original.tap_valid[1] == (run & (pass_cycle >= 7'd6) & (pass_cycle <= 7'd101)) &&
                original.tap_valid[2] == (run & (pass_cycle >= 7'd7) & (pass_cycle <= 7'd102)) &&
                original.tap_valid[3] == (run & (pass_cycle >= 7'd8) & (pass_cycle <= 7'd103)) &&
                original.tap_valid[4] == (run & (pass_cycle >= 7'd9) & (pass_cycle <= 7'd104));
    wire shared_equal = original.tap_valid == mutant.tap_valid &&
                        original.upper_side == mutant.upper_side &&
                        original.history_read == mutant.history_read &&
                        original.history_write == mutant.history_write &&
                        original.history_address == mutant.history_address &&
                        original.newest == mutant.newest &&
                        original.product_word == mutant.product_word &&
                        original.product_reference == mutant.product_reference &&
                        original.product_reference_cross == mutant.product_reference_cross &&
                        original.coefficient_read_address == mutant.coefficient_read_address &&
                        original.coefficient_write_address == mutant.coefficient_write_address &&
                        original.u_lfsr.state == mutant.u_lfsr.state &&
                        original.update_word == mutant.update_word &&
                        original.update_reference == mutant.update_reference &&
                        original.update_reference_cross == mutant.update_reference_cross &&
                        original.lane_step_i == mutant.lane_step_i &&
                        original.lane_step_i_cross == mutant.lane_step_i_cross &&
                        original.lane_step_q_cross == mutant.lane_step_q_cross;
    wire operand_zero = !(restart && pass_cycle >= 7'd3 && pass_cycle <= 7'd98) || original.update_word == 64'd0;
    wire reference_zero = !(restart && pass_cycle >= 7'd4 && pass_cycle <= 7'd99) ||
                          original.update_reference == 32'd0;
    wire step_copies = step_differs ? (original.lane_step_q == 16'h0000 && mutant.lane_step_q == 16'h1000)
                                    : (original.lane_step_q == mutant.lane_step_q);
    wire products_equal = original.u_update_multiply.ii_low == mutant.u_update_multiply.ii_low &&
                          original.u_update_multiply.ii_high == mutant.u_update_multiply.ii_high &&
                          original.u_update_multiply.qq_low == mutant.u_update_multiply.qq_low &&
                          original.u_update_multiply.iq_low == mutant.u_update_multiply.iq_low &&
                          original.u_update_multiply.iq_high == mutant.u_update_multiply.iq_high &&
                          original.u_update_multiply.qi_low == mutant.u_update_multiply.qi_low &&
                          original.u_update_multiply.qi_high == mutant.u_update_multiply.qi_high &&
                          (high_product_differs ||
                           original.u_update_multiply.qq_high == mutant.u_update_multiply.qq_high);
    wire update_equal = update_differs || (original.update_i == mutant.update_i && original.update_q == mutant.update_q);
    wire high_equal = high_differs || (original.update_high_i == mutant.update_high_i &&
                                       original.update_high_q == mutant.update_high_q &&
                                       original.update_carry_i == mutant.update_carry_i &&
                                       original.update_carry_q == mutant.update_carry_q);
    wire coefficients_equal = original.coefficient == mutant.coefficient &&
                              original.coefficient_new == mutant.coefficient_new &&
                              original.coefficient_cross == mutant.coefficient_cross;

`ifdef NO_HELPERS
    wire helpers = 1'b1;
`else
    wire helpers = schedule && taps && shared_equal && operand_zero && reference_zero && step_copies &&
                   products_equal && update_equal && high_equal && coefficients_equal;
`endif

    // Compare the sums in the second part of the proof, whose script ties the mutant's coefficient registers
    // to the original's. The first part proves them equal in every cycle, so the tie is sound, and it
    // spares PDR the two product multipliers.
`ifdef SUMS
    wire compared = outputs_equal;
`else
    wire compared = original_oldest == mutant_oldest && history_ram_equal && coefficient_ram_equal && helpers;
`endif

    always @(*) begin
        if (rst_n) begin
            lane_equal: assert (compared);
        end
    end

endmodule

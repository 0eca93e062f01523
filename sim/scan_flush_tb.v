// Scan shift testbench
`timescale 1ns/10ps

module scan_flush_tb;

    localparam integer CHAINS = 8;
    localparam integer MAX_LENGTH = 4096;
    localparam integer EXTRA = 64;
    localparam real HALF = 20.0;

    reg         clk = 1'b1;
    reg  [7:0]  scan_in = 8'd0;
    wire [15:0] out_i;
    wire [15:0] out_q;
    wire        out_valid;
    wire        out_upper;
    wire        out_lower;
    wire        ring_do;
    wire [7:0]  scan_out;

    // Shift with both clocks in phase, resets high and scan mode on
    acc dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .in_i        (16'd0),
        .in_q        (16'd0),
        .in_valid    (1'b0),
        .out_i       (out_i),
        .out_q       (out_q),
        .out_valid   (out_valid),
        .out_upper   (out_upper),
        .out_lower   (out_lower),
        .ring_clk    (clk),
        .ring_rst_n  (1'b1),
        .ring_shift  (1'b0),
        .ring_update (1'b0),
        .ring_capture(1'b0),
        .ring_di     (1'b0),
        .ring_do     (ring_do),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(HALF) clk = ~clk;

    // Read the chain lengths
    integer length [0:CHAINS-1];
    integer longest;
    integer shifts;
    integer chain;
    integer value;
    reg [8*16-1:0] name;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "length%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("scan_flush: RESULT FAIL no length for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $display("scan_flush: RESULT FAIL chain %0d length %0d out of range", chain, length[chain]);
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
        end
        shifts = longest + EXTRA;
    end

    // Give each chain its own pseudo-random stream
    reg     history [0:CHAINS-1][0:MAX_LENGTH+EXTRA+3];
    integer checked [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer cycle = 0;

    genvar lane;
    generate
        for (lane = 0; lane < CHAINS; lane = lane + 1) begin : g_chain
            integer seed = 32'h5eed0000 + 977 * lane;
            integer source;
            reg     bit_in;

            // Compare scan_out with the bit entered length cycles before, then present the next bit
            always @(negedge clk) begin
                if (cycle >= length[lane]) begin
                    checked[lane] = checked[lane] + 1;
                    if (scan_out[lane] !== history[lane][cycle - length[lane] + 1]) begin
                        if (errors[lane] < 5)
                            $display("scan_flush: chain %0d shift %0d: scan_out %b, expected %b",
                                     lane, cycle, scan_out[lane], history[lane][cycle - length[lane] + 1]);
                        errors[lane] = errors[lane] + 1;
                    end
                end
                source = $random(seed);
                bit_in = source[7];
                history[lane][cycle + 1] = bit_in;
                scan_in[lane] = bit_in;
            end
        end
    endgenerate

    // Count shifts and report
    integer failed;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checked[chain] = 0;
            errors[chain] = 0;
        end
        #1;
        $display("scan_flush: shifting %0d bits through %0d chains, longest %0d", shifts, CHAINS, longest);
        while (cycle <= shifts) begin
            @(negedge clk);
            #1 cycle = cycle + 1;
            if (cycle % 200 == 0)
                $display("scan_flush: %0d of %0d shifts", cycle, shifts);
        end
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan_flush: chain %0d length %0d: %0d bits compared, %0d mismatches: %s",
                     chain, length[chain], checked[chain], errors[chain],
                     (errors[chain] == 0 && checked[chain] >= EXTRA) ? "PASS" : "FAIL");
            if (errors[chain] != 0 || checked[chain] < EXTRA) failed = failed + 1;
        end
        if (failed == 0)
            $display("scan_flush: RESULT PASS");
        else
            $display("scan_flush: RESULT FAIL %0d chains", failed);
        $finish;
    end

endmodule

`timescale 1ns / 10ps

module scan_shift_tb;

    parameter int CHAINS = 16;
    parameter int MAX_LENGTH = 400;
    localparam int EXTRA = 64;
    localparam int CYCLES = MAX_LENGTH + EXTRA;

    logic              core_clk = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

`ifdef FABRIC_CLOCK
    `DUT dut (
        .core_clk  (core_clk),
        .fabric_clk(core_clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    `DUT dut (
        .core_clk(core_clk),
        .scan_en (scan_en),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );
`endif

    // chain table: chain_length * 2 + inversion parity
    logic [31:0] chain_words [CHAINS];
    logic [CYCLES-1:0] sent [CHAINS];
    logic [CYCLES-1:0] seen [CHAINS];

    // shift at 100 MHz
    always #5 core_clk = !core_clk;

    function automatic logic [31:0] next_random(input logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        return state ^ (state << 5);
    endfunction

    initial begin
        int failures;
        $readmemh(`CHAIN_TABLE, chain_words);

        for (int i = 0; i < CHAINS; i++) begin
            logic [31:0] state;
            state = 32'h9E37_79B9 * (i + 1);
            for (int u = 0; u < CYCLES; u++) begin
                state = next_random(state);
                sent[i][u] = state[16];
            end
        end

        // sample scan_out, then drive scan_in, one bit a cycle
        for (int u = 0; u < CYCLES; u++) begin
            @(negedge core_clk);
            for (int i = 0; i < CHAINS; i++) begin
                seen[i][u] = scan_out[i];
            end
            for (int i = 0; i < CHAINS; i++) begin
                scan_in[i] = sent[i][u];
            end
        end

        // every delay and polarity that fits the whole tail
        failures = 0;
        for (int i = 0; i < CHAINS; i++) begin
            int chain_length;
            bit inverted;
            int fit_count;
            int found_delay;
            bit found_inverted;
            string expected_polarity;
            string found_polarity;

            chain_length = int'(chain_words[i][31:1]);
            inverted = chain_words[i][0];
            fit_count = 0;
            found_delay = -1;
            found_inverted = 1'b0;
            if ($isunknown(chain_words[i]) || chain_length == 0 || chain_length > MAX_LENGTH) begin
                $display("chain %0d: no usable chain_length in the chain table", i);
                failures++;
                continue;
            end
            for (int delay = 1; delay <= MAX_LENGTH; delay++) begin
                for (int polarity = 0; polarity < 2; polarity++) begin
                    bit fits;
                    fits = 1'b1;
                    for (int u = delay; u < CYCLES && fits; u++) begin
                        if (seen[i][u] !== (sent[i][u - delay] ^ 1'(polarity))) begin
                            fits = 1'b0;
                        end
                    end
                    if (fits) begin
                        fit_count++;
                        found_delay = delay;
                        found_inverted = 1'(polarity);
                    end
                end
            end

            expected_polarity = inverted ? "inverted" : "not inverted";
            found_polarity = found_inverted ? "inverted" : "not inverted";
            if (fit_count == 1 && found_delay == chain_length && found_inverted == inverted) begin
                $display("chain %0d: %0d flops, pattern out after %0d cycles, %s", i, chain_length, found_delay,
                         expected_polarity);
            end else if (fit_count == 0) begin
                $display("chain %0d: %0d flops, pattern never seen at scan_out", i, chain_length);
                failures++;
            end else begin
                $display("chain %0d: %0d flops %s, pattern out after %0d cycles %s (%0d fits)", i, chain_length,
                         expected_polarity, found_delay, found_polarity, fit_count);
                failures++;
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("%0d of %0d chains failed", failures, CHAINS);
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule

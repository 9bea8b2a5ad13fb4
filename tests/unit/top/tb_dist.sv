`timescale 1ps/1ps

module tb_dist;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #470 clk = !clk;

    logic        rng_valid = 1'b0;
    logic [31:0] rng_data = '0;
    logic [6:0]  rng_bin = '0;
    logic [4:0]  rng_sym = '0;
    logic        rng_sof = 1'b0;
    logic [5:0]  rng_beam = '0;
    logic [2:0]  rng_alpha = '0;
    logic        rng_clear = 1'b0;

    logic [3:0]       smp_valid;
    logic [31:0]      smp_data;
    logic [4:0]       smp_bin;
    logic [4:0]       smp_sym;
    logic [3:0]       smp_sof;
    logic [3:0][5:0]  smp_beam;
    logic [3:0][2:0]  smp_alpha;
    logic [3:0]       smp_clear;

    range_dist u_dist (
        .clk(clk), .rst(rst),
        .rng_valid(rng_valid), .rng_data(rng_data), .rng_bin(rng_bin), .rng_sym(rng_sym),
        .rng_sof(rng_sof), .rng_beam(rng_beam), .rng_alpha(rng_alpha), .rng_clear(rng_clear),
        .smp_valid(smp_valid), .smp_data(smp_data), .smp_bin(smp_bin), .smp_sym(smp_sym),
        .smp_sof(smp_sof), .smp_beam(smp_beam), .smp_alpha(smp_alpha), .smp_clear(smp_clear)
    );

    int errors = 0;
    int samples = 0;

    // expected tile state
    logic        want_valid;
    logic [1:0]  want_tile;
    logic [31:0] want_data;
    logic [4:0]  want_bin;
    logic [4:0]  want_sym;
    logic        want_sof;
    logic [3:0]  tile_started;
    logic [3:0][5:0] frame_beam_of;
    logic [3:0][2:0] frame_alpha_of;
    logic [3:0]      frame_clear_of;
    logic [5:0]  beam_now;
    logic [2:0]  alpha_now;
    logic        clear_now;

    always @(posedge clk) begin
        if (!rst) begin
            if (want_valid) begin
                if (smp_valid !== (4'b0001 << want_tile) || smp_data !== want_data
                    || smp_bin !== want_bin || smp_sym !== want_sym
                    || smp_sof !== (want_sof ? (4'b0001 << want_tile) : 4'b0000)) begin
                    $display("FAIL sample %0d: valid %b sof %b data %h bin %0d sym %0d", samples,
                             smp_valid, smp_sof, smp_data, smp_bin, smp_sym);
                    errors++;
                end
                samples++;
            end else if (smp_valid !== 4'b0000 || smp_sof !== 4'b0000) begin
                $display("FAIL valid without a sample");
                errors++;
            end
            for (int t = 0; t < 4; t++) begin
                if (tile_started[t] && (smp_beam[t] !== frame_beam_of[t] || smp_alpha[t] !== frame_alpha_of[t]
                                        || smp_clear[t] !== frame_clear_of[t])) begin
                    $display("FAIL tile %0d frame fields %0d/%0d/%0d, expected %0d/%0d/%0d", t,
                             smp_beam[t], smp_alpha[t], smp_clear[t],
                             frame_beam_of[t], frame_alpha_of[t], frame_clear_of[t]);
                    errors++;
                end
            end
        end
    end

    function automatic logic [6:0] bitrev7(input logic [6:0] value);
        logic [6:0] result;
        for (int i = 0; i < 7; i++) begin
            result[i] = value[6 - i];
        end
        return result;
    endfunction

    logic [3:0] first_pending;

    task automatic send(input logic [6:0] bin, input logic [4:0] sym, input logic sof);
        logic [1:0] tile;
        tile = bin[1:0];
        while ($urandom_range(0, 3) == 0) begin
            rng_valid = 1'b0;
            @(posedge clk);
            #100;
            want_valid = 1'b0;
        end
        rng_valid = 1'b1;
        rng_data = $urandom;
        rng_bin = bin;
        rng_sym = sym;
        rng_sof = sof;
        rng_beam = sof ? beam_now : 6'($urandom);
        rng_alpha = sof ? alpha_now : 3'($urandom);
        rng_clear = sof ? clear_now : 1'($urandom);
        if (sof) begin
            first_pending = 4'b1111;
        end
        @(posedge clk);
        #100;
        want_valid = 1'b1;
        want_tile = tile;
        want_data = rng_data;
        want_bin = bin[6:2];
        want_sym = sym;
        want_sof = first_pending[tile];
        if (first_pending[tile]) begin
            tile_started[tile] = 1'b1;
            frame_beam_of[tile] = beam_now;
            frame_alpha_of[tile] = alpha_now;
            frame_clear_of[tile] = clear_now;
        end
        first_pending[tile] = 1'b0;
        rng_valid = 1'b0;
    endtask

    initial begin
        want_valid = 1'b0;
        tile_started = '0;
        first_pending = '0;
        repeat (3) @(posedge clk);
        #100;
        rst = 1'b0;

        // back-to-back frames, each tile switching on its own first sample
        for (int f = 0; f < 4; f++) begin
            beam_now = 6'($urandom);
            alpha_now = 3'($urandom);
            clear_now = 1'($urandom);
            for (int s = 0; s < 32; s++) begin
                for (int m = 0; m < 128; m++) begin
                    send(bitrev7(7'(m)), 5'(s), s == 0 && m == 0);
                end
            end
        end
        @(posedge clk);
        #100;
        want_valid = 1'b0;
        repeat (3) @(posedge clk);

        if (samples != 4 * 4096) begin
            $display("FAIL %0d samples checked", samples);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS tb_dist: %0d samples", samples);
        end else begin
            $display("FAIL tb_dist: %0d errors", errors);
        end
        $finish;
    end

endmodule

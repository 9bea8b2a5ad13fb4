module tb_range_xform;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic        in_ready;
    logic [63:0] in_data = '0;
    logic        in_sof = 1'b0;
    logic [5:0]  in_beam = '0;
    logic        frm_cfg_ready = 1'b0;
    logic        frm_hold = 1'b0;
    logic [6:0]  frm_ifft_scale = '0;
    logic [2:0]  frm_alpha = '0;
    logic        frm_clear = 1'b0;
    logic [4:0]  frm_rank = '0;
    logic [7:0]  frm_scale = '0;
    logic [11:0] frm_limit = '0;
    logic        rng_valid;
    logic [31:0] rng_data;
    logic [6:0]  rng_bin;
    logic [4:0]  rng_sym;
    logic        rng_sof;
    logic [5:0]  rng_beam;
    logic [2:0]  rng_alpha;
    logic        rng_clear;
    logic [4:0]  rng_rank;
    logic [7:0]  rng_scale;
    logic [11:0] rng_limit;
    logic        sts_sof_taken;
    logic        sts_frame_end;
    logic        sts_drop;
    logic        sts_sof_err;
    logic        sts_busy;
    logic [15:0] scan_out;

    range_xform dut (
        .core_clk      (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .scan_in       (16'h0),
        .scan_out      (scan_out),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_sof        (in_sof),
        .in_beam       (in_beam),
        .frm_cfg_ready (frm_cfg_ready),
        .frm_hold      (frm_hold),
        .frm_ifft_scale(frm_ifft_scale),
        .frm_alpha     (frm_alpha),
        .frm_clear     (frm_clear),
        .frm_rank      (frm_rank),
        .frm_scale     (frm_scale),
        .frm_limit     (frm_limit),
        .rng_valid     (rng_valid),
        .rng_data      (rng_data),
        .rng_bin       (rng_bin),
        .rng_sym       (rng_sym),
        .rng_sof       (rng_sof),
        .rng_beam      (rng_beam),
        .rng_alpha     (rng_alpha),
        .rng_clear     (rng_clear),
        .rng_rank      (rng_rank),
        .rng_scale     (rng_scale),
        .rng_limit     (rng_limit),
        .sts_sof_taken (sts_sof_taken),
        .sts_frame_end (sts_frame_end),
        .sts_drop      (sts_drop),
        .sts_sof_err   (sts_sof_err),
        .sts_busy      (sts_busy)
    );

    always #1 clk = !clk;

    int result;
    int cycles = 0;
    int sof_taken = 0;
    int frame_end = 0;
    int drops = 0;
    int sof_errors = 0;
    int busy_cycles = 0;
    int ready_errors = 0;
    int ready_low = 0;
    int cfg_low_cycles = 0;

    // counters and monitors
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (cycles > 100000) begin
            $fatal(1, "time-out");
        end
        sof_taken <= sof_taken + int'(sts_sof_taken);
        frame_end <= frame_end + int'(sts_frame_end);
        drops <= drops + int'(sts_drop);
        sof_errors <= sof_errors + int'(sts_sof_err);
        busy_cycles <= busy_cycles + int'(sts_busy);
        cfg_low_cycles <= frm_cfg_ready ? 0 : cfg_low_cycles + 1;
        if (in_ready && (cfg_low_cycles >= 3 || !rst_n)) begin
            ready_errors <= ready_errors + 1;
        end
        if (rst_n && frm_cfg_ready && in_valid && !in_ready) begin
            ready_low <= ready_low + 1;
        end
        if (in_valid && in_ready && in_sof) begin
            $fwrite(result, "accept %0d\n", cycles);
        end
        if (rng_valid) begin
            $fwrite(result, "%h %h %h %h %h %h %h %h %h %h %0d\n", rng_sof, rng_bin, rng_sym, rng_data,
                    rng_beam, rng_alpha, rng_clear, rng_rank, rng_scale, rng_limit, cycles);
        end
    end

    int          stimulus;
    int          gap;
    int          hold_cycles;
    logic [31:0] sof;
    logic [31:0] beam;
    logic [63:0] data;
    logic [63:0] config_word;

    initial begin
        string stimulus_name;
        string result_name;
        if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("result=%s", result_name)) begin
            $fatal(1, "missing +stimulus= or +result=");
        end
        stimulus = $fopen(stimulus_name, "r");
        result = $fopen(result_name, "w");
        if (stimulus == 0 || result == 0) begin
            $fatal(1, "cannot open files");
        end
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        while ($fscanf(stimulus, "%h %h %h %h %h %h\n", gap, hold_cycles, sof, beam, data, config_word) == 6) begin
            frm_cfg_ready = config_word[63];
            frm_ifft_scale = config_word[38:32];
            frm_alpha = config_word[26:24];
            frm_clear = config_word[56];
            frm_rank = config_word[12:8];
            frm_scale = config_word[23:16];
            frm_limit = config_word[51:40];
            in_valid = 1'b0;
            repeat (gap) begin
                frm_hold = (hold_cycles != 0);
                hold_cycles = (hold_cycles != 0) ? hold_cycles - 1 : 0;
                @(negedge clk);
            end
            frm_cfg_ready = 1'b1;
            in_valid = 1'b1;
            in_sof = sof[0];
            in_beam = beam[5:0];
            in_data = data;
            frm_hold = (hold_cycles != 0);
            hold_cycles = (hold_cycles != 0) ? hold_cycles - 1 : 0;
            while (!in_ready) begin
                @(negedge clk);
                frm_hold = (hold_cycles != 0);
                hold_cycles = (hold_cycles != 0) ? hold_cycles - 1 : 0;
            end
            @(negedge clk);
            frm_hold = 1'b0;
        end
        in_valid = 1'b0;
        repeat (400) @(posedge clk);
        $fwrite(result, "status %0d %0d %0d %0d %0d %0d %0d %0d\n", sof_taken, frame_end, drops, sof_errors,
                busy_cycles, int'(sts_busy), ready_errors, ready_low);
        $fclose(result);
        $finish;
    end

endmodule

module tb_range_fft;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        in_valid = 1'b0;
    logic        in_first = 1'b0;
    logic [31:0] in_re = '0;
    logic [31:0] in_im = '0;
    logic [6:0]  scale = '0;
    logic        out_valid;
    logic        out_sof;
    logic        out_last;
    logic [31:0] out_data;
    logic [6:0]  out_bin;
    logic [4:0]  out_sym;

    range_fft dut (
        .clk      (clk),
        .rst      (rst),
        .in_valid (in_valid),
        .in_first (in_first),
        .in_re    (in_re),
        .in_im    (in_im),
        .scale    (scale),
        .out_valid(out_valid),
        .out_sof  (out_sof),
        .out_last (out_last),
        .out_data (out_data),
        .out_bin  (out_bin),
        .out_sym  (out_sym)
    );

    always #1 clk = !clk;

    int          stimulus;
    int          result;
    int          cycles = 0;
    logic [31:0] valid_word;
    logic [31:0] first_word;
    logic [31:0] scale_word;
    logic [31:0] re_word;
    logic [31:0] im_word;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (cycles > 200000) begin
            $fatal(1, "time-out");
        end
        if (in_valid && in_first) begin
            $fwrite(result, "first %0d\n", cycles);
        end
        if (out_valid) begin
            $fwrite(result, "%h %h %h %h %h %0d\n", out_sof, out_last, out_bin, out_sym, out_data, cycles);
        end
    end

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
        repeat (4) @(negedge clk);
        rst = 1'b0;
        while ($fscanf(stimulus, "%h %h %h %h %h\n", valid_word, first_word, scale_word, re_word, im_word) == 5) begin
            @(negedge clk);
            in_valid = valid_word[0];
            in_first = first_word[0];
            scale = scale_word[6:0];
            in_re = re_word;
            in_im = im_word;
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (100) @(posedge clk);
        $fclose(result);
        $finish;
    end

endmodule

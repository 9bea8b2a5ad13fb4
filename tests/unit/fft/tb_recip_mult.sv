module tb_recip_mult;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        in_valid = 1'b0;
    logic        in_first = 1'b0;
    logic [63:0] in_data = '0;
    logic        out_valid;
    logic        out_first;
    logic [31:0] out_re;
    logic [31:0] out_im;

    recip_mult dut (
        .clk      (clk),
        .rst      (rst),
        .in_valid (in_valid),
        .in_first (in_first),
        .in_data  (in_data),
        .out_valid(out_valid),
        .out_first(out_first),
        .out_re   (out_re),
        .out_im   (out_im)
    );

    always #1 clk = !clk;

    int          stimulus;
    int          result;
    logic [31:0] valid_word;
    logic [63:0] data_word;

    always @(posedge clk) begin
        if (out_valid) begin
            $fwrite(result, "%h %h\n", out_re, out_im);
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
        while ($fscanf(stimulus, "%h %h\n", valid_word, data_word) == 2) begin
            @(negedge clk);
            in_valid = valid_word[0];
            in_data = data_word;
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (20) @(posedge clk);
        $fclose(result);
        $finish;
    end

endmodule

module tb_doppler_fft;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        in_valid = 1'b0;
    logic        in_flush = 1'b0;
    logic [31:0] in_data = '0;
    logic [4:0]  in_tag = '0;
    logic        out_valid;
    logic [41:0] out_data;
    logic [4:0]  out_doppler;
    logic [4:0]  out_tag;

    doppler_fft dut (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .in_valid   (in_valid),
        .in_flush   (in_flush),
        .in_data    (in_data),
        .in_tag     (in_tag),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .out_doppler(out_doppler),
        .out_tag    (out_tag)
    );

    always #1 clk = !clk;

    int          stimulus;
    int          result;
    int          cycles = 0;
    int          gated_edges = 0;
    logic [31:0] valid_word;
    logic [31:0] flush_word;
    logic [31:0] tag_word;
    logic [31:0] data_word;

    always @(posedge dut.gclk) begin
        gated_edges <= gated_edges + 1;
    end

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (cycles > 100000) begin
            $fatal(1, "time-out");
        end
        if (out_valid) begin
            $fwrite(result, "%h %h %h\n", out_tag, out_doppler, out_data);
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
        while ($fscanf(stimulus, "%h %h %h %h\n", valid_word, flush_word, tag_word, data_word) == 4) begin
            @(negedge clk);
            in_valid = valid_word[0];
            in_flush = flush_word[0];
            in_tag = tag_word[4:0];
            in_data = data_word;
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_flush = 1'b0;
        repeat (100) @(posedge clk);
        $fwrite(result, "cycles %0d gated %0d\n", cycles, gated_edges);
        $fclose(result);
        $finish;
    end

endmodule

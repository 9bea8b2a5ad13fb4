`timescale 1ns / 1ps

module tb_magnitude;

    localparam int DEPTH = 4096;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = !clk;

    string       stimulus_file;
    string       expected_file;
    int          count;
    logic [41:0] stimulus [0:DEPTH-1];
    logic [15:0] expected [0:DEPTH-1];

    logic        in_valid = 1'b0;
    logic [41:0] in_data = '0;
    logic [4:0]  in_doppler = '0;
    logic [4:0]  in_tag = '0;
    logic        out_valid;
    logic [15:0] out_mag;
    logic [4:0]  out_doppler;
    logic [4:0]  out_tag;

    magnitude u_magnitude (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (in_valid),
        .in_data    (in_data),
        .in_doppler (in_doppler),
        .in_tag     (in_tag),
        .out_valid  (out_valid),
        .out_mag    (out_mag),
        .out_doppler(out_doppler),
        .out_tag    (out_tag)
    );

    // results in order, tags follow their sample
    int errors = 0;
    int checked = 0;

    always @(posedge clk) begin
        if (!rst && out_valid === 1'b1) begin
            if (out_mag !== expected[checked]
                || out_doppler !== 5'(checked) || out_tag !== 5'(checked >> 5)) begin
                $display("error: output %0d is %h (doppler %0d, tag %0d), expected %h",
                         checked, out_mag, out_doppler, out_tag, expected[checked]);
                errors++;
            end
            checked++;
        end else if (!rst && out_valid !== 1'b0) begin
            $display("error: out_valid is %b", out_valid);
            errors++;
        end
    end

    initial begin
        int seed;
        int sent;

        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
            || !$value$plusargs("count=%d", count)) begin
            $display("error: needs +stimulus, +expected and +count");
            $fatal(1);
        end
        $readmemh(stimulus_file, stimulus);
        $readmemh(expected_file, expected);
        if (count < 1 || count > DEPTH || $isunknown(stimulus[count - 1]) || $isunknown(expected[count - 1])) begin
            $display("error: vector files missing or short (%0d values)", count);
            $fatal(1);
        end

        repeat (3) @(posedge clk);
        rst <= 1'b0;

        // gaps in the input stream at random
        seed = 3;
        sent = 0;
        while (sent < count) begin
            if ($urandom(seed) % 4 != 0) begin
                in_valid <= 1'b1;
                in_data <= stimulus[sent];
                in_doppler <= 5'(sent);
                in_tag <= 5'(sent >> 5);
                sent++;
            end else begin
                in_valid <= 1'b0;
                in_data <= 'x;
            end
            seed++;
            @(posedge clk);
        end
        in_valid <= 1'b0;
        repeat (10) @(posedge clk);

        if (checked != count) begin
            $display("error: %0d outputs for %0d inputs", checked, count);
            errors++;
        end
        if (errors != 0) begin
            $display("magnitude test failed with %0d errors", errors);
            $fatal(1);
        end
        $display("magnitude test passed, %0d values", checked);
        $finish;
    end

endmodule

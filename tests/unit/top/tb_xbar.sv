`timescale 1ps/1ps

module tb_xbar;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #470 clk = !clk;

    logic [3:0]       lrq_valid = '0;
    logic [3:0][7:0]  lrq_addr = '0;
    logic [3:0][1:0]  lrq_bank = '0;
    logic [3:0][1:0]  lrq_lane = '0;
    logic [3:0]       brq_valid;
    logic [3:0][7:0]  brq_addr;
    logic [3:0][1:0]  brq_lane;
    logic [3:0]       brs_valid = '0;
    logic [3:0][15:0] brs_data = '0;
    logic [3:0][1:0]  brs_lane = '0;
    logic [3:0]       lrs_valid;
    logic [3:0][15:0] lrs_data;

    map_xbar u_xbar (
        .clk(clk), .rst(rst),
        .lrq_valid(lrq_valid), .lrq_addr(lrq_addr), .lrq_bank(lrq_bank), .lrq_lane(lrq_lane),
        .brq_valid(brq_valid), .brq_addr(brq_addr), .brq_lane(brq_lane),
        .brs_valid(brs_valid), .brs_data(brs_data), .brs_lane(brs_lane),
        .lrs_valid(lrs_valid), .lrs_data(lrs_data)
    );

    int errors = 0;
    int pairs [4][4];

    // expected outputs one edge after the inputs
    logic [3:0]       want_brq_valid;
    logic [3:0][7:0]  want_brq_addr;
    logic [3:0][1:0]  want_brq_lane;
    logic [3:0]       want_lrs_valid;
    logic [3:0][15:0] want_lrs_data;

    task automatic drive_cycle(input int step);
        int order [4];
        int shift;
        shift = $urandom_range(0, 3);
        want_brq_valid = '0;
        want_lrs_valid = '0;
        want_brq_addr = 'x;
        want_brq_lane = 'x;
        want_lrs_data = 'x;
        for (int k = 0; k < 4; k++) begin
            order[k] = (k + shift) % 4;
            lrq_valid[k] = $urandom_range(0, 3) != 0;
            lrq_addr[k] = 8'($urandom);
            lrq_bank[k] = 2'(order[k]);
            lrq_lane[k] = 2'(k);
            if (lrq_valid[k]) begin
                want_brq_valid[order[k]] = 1'b1;
                want_brq_addr[order[k]] = lrq_addr[k];
                want_brq_lane[order[k]] = 2'(k);
                pairs[k][order[k]]++;
            end
        end
        shift = $urandom_range(0, 3);
        for (int b = 0; b < 4; b++) begin
            brs_valid[b] = $urandom_range(0, 3) != 0;
            brs_data[b] = 16'($urandom);
            brs_lane[b] = 2'((b + shift) % 4);
            if (brs_valid[b]) begin
                want_lrs_valid[(b + shift) % 4] = 1'b1;
                want_lrs_data[(b + shift) % 4] = brs_data[b];
            end
        end
    endtask

    task automatic check_cycle(input int step);
        if (brq_valid !== want_brq_valid) begin
            $display("FAIL step %0d brq_valid %b, expected %b", step, brq_valid, want_brq_valid);
            errors++;
        end
        if (lrs_valid !== want_lrs_valid) begin
            $display("FAIL step %0d lrs_valid %b, expected %b", step, lrs_valid, want_lrs_valid);
            errors++;
        end
        for (int b = 0; b < 4; b++) begin
            if (want_brq_valid[b]
                && (brq_addr[b] !== want_brq_addr[b] || brq_lane[b] !== want_brq_lane[b])) begin
                $display("FAIL step %0d bank %0d request %h/%0d, expected %h/%0d", step, b,
                         brq_addr[b], brq_lane[b], want_brq_addr[b], want_brq_lane[b]);
                errors++;
            end
            if (want_lrs_valid[b] && lrs_data[b] !== want_lrs_data[b]) begin
                $display("FAIL step %0d lane %0d return %h, expected %h", step, b, lrs_data[b],
                         want_lrs_data[b]);
                errors++;
            end
        end
    endtask

    initial begin
        for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < 4; b++) begin
                pairs[k][b] = 0;
            end
        end
        repeat (4) @(posedge clk);
        #100;
        rst = 1'b0;

        // random rotations, every lane and bank pair
        for (int step = 0; step < 2000; step++) begin
            drive_cycle(step);
            @(posedge clk);
            #100;
            check_cycle(step);
        end

        for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < 4; b++) begin
                if (pairs[k][b] == 0) begin
                    $display("FAIL lane %0d never reached bank %0d", k, b);
                    errors++;
                end
            end
        end

        // idle after the last request
        lrq_valid = '0;
        brs_valid = '0;
        @(posedge clk);
        #100;
        if (brq_valid !== 4'b0000 || lrs_valid !== 4'b0000) begin
            $display("FAIL valid held after idle");
            errors++;
        end

        // two lanes on one bank must trip the assertion
        if ($test$plusargs("collide")) begin
            lrq_valid = 4'b0011;
            lrq_bank[0] = 2'd2;
            lrq_bank[1] = 2'd2;
            @(posedge clk);
            #100;
            $display("FAIL collision not flagged");
            errors++;
        end

        if (errors == 0) begin
            $display("PASS tb_xbar");
        end else begin
            $display("FAIL tb_xbar: %0d errors", errors);
        end
        $finish;
    end

endmodule

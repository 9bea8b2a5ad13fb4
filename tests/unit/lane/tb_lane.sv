`timescale 1ns / 1ps

module tb_lane;

    parameter int CFAR_WINDOW = 16;
    localparam int SPAN = CFAR_WINDOW / 2 + 2;
    localparam int EXPECT_LINES = 65536;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = !clk;

    // case files
    string       case_dir;
    logic [15:0] map_cells [0:4095];
    logic [15:0] configs [0:63];
    logic [43:0] expected [0:4*EXPECT_LINES-1];

    // four tiles and their lanes
    logic       start;
    logic       issue;
    logic [4:0] rank;
    logic [7:0] scale;
    logic       map_sel;
    logic       wr_start;
    logic       wr_valid;
    logic [3:0][15:0] wr_mag;
    logic [4:0] wr_doppler;
    logic [4:0] wr_bin;

    logic [3:0]       lrq_valid;
    logic [3:0][7:0]  lrq_addr;
    logic [3:0][1:0]  lrq_bank;
    logic [3:0][1:0]  lrq_lane;
    logic [3:0]       lrs_valid;
    logic [3:0][15:0] lrs_data;
    logic [3:0]       brq_valid;
    logic [3:0][7:0]  brq_addr;
    logic [3:0][1:0]  brq_lane;
    logic [3:0]       brs_valid;
    logic [3:0][15:0] brs_data;
    logic [3:0][1:0]  brs_lane;
    logic [3:0]       map_done;
    logic [3:0]       det_valid;
    logic [3:0][43:0] det_data;
    logic [3:0]       det_eof;
    logic [3:0]       cfar_done;

    for (genvar t = 0; t < 4; t++) begin : g_tile
        map_buffer u_map (
            .clk       (clk),
            .rst       (rst),
            .wr_start  (wr_start),
            .wr_valid  (wr_valid),
            .wr_mag    (wr_mag[t]),
            .wr_doppler(wr_doppler),
            .wr_bin    (wr_bin),
            .rd_sel    (map_sel),
            .brq_valid (brq_valid[t]),
            .brq_addr  (brq_addr[t]),
            .brq_lane  (brq_lane[t]),
            .brs_valid (brs_valid[t]),
            .brs_data  (brs_data[t]),
            .brs_lane  (brs_lane[t]),
            .map_done  (map_done[t])
        );

        cfar_lane #(
            .CFAR_WINDOW(CFAR_WINDOW)
        ) u_lane (
            .clk      (clk),
            .rst      (rst),
            .tile_id  (2'(t)),
            .start    (start),
            .issue    (issue),
            .rank     (rank),
            .scale    (scale),
            .lrq_valid(lrq_valid[t]),
            .lrq_addr (lrq_addr[t]),
            .lrq_bank (lrq_bank[t]),
            .lrq_lane (lrq_lane[t]),
            .lrs_valid(lrs_valid[t]),
            .lrs_data (lrs_data[t]),
            .det_valid(det_valid[t]),
            .det_data (det_data[t]),
            .det_eof  (det_eof[t]),
            .cfar_done(cfar_done[t])
        );
    end

    // request and return crossbar registers
    int errors = 0;

    always @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            int hits;
            hits = 0;
            brq_valid[b] <= 1'b0;
            brq_addr[b] <= 'x;
            brq_lane[b] <= 'x;
            for (int k = 0; k < 4; k++) begin
                if (!rst && lrq_valid[k] && lrq_bank[k] == 2'(b)) begin
                    hits++;
                    brq_valid[b] <= 1'b1;
                    brq_addr[b] <= lrq_addr[k];
                    brq_lane[b] <= lrq_lane[k];
                end
            end
            if (hits > 1) begin
                $display("error: %0d lanes request bank %0d in one cycle", hits, b);
                errors++;
            end
        end
        for (int k = 0; k < 4; k++) begin
            lrs_valid[k] <= 1'b0;
            lrs_data[k] <= 'x;
            for (int b = 0; b < 4; b++) begin
                if (!rst && brs_valid[b] && brs_lane[b] == 2'(k)) begin
                    lrs_valid[k] <= 1'b1;
                    lrs_data[k] <= brs_data[b];
                end
            end
        end
    end

    // detection checks
    int cycle = 0;
    int base [4];
    int count [4];
    int seen [4];
    int finished [4];
    int first_det [4];
    int last_request [4];
    int start_edge;
    int eof_cycle [4];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (start) begin
            start_edge <= cycle;
        end
        for (int k = 0; k < 4; k++) begin
            if (lrq_valid[k]) begin
                last_request[k] <= cycle;
            end
            if (!rst && det_valid[k] !== 1'b0) begin
                if (det_valid[k] !== 1'b1 || finished[k] != 0) begin
                    $display("error: lane %0d det_valid %b after end of frame %0d", k, det_valid[k], finished[k]);
                    errors++;
                end else if (seen[k] >= count[k]) begin
                    $display("error: lane %0d extra detection %h", k, det_data[k]);
                    errors++;
                end else if (det_data[k] !== expected[k * EXPECT_LINES + base[k] + 1 + seen[k]]) begin
                    $display("error: lane %0d detection %0d is %h, expected %h", k, seen[k],
                             det_data[k], expected[k * EXPECT_LINES + base[k] + 1 + seen[k]]);
                    errors++;
                end
                if (seen[k] == 0) begin
                    first_det[k] <= cycle;
                end
                seen[k] <= seen[k] + 1;
            end
            if (!rst && (det_eof[k] !== 1'b0 || cfar_done[k] !== 1'b0)) begin
                if (det_eof[k] !== 1'b1 || cfar_done[k] !== 1'b1 || finished[k] != 0) begin
                    $display("error: lane %0d det_eof %b cfar_done %b", k, det_eof[k], cfar_done[k]);
                    errors++;
                end
                eof_cycle[k] <= cycle;
                finished[k] <= 1;
            end
        end
    end

    // stimulus
    function automatic int bit_reverse(input int value);
        int result;
        result = 0;
        for (int i = 0; i < 5; i++) begin
            result = (result << 1) | ((value >> i) & 1);
        end
        return result;
    endfunction

    task automatic load_map();
        @(posedge clk);
        wr_start <= 1'b1;
        @(posedge clk);
        wr_start <= 1'b0;
        for (int bin = 0; bin < 32; bin++) begin
            for (int m = 0; m < 32; m++) begin
                int d;
                d = bit_reverse(m);
                wr_valid <= 1'b1;
                wr_doppler <= 5'(d);
                wr_bin <= 5'(bin);
                for (int t = 0; t < 4; t++) begin
                    wr_mag[t] <= map_cells[d * 128 + bin * 4 + t];
                end
                @(posedge clk);
            end
        end
        wr_valid <= 1'b0;
        repeat (4) @(posedge clk);
    endtask

    int stall_percent = 0;
    int seed = 1;
    int config_count;
    int pointer [4];

    task automatic run_config(input int index, input logic buffer);
        int waited;
        rank <= configs[1 + index][4:0];
        scale <= configs[1 + index][15:8];
        map_sel <= buffer;
        for (int k = 0; k < 4; k++) begin
            base[k] = pointer[k];
            count[k] = int'(expected[k * EXPECT_LINES + pointer[k]]);
            seen[k] = 0;
            finished[k] = 0;
        end
        repeat (3) @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        waited = 0;
        while ((finished[0] == 0 || finished[1] == 0 || finished[2] == 0 || finished[3] == 0)
               && waited < 50000) begin
            issue <= ($urandom(seed) % 100) >= stall_percent;
            seed++;
            @(posedge clk);
            waited++;
        end
        issue <= 1'b1;
        repeat (20) @(posedge clk);
        for (int k = 0; k < 4; k++) begin
            if (finished[k] == 0 || seen[k] != count[k]) begin
                $display("error: config %0d lane %0d gave %0d of %0d detections, end of frame %0d",
                         index, k, seen[k], count[k], finished[k]);
                errors++;
            end
            pointer[k] = pointer[k] + 1 + count[k];
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("error: no +case=<directory>");
            $fatal(1);
        end
        for (int i = 0; i < 4096; i++) begin
            map_cells[i] = 'x;
        end
        $readmemh({case_dir, "/map.hex"}, map_cells);
        $readmemh({case_dir, "/cfg.hex"}, configs);
        for (int k = 0; k < 4; k++) begin
            $readmemh($sformatf("%s/expect_lane%0d.hex", case_dir, k), expected, k * EXPECT_LINES);
        end
        if ($isunknown(map_cells[4095]) || $isunknown(configs[0]) || $isunknown(expected[3 * EXPECT_LINES])) begin
            $display("error: case files in %s missing or short", case_dir);
            $fatal(1);
        end
        config_count = int'(configs[0]);

        start = 1'b0;
        issue = 1'b0;
        rank = 5'd0;
        scale = 8'd0;
        map_sel = 1'b1;
        wr_start = 1'b0;
        wr_valid = 1'b0;
        wr_mag = '0;
        wr_doppler = '0;
        wr_bin = '0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // both buffers get the map, the first frame goes to buffer 1
        load_map();
        if (map_done !== 4'b0000) begin
            $display("error: map_done still high");
            errors++;
        end
        load_map();

        // every configuration without stalls, then with random stalls
        for (int pass = 0; pass < 2; pass++) begin
            stall_percent = pass == 0 ? 0 : 40;
            for (int k = 0; k < 4; k++) begin
                pointer[k] = 0;
            end
            for (int c = 0; c < config_count; c++) begin
                run_config(c, 1'(c + pass));
                if (pass == 0 && c == 0) begin
                    for (int k = 0; k < 4; k++) begin
                        logic [43:0] first;
                        first = expected[k * EXPECT_LINES + 1];
                        $display("lane %0d: first det_valid %0d edges after start (range %0d), det_eof %0d edges after the last lrq_valid",
                                 k, first_det[k] - start_edge - 1, first[43:37], eof_cycle[k] - last_request[k]);
                    end
                end
            end
            $display("pass with %0d%% stalls done, %0d errors", stall_percent, errors);
        end

        if (errors != 0) begin
            $display("lane test at CFAR_WINDOW %0d failed with %0d errors", CFAR_WINDOW, errors);
            $fatal(1);
        end
        $display("lane test at CFAR_WINDOW %0d passed", CFAR_WINDOW);
        $finish;
    end

    // map_done once per map load
    int done_count = 0;

    always @(posedge clk) begin
        if (map_done == 4'b1111) begin
            done_count <= done_count + 1;
        end else if (map_done != 4'b0000) begin
            $display("error: map_done %b out of step", map_done);
            errors++;
        end
    end

    final begin
        if (done_count != 2) begin
            $display("error: %0d map_done pulses", done_count);
        end
    end

endmodule

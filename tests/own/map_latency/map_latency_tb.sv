`timescale 1ns / 1ps

module map_latency_tb;

    localparam int LIMIT = 8;
    localparam int FRAME_SAMPLES = 4096;
    localparam int REQUESTS_PER_LANE = 8 * 128;
    localparam int WATCHDOG_CYCLES = 40000;

    logic        core_clk = 1'b0;
    logic        fabric_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fabric_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic [95:0] scan_in = '0;
    logic [95:0] scan_out;
    logic        in_valid = 1'b0;
    logic        in_ready;
    logic [63:0] in_data = '0;
    logic        in_sof = 1'b0;
    logic [5:0]  in_beam = '0;
    logic        rpt_valid;
    logic        rpt_ready = 1'b1;
    logic [63:0] rpt_data;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'b010;
    logic [2:0]  ahb_hburst = '0;
    logic [3:0]  ahb_hprot = '0;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready = 1'b1;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;

    always #0.4705 core_clk = !core_clk;
    always #1.0 fabric_clk = !fabric_clk;

    goldfinch dut (.*);

    // map cell tag: marker, buffer, bank, field, word address
    function automatic logic [15:0] cell_tag(input int buffer, input int bank, input int field, input int addr);
        return {1'b1, 1'(buffer), 2'(bank), 2'(field), 2'b00, 8'(addr)};
    endfunction

    // lane window inputs, one register after lrs_
    logic [3:0]       window_valid;
    logic [3:0][15:0] window_value;

    assign window_valid[0] = dut.u_tile0.u_lane.inflight[7] && !dut.u_tile0.u_lane.arrive_step[7];
    assign window_valid[1] = dut.u_tile1.u_lane.inflight[7] && !dut.u_tile1.u_lane.arrive_step[7];
    assign window_valid[2] = dut.u_tile2.u_lane.inflight[7] && !dut.u_tile2.u_lane.arrive_step[7];
    assign window_valid[3] = dut.u_tile3.u_lane.inflight[7] && !dut.u_tile3.u_lane.arrive_step[7];
    assign window_value[0] = dut.u_tile0.u_lane.lrs_data_q;
    assign window_value[1] = dut.u_tile1.u_lane.lrs_data_q;
    assign window_value[2] = dut.u_tile2.u_lane.lrs_data_q;
    assign window_value[3] = dut.u_tile3.u_lane.lrs_data_q;

    // The served buffer of every map is overwritten with tags in the cycle of
    // frm_cfar_start, so that each returned cell names its bank and word. The
    // first lane read reaches a map SRAM some cycles later.
    int served_buffer = -1;

    task automatic load_tags(input int buffer);
        for (int addr = 0; addr < 256; addr++) begin
            logic [63:0] word [4];
            for (int bank = 0; bank < 4; bank++) begin
                word[bank] = {cell_tag(buffer, bank, 3, addr), cell_tag(buffer, bank, 2, addr),
                              cell_tag(buffer, bank, 1, addr), cell_tag(buffer, bank, 0, addr)};
            end
            if (buffer == 0) begin
                dut.u_tile0.u_map.g_buffer[0].u_sram.u_macro.mem[addr] = word[0];
                dut.u_tile1.u_map.g_buffer[0].u_sram.u_macro.mem[addr] = word[1];
                dut.u_tile2.u_map.g_buffer[0].u_sram.u_macro.mem[addr] = word[2];
                dut.u_tile3.u_map.g_buffer[0].u_sram.u_macro.mem[addr] = word[3];
            end else begin
                dut.u_tile0.u_map.g_buffer[1].u_sram.u_macro.mem[addr] = word[0];
                dut.u_tile1.u_map.g_buffer[1].u_sram.u_macro.mem[addr] = word[1];
                dut.u_tile2.u_map.g_buffer[1].u_sram.u_macro.mem[addr] = word[2];
                dut.u_tile3.u_map.g_buffer[1].u_sram.u_macro.mem[addr] = word[3];
            end
        end
    endtask

    // requests in flight by lane, bank and word, -1 when none
    int cycle = 0;
    int issue_cycle [4][1024];
    int window_cycle [4][1024];
    int open_requests [4];
    int open_window [4];
    int requests [4];
    int port_count [4][4];
    int port_min [4][4];
    int port_max [4][4];
    int window_count [4][4];
    int window_min [4][4];
    int window_max [4][4];
    int errors = 0;

    task automatic error(input string message);
        errors++;
        if (errors <= 20) begin
            $display("error at cycle %0d: %s", cycle, message);
        end
    endtask

    // verdict lines are always printed
    task automatic finding(input string message);
        errors++;
        $display("finding: %s", message);
    endtask

    task automatic record(inout int count, inout int low, inout int high, input int value);
        if (count == 0 || value < low) low = value;
        if (count == 0 || value > high) high = value;
        count++;
    endtask

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // valids are judged once the internal resets have acted
    bit watching = 1'b0;

    always @(negedge core_clk) begin
        if (watching && dut.frm_cfar_start === 1'b1) begin
            if (served_buffer >= 0) begin
                error("a second CFAR start");
            end
            served_buffer = int'(dut.frm_map_sel);
            load_tags(served_buffer);
        end

        for (int k = 0; k < 4 && watching; k++) begin
            int slot;

            // lane request at the tile port, cycle 0
            if (dut.lrq_valid[k] === 1'b1) begin
                logic [15:0] tag;
                tag = cell_tag(served_buffer, dut.lrq_bank[k], k, dut.lrq_addr[k]);
                if (served_buffer < 0) error($sformatf("lane %0d requests before the CFAR start", k));
                if (dut.lrq_lane[k] !== 2'(k)) error($sformatf("lane %0d sends lane number %0d", k, dut.lrq_lane[k]));
                slot = int'(tag[13:12]) * 256 + int'(tag[7:0]);
                if (issue_cycle[k][slot] >= 0) error($sformatf("lane %0d repeats request %h", k, tag));
                issue_cycle[k][slot] = cycle;
                window_cycle[k][slot] = cycle;
                open_requests[k]++;
                open_window[k]++;
                requests[k]++;
            end else if (dut.lrq_valid[k] !== 1'b0) begin
                error($sformatf("lane %0d lrq_valid is %b", k, dut.lrq_valid[k]));
            end

            // return at the lane's lrs_ port
            if (dut.lrs_valid[k] === 1'b1) begin
                logic [15:0] tag;
                tag = dut.lrs_data[k];
                slot = int'(tag[13:12]) * 256 + int'(tag[7:0]);
                if ($isunknown(tag) || tag != cell_tag(served_buffer, tag[13:12], k, tag[7:0])
                        || issue_cycle[k][slot] < 0) begin
                    error($sformatf("lane %0d gets %h, which it did not request", k, tag));
                end else begin
                    record(port_count[k][tag[13:12]], port_min[k][tag[13:12]], port_max[k][tag[13:12]],
                           cycle - issue_cycle[k][slot]);
                    issue_cycle[k][slot] = -1;
                    open_requests[k]--;
                end
            end else if (dut.lrs_valid[k] !== 1'b0) begin
                error($sformatf("lane %0d lrs_valid is %b", k, dut.lrs_valid[k]));
            end

            // window input, taken at the next edge
            if (window_valid[k] === 1'b1) begin
                logic [15:0] tag;
                tag = window_value[k];
                slot = int'(tag[13:12]) * 256 + int'(tag[7:0]);
                if ($isunknown(tag) || tag != cell_tag(served_buffer, tag[13:12], k, tag[7:0])
                        || window_cycle[k][slot] < 0) begin
                    error($sformatf("lane %0d window takes %h, which it did not request", k, tag));
                end else begin
                    record(window_count[k][tag[13:12]], window_min[k][tag[13:12]],
                           window_max[k][tag[13:12]], cycle + 1 - window_cycle[k][slot]);
                    window_cycle[k][slot] = -1;
                    open_window[k]--;
                end
            end
        end
    end

    // resets, then one frame of zero samples
    int accepted = 0;

    initial begin
        for (int k = 0; k < 4; k++) begin
            for (int slot = 0; slot < 1024; slot++) begin
                issue_cycle[k][slot] = -1;
                window_cycle[k][slot] = -1;
            end
        end

        repeat (8) @(posedge core_clk);
        core_rst_n <= 1'b1;
        fabric_rst_n <= 1'b1;
        repeat (8) @(posedge core_clk);
        watching = 1'b1;

        @(posedge core_clk);
        in_valid <= 1'b1;
        in_sof <= 1'b1;
        while (accepted < FRAME_SAMPLES) begin
            @(posedge core_clk);
            if (in_valid && in_ready) begin
                accepted++;
                in_sof <= 1'b0;
            end
        end
        in_valid <= 1'b0;

        wait (requests[0] + requests[1] + requests[2] + requests[3] == 4 * REQUESTS_PER_LANE);
        repeat (40) @(posedge core_clk);
        report();
        $finish;
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge core_clk);
        $display("watchdog: %0d, %0d, %0d, %0d requests after %0d cycles", requests[0], requests[1],
                 requests[2], requests[3], cycle);
        report();
        $display("MAP LATENCY FAIL");
        $finish;
    end

    // tables and verdict
    function automatic string entry(input int count, input int low, input int high);
        if (count == 0) return "     -";
        if (low == high) return $sformatf("%6d", low);
        return $sformatf("%3d-%-2d", low, high);
    endfunction

    task automatic report();
        bit [63:0] values;
        bit [63:0] port_values;

        $display("map read latency in cycles, lrq_ of lane k to the window input of lane k");
        $display("lane    bank 0 bank 1 bank 2 bank 3");
        for (int k = 0; k < 4; k++) begin
            $display("%4d    %s %s %s %s", k, entry(window_count[k][0], window_min[k][0], window_max[k][0]),
                     entry(window_count[k][1], window_min[k][1], window_max[k][1]),
                     entry(window_count[k][2], window_min[k][2], window_max[k][2]),
                     entry(window_count[k][3], window_min[k][3], window_max[k][3]));
        end
        $display("port to port in cycles, lrq_ of lane k to lrs_ of lane k");
        $display("lane    bank 0 bank 1 bank 2 bank 3");
        for (int k = 0; k < 4; k++) begin
            $display("%4d    %s %s %s %s", k, entry(port_count[k][0], port_min[k][0], port_max[k][0]),
                     entry(port_count[k][1], port_min[k][1], port_max[k][1]),
                     entry(port_count[k][2], port_min[k][2], port_max[k][2]),
                     entry(port_count[k][3], port_min[k][3], port_max[k][3]));
        end

        for (int k = 0; k < 4; k++) begin
            if (requests[k] != REQUESTS_PER_LANE) finding($sformatf("lane %0d made %0d requests", k, requests[k]));
            if (open_requests[k] != 0) finding($sformatf("lane %0d: %0d requests never reached lrs_", k, open_requests[k]));
            if (open_window[k] != 0) finding($sformatf("lane %0d: %0d requests never reached the window", k, open_window[k]));
            for (int b = 0; b < 4; b++) begin
                if (window_count[k][b] == 0 || port_count[k][b] == 0) begin
                    finding($sformatf("lane %0d never read bank %0d", k, b));
                end else begin
                    values[window_min[k][b] % 64] = 1'b1;
                    values[window_max[k][b] % 64] = 1'b1;
                    port_values[port_min[k][b] % 64] = 1'b1;
                    port_values[port_max[k][b] % 64] = 1'b1;
                end
            end
        end
        if ($countones(values) != 1) finding($sformatf("the 16 pairs have %0d different latencies", $countones(values)));
        if ($countones(port_values) != 1) begin
            finding($sformatf("the 16 pairs have %0d different port latencies", $countones(port_values)));
        end
        for (int v = LIMIT + 1; v < 64; v++) begin
            if (values[v]) finding($sformatf("latency %0d is above %0d", v, LIMIT));
        end

        if (errors == 0) begin
            for (int v = 0; v < 64; v++) begin
                if (values[v]) $display("FIGURE map_read_latency %0d", v);
            end
            $display("MAP LATENCY PASS");
        end else begin
            $display("%0d errors", errors);
            $display("MAP LATENCY FAIL");
        end
    endtask

endmodule

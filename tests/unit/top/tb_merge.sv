`timescale 1ps/1ps

module tb_merge;

    localparam int FRAMES = 24;
    localparam int STEPS = 260;
    localparam int LANE_LATENCY = 14;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #470 clk = !clk;

    logic [3:0]       det_valid = '0;
    logic [3:0][43:0] det_data = '0;
    logic [3:0]       det_eof = '0;
    logic             cfar_start = 1'b0;
    logic [5:0]       frame_beam = '0;
    logic [11:0]      frame_number = '0;
    logic [11:0]      frame_limit = '0;
    logic             queue_room;
    logic             frame_room;
    logic [2:0]       det_dropped;
    logic             rpt_valid;
    logic             rpt_ready = 1'b0;
    logic [63:0]      rpt_data;

    report_merge u_merge (
        .clk(clk), .rst(rst), .scan_en(1'b0),
        .det_valid(det_valid), .det_data(det_data), .det_eof(det_eof), .issue(issue_top),
        .cfar_start(cfar_start), .frame_beam(frame_beam), .frame_number(frame_number),
        .frame_limit(frame_limit), .queue_room(queue_room), .frame_room(frame_room),
        .det_dropped(det_dropped),
        .rpt_valid(rpt_valid), .rpt_ready(rpt_ready), .rpt_data(rpt_data)
    );

    int errors = 0;
    logic [63:0] expected [$];
    int          received = 0;
    int          total_dropped = 0;
    int          dropped_seen = 0;

    // issue enable as the sequencer and the tile register it
    logic issue_top;
    logic issue_tile;

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_top <= 1'b0;
            issue_tile <= 1'b0;
        end else begin
            issue_top <= queue_room;
            issue_tile <= issue_top;
        end
    end

    // lane model: a cell issued in a cycle with issue high leaves LANE_LATENCY cycles later
    int         density;
    int         lane_step [4];
    int         lane_delay [4];
    logic       running;
    logic [LANE_LATENCY-1:0]       pipe_valid [4];
    logic [LANE_LATENCY-1:0]       pipe_last [4];
    logic [43:0] pipe_data [4][LANE_LATENCY];

    always @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            logic issue_cell;
            logic hit;
            issue_cell = running && issue_tile && lane_step[k] < STEPS && lane_delay[k] == 0;
            if (running && issue_tile && lane_delay[k] > 0) begin
                lane_delay[k]--;
            end
            hit = issue_cell && ($urandom_range(0, 99) < density);
            det_valid[k] <= pipe_valid[k][LANE_LATENCY-1];
            det_data[k] <= pipe_data[k][LANE_LATENCY-1];
            det_eof[k] <= pipe_last[k][LANE_LATENCY-1];
            for (int i = LANE_LATENCY - 1; i > 0; i--) begin
                pipe_valid[k][i] = pipe_valid[k][i-1];
                pipe_last[k][i] = pipe_last[k][i-1];
                pipe_data[k][i] = pipe_data[k][i-1];
            end
            pipe_valid[k][0] = hit;
            pipe_last[k][0] = issue_cell && lane_step[k] == STEPS - 1;
            pipe_data[k][0] = {7'($urandom), 2'(k), 3'($urandom), 16'($urandom), 16'($urandom)};
            if (issue_cell) begin
                lane_step[k]++;
            end
        end
    end

    // reference: admission in arrival order, lane order within a cycle
    int   frame_detections;
    int   frame_dropped;
    int   frame_count;
    logic [3:0] eof_mark;
    logic [11:0] limit_now;
    logic [5:0]  beam_now;
    logic [11:0] frame_now;

    always @(posedge clk) begin
        if (!rst) begin
            for (int k = 0; k < 4; k++) begin
                if (det_valid[k]) begin
                    if (frame_detections < limit_now) begin
                        expected.push_back({2'b01, beam_now, det_data[k][36:32], det_data[k][43:37],
                                            frame_now, det_data[k][31:0]});
                        frame_detections++;
                    end else begin
                        frame_dropped++;
                        total_dropped++;
                    end
                end
            end
            eof_mark = eof_mark | det_eof;
            if (det_eof != 4'b0000 && eof_mark == 4'b1111) begin
                expected.push_back({2'b10, beam_now, 12'(frame_detections), frame_now,
                                    16'(frame_dropped), 16'h0000});
                frame_count++;
            end
            dropped_seen <= dropped_seen + int'(det_dropped);
        end
    end

    // the run must exercise both back-pressure paths
    int queue_full_cycles = 0;
    int fifo_full_cycles = 0;
    int deepest = 0;

    always @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (int'(u_merge.lane_count[k]) > deepest) begin
                deepest = int'(u_merge.lane_count[k]);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst && running && !queue_room) begin
            queue_full_cycles++;
        end
        if (!rst && !u_merge.fifo_room) begin
            fifo_full_cycles++;
        end
    end

    // latency of the first detection through empty queues and fifo
    int cycle = 0;
    int first_detection = -1;
    int first_report = -1;

    always @(posedge clk) begin
        cycle++;
        if (!rst && first_detection < 0 && det_valid != 4'b0000) begin
            first_detection = cycle;
        end
        if (!rst && first_report < 0 && rpt_valid) begin
            first_report = cycle;
        end
    end

    // report port
    int ready_percent;

    always @(posedge clk) begin
        if (!rst && rpt_valid && rpt_ready) begin
            if (expected.size() == 0) begin
                $display("FAIL unexpected record %h", rpt_data);
                errors++;
            end else begin
                logic [63:0] want;
                want = expected.pop_front();
                if (rpt_data !== want) begin
                    $display("FAIL record %0d: got %h, expected %h", received, rpt_data, want);
                    errors++;
                end
            end
            received++;
        end
        rpt_ready <= ($urandom_range(0, 99) < ready_percent);
    end

    initial begin
        running = 1'b0;
        density = 0;
        ready_percent = 100;
        frame_count = 0;
        eof_mark = '0;
        for (int k = 0; k < 4; k++) begin
            lane_step[k] = STEPS;
            lane_delay[k] = 0;
            pipe_valid[k] = '0;
            pipe_last[k] = '0;
        end
        repeat (4) @(posedge clk);
        #100;
        rst = 1'b0;
        repeat (4) @(posedge clk);

        for (int f = 0; f < FRAMES; f++) begin
            int limit;
            case (f % 6)
                0: limit = 3839;
                1: limit = 0;
                2: limit = 5;
                3: limit = $urandom_range(1, 200);
                4: limit = 1;
                default: limit = $urandom_range(0, 3839);
            endcase
            case (f % 4)
                0: density = 100;
                1: density = 30;
                2: density = 3;
                default: density = 70;
            endcase
            ready_percent = (f % 3 == 2) ? 20 : (f % 3 == 1 ? 70 : 100);

            // start as the sequencer would, once the merge has room for another frame
            do @(posedge clk); while (!frame_room);
            #100;
            cfar_start = 1'b1;
            frame_beam = 6'($urandom);
            frame_number = 12'(f + 4090);
            frame_limit = 12'(limit);
            limit_now = frame_limit;
            beam_now = frame_beam;
            frame_now = frame_number;
            frame_detections = 0;
            frame_dropped = 0;
            eof_mark = '0;
            for (int k = 0; k < 4; k++) begin
                lane_step[k] = 0;
                lane_delay[k] = k;
            end
            running = 1'b1;
            @(posedge clk);
            #100;
            cfar_start = 1'b0;

            // a long report stall fills every queue up to its in-flight reserve
            if (f % 12 == 0) begin
                ready_percent = 0;
                repeat (400) @(posedge clk);
                ready_percent = 100;
            end
            wait (frame_count == f + 1);
            repeat (4) @(posedge clk);
        end

        ready_percent = 100;
        repeat (2000) @(posedge clk);
        if (expected.size() != 0) begin
            $display("FAIL %0d records never reported", expected.size());
            errors++;
        end
        if (dropped_seen != total_dropped) begin
            $display("FAIL dropped count %0d, expected %0d", dropped_seen, total_dropped);
            errors++;
        end
        if (first_report - first_detection != 6) begin
            $display("FAIL detection to report latency %0d cycles, expected 6", first_report - first_detection);
            errors++;
        end
        if (queue_full_cycles == 0 || fifo_full_cycles == 0) begin
            $display("FAIL back-pressure not exercised: queue %0d, fifo %0d cycles",
                     queue_full_cycles, fifo_full_cycles);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS tb_merge: %0d records, %0d dropped, deepest queue %0d", received,
                     total_dropped, deepest);
            $display("back-pressure: %0d queue-full cycles, %0d fifo-full cycles", queue_full_cycles,
                     fifo_full_cycles);
        end else begin
            $display("FAIL tb_merge: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL tb_merge: time-out");
        $finish;
    end

endmodule

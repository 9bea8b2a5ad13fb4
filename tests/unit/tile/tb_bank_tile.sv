module tb_bank_tile;

    localparam int MAX_CYCLES = 40000;
    localparam int MAX_WORDS = 32768;
    localparam int MAP_FIRST = 1;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = !clk;

    logic        smp_valid;
    logic [31:0] smp_data;
    logic [4:0]  smp_bin;
    logic [4:0]  smp_sym;
    logic        smp_sof;
    logic [5:0]  smp_beam;
    logic [2:0]  smp_alpha;
    logic        smp_clear;
    logic        frm_dop_start;
    logic        frm_cfar_start;
    logic        frm_map_sel;
    logic        frm_issue;
    logic [4:0]  frm_rank;
    logic [7:0]  frm_scale;
    logic        lrq_valid;
    logic [7:0]  lrq_addr;
    logic [1:0]  lrq_bank;
    logic [1:0]  lrq_lane;
    logic        lrs_valid;
    logic [15:0] lrs_data;
    logic        brq_valid;
    logic [7:0]  brq_addr;
    logic [1:0]  brq_lane;
    logic        brs_valid;
    logic [15:0] brs_data;
    logic [1:0]  brs_lane;
    logic        det_valid;
    logic [43:0] det_data;
    logic        det_eof;
    logic        sts_ct_done;
    logic        sts_ctrd_done;
    logic        sts_map_done;
    logic        sts_cfar_done;
    logic [15:0] scan_out;

    bank_tile #(
        .CFAR_WINDOW(16)
    ) u_tile (
        .core_clk      (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out),
        .tile_id       (2'd0),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .smp_bin       (smp_bin),
        .smp_sym       (smp_sym),
        .smp_sof       (smp_sof),
        .smp_beam      (smp_beam),
        .smp_alpha     (smp_alpha),
        .smp_clear     (smp_clear),
        .frm_dop_start (frm_dop_start),
        .frm_cfar_start(frm_cfar_start),
        .frm_map_sel   (frm_map_sel),
        .frm_issue     (frm_issue),
        .frm_rank      (frm_rank),
        .frm_scale     (frm_scale),
        .lrq_valid     (lrq_valid),
        .lrq_addr      (lrq_addr),
        .lrq_bank      (lrq_bank),
        .lrq_lane      (lrq_lane),
        .lrs_valid     (lrs_valid),
        .lrs_data      (lrs_data),
        .brq_valid     (brq_valid),
        .brq_addr      (brq_addr),
        .brq_lane      (brq_lane),
        .brs_valid     (brs_valid),
        .brs_data      (brs_data),
        .brs_lane      (brs_lane),
        .det_valid     (det_valid),
        .det_data      (det_data),
        .det_eof       (det_eof),
        .sts_ct_done   (sts_ct_done),
        .sts_ctrd_done (sts_ctrd_done),
        .sts_map_done  (sts_map_done),
        .sts_cfar_done (sts_cfar_done)
    );

    // stimulus
    logic [55:0] words [MAX_WORDS];
    logic [15:0] settings [8];
    int word_count;
    int frame_count;
    int cycle;
    int errors;
    int fd_clutter;
    int fd_map;
    int fd_detections;
    string directory;

    initial begin
        int fd_info;
        if (!$value$plusargs("dir=%s", directory)) begin
            $fatal(1, "no +dir");
        end
        fd_info = $fopen({directory, "/info.txt"}, "r");
        if (fd_info == 0 || $fscanf(fd_info, "%d %d", word_count, frame_count) != 2) begin
            $fatal(1, "cannot read info.txt");
        end
        $readmemh({directory, "/stimulus.hex"}, words, 0, word_count - 1);
        $readmemh({directory, "/frames.hex"}, settings, 0, frame_count - 1);
        fd_clutter = $fopen({directory, "/clutter.txt"}, "w");
        fd_map = $fopen({directory, "/map.txt"}, "w");
        fd_detections = $fopen({directory, "/detections.txt"}, "w");
    end

    int feed;
    logic [55:0] word;

    assign word = (feed >= 0 && feed < word_count) ? words[feed] : '0;
    assign smp_valid = word[53];
    assign smp_sof = word[52];
    assign smp_clear = word[51];
    assign smp_beam = word[50:45];
    assign smp_alpha = word[44:42];
    assign smp_sym = word[41:37];
    assign smp_bin = word[36:32];
    assign smp_data = word[31:0];

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 5) begin
            rst_n <= 1'b1;
        end
        if (cycle >= 20) begin
            feed <= feed + 1;
        end
    end

    initial begin
        cycle = 0;
        feed = -1;
        errors = 0;
    end

    // frame sequencing as the top would do it for this tile
    int ct_done;
    int dop_started;
    int ctrd_done;
    int map_done;
    int swept;
    int cfar_started;
    int cfar_done;
    int eof_seen;
    logic sweeping;
    int sweep_count;
    logic map_sel;

    function automatic logic map_buffer_of(int frame);
        return 1'((frame + MAP_FIRST) % 2);
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ct_done <= 0;
            dop_started <= 0;
            ctrd_done <= 0;
            map_done <= 0;
            swept <= 0;
            cfar_started <= 0;
            cfar_done <= 0;
            eof_seen <= 0;
            sweeping <= 1'b0;
            sweep_count <= 0;
            map_sel <= 1'b0;
            frm_dop_start <= 1'b0;
            frm_cfar_start <= 1'b0;
        end else begin
            frm_dop_start <= 1'b0;
            frm_cfar_start <= 1'b0;
            if (sts_ct_done) begin
                ct_done <= ct_done + 1;
            end
            if (sts_ctrd_done) begin
                ctrd_done <= ctrd_done + 1;
            end
            if (sts_map_done) begin
                map_done <= map_done + 1;
            end
            if (sts_cfar_done) begin
                cfar_done <= cfar_done + 1;
            end
            if (det_eof) begin
                eof_seen <= eof_seen + 1;
            end

            if (dop_started < ct_done && dop_started == map_done && !frm_dop_start
                    && (dop_started < 2 || cfar_done >= dop_started - 1)) begin
                frm_dop_start <= 1'b1;
                dop_started <= dop_started + 1;
            end

            if (!sweeping && swept < map_done && swept == cfar_done && cfar_started == cfar_done
                    && !frm_cfar_start && !sts_cfar_done) begin
                sweeping <= 1'b1;
                sweep_count <= 0;
                map_sel <= map_buffer_of(swept);
            end
            if (sweeping) begin
                sweep_count <= sweep_count + 1;
                if (sweep_count == 1028 + 16) begin
                    sweeping <= 1'b0;
                    swept <= swept + 1;
                    frm_cfar_start <= 1'b1;
                    cfar_started <= cfar_started + 1;
                end
            end
        end
    end

    assign frm_map_sel = map_sel;
    assign frm_issue = 1'b1;
    assign frm_rank = settings[cfar_started == 0 ? 0 : cfar_started - 1][4:0];
    assign frm_scale = settings[cfar_started == 0 ? 0 : cfar_started - 1][12:5];

    // crossbar model for lane 0 and bank 0, one register each way
    logic        lane_req_valid;
    logic [7:0]  lane_req_addr;
    logic [1:0]  lane_req_lane;
    logic [7:0]  sweep_addr;
    logic [1:0]  sweep_lane;
    logic        sweep_issue;

    // the sweep waits for frm_map_sel to pass the tile's port register
    assign sweep_addr = 8'(sweep_count - 4);
    assign sweep_lane = 2'((sweep_count - 4) >> 8);

    always_ff @(posedge clk) begin
        lane_req_valid <= lrq_valid && rst_n;
        lane_req_addr <= lrq_addr;
        lane_req_lane <= lrq_lane;
        lrs_valid <= brs_valid && rst_n && !sweeping;
        lrs_data <= brs_data;
    end

    assign sweep_issue = sweeping && sweep_count >= 4 && sweep_count < 1028;
    assign brq_valid = sweep_issue || lane_req_valid;
    assign brq_addr = sweep_issue ? sweep_addr : lane_req_addr;
    assign brq_lane = sweep_issue ? sweep_lane : lane_req_lane;

    // map sweep capture
    int sweep_out;

    always_ff @(posedge clk) begin
        if (sweep_issue && lane_req_valid) begin
            $display("ERROR lane request during map sweep at cycle %0d", cycle);
            errors <= errors + 1;
        end
        if (!sweeping) begin
            sweep_out <= 0;
        end else if (brs_valid) begin
            if (brs_lane != 2'(sweep_out >> 8)) begin
                $display("ERROR brs_lane %0d for sweep read %0d", brs_lane, sweep_out);
                errors <= errors + 1;
            end
            $fwrite(fd_map, "%0x %0x %0x %0x\n", swept, sweep_out >> 8, sweep_out & 255, brs_data);
            sweep_out <= sweep_out + 1;
        end
    end

    // lane request checks
    always_ff @(posedge clk) begin
        if (cycle > 10 && (^{lrq_valid, brs_valid, det_valid, det_eof, sts_ct_done, sts_ctrd_done,
                             sts_map_done, sts_cfar_done, scan_out}) === 1'bx) begin
            $display("ERROR unknown control output at cycle %0d", cycle);
            errors <= errors + 1;
        end
        if (rst_n && lrq_valid && lrq_lane != 2'd0) begin
            $display("ERROR lrq_lane %0d", lrq_lane);
            errors <= errors + 1;
        end
    end

    // clutter and detection capture
    int clutter_frame;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clutter_frame <= -1;
        end else if (u_tile.clean_valid) begin
            if (u_tile.clean_sof) begin
                clutter_frame <= clutter_frame + 1;
            end
            $fwrite(fd_clutter, "%0x %0x %0x %0x %0x %0x\n", u_tile.clean_sof ? clutter_frame + 1 : clutter_frame,
                    u_tile.clean_sym, u_tile.clean_bin, u_tile.clean_sof, u_tile.clean_last, u_tile.clean_data);
        end
        if (rst_n && det_valid) begin
            $fwrite(fd_detections, "%0x %0x\n", eof_seen, det_data);
        end
    end

    // latency and review case records
    int collisions;
    int review_cases;
    int last_sample;
    int dop_cycle;
    int first_map_write;
    int map_frame;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            collisions <= 0;
            review_cases <= 0;
            map_frame <= 0;
            first_map_write <= -1;
        end else begin
            if (u_tile.u_clutter.read_now && u_tile.u_clutter.write_now) begin
                collisions <= collisions + 1;
            end
            // symbol 1 has a one-cycle gap before its third sample, so the write
            // of bins 0 and 16 meets the read of bins 4 and 20
            if (u_tile.u_clutter.read_now && u_tile.u_clutter.write_now && u_tile.u_clutter.in_sym == 5'd1 && u_tile.u_clutter.in_bin == 5'd4
                    && u_tile.u_clutter.stage4.sym == 5'd1 && u_tile.u_clutter.stage4.bin == 5'd16) begin
                review_cases <= review_cases + 1;
            end
            if (smp_valid && smp_sym == 5'd31 && smp_bin == 5'd31) begin
                last_sample <= cycle;
            end
            if (sts_ct_done) begin
                $display("frame %0d: last smp_ sample at cycle %0d, sts_ct_done at %0d", ct_done, last_sample, cycle);
            end
            if (frm_dop_start) begin
                dop_cycle <= cycle;
                first_map_write <= -1;
            end
            if (u_tile.mag_valid && first_map_write < 0) begin
                first_map_write <= cycle;
                $display("frame %0d: frm_dop_start at cycle %0d, first map write input at %0d", map_frame, dop_cycle, cycle);
            end
            if (sts_map_done) begin
                $display("frame %0d: sts_ctrd_done count %0d, sts_map_done at %0d (%0d after frm_dop_start)",
                         map_frame, ctrd_done, cycle, cycle - dop_cycle);
                map_frame <= map_frame + 1;
            end
        end
    end

    // end of run
    always_ff @(posedge clk) begin
        if (cfar_done == frame_count && eof_seen == frame_count && feed > word_count) begin
            $display("collisions resolved by the holding register: %0d, of them the symbol 1 case: %0d",
                     collisions, review_cases);
            if (review_cases != frame_count) begin
                $display("ERROR the symbol 1 read and write did not meet in every frame");
                errors = errors + 1;
            end
            if (ctrd_done != frame_count || map_done != frame_count || ct_done != frame_count) begin
                $display("ERROR status counts ct %0d ctrd %0d map %0d", ct_done, ctrd_done, map_done);
                errors = errors + 1;
            end
            $fclose(fd_clutter);
            $fclose(fd_map);
            $fclose(fd_detections);
            if (errors != 0) begin
                $fatal(1, "bench errors: %0d", errors);
            end
            $display("bench finished at cycle %0d", cycle);
            $finish;
        end
        if (cycle == MAX_CYCLES) begin
            $fatal(1, "time-out: ct %0d dop %0d map %0d cfar %0d", ct_done, dop_started, map_done, cfar_done);
        end
    end

endmodule

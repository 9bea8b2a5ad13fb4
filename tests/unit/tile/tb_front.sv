module tb_front;

    localparam int MAX_CYCLES = 40000;
    localparam int MAX_WORDS = 32768;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = !clk;

    logic [55:0] words [MAX_WORDS];
    int word_count;
    int frame_count;
    int cycle;
    int errors;
    int fd_clutter;
    int fd_fft;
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
        fd_clutter = $fopen({directory, "/clutter.txt"}, "w");
        fd_fft = $fopen({directory, "/fft.txt"}, "w");
        cycle = 0;
        feed = -1;
        errors = 0;
    end

    // input registers as in the tile
    int feed;
    logic [55:0] word;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 5) begin
            rst <= 1'b0;
        end
        if (cycle >= 20) begin
            feed <= feed + 1;
        end
        word <= (feed >= 0 && feed < word_count) ? words[feed] : '0;
        if (rst) begin
            word[53] <= 1'b0;
        end
    end

    logic        clean_valid;
    logic [31:0] clean_data;
    logic [4:0]  clean_bin;
    logic [4:0]  clean_sym;
    logic        clean_sof;
    logic        clean_last;

    clutter_filter u_clutter (
        .clk      (clk),
        .rst      (rst),
        .in_valid (word[53]),
        .in_data  (word[31:0]),
        .in_bin   (word[36:32]),
        .in_sym   (word[41:37]),
        .in_sof   (word[52]),
        .in_beam  (word[50:45]),
        .in_alpha (word[44:42]),
        .in_clear (word[51]),
        .out_valid(clean_valid),
        .out_data (clean_data),
        .out_bin  (clean_bin),
        .out_sym  (clean_sym),
        .out_sof  (clean_sof),
        .out_last (clean_last)
    );

    logic        start;
    logic        fft_valid;
    logic        fft_flush;
    logic [31:0] fft_data;
    logic [4:0]  fft_tag;
    logic        write_done;
    logic        read_done;

    corner_turn u_corner_turn (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (clean_valid),
        .in_data   (clean_data),
        .in_bin    (clean_bin),
        .in_sym    (clean_sym),
        .in_sof    (clean_sof),
        .in_last   (clean_last),
        .start     (start),
        .fft_valid (fft_valid),
        .fft_flush (fft_flush),
        .fft_data  (fft_data),
        .fft_tag   (fft_tag),
        .write_done(write_done),
        .read_done (read_done)
    );

    // start each read some cycles after its frame is written
    int written;
    int started;
    int read_finished;
    int delay;

    always_ff @(posedge clk) begin
        start <= 1'b0;
        if (rst) begin
            written <= 0;
            started <= 0;
            read_finished <= 0;
            delay <= 0;
        end else begin
            if (write_done) begin
                written <= written + 1;
                delay <= 3 + 5 * written;
            end
            if (read_done) begin
                read_finished <= read_finished + 1;
            end
            if (started < written && started == read_finished && !start) begin
                if (delay == 0) begin
                    start <= 1'b1;
                    started <= started + 1;
                end else begin
                    delay <= delay - 1;
                end
            end
        end
    end

    // captures
    int clutter_frame;
    int fft_frame;
    int fft_count;
    int collisions;
    int review_cases;

    always_ff @(posedge clk) begin
        if (rst) begin
            clutter_frame <= -1;
            fft_frame <= 0;
            fft_count <= 0;
            collisions <= 0;
            review_cases <= 0;
        end else begin
            if (clean_valid) begin
                if (clean_sof) begin
                    clutter_frame <= clutter_frame + 1;
                end
                $fwrite(fd_clutter, "%0x %0x %0x %0x %0x %0x\n", clean_sof ? clutter_frame + 1 : clutter_frame,
                        clean_sym, clean_bin, clean_sof, clean_last, clean_data);
            end
            if (fft_valid) begin
                $fwrite(fd_fft, "%0x %0x %0x %0x\n", fft_frame, fft_tag, fft_flush, fft_data);
                fft_count <= fft_count + 1;
                if (fft_count == 1055) begin
                    fft_count <= 0;
                    fft_frame <= fft_frame + 1;
                end
            end
            if (u_clutter.read_now && u_clutter.write_now) begin
                collisions <= collisions + 1;
            end
            // symbol 1 has a one-cycle gap before its third sample, so the write
            // of bins 0 and 16 meets the read of bins 4 and 20
            if (u_clutter.read_now && u_clutter.write_now && u_clutter.in_sym == 5'd1 && u_clutter.in_bin == 5'd4
                    && u_clutter.stage4.sym == 5'd1 && u_clutter.stage4.bin == 5'd16) begin
                review_cases <= review_cases + 1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && read_finished == frame_count && !fft_valid && feed > word_count) begin
            $display("collisions resolved by the holding register: %0d, of them the symbol 1 case: %0d",
                     collisions, review_cases);
            if (review_cases != frame_count) begin
                $display("ERROR the symbol 1 read and write did not meet in every frame");
                errors = errors + 1;
            end
            $fclose(fd_clutter);
            $fclose(fd_fft);
            if (errors != 0) begin
                $fatal(1, "bench errors: %0d", errors);
            end
            $display("front bench finished at cycle %0d", cycle);
            $finish;
        end
        if (cycle == MAX_CYCLES) begin
            $fatal(1, "time-out: written %0d started %0d read %0d", written, started, read_finished);
        end
    end

endmodule

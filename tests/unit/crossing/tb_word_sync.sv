`timescale 1ps/1ps

// one crossing under random resets of either side, with source data that changes every cycle
module word_sync_check #(
    parameter string NAME = "",
    parameter logic  DST_RESET = 1'b1,
    parameter int    SRC_HALF = 1000,
    parameter int    DST_HALF = 470,
    parameter int    RESETS = 2000,
    parameter bit    SINK_RESETS = 1'b1,
    parameter bit    SINK_HELD = 1'b0,
    parameter int    GUARD = 16
) (
    output int errors,
    output int takes,
    output int early_done,
    output int skipped_words,
    output bit done
);

    localparam int WIDTH = 32;
    localparam logic [WIDTH-1:0] RESET_DATA = 32'h5A5A_0F0F;

    logic src_clk = 1'b0;
    logic dst_clk = 1'b0;
    logic src_rst = 1'b1;
    logic dst_own_rst = 1'b1;
    logic dst_rst;

    initial begin
        #(SRC_HALF / 3);
        forever #(SRC_HALF) src_clk = !src_clk;
    end

    always #(DST_HALF) dst_clk = !dst_clk;

    // the status sink is also held in reset while the core reset, synchronized, is seen
    logic [1:0] src_rst_seen = 2'b11;

    always @(posedge dst_clk) begin
        if (dst_own_rst) begin
            src_rst_seen <= 2'b11;
        end else begin
            src_rst_seen <= {src_rst_seen[0], src_rst};
        end
    end

    assign dst_rst = dst_own_rst || (SINK_HELD && src_rst_seen[1]);

    logic [WIDTH-1:0] src_data = '0;
    logic             src_load;
    logic             src_done;
    logic             dst_take;
    logic [WIDTH-1:0] dst_data;

    word_sync #(
        .WIDTH     (WIDTH),
        .DST_RESET (DST_RESET),
        .RESET_DATA(RESET_DATA),
        .GUARD     (GUARD)
    ) u_sync (
        .src_clk (src_clk),
        .src_rst (src_rst),
        .src_data(src_data),
        .src_load(src_load),
        .src_done(src_done),
        .dst_clk (dst_clk),
        .dst_rst (dst_rst),
        .dst_take(dst_take),
        .dst_data(dst_data)
    );

    task automatic error(input string what);
        if (errors < 10) begin
            $display("FAIL %s: %s at %0t", NAME, what, $time);
        end
        errors++;
    endtask

    // source data moves in every cycle
    always @(posedge src_clk) begin
        src_data <= {$urandom};
    end

    // the hold register may change only while neither side can be using it
    time hold_changed = 0;

    always @(u_sync.hold) begin
        hold_changed = $time;
    end

    // a word counts as delivered once the sink has captured it. after a sink reset the sink can
    // take the old word again, and that acknowledge can close the next handshake a little before
    // the sink captures its word; the status crossing can then skip a word. both are counted, and
    // a configuration word that is counted as delivered must still reach the sink. with +delivery,
    // neither may happen with source resets alone
    logic [WIDTH-1:0] loaded;
    bit               loaded_valid = 1'b0;
    bit               delivered = 1'b0;
    bit               done_early = 1'b0;
    int               early = 0;
    int               skipped = 0;
    bit               strict_delivery = $test$plusargs("delivery");

    always @(posedge src_clk) begin
        if (!src_rst && src_done && !delivered) begin
            early++;
            done_early <= 1'b1;
            if (!SINK_RESETS && strict_delivery) begin
                error($sformatf("source took word %h as delivered before the sink captured it, with only source resets",
                                loaded));
            end
        end
        if (src_load) begin
            if (done_early && !delivered) begin
                if (DST_RESET) begin
                    skipped++;
                end else begin
                    error($sformatf("word %h was counted as delivered and never reached the sink", loaded));
                end
            end
            loaded <= src_data;
            loaded_valid <= 1'b1;
            delivered <= 1'b0;
            done_early <= 1'b0;
        end
    end

    always @(posedge dst_clk) begin
        if (dst_take) begin
            if ($time - hold_changed < 3 * DST_HALF) begin
                error($sformatf("sink captured word %h only %0t after the hold register changed", u_sync.hold,
                                $time - hold_changed));
            end
            if (loaded_valid && u_sync.hold !== loaded) begin
                error($sformatf("sink captured %h, the source loaded %h", u_sync.hold, loaded));
            end
            takes <= takes + 1;
            delivered <= 1'b1;
        end
    end

    // the sink word changes only when it is taken, or to its reset value
    logic [WIDTH-1:0] dst_before;
    logic             took_last;
    logic             reset_last;
    logic [WIDTH-1:0] word_last;

    always @(posedge dst_clk) begin
        dst_before <= dst_data;
        took_last <= dst_take;
        reset_last <= dst_rst;
        word_last <= u_sync.hold;
    end

    always @(negedge dst_clk) begin
        if (dst_data !== dst_before && !$isunknown(dst_before)) begin
            if (!(took_last && dst_data === word_last) && !(DST_RESET && reset_last && dst_data === RESET_DATA)) begin
                error($sformatf("sink word changed from %h to %h without a take", dst_before, dst_data));
            end
        end
    end

    assign early_done = early;
    assign skipped_words = skipped;

    // transfers resume once both sides are out of reset
    int quiet = 0;

    always @(posedge dst_clk) begin
        if (src_rst || dst_rst || dst_take) begin
            quiet <= 0;
        end else begin
            quiet <= quiet + 1;
            if (quiet == 40) begin
                error("no word crossed in 40 sink cycles with both sides out of reset");
            end
        end
    end

    // random resets of each side, from the four-cycle minimum up, often overlapping
    initial begin
        errors = 0;
        takes = 0;
        done = 1'b0;
        repeat (4) @(posedge src_clk);
        src_rst <= 1'b0;
        repeat (RESETS) begin
            repeat ($urandom_range(1, 40)) @(posedge src_clk);
            src_rst <= 1'b1;
            repeat ($urandom_range(4, 10)) @(posedge src_clk);
            src_rst <= 1'b0;
        end
        repeat (60) @(posedge src_clk);
        done = 1'b1;
    end

    initial begin
        repeat (6) @(posedge dst_clk);
        dst_own_rst <= 1'b0;
        forever begin
            repeat ($urandom_range(1, 90)) @(posedge dst_clk);
            if (!done && SINK_RESETS) begin
                dst_own_rst <= 1'b1;
                repeat ($urandom_range(4, 16)) @(posedge dst_clk);
                dst_own_rst <= 1'b0;
            end
        end
    end

endmodule

module tb_word_sync;

    localparam int CHECKS = 6;

    int errors [CHECKS];
    int takes [CHECKS];
    int early [CHECKS];
    int skipped [CHECKS];
    bit done [CHECKS];

    // configuration, fabric to core, and status, core to fabric, as cfg_sync uses them
    word_sync_check #(.GUARD(6), .NAME("config, fabric resets"), .DST_RESET(1'b0), .SRC_HALF(1000), .DST_HALF(470), .SINK_RESETS(1'b0))
        u_config_source (.errors(errors[0]), .takes(takes[0]), .early_done(early[0]), .skipped_words(skipped[0]),
                         .done(done[0]));
    word_sync_check #(.NAME("status, core resets"), .DST_RESET(1'b1), .SRC_HALF(470), .DST_HALF(1000), .SINK_RESETS(1'b0),
                      .SINK_HELD(1'b1))
        u_status_source (.errors(errors[1]), .takes(takes[1]), .early_done(early[1]), .skipped_words(skipped[1]),
                         .done(done[1]));
    word_sync_check #(.GUARD(6), .NAME("config, both resets"), .DST_RESET(1'b0), .SRC_HALF(1000), .DST_HALF(470))
        u_config_both (.errors(errors[2]), .takes(takes[2]), .early_done(early[2]), .skipped_words(skipped[2]),
                       .done(done[2]));
    word_sync_check #(.NAME("status, both resets"), .DST_RESET(1'b1), .SRC_HALF(470), .DST_HALF(1000), .SINK_HELD(1'b1))
        u_status_both (.errors(errors[3]), .takes(takes[3]), .early_done(early[3]), .skipped_words(skipped[3]),
                       .done(done[3]));

    // near-equal clocks, so that the phases drift slowly through every alignment
    word_sync_check #(.GUARD(6), .NAME("config, close clocks"), .DST_RESET(1'b0), .SRC_HALF(1000), .DST_HALF(997))
        u_config_close (.errors(errors[4]), .takes(takes[4]), .early_done(early[4]), .skipped_words(skipped[4]),
                        .done(done[4]));
    word_sync_check #(.NAME("status, close clocks"), .DST_RESET(1'b1), .SRC_HALF(997), .DST_HALF(1000), .SINK_HELD(1'b1))
        u_status_close (.errors(errors[5]), .takes(takes[5]), .early_done(early[5]), .skipped_words(skipped[5]),
                        .done(done[5]));

    initial begin
        int total;
        wait (done.and());
        total = 0;
        foreach (errors[i]) begin
            $display("crossing %0d: %0d words taken, %0d counted as delivered before the sink took them, %0d skipped, %0d errors",
                     i, takes[i], early[i], skipped[i], errors[i]);
            total += errors[i];
            if (takes[i] < 1000) begin
                $display("FAIL crossing %0d took only %0d words", i, takes[i]);
                total++;
            end
        end
        if (total == 0) begin
            $display("PASS tb_word_sync");
        end else begin
            $display("FAIL tb_word_sync: %0d errors", total);
        end
        $finish;
    end

    initial begin
        #2s;
        $display("FAIL tb_word_sync: time-out");
        $finish;
    end

endmodule

diff -ruN a/tb/goldfinch_tb.sv b/tb/goldfinch_tb.sv
--- a/tb/goldfinch_tb.sv
+++ b/tb/goldfinch_tb.sv
@@ -17,7 +17,7 @@
     localparam logic [11:0] REG_SOF_ERRORS = 12'h028;
     localparam logic [11:0] REG_DET_DROPS = 12'h02C;
 
-    localparam logic [31:0] ID_VALUE = 32'h4746_0100;
+    localparam logic [31:0] ID_VALUE = 32'h4746_0102;
     localparam logic [31:0] CFAR_DEFAULT = 32'h0000_300C;
     localparam logic [31:0] CLUTTER_DEFAULT = 32'h0000_0003;
     localparam logic [31:0] IFFT_DEFAULT = 32'h0000_007F;
@@ -101,6 +101,7 @@
     bit malformed = 1'b0;
     bit drain_gap = 1'b0;
     int held_frame = 0;
+    string case_prefix = "";
 
     // clocks
     real core_period = 0.941;
@@ -161,16 +162,16 @@
         folder = {"tests/cases/", case_name};
         info[0] = '0;
         info[1] = '0;
-        $readmemh({folder, "/info.hex"}, info);
+        $readmemh({folder, "/", case_prefix, "info.hex"}, info);
         total = int'(info[0]);
         record_count = int'(info[1]);
         if (total < 1 || total > MAX_FRAMES || record_count < total || record_count > MAX_RECORDS) begin
             fail($sformatf("case %s: info.hex gives %0d frames and %0d records", case_name, total, record_count));
             return;
         end
-        $readmemh({folder, "/frames.hex"}, frame_words, 0, total - 1);
+        $readmemh({folder, "/", case_prefix, "frames.hex"}, frame_words, 0, total - 1);
         $readmemh({folder, "/samples.hex"}, samples, 0, total * SAMPLES - 1);
-        $readmemh({folder, "/expect.hex"}, expected, 0, record_count - 1);
+        $readmemh({folder, "/", case_prefix, "expect.hex"}, expected, 0, record_count - 1);
 
         // frames of the expected stream
         f = 0;
@@ -202,6 +203,49 @@
         end
         cycle_budget = 60000 + longint'(frames) * 16000;
         $display("case %s: %0d frames, %0d records", case_name, frames, frame_end[frames - 1] + 1);
+        if (case_prefix == "clear_") begin
+            load_clear_scenario(total);
+        end
+    endtask
+
+    // counter clear scenario of the model: the clear point, drops before each frame, SOF errors, then the
+    // counters just before the clear and at the end
+    localparam int MAX_SOF_ERRORS = 16;
+
+    logic [31:0] scenario [0:63];
+    bit scenario_on = 1'b0;
+    int clear_frame = 0;
+    int clear_sample = 0;
+    int scenario_drops [MAX_FRAMES + 1];
+    int scenario_sof_count = 0;
+    logic [31:0] scenario_sof [MAX_SOF_ERRORS];
+    logic [31:0] model_before [4];
+    logic [31:0] model_final [4];
+
+    task automatic load_clear_scenario(input int total);
+        int line;
+
+        $readmemh({"tests/cases/", case_name, "/", case_prefix, "counts.hex"}, scenario);
+        clear_frame = int'(scenario[0][31:16]);
+        clear_sample = int'(scenario[0][15:0]);
+        for (int f = 0; f <= total; f++) begin
+            scenario_drops[f] = int'(scenario[1 + f]);
+        end
+        line = total + 2;
+        scenario_sof_count = int'(scenario[line]);
+        if (scenario_sof_count > MAX_SOF_ERRORS || frames != total || clear_frame < 2 || clear_frame >= total) begin
+            fail($sformatf("case %s: the clear scenario does not fit the run (%0d SOF errors, clear in frame %0d of %0d)",
+                           case_name, scenario_sof_count, clear_frame, frames));
+        end
+        for (int i = 0; i < scenario_sof_count; i++) begin
+            scenario_sof[i] = scenario[line + 1 + i];
+        end
+        line += 1 + scenario_sof_count;
+        for (int i = 0; i < 4; i++) begin
+            model_before[i] = scenario[line + i];
+            model_final[i] = scenario[line + 4 + i];
+        end
+        scenario_on = 1'b1;
     endtask
 
     // report checking
@@ -211,9 +255,11 @@
     longint frame_end_cycle [MAX_FRAMES];
     int lane_next [4];
     longint records_seen = 0;
+    int frame_detections = 0;
 
     task automatic checker_restart();
         observed_frame = 0;
+        frame_detections = 0;
         for (int lane = 0; lane < 4; lane++) begin
             lane_next[lane] = frame_first[0];
         end
@@ -256,6 +302,7 @@
                     fail($sformatf("frame %0d lane %0d: expected %s, got %s", observed_frame, lane, describe(expected[index]), describe(record)));
                 end
                 lane_next[lane] = index + 1;
+                frame_detections++;
             end
             2'b10: begin
                 for (int k = 0; k < 4; k++) begin
@@ -270,6 +317,7 @@
                 end
                 frame_end_cycle[observed_frame] = core_cycle;
                 observed_frame++;
+                frame_detections = 0;
                 if (observed_frame < frames) begin
                     for (int k = 0; k < 4; k++) begin
                         lane_next[k] = frame_first[observed_frame];
@@ -379,6 +427,8 @@
     int current_sample = 0;
     int drops_sent = 0;
     int sof_errors_sent = 0;
+    int frames_closed = 0;
+    bit dense = 1'b0;
     longint frame_start_cycle [MAX_FRAMES];
     bit frame_waited [MAX_FRAMES];
 
@@ -424,7 +474,7 @@
         if (ingress_abort) begin
             return;
         end
-        while (valid_gap > 0 && ($urandom % 100) < valid_gap) begin
+        while (valid_gap > 0 && !dense && ($urandom % 100) < valid_gap) begin
             in_valid = 1'b0;
             in_sof = 1'b0;
             @(negedge core_clk);
@@ -448,7 +498,27 @@
         @(negedge core_clk);
     endtask
 
+    // an SOF error on every sample of the stretch, so that a clear inside it meets one
+    int sof_stretch_frame = -1;
+    int sof_stretch_first = 0;
+    int sof_stretch_last = 0;
+
+    function automatic bit in_sof_stretch(input int f, input int s);
+        return f == sof_stretch_frame && s >= sof_stretch_first && s <= sof_stretch_last;
+    endfunction
+
     function automatic bit extra_sof(input int f, input int s);
+        if (in_sof_stretch(f, s)) begin
+            return 1'b1;
+        end
+        if (scenario_on) begin
+            for (int i = 0; i < scenario_sof_count; i++) begin
+                if (scenario_sof[i] == {16'(f), 16'(s)}) begin
+                    return 1'b1;
+                end
+            end
+            return 1'b0;
+        end
         if (!malformed) begin
             return 1'b0;
         end
@@ -456,6 +526,9 @@
     endfunction
 
     function automatic int drops_before(input int f);
+        if (scenario_on) begin
+            return scenario_drops[f];
+        end
         if (!malformed) begin
             return 0;
         end
@@ -505,7 +578,9 @@
                 current_sample = s;
                 sof = s == 0 || extra_sof(f, s);
                 beam = s == 0 ? frame_words[f][5:0] : 6'($urandom);
+                dense = in_sof_stretch(f, s);
                 present(samples[f * SAMPLES + s], sof, beam);
+                dense = 1'b0;
                 if (ingress_abort) begin
                     return;
                 end
@@ -514,6 +589,7 @@
                     frames_started = f + 1;
                 end else if (s == SAMPLES - 1) begin
                     frame_last_cycle[f] = ingress_cycle;
+                    frames_closed = f + 1;
                 end
                 if (s != 0 && sof) begin
                     sof_errors_sent++;
@@ -657,6 +733,171 @@
         fail("STATUS[0] stayed low after a configuration write");
     endtask
 
+    // counter clears
+    // a clear lands after its CTRL write and before STATUS[0] reads 1. ingress events are counted at most
+    // COUNT_LAG cycles after the port, and a frame's detection drops fall between its last sample and its
+    // frame-end record, so each counter is known to lie between two bounds
+    localparam int COUNT_LAG = 64;
+    localparam int SNAPSHOT_CYCLES = 100;
+
+    localparam logic [11:0] COUNTER_ADDRESS [4] = '{REG_FRAMES, REG_IN_DROPS, REG_SOF_ERRORS, REG_DET_DROPS};
+
+    longint events_certain [4];
+    longint events_possible [4];
+    longint cleared_certain [4];
+    longint cleared_possible [4];
+    bit count_cleared = 1'b0;
+    longint clear_status_cycle = 0;
+    longint clear_capture_cycle = 0;
+    longint clear_capture_accepted = 0;
+
+    function automatic longint frame_dropped(input int f);
+        return longint'(expected[frame_end[f]][31:16]);
+    endfunction
+
+    function automatic void count_events();
+        events_certain[0] = longint'(frames_started);
+        events_certain[1] = longint'(drops_sent);
+        events_certain[2] = longint'(sof_errors_sent);
+        events_certain[3] = 0;
+        events_possible[3] = 0;
+        for (int f = 0; f < observed_frame && f < frames; f++) begin
+            events_certain[3] += frame_dropped(f);
+        end
+        for (int f = 0; f < frames_closed && f < frames; f++) begin
+            events_possible[3] += frame_dropped(f);
+        end
+        for (int i = 0; i < 3; i++) begin
+            events_possible[i] = events_certain[i];
+        end
+    endfunction
+
+    function automatic logic [31:0] count_value(input longint value);
+        if (value < 0) begin
+            return 32'h0;
+        end
+        return value > 65535 ? 32'hFFFF : 32'(value);
+    endfunction
+
+    function automatic void count_range(output logic [31:0] low [4], output logic [31:0] high [4]);
+        count_events();
+        for (int i = 0; i < 4; i++) begin
+            low[i] = count_value(events_certain[i] - (count_cleared ? cleared_possible[i] : 0));
+            high[i] = count_value(events_possible[i] - (count_cleared ? cleared_certain[i] : 0));
+        end
+    endfunction
+
+    task automatic read_counters(output logic [31:0] got [4]);
+        for (int i = 0; i < 4; i++) begin
+            ahb_read(COUNTER_ADDRESS[i], got[i]);
+        end
+    endtask
+
+    function automatic bit counts_within(input logic [31:0] got [4], input logic [31:0] low [4], input logic [31:0] high [4]);
+        for (int i = 0; i < 4; i++) begin
+            if (got[i] < low[i] || got[i] > high[i]) begin
+                return 1'b0;
+            end
+        end
+        return 1'b1;
+    endfunction
+
+    function automatic string counts_text(input logic [31:0] got [4], input logic [31:0] low [4], input logic [31:0] high [4]);
+        string text;
+        text = "";
+        for (int i = 0; i < 4; i++) begin
+            if (low[i] == high[i]) begin
+                text = {text, $sformatf(" 0x%03h %0d (expected %0d)", COUNTER_ADDRESS[i], got[i], low[i])};
+            end else begin
+                text = {text, $sformatf(" 0x%03h %0d (expected %0d to %0d)", COUNTER_ADDRESS[i], got[i], low[i], high[i])};
+            end
+        end
+        return text;
+    endfunction
+
+    // events up to the capture are counted before the clear, and events after STATUS[0] reads 1 after it
+    task automatic counter_clear(input logic [31:0] ctrl, input int lag);
+        longint certain [4];
+
+        count_events();
+        certain = events_certain;
+        clear_capture_cycle = core_cycle;
+        clear_capture_accepted = ingress_accepted;
+        repeat (lag) @(negedge core_clk);
+        ahb_write(REG_CTRL, ctrl);
+        wait_status();
+        count_events();
+        cleared_certain = certain;
+        cleared_possible = events_possible;
+        count_cleared = 1'b1;
+        clear_status_cycle = fabric_cycle;
+    endtask
+
+    // the counters as they stand, for a clear that is known to have happened or not
+    task automatic count_settled(input bit cleared);
+        count_events();
+        if (cleared) begin
+            cleared_certain = events_certain;
+            cleared_possible = events_possible;
+            count_cleared = 1'b1;
+        end
+    endtask
+
+    // the snapshot after the clear is read within SNAPSHOT_CYCLES fabric_clk cycles of STATUS[0] reading 1
+    task automatic expect_counts_soon(input string what);
+        logic [31:0] got [4];
+        logic [31:0] low [4];
+        logic [31:0] high [4];
+
+        do begin
+            count_range(low, high);
+            read_counters(got);
+            if (counts_within(got, low, high) && fabric_cycle - clear_status_cycle <= SNAPSHOT_CYCLES) begin
+                return;
+            end
+        end while (fabric_cycle - clear_status_cycle <= SNAPSHOT_CYCLES);
+        fail($sformatf("%s, %0d fabric_clk cycles after STATUS[0] read 1:%s", what, fabric_cycle - clear_status_cycle,
+                       counts_text(got, low, high)));
+    endtask
+
+    // counters once they have stopped moving
+    task automatic expect_counts_settled(input string what);
+        logic [31:0] got [4];
+        logic [31:0] low [4];
+        logic [31:0] high [4];
+
+        for (int attempt = 0; attempt < 50; attempt++) begin
+            count_range(low, high);
+            read_counters(got);
+            if (counts_within(got, low, high)) begin
+                return;
+            end
+        end
+        fail($sformatf("%s:%s", what, counts_text(got, low, high)));
+    endtask
+
+    // every cycle from the capture until STATUS[0] read 1 accepted a sample that is a counter event
+    task automatic expect_dense(input string what);
+        longint cycles;
+        longint accepted;
+
+        cycles = core_cycle - clear_capture_cycle;
+        accepted = ingress_accepted - clear_capture_accepted;
+        $display("%s: %0d events in the %0d cycles around the clear", what, accepted, cycles);
+        if (accepted + 2 < cycles) begin
+            fail($sformatf("%s: only %0d samples in %0d cycles around the clear, so the clear may meet no event", what,
+                           accepted, cycles));
+        end
+    endtask
+
+    task automatic hold_config();
+        config_hold = 1'b1;
+        @(negedge fabric_clk);
+        while (config_busy) begin
+            @(negedge fabric_clk);
+        end
+    endtask
+
     // configuration per frame
     logic [31:0] shadow_cfar = CFAR_DEFAULT;
     logic [31:0] shadow_clutter = CLUTTER_DEFAULT;
@@ -699,7 +940,12 @@
         update(REG_CLUTTER, {29'h0, word[26:24]}, shadow_clutter, changed);
         update(REG_IFFT, {25'h0, word[38:32]}, shadow_ifft, changed);
         update(REG_LIMIT, limit, shadow_limit, changed);
-        if (word[56]) begin
+        if (word[56] && test_name == "clear") begin
+            counter_clear(32'h3, COUNT_LAG);
+            clear_writes++;
+            changed = 1'b1;
+            expect_counts_soon("after a clutter and counter clear written together");
+        end else if (word[56]) begin
             ahb_write(REG_CTRL, 32'h1);
             clear_writes++;
             changed = 1'b1;
@@ -771,6 +1017,10 @@
         want[1] = drops_sent > 65535 ? 32'hFFFF : 32'(drops_sent);
         want[2] = sof_errors_sent > 65535 ? 32'hFFFF : 32'(sof_errors_sent);
         want[3] = expected_det_drops > 65535 ? 32'hFFFF : 32'(expected_det_drops);
+        if (count_cleared) begin
+            expect_counts_settled("counters at the end of the run");
+            return;
+        end
         for (int attempt = 0; attempt < 50; attempt++) begin
             same = 1'b1;
             for (int i = 0; i < 4; i++) begin
@@ -836,6 +1086,183 @@
         join_none
     endtask
 
+    // counter clears in traffic
+    bit clear_point_done = 1'b0;
+
+    // workload: a clear in mid-frame at the model's clear point, with every counter counting on both sides
+    task automatic workload_clear();
+        logic [31:0] low [4];
+        logic [31:0] high [4];
+        int clear_from;
+        int status_sample;
+
+        while (frames_started < clear_frame + 1 || current_sample < clear_sample - 600) begin
+            @(negedge fabric_clk);
+        end
+        hold_config();
+        if (observed_frame < clear_frame - 1) begin
+            fail($sformatf("workload: frame %0d has no frame-end record before the clear point, so its detection drops may meet the clear",
+                           clear_frame - 2));
+        end
+        count_range(low, high);
+        if (low != high || low != model_before) begin
+            fail($sformatf("workload: the model's counts before the clear do not match the stimulus:%s", counts_text(model_before, low, high)));
+        end
+        expect_counts_settled("workload counters before the clear");
+
+        while (current_sample < clear_sample) begin
+            @(negedge core_clk);
+        end
+        clear_from = current_sample;
+        counter_clear(32'h2, COUNT_LAG);
+        status_sample = current_sample;
+        if (frames_started != clear_frame + 1 || current_sample >= SAMPLES - 200) begin
+            fail("workload: STATUS[0] read 1 too late in the frame, so the clear may meet an SOF error or a frame start");
+        end
+        expect_counts_soon("workload counters after the clear");
+        $display("workload: clear from sample %0d of frame %0d, STATUS[0] read 1 at sample %0d", clear_from, clear_frame,
+                 status_sample);
+        config_hold = 1'b0;
+        clear_point_done = 1'b1;
+    endtask
+
+    task automatic workload_counts();
+        logic [31:0] low [4];
+        logic [31:0] high [4];
+
+        if (!clear_point_done) begin
+            fail("workload: the run ended before the clear point");
+        end
+        count_range(low, high);
+        if (low != high || low != model_final) begin
+            fail($sformatf("workload: the model's final counts do not match the stimulus:%s", counts_text(model_final, low, high)));
+        end
+    endtask
+
+    // a clear inside a stretch of SOF errors, one every cycle
+    task automatic stretch_clear();
+        while (frames_started < sof_stretch_frame + 1 || current_sample < sof_stretch_first + 500) begin
+            @(negedge fabric_clk);
+        end
+        hold_config();
+        counter_clear(32'h2, COUNT_LAG);
+        expect_dense("SOF errors");
+        if (current_sample > sof_stretch_last - 200) begin
+            fail("clear: the SOF error stretch ended before STATUS[0] read 1");
+        end
+        config_hold = 1'b0;
+        clear_point_done = 1'b1;
+    endtask
+
+    // storm: a clear while frame 1 drops the detections beyond its limit of 100
+    task automatic storm_clear();
+        int admitted;
+
+        admitted = int'(expected[frame_end[1]][55:44]);
+        while (observed_frame < 1 || (observed_frame == 1 && frame_detections < admitted)) begin
+            @(negedge core_clk);
+        end
+        hold_config();
+        counter_clear(32'h2, COUNT_LAG);
+        if (observed_frame != 1) begin
+            fail("storm: frame 1's frame-end record left before STATUS[0] read 1");
+        end
+        config_hold = 1'b0;
+        clear_point_done = 1'b1;
+    endtask
+
+    task automatic storm_counts();
+        logic [31:0] got;
+        longint later;
+        longint both;
+
+        if (!clear_point_done) begin
+            fail("storm: the run ended before frame 1 reached its limit");
+        end
+        later = frame_dropped(2);
+        both = frame_dropped(1) + later;
+        ahb_read(REG_DET_DROPS, got);
+        $display("storm: DET_DROPS reads %0d after the clear, frame 1 dropped %0d and frame 2 %0d", got, frame_dropped(1), later);
+        if (longint'(got) <= later || longint'(got) >= both) begin
+            fail($sformatf("storm: DET_DROPS reads %0d, so the clear did not land among frame 1's detection drops", got));
+        end
+    endtask
+
+    // malformed: CTRL writes after the stream has been counted
+    task automatic counter_commands();
+        logic [31:0] prior [4];
+        logic [31:0] got [4];
+        bit kept;
+        bit cleared;
+        int first;
+
+        // writes that request no counter clear, each in a transfer of its own so that no two can cancel
+        read_counters(prior);
+        ahb_write(REG_CTRL, 32'h0);
+        wait_status();
+        write_sized(REG_CTRL + 12'd1, 3'd0, 32'hFFFF_FFFF);
+        wait_status();
+        write_sized(REG_CTRL + 12'd2, 3'd1, 32'hFFFF_FFFF);
+        wait_status();
+        ahb_write(REG_CTRL, 32'h1);
+        expect_read(REG_CTRL, 32'h0);
+        wait_status();
+        repeat (2 * SNAPSHOT_CYCLES) @(negedge fabric_clk);
+        read_counters(got);
+        if (got != prior) begin
+            fail($sformatf("CTRL writes without bit 1 in byte lane 0 changed the counters:%s", counts_text(got, prior, prior)));
+        end
+
+        // two clears back to back either cancel or clear, and all four counters agree
+        ahb_write(REG_CTRL, 32'h2);
+        ahb_write(REG_CTRL, 32'h2);
+        wait_status();
+        repeat (2 * SNAPSHOT_CYCLES) @(negedge fabric_clk);
+        read_counters(got);
+        kept = 1'b1;
+        cleared = 1'b1;
+        for (int i = 0; i < 4; i++) begin
+            kept &= got[i] == prior[i];
+            cleared &= got[i] == 32'h0;
+        end
+        if (!kept && !cleared) begin
+            fail($sformatf("two clears written back to back neither kept nor cleared the counters:%s", counts_text(got, prior, prior)));
+        end
+        $display("two clears written back to back %s the counters", cleared ? "cleared" : "kept");
+        count_settled(cleared);
+
+        // a clear inside a stretch of drops, one every cycle
+        first = drops_sent;
+        fork
+            begin
+                dense = 1'b1;
+                send_drops(800);
+                dense = 1'b0;
+                in_valid = 1'b0;
+            end
+            begin
+                while (drops_sent < first + 200) begin
+                    @(negedge core_clk);
+                end
+                counter_clear(32'h2, COUNT_LAG);
+                expect_dense("drops");
+                if (drops_sent > first + 600) begin
+                    fail("malformed: the drop stretch ended before STATUS[0] read 1");
+                end
+            end
+        join
+        expect_counts_settled("counters after a clear among drops");
+
+        // two clears with STATUS[0] read as 1 between them both clear
+        counter_clear(32'h2, COUNT_LAG);
+        expect_counts_soon("counters after a first clear");
+        send_drops(6);
+        in_valid = 1'b0;
+        expect_counts_settled("drops counted between two clears");
+        counter_clear(32'h2, COUNT_LAG);
+        expect_counts_soon("counters after a second clear");
+    endtask
+
     // core reset in mid-traffic
     // The last reset falls in the Doppler phase, in the cycle in which the third Doppler stage of each tile takes
     // the sample that carries a vector's first-output flag, so the stage holds the flag through the reset. Ingress
@@ -863,6 +1290,9 @@
         writes = config_writes;
         program_frame(0, 1'b0);
         writes = config_writes - writes;
+
+        // a counter clear written in the core reset has no effect after it
+        ahb_write(REG_CTRL, 32'h2);
         $display("%0d configuration writes during the core reset", writes);
         if (writes == 0) begin
             fail("no configuration write fell into the core reset");
@@ -876,12 +1306,18 @@
         frames = 1;
         expected_det_drops = longint'(expected[frame_end[0]][31:16]);
         $display("core reset with frame 0's configuration held in the register file");
+
+        // a counter clear still in flight when the core reset starts
+        ahb_write(REG_CTRL, 32'h2);
         core_reset_begin();
         repeat (300) @(negedge core_clk);
 
         // release on a rising edge, so the first stage takes the pin at this edge or at the next
         @(posedge core_clk);
         core_reset_end();
+
+        // a counter clear in the first fabric_clk cycle after the core reset ends
+        counter_clear(32'h2, 0);
         finish_stream();
 
         // the same frame again, with a reset in its Doppler phase
@@ -922,6 +1358,8 @@
         frames_started = 0;
         drops_sent = 0;
         sof_errors_sent = 0;
+        frames_closed = 0;
+        count_cleared = 1'b0;
     endtask
 
     // a sample with in_sof waits at the port from the first cycle after the reset
@@ -989,6 +1427,92 @@
         clear_writes = 0;
         config_hold = 1'b0;
         finish_stream();
+        fabric_reset_clears();
+    endtask
+
+    task automatic fabric_reset_pulse();
+        @(negedge fabric_clk);
+        fabric_rst_n = 1'b0;
+        repeat (4) @(negedge fabric_clk);
+        fabric_quiet_check = 1'b1;
+        repeat (8) @(negedge fabric_clk);
+        @(posedge fabric_clk);
+        fabric_rst_n = 1'b1;
+        repeat (RESET_SYNC_STAGES) @(negedge fabric_clk);
+        fabric_quiet_check = 1'b0;
+    endtask
+
+    // fabric resets and counter clears, once the stream has been counted
+    task automatic fabric_reset_clears();
+        logic [31:0] rdata;
+        logic [31:0] prior [4];
+        logic [31:0] got [4];
+        bit error;
+        bit kept;
+        bit cleared;
+        int lost;
+
+        // a counter clear as the first access after a fabric reset ends
+        read_counters(prior);
+        if (prior[0] == 32'h0) begin
+            fail("fabric_reset: FRAMES reads 0 before the clear, so the clear cannot be seen");
+        end
+        held_through_fabric_reset(1'b1, REG_CTRL, 32'h2, 1'b0, rdata, error);
+        if (error) begin
+            fail("counter clear held through a fabric reset got ERROR");
+        end
+        expect_read(REG_CTRL, 32'h0);
+        wait_status();
+        clear_status_cycle = fabric_cycle;
+        count_settled(1'b1);
+        expect_counts_soon("counters after a clear written as the first access after a fabric reset");
+
+        // the reset returns the toggle to 0 after an odd number of clears, and the counters are kept
+        send_drops(4);
+        in_valid = 1'b0;
+        expect_counts_settled("drops after a clear");
+        read_counters(prior);
+        fabric_reset_pulse();
+        wait_status();
+        repeat (2 * SNAPSHOT_CYCLES) @(negedge fabric_clk);
+        read_counters(got);
+        if (got != prior) begin
+            fail($sformatf("a fabric reset after one clear changed the counters:%s", counts_text(got, prior, prior)));
+        end
+
+        // a clear in flight when a fabric reset starts is done at most once
+        lost = 0;
+        for (int delay = 0; delay < 12; delay += 3) begin
+            send_drops(3 + delay);
+            in_valid = 1'b0;
+            expect_counts_settled("drops before a fabric reset");
+            read_counters(prior);
+            ahb_write(REG_CTRL, 32'h2);
+            repeat (delay) @(negedge fabric_clk);
+            fabric_reset_pulse();
+            wait_status();
+            repeat (2 * SNAPSHOT_CYCLES) @(negedge fabric_clk);
+            read_counters(got);
+            kept = 1'b1;
+            cleared = 1'b1;
+            for (int i = 0; i < 4; i++) begin
+                kept &= got[i] == prior[i];
+                cleared &= got[i] == 32'h0;
+            end
+            if (!kept && !cleared) begin
+                fail($sformatf("a clear in flight at a fabric reset neither kept nor cleared the counters:%s", counts_text(got, prior, prior)));
+            end
+            lost += int'(kept);
+            count_settled(cleared);
+        end
+        $display("%0d of 4 clears in flight at a fabric reset were lost", lost);
+
+        // software repeats the clear after the reset
+        send_drops(5);
+        in_valid = 1'b0;
+        expect_counts_settled("drops after the fabric resets");
+        counter_clear(32'h2, COUNT_LAG);
+        expect_counts_soon("counters after a clear repeated after a fabric reset");
     endtask
 
     // register port
@@ -1119,6 +1643,20 @@
         expect_read(REG_STATUS, 32'h0);
         wait_status();
 
+        // counter clear requests
+        ahb_write(REG_CTRL, 32'h0000_0002);
+        expect_read(REG_STATUS, 32'h0);
+        expect_read(REG_CTRL, 32'h0);
+        wait_status();
+        ahb_write(REG_CTRL, 32'h0000_0003);
+        expect_read(REG_STATUS, 32'h0);
+        expect_read(REG_CTRL, 32'h0);
+        wait_status();
+        expect_read(REG_FRAMES, 32'h0);
+        expect_read(REG_IN_DROPS, 32'h0);
+        expect_read(REG_SOF_ERRORS, 32'h0);
+        expect_read(REG_DET_DROPS, 32'h0);
+
         // byte and halfword lanes
         write_sized(REG_CFAR + 12'd1, 3'd0, 32'h0000_3C00);
         expect_read(REG_CFAR, 32'h0000_3C15);
@@ -1284,6 +1822,9 @@
             default: case_name = test_name;
         endcase
         void'($value$plusargs("case=%s", case_name));
+        if (test_name == "workload" && case_name == "sustained") begin
+            case_prefix = "clear_";
+        end
         void'($value$plusargs("seed=%d", seed));
         void'($value$plusargs("frames=%d", frame_limit));
         void'($urandom(seed));
@@ -1314,6 +1855,9 @@
             end
             "clear": begin
                 valid_gap = 3;
+                sof_stretch_frame = 2;
+                sof_stretch_first = 1000;
+                sof_stretch_last = 2999;
             end
             "core_reset": begin
                 ready_gap = 10;
@@ -1372,7 +1916,22 @@
             "fabric_reset": fabric_reset_run();
             default: begin
                 start_stream(0, 0);
+                case (test_name)
+                    "workload": if (scenario_on) fork workload_clear(); join_none
+                    "clear": fork stretch_clear(); join_none
+                    "storm": fork storm_clear(); join_none
+                    default: begin
+                    end
+                endcase
                 finish_stream();
+                case (test_name)
+                    "workload": if (scenario_on) workload_counts();
+                    "clear": if (!clear_point_done) fail("clear: the run ended before the SOF error stretch");
+                    "storm": storm_counts();
+                    "malformed": counter_commands();
+                    default: begin
+                    end
+                endcase
             end
         endcase
         if (!failed) begin

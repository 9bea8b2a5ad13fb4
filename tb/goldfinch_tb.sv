module goldfinch_tb;

    localparam int SAMPLES = 4096;
    localparam int MAX_FRAMES = 16;
    localparam int MAX_RECORDS = 65536;
    localparam int STALL_CYCLES = 20000;

    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_CFAR = 12'h008;
    localparam logic [11:0] REG_CLUTTER = 12'h00C;
    localparam logic [11:0] REG_IFFT = 12'h010;
    localparam logic [11:0] REG_LIMIT = 12'h014;
    localparam logic [11:0] REG_STATUS = 12'h018;
    localparam logic [11:0] REG_FRAMES = 12'h020;
    localparam logic [11:0] REG_IN_DROPS = 12'h024;
    localparam logic [11:0] REG_SOF_ERRORS = 12'h028;
    localparam logic [11:0] REG_DET_DROPS = 12'h02C;

    localparam logic [31:0] ID_VALUE = 32'h4746_0102;
    localparam logic [31:0] CFAR_DEFAULT = 32'h0000_300C;
    localparam logic [31:0] CLUTTER_DEFAULT = 32'h0000_0003;
    localparam logic [31:0] IFFT_DEFAULT = 32'h0000_007F;
    localparam logic [31:0] LIMIT_DEFAULT = 32'h0000_0EFF;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;

    // ports
    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [95:0] scan_in = '0;
    logic [95:0] scan_out;

    logic in_valid = 1'b0;
    logic in_ready;
    logic [63:0] in_data = '0;
    logic in_sof = 1'b0;
    logic [5:0] in_beam = '0;

    logic rpt_valid;
    logic rpt_ready = 1'b0;
    logic [63:0] rpt_data;

    logic ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = IDLE;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [2:0] ahb_hburst = 3'd0;
    logic [3:0] ahb_hprot = 4'b0011;
    logic [31:0] ahb_hwdata = '0;
    logic ahb_hready;
    logic ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic ahb_hresp;

    // bus ready
    // The bus parks on dut, so its ready is dut's own. With ahb_shared set, a data phase that does not
    // belong to dut belongs to another subordinate with no wait states, so an address phase can reach dut
    // while dut is in reset.
    // Until the first release of fabric_rst_n the bus itself is in reset and holds its ready high, as an
    // AHB-Lite interconnect does, so the register block samples an idle bus during its power-up reset.
    bit ahb_shared = 1'b0;
    bit ahb_bus_reset = 1'b1;
    logic ahb_owner = 1'b0;

    assign ahb_hready = (ahb_bus_reset || (ahb_shared && !ahb_owner)) ? 1'b1 : ahb_hreadyout;

    initial begin
        @(posedge fabric_rst_n);
        ahb_bus_reset = 1'b0;
    end

    always @(posedge fabric_clk) begin
        if (ahb_hready) begin
            ahb_owner <= ahb_hsel;
        end
    end

    goldfinch dut (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n),
        .fabric_rst_n (fabric_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .in_data      (in_data),
        .in_sof       (in_sof),
        .in_beam      (in_beam),
        .rpt_valid    (rpt_valid),
        .rpt_ready    (rpt_ready),
        .rpt_data     (rpt_data),
        .ahb_hsel     (ahb_hsel),
        .ahb_haddr    (ahb_haddr),
        .ahb_htrans   (ahb_htrans),
        .ahb_hwrite   (ahb_hwrite),
        .ahb_hsize    (ahb_hsize),
        .ahb_hburst   (ahb_hburst),
        .ahb_hprot    (ahb_hprot),
        .ahb_hwdata   (ahb_hwdata),
        .ahb_hready   (ahb_hready),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata   (ahb_hrdata),
        .ahb_hresp    (ahb_hresp)
    );

    // run options
    string test_name = "workload";
    string case_name = "";
    int seed = 1;
    int frame_limit = 0;
    int valid_gap = 0;
    int ready_gap = 0;
    longint stall_until = 0;
    bit check_interval = 1'b0;
    bit junk_config = 1'b0;
    bit malformed = 1'b0;
    bit drain_gap = 1'b0;
    int held_frame = 0;
    string case_prefix = "";

    // clocks
    real core_period = 0.941;

    initial begin
        real high;
        void'($value$plusargs("period_ns=%f", core_period));
        high = $floor(core_period * 500.0) / 1000.0;
        forever begin
            #(core_period - high) core_clk = 1'b1;
            #(high) core_clk = 1'b0;
        end
    end

    // odd offset so that fabric edges sweep across the core_clk cycle
    initial begin
        #(0.7071);
        forever begin
            #(1.0) fabric_clk = ~fabric_clk;
        end
    end

    longint core_cycle = 0;
    longint fabric_cycle = 0;
    longint last_progress = 0;
    longint cycle_budget = 200000;

    always @(posedge core_clk) core_cycle <= core_cycle + 1;
    always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

    bit failed = 1'b0;

    task automatic fail(input string reason);
        if (!failed) begin
            $display("BENCH FAIL %s (test %s, core cycle %0d)", reason, test_name, core_cycle);
        end
        failed = 1'b1;
        $finish;
    endtask

    // case data
    logic [31:0] info [0:1];
    logic [63:0] frame_words [0:MAX_FRAMES-1];
    logic [63:0] samples [0:MAX_FRAMES*SAMPLES-1];
    logic [63:0] expected [0:MAX_RECORDS-1];
    int frames = 0;
    int record_count = 0;
    int frame_first [MAX_FRAMES];
    int frame_end [MAX_FRAMES];
    longint expected_det_drops = 0;

    task automatic load_case();
        string folder;
        int total;
        int first;
        int f;

        folder = {"tests/cases/", case_name};
        info[0] = '0;
        info[1] = '0;
        $readmemh({folder, "/", case_prefix, "info.hex"}, info);
        total = int'(info[0]);
        record_count = int'(info[1]);
        if (total < 1 || total > MAX_FRAMES || record_count < total || record_count > MAX_RECORDS) begin
            fail($sformatf("case %s: info.hex gives %0d frames and %0d records", case_name, total, record_count));
            return;
        end
        $readmemh({folder, "/", case_prefix, "frames.hex"}, frame_words, 0, total - 1);
        $readmemh({folder, "/samples.hex"}, samples, 0, total * SAMPLES - 1);
        $readmemh({folder, "/", case_prefix, "expect.hex"}, expected, 0, record_count - 1);

        // frames of the expected stream
        f = 0;
        first = 0;
        for (int i = 0; i < record_count; i++) begin
            if (expected[i][63:62] == 2'b10) begin
                if (f < MAX_FRAMES) begin
                    frame_first[f] = first;
                    frame_end[f] = i;
                end
                f++;
                first = i + 1;
            end else if (expected[i][63:62] != 2'b01) begin
                fail($sformatf("case %s: expect.hex line %0d holds %h, neither detection nor frame end", case_name, i + 1, expected[i]));
                return;
            end
        end
        if (f != total || first != record_count) begin
            fail($sformatf("case %s: expect.hex holds %0d frame ends for %0d frames", case_name, f, total));
            return;
        end

        frames = total;
        if (frame_limit > 0 && frame_limit < frames) begin
            frames = frame_limit;
        end
        for (int i = 0; i < frames; i++) begin
            expected_det_drops += longint'(expected[frame_end[i]][31:16]);
        end
        cycle_budget = 60000 + longint'(frames) * 16000;
        $display("case %s: %0d frames, %0d records", case_name, frames, frame_end[frames - 1] + 1);
        if (case_prefix == "clear_") begin
            load_clear_scenario(total);
        end
    endtask

    // counter clear scenario of the model: the clear point, drops before each frame, SOF errors, then the
    // counters just before the clear and at the end
    localparam int MAX_SOF_ERRORS = 16;

    logic [31:0] scenario [0:63];
    bit scenario_on = 1'b0;
    int clear_frame = 0;
    int clear_sample = 0;
    int scenario_drops [MAX_FRAMES + 1];
    int scenario_sof_count = 0;
    logic [31:0] scenario_sof [MAX_SOF_ERRORS];
    logic [31:0] model_before [4];
    logic [31:0] model_final [4];

    task automatic load_clear_scenario(input int total);
        int line;

        $readmemh({"tests/cases/", case_name, "/", case_prefix, "counts.hex"}, scenario);
        clear_frame = int'(scenario[0][31:16]);
        clear_sample = int'(scenario[0][15:0]);
        for (int f = 0; f <= total; f++) begin
            scenario_drops[f] = int'(scenario[1 + f]);
        end
        line = total + 2;
        scenario_sof_count = int'(scenario[line]);
        if (scenario_sof_count > MAX_SOF_ERRORS || frames != total || clear_frame < 2 || clear_frame >= total) begin
            fail($sformatf("case %s: the clear scenario does not fit the run (%0d SOF errors, clear in frame %0d of %0d)",
                           case_name, scenario_sof_count, clear_frame, frames));
        end
        for (int i = 0; i < scenario_sof_count; i++) begin
            scenario_sof[i] = scenario[line + 1 + i];
        end
        line += 1 + scenario_sof_count;
        for (int i = 0; i < 4; i++) begin
            model_before[i] = scenario[line + i];
            model_final[i] = scenario[line + 4 + i];
        end
        scenario_on = 1'b1;
    endtask

    // report checking
    bit checker_on = 1'b0;
    bit sof_check_on = 1'b0;
    bit rpt_random = 1'b1;
    int observed_frame = 0;
    longint frame_end_cycle [MAX_FRAMES];
    int lane_next [4];
    longint records_seen = 0;
    int frame_detections = 0;

    task automatic checker_restart();
        observed_frame = 0;
        frame_detections = 0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_next[lane] = frame_first[0];
        end
    endtask

    function automatic string describe(input logic [63:0] record);
        if (record[63:62] == 2'b01) begin
            return $sformatf("%h (detection beam %0d doppler %0d range %0d frame %0d threshold %0d magnitude %0d)", record,
                             record[61:56], record[55:51], record[50:44], record[43:32], record[31:16], record[15:0]);
        end
        if (record[63:62] == 2'b10) begin
            return $sformatf("%h (frame end beam %0d detections %0d frame %0d dropped %0d)", record,
                             record[61:56], record[55:44], record[43:32], record[31:16]);
        end
        return $sformatf("%h", record);
    endfunction

    task automatic take_record(input logic [63:0] record);
        int lane;
        int index;
        int last;

        records_seen++;
        last_progress = core_cycle;
        if (observed_frame >= frames) begin
            fail($sformatf("record %s after the last frame", describe(record)));
        end
        last = frame_end[observed_frame];
        case (record[63:62])
            2'b01: begin
                lane = int'(record[55:54]);
                index = lane_next[lane];
                while (index < last && expected[index][55:54] != lane[1:0]) begin
                    index++;
                end
                if (index >= last) begin
                    fail($sformatf("frame %0d lane %0d: unexpected detection %s", observed_frame, lane, describe(record)));
                end
                if (expected[index] !== record) begin
                    fail($sformatf("frame %0d lane %0d: expected %s, got %s", observed_frame, lane, describe(expected[index]), describe(record)));
                end
                lane_next[lane] = index + 1;
                frame_detections++;
            end
            2'b10: begin
                for (int k = 0; k < 4; k++) begin
                    for (int i = lane_next[k]; i < last; i++) begin
                        if (expected[i][55:54] == k[1:0]) begin
                            fail($sformatf("frame %0d: frame end %s arrived before detection %s", observed_frame, describe(record), describe(expected[i])));
                        end
                    end
                end
                if (expected[last] !== record) begin
                    fail($sformatf("frame %0d: expected %s, got %s", observed_frame, describe(expected[last]), describe(record)));
                end
                frame_end_cycle[observed_frame] = core_cycle;
                observed_frame++;
                frame_detections = 0;
                if (observed_frame < frames) begin
                    for (int k = 0; k < 4; k++) begin
                        lane_next[k] = frame_first[observed_frame];
                    end
                end
            end
            default: begin
                fail($sformatf("frame %0d: record %h of unknown kind", observed_frame, record));
            end
        endcase
    endtask

    always @(posedge core_clk) begin
        if (checker_on || sof_check_on) begin
            if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
                fail("rpt_valid is unknown");
            end
            if (rpt_valid && rpt_ready) begin
                if (sof_check_on) begin
                    take_sof_record(rpt_data);
                end else begin
                    take_record(rpt_data);
                end
            end
        end
    end

    always @(negedge core_clk) begin
        if (rpt_random) begin
            rpt_ready = core_cycle >= stall_until && ($urandom % 100) >= ready_gap;
        end
    end

    // ports held quiet in reset
    bit core_quiet_check = 1'b0;
    bit fabric_quiet_check = 1'b0;

    always @(posedge core_clk) begin
        if (core_quiet_check && in_ready !== 1'b0) begin
            fail("in_ready is not low while the core is in reset or waiting for its configuration");
        end
        if (core_quiet_check && rpt_valid !== 1'b0) begin
            fail("rpt_valid is not low while the core is in reset");
        end
    end

    always @(posedge fabric_clk) begin
        if (fabric_quiet_check && ahb_hreadyout !== 1'b0) begin
            fail("ahb_hreadyout is not low while the fabric domain is in reset");
        end
    end

    // two-cycle ERROR
    // Checked on dut's own outputs at every edge once the bus has left its power-up reset, in a fabric
    // reset too: ERROR with ahb_hreadyout low is followed at once by ERROR with it high, and that only.
    bit ahb_error_wait = 1'b0;

    always @(posedge fabric_clk) begin
        if (!ahb_bus_reset) begin
            if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
                fail("ahb_hreadyout or ahb_hresp is unknown");
            end
            if (ahb_error_wait && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
                fail($sformatf("ERROR with ahb_hreadyout low was followed by ahb_hresp %b, ahb_hreadyout %b", ahb_hresp, ahb_hreadyout));
            end
            if (!ahb_error_wait && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
                fail("ERROR with ahb_hreadyout high did not follow ERROR with ahb_hreadyout low");
            end
            ahb_error_wait = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
        end
    end

    // reset pulse width at the pins
    localparam int RESET_LOW_CYCLES = 4;
    localparam int RESET_SYNC_STAGES = 2;

    int core_low_edges = 0;
    int fabric_low_edges = 0;
    realtime core_fell = 0.0;
    realtime fabric_fell = 0.0;
    realtime core_low_last = -1.0;
    realtime fabric_low_last = -1.0;

    // an edge in the same time step as a pin change is not counted, because the first stage may take either value
    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0 && $realtime > core_fell) begin
            core_low_edges++;
            core_low_last = $realtime;
        end
    end

    always @(posedge fabric_clk) begin
        if (fabric_rst_n === 1'b0 && $realtime > fabric_fell) begin
            fabric_low_edges++;
            fabric_low_last = $realtime;
        end
    end

    always @(negedge core_rst_n) begin
        core_low_edges = 0;
        core_fell = $realtime;
    end

    always @(negedge fabric_rst_n) begin
        fabric_low_edges = 0;
        fabric_fell = $realtime;
    end

    always @(posedge core_rst_n) begin
        int edges;
        edges = core_low_edges - int'(core_low_last == $realtime);
        core_low_width: assert (edges >= RESET_LOW_CYCLES)
        else fail($sformatf("core_rst_n released after %0d core_clk edges low, fewer than %0d", edges, RESET_LOW_CYCLES));
    end

    always @(posedge fabric_rst_n) begin
        int edges;
        edges = fabric_low_edges - int'(fabric_low_last == $realtime);
        fabric_low_width: assert (edges >= RESET_LOW_CYCLES)
        else fail($sformatf("fabric_rst_n released after %0d fabric_clk edges low, fewer than %0d", edges, RESET_LOW_CYCLES));
    end

    // ingress
    longint ingress_accepted = 0;
    longint ingress_cycle = 0;
    bit ingress_abort = 1'b0;
    bit ingress_done = 1'b0;
    int frames_started = 0;
    int config_ready = 0;
    int current_frame = 0;
    int current_sample = 0;
    int drops_sent = 0;
    int sof_errors_sent = 0;
    int frames_closed = 0;
    bit dense = 1'b0;
    longint frame_start_cycle [MAX_FRAMES];
    bit frame_waited [MAX_FRAMES];

    longint frame_last_cycle [MAX_FRAMES];

    always @(posedge core_clk) begin
        if (in_valid && in_ready === 1'b1) begin
            ingress_accepted++;
            ingress_cycle = core_cycle;
            last_progress = core_cycle;
        end
    end

    // frames as the port delimits them, by count from an in_sof that opens one
    bit port_open = 1'b0;
    int port_count = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n || core_quiet_check) begin
            port_open = 1'b0;
            port_count = 0;
        end else begin
            if (port_open && in_ready !== 1'b1) begin
                fail($sformatf("in_ready is low inside an open frame, after %0d of its samples", port_count));
            end
            if (in_valid && in_ready === 1'b1) begin
                if (port_open || in_sof) begin
                    port_open = 1'b1;
                    port_count++;
                end
                if (port_count == SAMPLES) begin
                    port_open = 1'b0;
                    port_count = 0;
                end
            end
        end
    end

    // drivers start at a falling edge and poll at falling edges, after the rising-edge monitors have run
    task automatic present(input logic [63:0] data, input logic sof, input logic [5:0] beam);
        longint target;

        if (ingress_abort) begin
            return;
        end
        while (valid_gap > 0 && !dense && ($urandom % 100) < valid_gap) begin
            in_valid = 1'b0;
            in_sof = 1'b0;
            @(negedge core_clk);
            if (ingress_abort) begin
                return;
            end
        end
        in_valid = 1'b1;
        in_data = data;
        in_sof = sof;
        in_beam = beam;
        target = ingress_accepted + 1;
        do begin
            @(negedge core_clk);
        end while (ingress_accepted < target && !ingress_abort);
    endtask

    task automatic ingress_idle();
        in_valid = 1'b0;
        in_sof = 1'b0;
        @(negedge core_clk);
    endtask

    // an SOF error on every sample of the stretch, so that a clear inside it meets one
    int sof_stretch_frame = -1;
    int sof_stretch_first = 0;
    int sof_stretch_last = 0;

    function automatic bit in_sof_stretch(input int f, input int s);
        return f == sof_stretch_frame && s >= sof_stretch_first && s <= sof_stretch_last;
    endfunction

    function automatic bit extra_sof(input int f, input int s);
        if (in_sof_stretch(f, s)) begin
            return 1'b1;
        end
        if (scenario_on) begin
            for (int i = 0; i < scenario_sof_count; i++) begin
                if (scenario_sof[i] == {16'(f), 16'(s)}) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        end
        if (!malformed) begin
            return 1'b0;
        end
        return (f == 0 && s == SAMPLES - 1) || (f == 1 && s == 1) || (f == 2 && s == 2000);
    endfunction

    function automatic int drops_before(input int f);
        if (scenario_on) begin
            return scenario_drops[f];
        end
        if (!malformed) begin
            return 0;
        end
        if (f == 0) begin
            return 5;
        end
        if (f == 2) begin
            return 3;
        end
        if (f == frames) begin
            return 2;
        end
        return 0;
    endfunction

    task automatic send_drops(input int count);
        for (int i = 0; i < count; i++) begin
            present({$urandom, $urandom}, 1'b0, 6'($urandom));
            if (ingress_abort) begin
                return;
            end
            drops_sent++;
        end
    endtask

    task automatic send_frames(input int first);
        logic sof;
        logic [5:0] beam;

        ingress_done = 1'b0;
        @(negedge core_clk);
        for (int f = first; f < frames; f++) begin
            send_drops(drops_before(f));
            // one idle cycle after a frame starts a drain, so the next in_sof must wait for it
            if (drain_gap && f > first) begin
                ingress_idle();
            end
            frame_waited[f] = config_ready < f + 1;
            while (config_ready < f + 1 && !ingress_abort) begin
                ingress_idle();
            end
            if (ingress_abort) begin
                return;
            end
            for (int s = 0; s < SAMPLES; s++) begin
                current_frame = f;
                current_sample = s;
                sof = s == 0 || extra_sof(f, s);
                beam = s == 0 ? frame_words[f][5:0] : 6'($urandom);
                dense = in_sof_stretch(f, s);
                present(samples[f * SAMPLES + s], sof, beam);
                dense = 1'b0;
                if (ingress_abort) begin
                    return;
                end
                if (s == 0) begin
                    frame_start_cycle[f] = ingress_cycle;
                    frames_started = f + 1;
                end else if (s == SAMPLES - 1) begin
                    frame_last_cycle[f] = ingress_cycle;
                    frames_closed = f + 1;
                end
                if (s != 0 && sof) begin
                    sof_errors_sent++;
                end
            end
        end
        send_drops(drops_before(frames));
        in_valid = 1'b0;
        in_sof = 1'b0;
        ingress_done = 1'b1;
    endtask

    // ahb manager
    longint ahb_taken = 0;
    longint ahb_done = 0;
    longint ahb_done_cycle = 0;
    bit ahb_manual = 1'b0;
    bit ahb_data_phase = 1'b0;
    bit ahb_idle_phase = 1'b0;
    bit ahb_error_first = 1'b0;
    int ahb_waits = 0;
    logic [31:0] ahb_last_rdata = '0;
    logic ahb_last_error = 1'b0;

    always @(posedge fabric_clk) begin
        if (fabric_rst_n && !fabric_quiet_check && !ahb_manual) begin
            if (ahb_idle_phase) begin
                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                    fail("an IDLE or BUSY transfer did not get a zero-wait OKAY");
                end
                ahb_idle_phase = 1'b0;
            end
            if (ahb_data_phase) begin
                if (ahb_hready === 1'b1) begin
                    if (ahb_hresp === 1'b1 && !ahb_error_first) begin
                        fail($sformatf("ERROR response at 0x%03h is not two cycles long", ahb_haddr));
                    end
                    if (ahb_hresp !== 1'b1 && ahb_error_first) begin
                        fail("ERROR response ended with OKAY");
                    end
                    ahb_last_rdata = ahb_hrdata;
                    ahb_last_error = ahb_hresp;
                    ahb_data_phase = 1'b0;
                    ahb_error_first = 1'b0;
                    ahb_done++;
                    ahb_done_cycle = core_cycle;
                    last_progress = core_cycle;
                end else if (ahb_hready === 1'b0) begin
                    if (ahb_hresp === 1'b1) begin
                        ahb_error_first = 1'b1;
                    end else if (ahb_error_first) begin
                        fail("ERROR response dropped before its second cycle");
                    end
                end else begin
                    fail("ahb_hready is unknown");
                end
            end
            if (ahb_hready === 1'b1 && ahb_hsel) begin
                if (ahb_htrans == NONSEQ) begin
                    ahb_data_phase = 1'b1;
                    ahb_taken++;
                end else begin
                    ahb_idle_phase = 1'b1;
                end
            end else if (ahb_hsel && ahb_htrans == NONSEQ) begin
                ahb_waits++;
            end
        end
    end

    task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size);
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = NONSEQ;
        ahb_hwrite = write;
        ahb_hsize = size;
        ahb_hburst = 3'd0;
        ahb_waits = 0;
    endtask

    task automatic ahb_finish(input bit write, input logic [31:0] data, output logic [31:0] rdata, output bit error);
        longint target;

        target = ahb_taken + 1;
        do begin
            @(negedge fabric_clk);
        end while (ahb_taken < target);
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        if (write) begin
            ahb_hwdata = data;
        end
        target = ahb_done + 1;
        do begin
            @(negedge fabric_clk);
        end while (ahb_done < target);
        rdata = ahb_last_rdata;
        error = ahb_last_error;
    endtask

    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
        @(negedge fabric_clk);
        ahb_address(write, address, size);
        ahb_finish(write, data, rdata, error);
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        ahb_access(1'b1, address, 3'd2, data, rdata, error);
        if (error) begin
            fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
        end
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
        bit error;
        ahb_access(1'b0, address, 3'd2, 32'h0, rdata, error);
        if (error) begin
            fail($sformatf("read of 0x%03h got ERROR", address));
        end
        if ($isunknown(rdata)) begin
            fail($sformatf("read of 0x%03h returned %h", address, rdata));
        end
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] rdata;
        ahb_read(address, rdata);
        if (rdata !== value) begin
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, rdata, value));
        end
    endtask

    task automatic wait_status();
        logic [31:0] rdata;
        for (int i = 0; i < 2000; i++) begin
            ahb_read(REG_STATUS, rdata);
            if (rdata[0] || config_abort) begin
                return;
            end
        end
        fail("STATUS[0] stayed low after a configuration write");
    endtask

    // counter clears
    // a clear lands after its CTRL write and before STATUS[0] reads 1. ingress events are counted at most
    // COUNT_LAG cycles after the port, and a frame's detection drops fall between its last sample and its
    // frame-end record, so each counter is known to lie between two bounds
    localparam int COUNT_LAG = 64;
    localparam int SNAPSHOT_CYCLES = 100;

    localparam logic [11:0] COUNTER_ADDRESS [4] = '{REG_FRAMES, REG_IN_DROPS, REG_SOF_ERRORS, REG_DET_DROPS};

    longint events_certain [4];
    longint events_possible [4];
    longint cleared_certain [4];
    longint cleared_possible [4];
    bit count_cleared = 1'b0;
    longint clear_status_cycle = 0;
    longint clear_capture_cycle = 0;
    longint clear_capture_accepted = 0;

    function automatic longint frame_dropped(input int f);
        return longint'(expected[frame_end[f]][31:16]);
    endfunction

    function automatic void count_events();
        events_certain[0] = longint'(frames_started);
        events_certain[1] = longint'(drops_sent);
        events_certain[2] = longint'(sof_errors_sent);
        events_certain[3] = 0;
        events_possible[3] = 0;
        for (int f = 0; f < observed_frame && f < frames; f++) begin
            events_certain[3] += frame_dropped(f);
        end
        for (int f = 0; f < frames_closed && f < frames; f++) begin
            events_possible[3] += frame_dropped(f);
        end
        for (int i = 0; i < 3; i++) begin
            events_possible[i] = events_certain[i];
        end
    endfunction

    function automatic logic [31:0] count_value(input longint value);
        if (value < 0) begin
            return 32'h0;
        end
        return value > 65535 ? 32'hFFFF : 32'(value);
    endfunction

    function automatic void count_range(output logic [31:0] low [4], output logic [31:0] high [4]);
        count_events();
        for (int i = 0; i < 4; i++) begin
            low[i] = count_value(events_certain[i] - (count_cleared ? cleared_possible[i] : 0));
            high[i] = count_value(events_possible[i] - (count_cleared ? cleared_certain[i] : 0));
        end
    endfunction

    task automatic read_counters(output logic [31:0] got [4]);
        for (int i = 0; i < 4; i++) begin
            ahb_read(COUNTER_ADDRESS[i], got[i]);
        end
    endtask

    function automatic bit counts_within(input logic [31:0] got [4], input logic [31:0] low [4], input logic [31:0] high [4]);
        for (int i = 0; i < 4; i++) begin
            if (got[i] < low[i] || got[i] > high[i]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic string counts_text(input logic [31:0] got [4], input logic [31:0] low [4], input logic [31:0] high [4]);
        string text;
        text = "";
        for (int i = 0; i < 4; i++) begin
            if (low[i] == high[i]) begin
                text = {text, $sformatf(" 0x%03h %0d (expected %0d)", COUNTER_ADDRESS[i], got[i], low[i])};
            end else begin
                text = {text, $sformatf(" 0x%03h %0d (expected %0d to %0d)", COUNTER_ADDRESS[i], got[i], low[i], high[i])};
            end
        end
        return text;
    endfunction

    // events up to the capture are counted before the clear, and events after STATUS[0] reads 1 after it
    task automatic counter_clear(input logic [31:0] ctrl, input int lag);
        longint certain [4];

        count_events();
        certain = events_certain;
        clear_capture_cycle = core_cycle;
        clear_capture_accepted = ingress_accepted;
        repeat (lag) @(negedge core_clk);
        ahb_write(REG_CTRL, ctrl);
        wait_status();
        count_events();
        cleared_certain = certain;
        cleared_possible = events_possible;
        count_cleared = 1'b1;
        clear_status_cycle = fabric_cycle;
    endtask

    // the counters as they stand, for a clear that is known to have happened or not
    task automatic count_settled(input bit cleared);
        count_events();
        if (cleared) begin
            cleared_certain = events_certain;
            cleared_possible = events_possible;
            count_cleared = 1'b1;
        end
    endtask

    // the snapshot after the clear is read within SNAPSHOT_CYCLES fabric_clk cycles of STATUS[0] reading 1
    task automatic expect_counts_soon(input string what);
        logic [31:0] got [4];
        logic [31:0] low [4];
        logic [31:0] high [4];

        do begin
            count_range(low, high);
            read_counters(got);
            if (counts_within(got, low, high) && fabric_cycle - clear_status_cycle <= SNAPSHOT_CYCLES) begin
                return;
            end
        end while (fabric_cycle - clear_status_cycle <= SNAPSHOT_CYCLES);
        fail($sformatf("%s, %0d fabric_clk cycles after STATUS[0] read 1:%s", what, fabric_cycle - clear_status_cycle,
                       counts_text(got, low, high)));
    endtask

    // counters once they have stopped moving
    task automatic expect_counts_settled(input string what);
        logic [31:0] got [4];
        logic [31:0] low [4];
        logic [31:0] high [4];

        for (int attempt = 0; attempt < 50; attempt++) begin
            count_range(low, high);
            read_counters(got);
            if (counts_within(got, low, high)) begin
                return;
            end
        end
        fail($sformatf("%s:%s", what, counts_text(got, low, high)));
    endtask

    // every cycle from the capture until STATUS[0] read 1 accepted a sample that is a counter event
    task automatic expect_dense(input string what);
        longint cycles;
        longint accepted;

        cycles = core_cycle - clear_capture_cycle;
        accepted = ingress_accepted - clear_capture_accepted;
        $display("%s: %0d events in the %0d cycles around the clear", what, accepted, cycles);
        if (accepted + 2 < cycles) begin
            fail($sformatf("%s: only %0d samples in %0d cycles around the clear, so the clear may meet no event", what,
                           accepted, cycles));
        end
    endtask

    task automatic hold_config();
        config_hold = 1'b1;
        @(negedge fabric_clk);
        while (config_busy) begin
            @(negedge fabric_clk);
        end
    endtask

    // configuration per frame
    logic [31:0] shadow_cfar = CFAR_DEFAULT;
    logic [31:0] shadow_clutter = CLUTTER_DEFAULT;
    logic [31:0] shadow_ifft = IFFT_DEFAULT;
    logic [31:0] shadow_limit = LIMIT_DEFAULT;
    int clear_writes = 0;
    int config_writes = 0;
    bit config_abort = 1'b0;
    bit config_busy = 1'b0;
    bit config_hold = 1'b0;

    task automatic shadow_defaults();
        shadow_cfar = CFAR_DEFAULT;
        shadow_clutter = CLUTTER_DEFAULT;
        shadow_ifft = IFFT_DEFAULT;
        shadow_limit = LIMIT_DEFAULT;
    endtask

    task automatic update(input logic [11:0] address, input logic [31:0] value, inout logic [31:0] shadow, inout bit changed);
        if (value !== shadow) begin
            ahb_write(address, value);
            config_writes++;
            shadow = value;
            changed = 1'b1;
        end
    endtask

    task automatic program_frame(input int f, input bit settle);
        logic [63:0] word;
        logic [31:0] limit;
        bit changed;

        word = frame_words[f];
        limit = {20'h0, word[51:40]};
        if (limit > LIMIT_DEFAULT) begin
            limit = LIMIT_DEFAULT;
        end
        changed = 1'b0;
        update(REG_CFAR, {16'h0, word[23:16], 3'b000, word[12:8]}, shadow_cfar, changed);
        update(REG_CLUTTER, {29'h0, word[26:24]}, shadow_clutter, changed);
        update(REG_IFFT, {25'h0, word[38:32]}, shadow_ifft, changed);
        update(REG_LIMIT, limit, shadow_limit, changed);
        if (word[56] && test_name == "clear") begin
            counter_clear(32'h3, COUNT_LAG);
            clear_writes++;
            changed = 1'b1;
            expect_counts_soon("after a clutter and counter clear written together");
        end else if (word[56]) begin
            ahb_write(REG_CTRL, 32'h1);
            clear_writes++;
            changed = 1'b1;
        end
        if (changed && settle) begin
            wait_status();
        end
    endtask

    task automatic write_junk();
        logic [31:0] value;
        value = $urandom;
        ahb_write(REG_CFAR, value);
        shadow_cfar = value & 32'h0000_FF1F;
        value = $urandom;
        ahb_write(REG_CLUTTER, value);
        shadow_clutter = value & 32'h7;
        value = $urandom;
        ahb_write(REG_IFFT, value);
        shadow_ifft = value & 32'h7F;
        value = $urandom & 32'h7FF;
        ahb_write(REG_LIMIT, value);
        shadow_limit = value;
    endtask

    task automatic configure_frames(input int first);
        for (int f = first; f < frames; f++) begin
            while ((frames_started < f || config_hold) && !config_abort) begin
                @(negedge fabric_clk);
            end
            if (config_abort) begin
                return;
            end
            config_busy = 1'b1;
            if (junk_config && f > 0) begin
                write_junk();
                repeat ($urandom % 600) @(negedge fabric_clk);
            end
            program_frame(f, 1'b1);
            config_busy = 1'b0;
            config_ready = f + 1;
        end
    endtask

    // watchdog
    initial begin
        forever begin
            @(posedge core_clk);
            if (core_cycle - last_progress > STALL_CYCLES) begin
                fail($sformatf("watchdog: nothing moved for %0d cycles (frames started %0d, frames reported %0d of %0d, records %0d)",
                               STALL_CYCLES, frames_started, observed_frame, frames, records_seen));
            end
            if (core_cycle > cycle_budget) begin
                fail($sformatf("watchdog: run exceeded %0d cycles (frames started %0d, frames reported %0d of %0d)",
                               cycle_budget, frames_started, observed_frame, frames));
            end
        end
    end

    // end of run
    task automatic expect_counters();
        logic [31:0] got [4];
        logic [31:0] want [4];
        logic [11:0] address [4];
        bit same;

        address = '{REG_FRAMES, REG_IN_DROPS, REG_SOF_ERRORS, REG_DET_DROPS};
        want[0] = frames_started > 65535 ? 32'hFFFF : 32'(frames_started);
        want[1] = drops_sent > 65535 ? 32'hFFFF : 32'(drops_sent);
        want[2] = sof_errors_sent > 65535 ? 32'hFFFF : 32'(sof_errors_sent);
        want[3] = expected_det_drops > 65535 ? 32'hFFFF : 32'(expected_det_drops);
        if (count_cleared) begin
            expect_counts_settled("counters at the end of the run");
            return;
        end
        for (int attempt = 0; attempt < 50; attempt++) begin
            same = 1'b1;
            for (int i = 0; i < 4; i++) begin
                ahb_read(address[i], got[i]);
                same &= got[i] === want[i];
            end
            if (same) begin
                return;
            end
        end
        for (int i = 0; i < 4; i++) begin
            if (got[i] !== want[i]) begin
                fail($sformatf("counter 0x%03h reads %0d, expected %0d", address[i], got[i], want[i]));
            end
        end
    endtask

    task automatic finish_stream();
        longint longest;
        longint gap;

        while (observed_frame < frames || !ingress_done) begin
            @(posedge core_clk);
        end
        repeat (500) @(posedge core_clk);
        expect_counters();
        expect_read(REG_STATUS, 32'h1);

        if (held_frame > 0 && held_frame < frames) begin
            for (int f = 0; f < frames; f++) begin
                $display("frame %0d: first sample at %0d, last at %0d, frame end record at %0d", f, frame_start_cycle[f],
                         frame_last_cycle[f], frame_end_cycle[f]);
            end
            gap = frame_last_cycle[held_frame] - frame_last_cycle[held_frame - 1] - SAMPLES;
            $display("frame %0d held %0d cycles at its boundary", held_frame, gap);
            if (gap < 200) begin
                fail($sformatf("frame %0d was held only %0d cycles, so the run no longer waits on an unread corner-turn buffer",
                               held_frame, gap));
            end
        end

        if (check_interval) begin
            longest = 0;
            for (int f = 1; f < frames; f++) begin
                gap = frame_start_cycle[f] - frame_start_cycle[f - 1];
                if (frame_waited[f]) begin
                    $display("frame %0d waited for its configuration; its interval of %0d cycles is not counted", f, gap);
                end else if (gap > longest) begin
                    longest = gap;
                end
            end
            $display("FIGURE frame_interval_cycles %0d", longest);
            if (longest > SAMPLES) begin
                fail($sformatf("frame starts %0d cycles apart, more than %0d", longest, SAMPLES));
            end
        end
    endtask

    task automatic start_stream(input int first_frame, input int first_config);
        fork
            send_frames(first_frame);
            configure_frames(first_config);
        join_none
    endtask

    // counter clears in traffic
    bit clear_point_done = 1'b0;

    // workload: a clear in mid-frame at the model's clear point, with every counter counting on both sides
    task automatic workload_clear();
        logic [31:0] low [4];
        logic [31:0] high [4];
        int clear_from;
        int status_sample;

        while (frames_started < clear_frame + 1 || current_sample < clear_sample - 600) begin
            @(negedge fabric_clk);
        end
        hold_config();
        if (observed_frame < clear_frame - 1) begin
            fail($sformatf("workload: frame %0d has no frame-end record before the clear point, so its detection drops may meet the clear",
                           clear_frame - 2));
        end
        count_range(low, high);
        if (low != high || low != model_before) begin
            fail($sformatf("workload: the model's counts before the clear do not match the stimulus:%s", counts_text(model_before, low, high)));
        end
        expect_counts_settled("workload counters before the clear");

        while (current_sample < clear_sample) begin
            @(negedge core_clk);
        end
        clear_from = current_sample;
        counter_clear(32'h2, COUNT_LAG);
        status_sample = current_sample;
        if (frames_started != clear_frame + 1 || current_sample >= SAMPLES - 200) begin
            fail("workload: STATUS[0] read 1 too late in the frame, so the clear may meet an SOF error or a frame start");
        end
        expect_counts_soon("workload counters after the clear");
        $display("workload: clear from sample %0d of frame %0d, STATUS[0] read 1 at sample %0d", clear_from, clear_frame,
                 status_sample);
        config_hold = 1'b0;
        clear_point_done = 1'b1;
    endtask

    task automatic workload_counts();
        logic [31:0] low [4];
        logic [31:0] high [4];

        if (!clear_point_done) begin
            fail("workload: the run ended before the clear point");
        end
        count_range(low, high);
        if (low != high || low != model_final) begin
            fail($sformatf("workload: the model's final counts do not match the stimulus:%s", counts_text(model_final, low, high)));
        end
    endtask

    // a clear inside a stretch of SOF errors, one every cycle
    task automatic stretch_clear();
        while (frames_started < sof_stretch_frame + 1 || current_sample < sof_stretch_first + 500) begin
            @(negedge fabric_clk);
        end
        hold_config();
        counter_clear(32'h2, COUNT_LAG);
        expect_dense("SOF errors");
        if (current_sample > sof_stretch_last - 200) begin
            fail("clear: the SOF error stretch ended before STATUS[0] read 1");
        end
        config_hold = 1'b0;
        clear_point_done = 1'b1;
    endtask

    // storm: a clear while frame 1 drops the detections beyond its limit of 100
    task automatic storm_clear();
        int admitted;

        admitted = int'(expected[frame_end[1]][55:44]);
        while (observed_frame < 1 || (observed_frame == 1 && frame_detections < admitted)) begin
            @(negedge core_clk);
        end
        hold_config();
        counter_clear(32'h2, COUNT_LAG);
        if (observed_frame != 1) begin
            fail("storm: frame 1's frame-end record left before STATUS[0] read 1");
        end
        config_hold = 1'b0;
        clear_point_done = 1'b1;
    endtask

    task automatic storm_counts();
        logic [31:0] got;
        longint later;
        longint both;

        if (!clear_point_done) begin
            fail("storm: the run ended before frame 1 reached its limit");
        end
        later = frame_dropped(2);
        both = frame_dropped(1) + later;
        ahb_read(REG_DET_DROPS, got);
        $display("storm: DET_DROPS reads %0d after the clear, frame 1 dropped %0d and frame 2 %0d", got, frame_dropped(1), later);
        if (longint'(got) <= later || longint'(got) >= both) begin
            fail($sformatf("storm: DET_DROPS reads %0d, so the clear did not land among frame 1's detection drops", got));
        end
    endtask

    // malformed: CTRL writes after the stream has been counted
    task automatic counter_commands();
        logic [31:0] prior [4];
        logic [31:0] got [4];
        bit kept;
        bit cleared;
        int first;

        // writes that request no counter clear, each in a transfer of its own so that no two can cancel
        read_counters(prior);
        ahb_write(REG_CTRL, 32'h0);
        wait_status();
        write_sized(REG_CTRL + 12'd1, 3'd0, 32'hFFFF_FFFF);
        wait_status();
        write_sized(REG_CTRL + 12'd2, 3'd1, 32'hFFFF_FFFF);
        wait_status();
        ahb_write(REG_CTRL, 32'h1);
        expect_read(REG_CTRL, 32'h0);
        wait_status();
        repeat (2 * SNAPSHOT_CYCLES) @(negedge fabric_clk);
        read_counters(got);
        if (got != prior) begin
            fail($sformatf("CTRL writes without bit 1 in byte lane 0 changed the counters:%s", counts_text(got, prior, prior)));
        end

        // two clears back to back either cancel or clear, and all four counters agree
        ahb_write(REG_CTRL, 32'h2);
        ahb_write(REG_CTRL, 32'h2);
        wait_status();
        repeat (2 * SNAPSHOT_CYCLES) @(negedge fabric_clk);
        read_counters(got);
        kept = 1'b1;
        cleared = 1'b1;
        for (int i = 0; i < 4; i++) begin
            kept &= got[i] == prior[i];
            cleared &= got[i] == 32'h0;
        end
        if (!kept && !cleared) begin
            fail($sformatf("two clears written back to back neither kept nor cleared the counters:%s", counts_text(got, prior, prior)));
        end
        $display("two clears written back to back %s the counters", cleared ? "cleared" : "kept");
        count_settled(cleared);

        // a clear inside a stretch of drops, one every cycle
        first = drops_sent;
        fork
            begin
                dense = 1'b1;
                send_drops(800);
                dense = 1'b0;
                in_valid = 1'b0;
            end
            begin
                while (drops_sent < first + 200) begin
                    @(negedge core_clk);
                end
                counter_clear(32'h2, COUNT_LAG);
                expect_dense("drops");
                if (drops_sent > first + 600) begin
                    fail("malformed: the drop stretch ended before STATUS[0] read 1");
                end
            end
        join
        expect_counts_settled("counters after a clear among drops");

        // two clears with STATUS[0] read as 1 between them both clear
        counter_clear(32'h2, COUNT_LAG);
        expect_counts_soon("counters after a first clear");
        send_drops(6);
        in_valid = 1'b0;
        expect_counts_settled("drops counted between two clears");
        counter_clear(32'h2, COUNT_LAG);
        expect_counts_soon("counters after a second clear");
    endtask

    // core reset in mid-traffic
    // The last reset falls in the Doppler phase, in the cycle in which the third Doppler stage of each tile takes
    // the sample that carries a vector's first-output flag, so the stage holds the flag through the reset. Ingress
    // has no gaps in this test, so that cycle lies a fixed distance after the frame's last sample.
    localparam longint DOPPLER_RESET_DELAY = 479;

    task automatic core_reset_run();
        int writes;
        longint last_sample;

        if (frame_words[0] == frame_words[1] || frame_words[0] == frame_words[2]) begin
            fail("core_reset needs a case whose frame 0 configuration differs from frames 1 and 2");
        end
        start_stream(0, 0);
        while ((records_seen == 0 || current_sample <= 100) && frames_started < 3) begin
            @(posedge core_clk);
        end
        $display("core reset at frame %0d sample %0d after %0d records", current_frame, current_sample, records_seen);

        // frame 0's configuration is written while the core is in reset
        core_reset_begin();
        while (config_busy) begin
            @(negedge fabric_clk);
        end
        writes = config_writes;
        program_frame(0, 1'b0);
        writes = config_writes - writes;

        // a counter clear written in the core reset has no effect after it
        ahb_write(REG_CTRL, 32'h2);
        $display("%0d configuration writes during the core reset", writes);
        if (writes == 0) begin
            fail("no configuration write fell into the core reset");
        end
        repeat (300) @(negedge core_clk);
        core_reset_end();
        finish_stream();

        // the register file already holds frame 0's configuration, and nothing is written in reset
        program_frame(0, 1'b1);
        frames = 1;
        expected_det_drops = longint'(expected[frame_end[0]][31:16]);
        $display("core reset with frame 0's configuration held in the register file");

        // a counter clear still in flight when the core reset starts
        ahb_write(REG_CTRL, 32'h2);
        core_reset_begin();
        repeat (300) @(negedge core_clk);

        // release on a rising edge, so the first stage takes the pin at this edge or at the next
        @(posedge core_clk);
        core_reset_end();

        // a counter clear in the first fabric_clk cycle after the core reset ends
        counter_clear(32'h2, 0);
        finish_stream();

        // the same frame again, with a reset in its Doppler phase
        core_reset_begin();
        repeat (300) @(negedge core_clk);
        core_reset_end();
        last_sample = frame_last_cycle[0];
        while (frame_last_cycle[0] == last_sample) begin
            @(negedge core_clk);
        end
        while (core_cycle < frame_last_cycle[0] + DOPPLER_RESET_DELAY) begin
            @(negedge core_clk);
        end
        $display("core reset %0d cycles after the last sample of frame 0, in its Doppler phase", DOPPLER_RESET_DELAY);
        core_reset_begin();
        repeat (300) @(negedge core_clk);
        core_reset_end();
        finish_stream();
    endtask

    task automatic core_reset_begin();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        ingress_abort = 1'b1;
        config_abort = 1'b1;
        in_valid = 1'b1;
        in_sof = 1'b0;
        in_data = {$urandom, $urandom};
        rpt_random = 1'b0;
        rpt_ready = 1'b1;

        // the pin passes a synchronizer and a pipeline stage before the core sees it
        repeat (10) @(negedge core_clk);
        core_quiet_check = 1'b1;
        checker_on = 1'b0;
        checker_restart();
        checker_on = 1'b1;
        frames_started = 0;
        drops_sent = 0;
        sof_errors_sent = 0;
        frames_closed = 0;
        count_cleared = 1'b0;
    endtask

    // a sample with in_sof waits at the port from the first cycle after the reset
    task automatic core_reset_end();
        core_rst_n = 1'b1;
        in_valid = 1'b1;
        in_sof = 1'b1;
        in_beam = frame_words[0][5:0];
        in_data = samples[0];
        ingress_abort = 1'b0;
        config_abort = 1'b0;
        config_ready = 1;
        rpt_random = 1'b1;
        fork
            begin
                repeat (8) @(negedge core_clk);
                core_quiet_check = 1'b0;
            end
        join_none
        start_stream(0, 1);
    endtask

    // core resets of 4 to 9 cycles
    // The pin is low across rising edges 1 to width. The transform's logic enters reset at edge 4 and leaves it
    // after edge width + 4, and the modem offers a frame's in_sof from the cycle after edge 4.
    localparam int READY_LOW_EDGE = 4;
    localparam int VALID_LOW_EDGE = 3;

    task automatic ready_pulse(input int width, input bit traffic, output int ready_edge, output int valid_edge);
        bit ready_high;
        bit valid_high;

        @(negedge core_clk);
        ready_high = in_ready === 1'b1;
        valid_high = rpt_valid === 1'b1;
        ready_edge = 0;
        valid_edge = 0;
        core_rst_n = 1'b0;
        ingress_abort = 1'b1;
        config_abort = 1'b1;
        checker_on = 1'b0;
        in_valid = traffic;
        in_sof = 1'b0;
        in_data = {$urandom, $urandom};
        for (int e = 1; e <= width + READY_LOW_EDGE + 1; e++) begin
            @(negedge core_clk);
            if (ready_high && ready_edge == 0 && in_ready === 1'b0) begin
                ready_edge = e;
            end
            if (valid_high && valid_edge == 0 && rpt_valid === 1'b0) begin
                valid_edge = e;
            end
            if (e >= READY_LOW_EDGE && e <= width + READY_LOW_EDGE && in_ready !== 1'b0) begin
                fail($sformatf("in_ready is high after rising edge %0d of a %0d-cycle core reset, with the transform in reset",
                               e, width));
            end
            if (e >= VALID_LOW_EDGE && rpt_valid !== 1'b0) begin
                fail($sformatf("rpt_valid is high after rising edge %0d of a %0d-cycle core reset", e, width));
            end
            if (e == width) begin
                core_rst_n = 1'b1;
            end
            if (e == READY_LOW_EDGE) begin
                in_valid = 1'b1;
                in_sof = 1'b1;
                in_data = samples[0];
                in_beam = frame_words[0][5:0];
            end
        end

        // the in_sof stays on offer until the core has its configuration
        frames_started = 0;
        drops_sent = 0;
        sof_errors_sent = 0;
        frames_closed = 0;
        count_cleared = 1'b0;
        checker_restart();
        checker_on = 1'b1;
        ingress_abort = 1'b0;
        config_abort = 1'b0;
        config_ready = 1;
        rpt_random = 1'b1;
        start_stream(0, 1);
    endtask

    task automatic ready_reset_run();
        int ready_edge;
        int valid_edge;

        cycle_budget = core_cycle + 100000;

        // alone, with the core idle
        ready_pulse(RESET_LOW_CYCLES, 1'b0, ready_edge, valid_edge);
        if (ready_edge != READY_LOW_EDGE) begin
            fail($sformatf("in_ready fell at edge %0d of a core reset, expected %0d", ready_edge, READY_LOW_EDGE));
        end

        // the frame streams in, and its first record waits at the port through the next reset
        while (frames_started < 1 || !ingress_done) begin
            @(negedge core_clk);
        end
        rpt_random = 1'b0;
        rpt_ready = 1'b0;
        while (rpt_valid !== 1'b1) begin
            @(negedge core_clk);
        end
        repeat (20) @(negedge core_clk);
        ready_pulse(RESET_LOW_CYCLES + 1, 1'b0, ready_edge, valid_edge);
        $display("ready_reset: in_ready low from rising edge %0d and rpt_valid from rising edge %0d after core_rst_n falls",
                 ready_edge, valid_edge);
        if (ready_edge != READY_LOW_EDGE || valid_edge != VALID_LOW_EDGE) begin
            fail($sformatf("in_ready fell at edge %0d and rpt_valid at edge %0d of a core reset, expected %0d and %0d",
                           ready_edge, valid_edge, READY_LOW_EDGE, VALID_LOW_EDGE));
        end

        // in mid-frame, and the last frame runs to its records with no sample dropped
        for (int width = RESET_LOW_CYCLES + 2; width <= RESET_LOW_CYCLES + 5; width++) begin
            while (frames_started < 1 || current_sample < 300) begin
                @(negedge core_clk);
            end
            ready_pulse(width, 1'b1, ready_edge, valid_edge);
            if (ready_edge != READY_LOW_EDGE) begin
                fail($sformatf("in_ready fell at edge %0d of a %0d-cycle core reset in mid-frame, expected %0d", ready_edge,
                               width, READY_LOW_EDGE));
            end
        end
        finish_stream();
        $display("ready_reset: core resets of %0d to %0d cycles with an in_sof offered from edge %0d", RESET_LOW_CYCLES,
                 RESET_LOW_CYCLES + 5, READY_LOW_EDGE);
    endtask

    // fabric reset in mid-traffic
    task automatic fabric_reset_run();
        logic [31:0] rdata;
        logic [31:0] cfar;
        bit error;
        int done_edge;

        if (frames < 4) begin
            fail("fabric_reset needs a case of four frames or more");
        end
        start_stream(0, 0);
        while (frames_started < 2 || current_sample < SAMPLES - 200) begin
            @(posedge core_clk);
        end
        config_hold = 1'b1;
        while (config_ready < 3 || config_busy) begin
            @(negedge fabric_clk);
        end
        if (clear_writes % 2 == 1 && !frame_words[3][56]) begin
            fail("fabric_reset: the clear bit returns to zero in reset, so the case must request clear an even number of times before frame 3");
        end
        $display("fabric reset at frame %0d sample %0d", current_frame, current_sample);

        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (4) @(negedge fabric_clk);
        fabric_quiet_check = 1'b1;
        repeat (150) @(negedge fabric_clk);
        if (frames_started < 3) begin
            fail("frame 2 did not start while the fabric domain was in reset");
        end

        // first access waits at the port through a release on a rising edge
        ahb_address(1'b0, REG_CFAR, 3'd2);
        fabric_release_finish(1'b0, 1'b0, 32'h0, rdata, error);
        if (error || rdata !== CFAR_DEFAULT) begin
            fail($sformatf("first access after fabric reset read 0x%08h (error %0d), expected 0x%08h", rdata, error, CFAR_DEFAULT));
        end
        expect_read(REG_ID, ID_VALUE);
        expect_read(REG_CTRL, 32'h0);
        expect_read(REG_CLUTTER, CLUTTER_DEFAULT);
        expect_read(REG_IFFT, IFFT_DEFAULT);
        expect_read(REG_LIMIT, LIMIT_DEFAULT);
        shadow_defaults();
        clear_writes = 0;

        // frame 3's CFAR, written in the last cycle of a second fabric reset on a shared bus, reaches the frame
        cfar = {16'h0, frame_words[3][23:16], 3'b000, frame_words[3][12:8]};
        if (cfar == CFAR_DEFAULT) begin
            fail("fabric_reset needs a case whose frame 3 CFAR differs from the default");
        end
        reset_transfer(RESET_LOW_CYCLES, RESET_LOW_CYCLES + 2, 1'b1, REG_CFAR, 3'd2, cfar, rdata, error, done_edge);
        if (error) begin
            fail("CFAR write in the last cycle of a fabric reset got ERROR");
        end
        expect_read(REG_CFAR, cfar);
        shadow_cfar = cfar;
        config_hold = 1'b0;
        finish_stream();
        fabric_reset_clears();
    endtask

    task automatic fabric_reset_pulse();
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (4) @(negedge fabric_clk);
        fabric_quiet_check = 1'b1;
        repeat (8) @(negedge fabric_clk);
        @(posedge fabric_clk);
        fabric_rst_n = 1'b1;
        repeat (RESET_SYNC_STAGES) @(negedge fabric_clk);
        fabric_quiet_check = 1'b0;
    endtask

    // fabric resets and counter clears, once the stream has been counted
    task automatic fabric_reset_clears();
        logic [31:0] rdata;
        logic [31:0] prior [4];
        logic [31:0] got [4];
        bit error;
        bit kept;
        bit cleared;
        int lost;

        // a counter clear as the first access after a fabric reset ends
        read_counters(prior);
        if (prior[0] == 32'h0) begin
            fail("fabric_reset: FRAMES reads 0 before the clear, so the clear cannot be seen");
        end
        held_through_fabric_reset(1'b1, REG_CTRL, 32'h2, 1'b0, rdata, error);
        if (error) begin
            fail("counter clear held through a fabric reset got ERROR");
        end
        expect_read(REG_CTRL, 32'h0);
        wait_status();
        clear_status_cycle = fabric_cycle;
        count_settled(1'b1);
        expect_counts_soon("counters after a clear written as the first access after a fabric reset");

        // the reset returns the toggle to 0 after an odd number of clears, and the counters are kept
        send_drops(4);
        in_valid = 1'b0;
        expect_counts_settled("drops after a clear");
        read_counters(prior);
        fabric_reset_pulse();
        wait_status();
        repeat (2 * SNAPSHOT_CYCLES) @(negedge fabric_clk);
        read_counters(got);
        if (got != prior) begin
            fail($sformatf("a fabric reset after one clear changed the counters:%s", counts_text(got, prior, prior)));
        end

        // a clear in flight when a fabric reset starts is done at most once
        lost = 0;
        for (int delay = 0; delay < 12; delay += 3) begin
            send_drops(3 + delay);
            in_valid = 1'b0;
            expect_counts_settled("drops before a fabric reset");
            read_counters(prior);
            ahb_write(REG_CTRL, 32'h2);
            repeat (delay) @(negedge fabric_clk);
            fabric_reset_pulse();
            wait_status();
            repeat (2 * SNAPSHOT_CYCLES) @(negedge fabric_clk);
            read_counters(got);
            kept = 1'b1;
            cleared = 1'b1;
            for (int i = 0; i < 4; i++) begin
                kept &= got[i] == prior[i];
                cleared &= got[i] == 32'h0;
            end
            if (!kept && !cleared) begin
                fail($sformatf("a clear in flight at a fabric reset neither kept nor cleared the counters:%s", counts_text(got, prior, prior)));
            end
            lost += int'(kept);
            count_settled(cleared);
        end
        $display("%0d of 4 clears in flight at a fabric reset were lost", lost);

        // software repeats the clear after the reset
        send_drops(5);
        in_valid = 1'b0;
        expect_counts_settled("drops after the fabric resets");
        counter_clear(32'h2, COUNT_LAG);
        expect_counts_soon("counters after a clear repeated after a fabric reset");
    endtask

    // clutter clears beside an in_sof
    // Frames of one beam position and the same samples stream back to back. Ahead of frame 2j, for j = 1 to
    // CLEAR_PAIRS, CTRL[0] is written at an offset that steps from CLEAR_OFFSET cycles down to 10 before the
    // frame's in_sof, so requests reach the core on both sides of that in_sof. Exactly one of frames 2j and
    // 2j + 1 must clear its seen marks. The case holds the records of a cleared frame in block 0 and those of a
    // frame d frames after a clear in block d.
    localparam int CLEAR_PAIRS = 36;
    localparam int CLEAR_OFFSET = 45;
    localparam int SOF_FRAMES = 2 * CLEAR_PAIRS + 2;
    localparam int SOF_BLOCKS = 4;

    // cycles from in_ready rising after the core reset to frame 0, which sets the phase of the in_sofs against
    // the configuration transfers. At 2, three requests of the sweep reach the core at the edge of an in_sof
    // transfer or at the edge after it, the two edges at which a request can miss both frames.
    int clear_start = 2;

    int sof_frame = 0;
    int sof_since = 0;
    bit sof_pair_cleared = 1'b0;
    int sof_late = 0;
    bit sof_alive [2];
    int sof_block [2];
    int sof_next [2][4];
    longint sof_start [SOF_FRAMES];
    longint sof_offset [CLEAR_PAIRS + 1];

    function automatic bit sof_same(input logic [63:0] want, input logic [63:0] got);
        return {want[63:44], 12'(sof_frame), want[31:0]} === got;
    endfunction

    // a frame either clears (block 0) or follows the last clear (block sof_since + 1)
    function automatic void sof_frame_begin();
        sof_block[0] = 0;
        sof_block[1] = sof_since + 1;
        sof_alive[0] = 1'b1;
        sof_alive[1] = sof_frame > 0 && sof_block[1] < SOF_BLOCKS;
        for (int h = 0; h < 2; h++) begin
            for (int k = 0; k < 4; k++) begin
                sof_next[h][k] = sof_alive[h] ? frame_first[sof_block[h]] : 0;
            end
        end
    endfunction

    function automatic string sof_clear_text(input int pair);
        return $sformatf("the clear written %0d core cycles ahead of the in_sof of frame %0d", sof_offset[pair], 2 * pair);
    endfunction

    task automatic sof_decide(input bit cleared);
        int pair;

        pair = sof_frame / 2;
        if (sof_frame >= 2 && pair <= CLEAR_PAIRS) begin
            if (sof_frame % 2 == 0) begin
                sof_pair_cleared = cleared;
            end else if (cleared && sof_pair_cleared) begin
                fail($sformatf("%s cleared both frame %0d and frame %0d", sof_clear_text(pair), sof_frame - 1, sof_frame));
            end else if (!cleared && !sof_pair_cleared) begin
                fail($sformatf("%s cleared neither frame %0d nor frame %0d", sof_clear_text(pair), sof_frame - 1, sof_frame));
            end else if (cleared) begin
                sof_late++;
            end
        end else if (sof_frame > 0 && cleared) begin
            fail($sformatf("frame %0d cleared its seen marks with no clear written ahead of it", sof_frame));
        end
        sof_since = cleared ? 0 : sof_since + 1;
        sof_frame++;
        if (sof_frame < SOF_FRAMES) begin
            sof_frame_begin();
        end
    endtask

    task automatic take_sof_record(input logic [63:0] record);
        int lane;
        int index;
        int last;

        records_seen++;
        last_progress = core_cycle;
        if (sof_frame >= SOF_FRAMES) begin
            fail($sformatf("clear_sof: record %s after the last frame", describe(record)));
        end
        case (record[63:62])
            2'b01: begin
                lane = int'(record[55:54]);
                for (int h = 0; h < 2; h++) begin
                    if (sof_alive[h]) begin
                        last = frame_end[sof_block[h]];
                        index = sof_next[h][lane];
                        while (index < last && expected[index][55:54] != lane[1:0]) begin
                            index++;
                        end
                        if (index >= last || !sof_same(expected[index], record)) begin
                            sof_alive[h] = 1'b0;
                        end
                        sof_next[h][lane] = index + 1;
                    end
                end
                if (!sof_alive[0] && !sof_alive[1]) begin
                    fail($sformatf("clear_sof frame %0d: detection %s fits neither a cleared frame nor a frame %0d after the last clear",
                                   sof_frame, describe(record), sof_since + 1));
                end
            end
            2'b10: begin
                for (int h = 0; h < 2; h++) begin
                    if (sof_alive[h]) begin
                        last = frame_end[sof_block[h]];
                        for (int k = 0; k < 4; k++) begin
                            for (int i = sof_next[h][k]; i < last; i++) begin
                                if (expected[i][55:54] == k[1:0]) begin
                                    sof_alive[h] = 1'b0;
                                end
                            end
                        end
                        if (!sof_same(expected[last], record)) begin
                            sof_alive[h] = 1'b0;
                        end
                    end
                end
                if (!sof_alive[0] && !sof_alive[1]) begin
                    fail($sformatf("clear_sof frame %0d: frame end %s fits neither a cleared frame nor a frame %0d after the last clear",
                                   sof_frame, describe(record), sof_since + 1));
                end
                if (sof_alive[0] && sof_alive[1]) begin
                    fail($sformatf("clear_sof frame %0d: the case gives the same records with and without a clear", sof_frame));
                end
                sof_decide(sof_alive[0]);
            end
            default: begin
                fail($sformatf("clear_sof frame %0d: record %h of unknown kind", sof_frame, record));
            end
        endcase
    endtask

    task automatic sof_stream();
        ingress_done = 1'b0;
        @(negedge core_clk);
        for (int f = 0; f < SOF_FRAMES; f++) begin
            for (int s = 0; s < SAMPLES; s++) begin
                current_frame = f;
                current_sample = s;
                present(samples[s], s == 0, frame_words[0][5:0]);
                if (s == 0) begin
                    sof_start[f] = ingress_cycle;
                    frames_started = f + 1;
                    if (f > 0 && sof_start[f] != sof_start[f - 1] + SAMPLES) begin
                        fail($sformatf("clear_sof: frame %0d started %0d cycles after frame %0d, so the clears miss their offsets",
                                       f, sof_start[f] - sof_start[f - 1], f - 1));
                    end
                end
            end
        end
        in_valid = 1'b0;
        in_sof = 1'b0;
        ingress_done = 1'b1;
    endtask

    // a write takes about two fabric cycles, five core cycles, from its address phase to its completion
    task automatic sof_clear_writes();
        longint sof_cycle;

        while (frames_started < 1) begin
            @(negedge fabric_clk);
        end
        for (int j = 1; j <= CLEAR_PAIRS; j++) begin
            sof_cycle = sof_start[0] + longint'(2 * j * SAMPLES);
            while (core_cycle < sof_cycle - longint'(CLEAR_OFFSET + 1 - j) - 5) begin
                @(negedge fabric_clk);
            end
            ahb_write(REG_CTRL, 32'h1);
            sof_offset[j] = sof_cycle - ahb_done_cycle;
            wait_status();
        end
    endtask

    task automatic clear_sof_run();
        bit changed;

        case_name = "clear_sof";
        case_prefix = "";
        frame_limit = 0;
        expected_det_drops = 0;
        load_case();
        if (frames != SOF_BLOCKS) begin
            fail($sformatf("case clear_sof holds %0d frames, expected %0d", frames, SOF_BLOCKS));
        end

        // the case's configuration, then a core reset, so that every position is unseen and frames count from 0
        changed = 1'b0;
        update(REG_CFAR, {16'h0, frame_words[0][23:16], 3'b000, frame_words[0][12:8]}, shadow_cfar, changed);
        update(REG_CLUTTER, {29'h0, frame_words[0][26:24]}, shadow_clutter, changed);
        update(REG_IFFT, {25'h0, frame_words[0][38:32]}, shadow_ifft, changed);
        update(REG_LIMIT, {20'h0, frame_words[0][51:40]}, shadow_limit, changed);
        wait_status();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (2 * RESET_LOW_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        do begin
            @(negedge core_clk);
        end while (in_ready !== 1'b1);
        repeat (clear_start) @(negedge core_clk);

        valid_gap = 0;
        ready_gap = 0;
        stall_until = 0;
        checker_on = 1'b0;
        frames_started = 0;
        sof_frame = 0;
        sof_since = 0;
        sof_frame_begin();
        sof_check_on = 1'b1;
        cycle_budget = core_cycle + longint'(SOF_FRAMES + 4) * SAMPLES + 60000;
        fork
            sof_stream();
            sof_clear_writes();
        join
        while (sof_frame < SOF_FRAMES) begin
            @(posedge core_clk);
        end
        sof_check_on = 1'b0;
        $display("clear_sof: %0d clears written %0d to %0d core cycles ahead of an in_sof, %0d taken by that frame and %0d by the next",
                 CLEAR_PAIRS, sof_offset[CLEAR_PAIRS], sof_offset[1], CLEAR_PAIRS - sof_late, sof_late);
    endtask

    // register port
    task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
        logic [31:0] rdata;
        bit error;
        ahb_access(write, address, size, 32'hFFFF_FFFF, rdata, error);
        if (!error) begin
            fail($sformatf("%s of size %0d at 0x%03h got OKAY, expected ERROR", write ? "write" : "read", size, address));
        end
    endtask

    task automatic write_sized(input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        ahb_access(1'b1, address, size, data, rdata, error);
        if (error) begin
            fail($sformatf("write of size %0d at 0x%03h got ERROR", size, address));
        end
    endtask

    task automatic expect_sized(input logic [11:0] address, input logic [2:0] size, input logic [31:0] value);
        logic [31:0] rdata;
        logic [31:0] mask;
        bit error;
        ahb_access(1'b0, address, size, 32'h0, rdata, error);
        mask = size == 3'd0 ? 32'hFF << (8 * address[1:0]) : 32'hFFFF << (8 * address[1:0]);
        if (error || (rdata & mask) !== (value & mask)) begin
            fail($sformatf("read of size %0d at 0x%03h gave 0x%08h (error %0d), expected 0x%08h in its lanes", size, address, rdata, error, value));
        end
    endtask

    task automatic quiet_transfer(input logic select, input logic [1:0] kind, input logic [11:0] address);
        @(negedge fabric_clk);
        ahb_hsel = select;
        ahb_haddr = address;
        ahb_htrans = kind;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        @(negedge fabric_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwdata = 32'h0000_1234;
        @(negedge fabric_clk);
    endtask

    task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data, input logic [11:0] read_address,
                                   output logic [31:0] rdata);
        longint target;
        @(negedge fabric_clk);
        ahb_address(1'b1, write_address, 3'd2);
        target = ahb_taken + 1;
        do begin
            @(negedge fabric_clk);
        end while (ahb_taken < target);
        ahb_hwdata = data;
        ahb_address(1'b0, read_address, 3'd2);
        target = ahb_taken + 1;
        do begin
            @(negedge fabric_clk);
        end while (ahb_taken < target);
        if (ahb_last_error) begin
            fail($sformatf("pipelined write to 0x%03h got ERROR", write_address));
        end
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        target = ahb_done + 1;
        do begin
            @(negedge fabric_clk);
        end while (ahb_done < target);
        rdata = ahb_last_rdata;
        if (ahb_last_error) begin
            fail($sformatf("pipelined read of 0x%03h got ERROR", read_address));
        end
    endtask

    task automatic ahb_run();
        logic [31:0] rdata;
        bit error;

        // defaults
        expect_read(REG_CTRL, 32'h0);
        expect_read(REG_CFAR, CFAR_DEFAULT);
        expect_read(REG_CLUTTER, CLUTTER_DEFAULT);
        expect_read(REG_IFFT, IFFT_DEFAULT);
        expect_read(REG_LIMIT, LIMIT_DEFAULT);
        wait_status();
        expect_read(REG_FRAMES, 32'h0);
        expect_read(REG_IN_DROPS, 32'h0);
        expect_read(REG_SOF_ERRORS, 32'h0);
        expect_read(REG_DET_DROPS, 32'h0);

        // word writes, and STATUS[0] falls with each completed one
        ahb_write(REG_CFAR, 32'hFFFF_FFFF);
        expect_read(REG_STATUS, 32'h0);
        expect_read(REG_CFAR, 32'h0000_FF1F);
        ahb_write(REG_CLUTTER, 32'hFFFF_FFFF);
        expect_read(REG_CLUTTER, 32'h0000_0007);
        ahb_write(REG_IFFT, 32'hFFFF_FFFF);
        expect_read(REG_IFFT, 32'h0000_007F);
        ahb_write(REG_LIMIT, 32'hFFFF_FFFF);
        expect_read(REG_LIMIT, LIMIT_DEFAULT);
        ahb_write(REG_CFAR, 32'h0);
        ahb_write(REG_CLUTTER, 32'h0);
        ahb_write(REG_IFFT, 32'h0);
        ahb_write(REG_LIMIT, 32'h0);
        expect_read(REG_CFAR, 32'h0);
        expect_read(REG_CLUTTER, 32'h0);
        expect_read(REG_IFFT, 32'h0);
        expect_read(REG_LIMIT, 32'h0);
        ahb_write(REG_CFAR, 32'h0000_A515);
        expect_read(REG_CFAR, 32'h0000_A515);
        ahb_write(REG_CLUTTER, 32'h0000_0005);
        expect_read(REG_CLUTTER, 32'h0000_0005);
        ahb_write(REG_IFFT, 32'h0000_0055);
        expect_read(REG_IFFT, 32'h0000_0055);
        ahb_write(REG_LIMIT, 32'd3840);
        expect_read(REG_LIMIT, LIMIT_DEFAULT);
        ahb_write(REG_LIMIT, 32'd3839);
        expect_read(REG_LIMIT, 32'd3839);
        ahb_write(REG_LIMIT, 32'h0000_0123);
        expect_read(REG_LIMIT, 32'h0000_0123);
        wait_status();
        ahb_write(REG_IFFT, 32'h0000_0055);
        expect_read(REG_STATUS, 32'h0);
        wait_status();
        ahb_write(REG_CTRL, 32'h0000_0000);
        expect_read(REG_STATUS, 32'h0);
        wait_status();

        // counter clear requests
        ahb_write(REG_CTRL, 32'h0000_0002);
        expect_read(REG_STATUS, 32'h0);
        expect_read(REG_CTRL, 32'h0);
        wait_status();
        ahb_write(REG_CTRL, 32'h0000_0003);
        expect_read(REG_STATUS, 32'h0);
        expect_read(REG_CTRL, 32'h0);
        wait_status();
        expect_read(REG_FRAMES, 32'h0);
        expect_read(REG_IN_DROPS, 32'h0);
        expect_read(REG_SOF_ERRORS, 32'h0);
        expect_read(REG_DET_DROPS, 32'h0);

        // byte and halfword lanes
        write_sized(REG_CFAR + 12'd1, 3'd0, 32'h0000_3C00);
        expect_read(REG_CFAR, 32'h0000_3C15);
        write_sized(REG_CFAR, 3'd0, 32'h0000_00EA);
        expect_read(REG_CFAR, 32'h0000_3C0A);
        write_sized(REG_CFAR, 3'd1, 32'h0000_5A13);
        expect_read(REG_CFAR, 32'h0000_5A13);
        write_sized(REG_CFAR + 12'd2, 3'd1, 32'hFFFF_0000);
        write_sized(REG_CFAR + 12'd3, 3'd0, 32'hFF00_0000);
        expect_read(REG_CFAR, 32'h0000_5A13);
        write_sized(REG_LIMIT, 3'd1, 32'h0000_0ABC);
        expect_read(REG_LIMIT, 32'h0000_0ABC);
        write_sized(REG_LIMIT, 3'd0, 32'h0000_0055);
        expect_read(REG_LIMIT, 32'h0000_0A55);
        write_sized(REG_LIMIT + 12'd1, 3'd0, 32'h0000_0300);
        expect_read(REG_LIMIT, 32'h0000_0355);
        write_sized(REG_IFFT, 3'd0, 32'h0000_00FF);
        expect_read(REG_IFFT, 32'h0000_007F);
        write_sized(REG_IFFT + 12'd1, 3'd0, 32'h0000_0000);
        write_sized(REG_IFFT + 12'd2, 3'd1, 32'h0000_0000);
        expect_read(REG_IFFT, 32'h0000_007F);
        write_sized(REG_LIMIT + 12'd2, 3'd1, 32'h0000_0000);
        expect_read(REG_LIMIT, 32'h0000_0355);
        write_sized(REG_CLUTTER + 12'd2, 3'd1, 32'h0007_0000);
        write_sized(REG_CLUTTER, 3'd1, 32'h0000_0002);
        expect_read(REG_CLUTTER, 32'h0000_0002);
        expect_sized(REG_ID + 12'd3, 3'd0, ID_VALUE);
        expect_sized(REG_ID + 12'd2, 3'd0, ID_VALUE);
        expect_sized(REG_ID + 12'd2, 3'd1, ID_VALUE);
        expect_sized(REG_ID, 3'd1, ID_VALUE);
        expect_sized(REG_CFAR + 12'd1, 3'd0, 32'h0000_5A13);
        expect_sized(REG_CFAR, 3'd0, 32'h0000_5A13);
        expect_sized(REG_LIMIT, 3'd1, 32'h0000_0355);
        wait_status();

        // error responses leave every register as it was
        expect_error(1'b1, REG_ID, 3'd2);
        expect_error(1'b1, REG_ID + 12'd1, 3'd0);
        expect_error(1'b1, REG_STATUS, 3'd2);
        expect_error(1'b1, REG_FRAMES, 3'd2);
        expect_error(1'b1, REG_IN_DROPS, 3'd1);
        expect_error(1'b1, REG_SOF_ERRORS, 3'd2);
        expect_error(1'b1, REG_DET_DROPS, 3'd2);
        expect_error(1'b0, 12'h01C, 3'd2);
        expect_error(1'b1, 12'h01C, 3'd2);
        expect_error(1'b0, 12'h030, 3'd2);
        expect_error(1'b1, 12'h100, 3'd2);
        expect_error(1'b0, 12'hFFC, 3'd2);
        expect_error(1'b1, REG_CFAR + 12'd2, 3'd2);
        expect_error(1'b0, REG_CFAR + 12'd1, 3'd2);
        expect_error(1'b1, REG_CFAR + 12'd1, 3'd1);
        expect_error(1'b0, REG_LIMIT + 12'd3, 3'd1);
        expect_error(1'b1, REG_CFAR, 3'd3);
        expect_error(1'b0, REG_CFAR, 3'd3);
        expect_error(1'b1, REG_LIMIT, 3'd7);
        expect_read(REG_ID, ID_VALUE);
        expect_read(REG_CFAR, 32'h0000_5A13);
        expect_read(REG_LIMIT, 32'h0000_0355);
        expect_read(REG_FRAMES, 32'h0);
        expect_read(REG_IN_DROPS, 32'h0);
        expect_read(REG_SOF_ERRORS, 32'h0);
        expect_read(REG_DET_DROPS, 32'h0);

        // idle, busy and unselected transfers write nothing
        quiet_transfer(1'b1, IDLE, REG_CFAR);
        quiet_transfer(1'b1, BUSY, REG_CFAR);
        quiet_transfer(1'b0, NONSEQ, REG_CFAR);
        expect_read(REG_CFAR, 32'h0000_5A13);

        // pipelined write then read
        write_then_read(REG_CFAR, 32'h0000_6E07, REG_STATUS, rdata);
        if (rdata[0] !== 1'b0) begin
            fail("STATUS[0] reads 1 straight after a configuration write");
        end
        wait_status();
        write_then_read(REG_CLUTTER, 32'h0000_0006, REG_CLUTTER, rdata);
        if (rdata !== 32'h0000_0006) begin
            fail($sformatf("read straight after a write returned 0x%08h, expected 0x00000006", rdata));
        end
        write_then_read(REG_CTRL, 32'h0000_0001, REG_STATUS, rdata);
        if (rdata[0] !== 1'b0) begin
            fail("STATUS[0] reads 1 straight after a clear command");
        end
        expect_read(REG_CTRL, 32'h0);
        wait_status();
        ahb_access(1'b0, REG_CFAR, 3'd2, 32'h0, rdata, error);
        if (error || rdata !== 32'h0000_6E07) begin
            fail($sformatf("CFAR reads 0x%08h after the pipelined write", rdata));
        end

        // a write held through a fabric reset completes after it and is kept
        held_through_fabric_reset(1'b1, REG_IFFT, 32'h0000_002A, 1'b0, rdata, error);
        if (error) begin
            fail("write held through a fabric reset got ERROR");
        end
        expect_read(REG_IFFT, 32'h0000_002A);
        expect_read(REG_CFAR, CFAR_DEFAULT);
        expect_read(REG_CLUTTER, CLUTTER_DEFAULT);
        wait_status();

        // a read held through a fabric reset returns the default
        ahb_write(REG_CFAR, 32'h0000_2209);
        held_through_fabric_reset(1'b0, REG_CFAR, 32'h0, 1'b1, rdata, error);
        if (error || rdata !== CFAR_DEFAULT) begin
            fail($sformatf("read held through a fabric reset gave 0x%08h (error %0d), expected 0x%08h", rdata, error, CFAR_DEFAULT));
        end
        expect_read(REG_IFFT, IFFT_DEFAULT);
        wait_status();
    endtask

    // the address phase is driven while the fabric domain is in reset and must wait it out
    task automatic held_through_fabric_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                             input bit late, output logic [31:0] rdata, output bit error);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (4) @(negedge fabric_clk);
        fabric_quiet_check = 1'b1;
        ahb_address(write, address, 3'd2);
        repeat (20) @(negedge fabric_clk);
        fabric_release_finish(late, write, data, rdata, error);
    endtask

    // the pin is released on a rising edge, so the first stage takes it at this edge or at the next, and a release
    // 1 ps later stands for the second case. the access waiting at the port is taken RESET_SYNC_STAGES edges after
    // the release edge or one edge later, never earlier
    task automatic fabric_release_finish(input bit late, input bit write, input logic [31:0] data, output logic [31:0] rdata,
                                         output bit error);
        int edges;
        int earliest;
        string side;
        string access;

        side = late ? string'("just after") : string'("on");
        access = write ? string'("write") : string'("read");
        @(posedge fabric_clk);
        if (late) begin
            #(0.001);
        end
        fabric_rst_n = 1'b1;
        repeat (RESET_SYNC_STAGES) @(negedge fabric_clk);
        fabric_quiet_check = 1'b0;
        ahb_finish(write, data, rdata, error);
        edges = RESET_SYNC_STAGES + ahb_waits;
        earliest = RESET_SYNC_STAGES + int'(late);
        $display("fabric reset released %s a rising edge, %s at 0x%03h taken %0d edges later", side, access, ahb_haddr, edges);
        if (edges < earliest || edges > RESET_SYNC_STAGES + 1) begin
            fail($sformatf("%s at 0x%03h was taken %0d edges after a fabric reset released %s a rising edge, expected %0d to %0d",
                           access, ahb_haddr, edges, side, earliest, RESET_SYNC_STAGES + 1));
        end
    endtask

    // transfers met by a fabric reset on a shared bus
    // The pin is low across rising edges 1 to hold, so the synchronized reset is asserted in the cycles that
    // end at edges 3 to hold + 2. The address phase is sampled at edge at, and the data phase is followed edge
    // by edge, because the monitor above rests while the pin is low. Only the second cycle of an ERROR may
    // have ahb_hreadyout high in reset.
    localparam logic [11:0] RESET_ADDRESS [5] = '{REG_ID, REG_CFAR, REG_CLUTTER, REG_IFFT, REG_LIMIT};
    localparam logic [31:0] RESET_VALUE [5] = '{ID_VALUE, CFAR_DEFAULT, CLUTTER_DEFAULT, IFFT_DEFAULT, LIMIT_DEFAULT};
    localparam logic [31:0] WRITE_VALUE [5] = '{32'h0, 32'h0000_0A05, 32'h0000_0005, 32'h0000_0055, 32'h0000_0123};

    // the edge at which reset_transfer returns, at or after the pin's release
    int transfer_end_edge = 0;

    task automatic reset_transfer(input int hold, input int at, input bit write, input logic [11:0] address,
                                  input logic [2:0] size, input logic [31:0] data, output logic [31:0] rdata,
                                  output bit error, output int done_edge, input bit next = 1'b0,
                                  input logic [11:0] next_address = 12'h0, input logic [2:0] next_size = 3'd2);
        bit first_error;

        ahb_manual = 1'b1;
        ahb_shared = 1'b1;
        first_error = 1'b0;
        done_edge = 0;
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        for (int e = 1; done_edge == 0 || e <= hold + 1; e++) begin
            transfer_end_edge = e;
            if (e == hold + 1) begin
                fabric_rst_n = 1'b1;
            end
            if (e == at) begin
                ahb_address(write, address, size);
            end else if (e == at + 1) begin
                ahb_hwdata = data;
                if (next) begin
                    ahb_address(1'b0, next_address, next_size);
                end else begin
                    ahb_hsel = 1'b0;
                    ahb_htrans = IDLE;
                end
            end
            @(posedge fabric_clk);
            if (e >= 3 && e <= hold + 2 && ahb_hreadyout !== 1'b0 && !(first_error && ahb_hresp === 1'b1)) begin
                fail($sformatf("ahb_hreadyout is high in the cycle that ends at edge %0d of a %0d-cycle fabric reset", e, hold));
            end
            if (e == at && ahb_hready !== 1'b1) begin
                fail("the address phase met a bus that was not ready");
            end
            if (e > at && done_edge == 0) begin
                if (ahb_hready === 1'b1) begin
                    if (ahb_hresp === 1'b1 && !first_error) begin
                        fail($sformatf("ERROR response at 0x%03h is not two cycles long", address));
                    end
                    if (ahb_hresp !== 1'b1 && first_error) begin
                        fail("ERROR response ended with OKAY");
                    end
                    rdata = ahb_hrdata;
                    error = ahb_hresp;
                    done_edge = e;
                end else if (ahb_hready === 1'b0) begin
                    if (first_error) begin
                        fail($sformatf("ERROR response at 0x%03h dropped before its second cycle, at edge %0d of a %0d-cycle fabric reset",
                                       address, e, hold));
                    end
                    if (ahb_hresp === 1'b1) begin
                        first_error = 1'b1;
                    end
                end else begin
                    fail("ahb_hready is unknown");
                end
            end
            if (e > hold + 20) begin
                fail($sformatf("transfer at 0x%03h not completed %0d cycles after a %0d-cycle fabric reset", address, e - hold, hold));
            end
            @(negedge fabric_clk);
        end
        ahb_shared = 1'b0;
        ahb_manual = 1'b0;
    endtask

    // a good transfer met by the reset completes with OKAY once the reset has ended, at most one cycle later,
    // and one presented in the first cycle after the reset completes with no wait state
    task automatic reset_good(input int hold, input int at, input bit write, input int index);
        logic [31:0] rdata;
        logic [31:0] stored;
        bit error;
        int done_edge;
        int latest;
        string what;

        what = $sformatf("%s of 0x%03h presented in the cycle ending at edge %0d of a %0d-cycle fabric reset",
                         write ? "write" : "read", RESET_ADDRESS[index], at, hold);
        reset_transfer(hold, at, write, RESET_ADDRESS[index], 3'd2, WRITE_VALUE[index], rdata, error, done_edge);
        latest = at > hold + 2 ? at + 1 : hold + 4;
        if (error) begin
            fail($sformatf("%s got ERROR", what));
        end
        if (done_edge < hold + 3 || done_edge > latest) begin
            fail($sformatf("%s completed at edge %0d, expected edge %0d to %0d", what, done_edge, hold + 3, latest));
        end
        if (!write && rdata !== RESET_VALUE[index]) begin
            fail($sformatf("%s returned 0x%08h, expected the reset value 0x%08h", what, rdata, RESET_VALUE[index]));
        end
        if (write) begin
            ahb_read(RESET_ADDRESS[index], stored);
            // a write whose data phase had begun when the reset took hold may also be lost
            if (stored !== WRITE_VALUE[index] && !(at == 2 && stored === RESET_VALUE[index])) begin
                fail($sformatf("0x%03h reads 0x%08h after a %s, expected 0x%08h", RESET_ADDRESS[index], stored, what,
                               WRITE_VALUE[index]));
            end
        end
    endtask

    // A bad transfer sampled before the reset takes hold, at edge 1 or 2, ends its ERROR two edges later.
    // One sampled in reset is held and gets its ERROR after the reset.
    function automatic int bad_first_edge(input int hold, input int at);
        return at <= 2 ? at + 2 : hold + 3;
    endfunction

    function automatic int bad_last_edge(input int hold, input int at);
        return at <= 2 ? at + 2 : hold + 5;
    endfunction

    // a bad transfer met by the reset gets one ERROR and changes nothing
    task automatic reset_bad(input int hold, input int at, input bit write, input logic [11:0] address,
                             input logic [2:0] size);
        logic [31:0] rdata;
        bit error;
        int done_edge;
        string what;

        what = $sformatf("bad %s at 0x%03h of size %0d presented at edge %0d of a %0d-cycle fabric reset",
                         write ? "write" : "read", address, size, at, hold);
        reset_transfer(hold, at, write, address, size, 32'hFFFF_FFFF, rdata, error, done_edge);
        if (!error) begin
            fail($sformatf("%s got OKAY", what));
        end
        if (done_edge < bad_first_edge(hold, at) || done_edge > bad_last_edge(hold, at)) begin
            fail($sformatf("%s completed at edge %0d, expected edge %0d to %0d", what, done_edge, bad_first_edge(hold, at),
                           bad_last_edge(hold, at)));
        end
        for (int e = transfer_end_edge + 1; e <= hold + 8; e++) begin
            @(posedge fabric_clk);
            if (ahb_hresp !== 1'b0 || ahb_hreadyout !== (e > hold + 2)) begin
                fail($sformatf("%s and completed at edge %0d shows ahb_hresp %b, ahb_hreadyout %b at edge %0d on an idle bus",
                               what, done_edge, ahb_hresp, ahb_hreadyout, e));
            end
        end
        for (int i = 0; i < 5; i++) begin
            expect_read(RESET_ADDRESS[i], RESET_VALUE[i]);
        end
        expect_read(REG_CTRL, 32'h0);
    endtask

    // The manager presents the next address phase, a read, in the held data phase and keeps it until it is
    // taken, so the bus decodes differently from the held transfer in the cycle in which that is served.
    task automatic reset_next(input int hold, input int at, input bit write, input logic [11:0] address,
                              input logic [2:0] size, input logic [31:0] data, input logic [11:0] next_address,
                              input logic [2:0] next_size, input int done_first, input int done_last, output bit error,
                              output logic [31:0] next_rdata, output bit next_error);
        logic [31:0] rdata;
        int done_edge;
        int next_last;
        bit first_error;
        string what;

        what = $sformatf("read of 0x%03h of size %0d presented behind a %s of 0x%03h met by a %0d-cycle fabric reset from edge %0d",
                         next_address, next_size, write ? "write" : "read", address, hold, at);
        reset_transfer(hold, at, write, address, size, data, rdata, error, done_edge, 1'b1, next_address, next_size);
        if (done_edge < done_first || done_edge > done_last) begin
            fail($sformatf("transfer ahead of a %s completed at edge %0d, expected edge %0d to %0d", what, done_edge, done_first,
                           done_last));
        end

        // a next address phase sampled in reset is held and served after it
        next_last = (done_edge > hold + 2 ? done_edge : hold + 2) + 3;

        // next data phase
        ahb_manual = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        first_error = 1'b0;
        for (int e = transfer_end_edge + 1; ; e++) begin
            @(posedge fabric_clk);
            if (ahb_hready === 1'b1) begin
                if (ahb_hresp === 1'b1 && !first_error) begin
                    fail($sformatf("ERROR response to a %s is not two cycles long", what));
                end
                if (ahb_hresp !== 1'b1 && first_error) begin
                    fail($sformatf("ERROR response to a %s ended with OKAY", what));
                end
                next_rdata = ahb_hrdata;
                next_error = ahb_hresp;
                break;
            end else if (ahb_hready === 1'b0) begin
                if (ahb_hresp === 1'b1) begin
                    first_error = 1'b1;
                end else if (first_error) begin
                    fail($sformatf("ERROR response to a %s dropped before its second cycle", what));
                end
            end else begin
                fail("ahb_hready is unknown");
            end
            if (e > next_last) begin
                fail($sformatf("%s not completed by edge %0d", what, next_last));
            end
        end
        @(negedge fabric_clk);
        ahb_manual = 1'b0;
    endtask

    // a bad held transfer gets ERROR and changes nothing, however the next address phase decodes
    task automatic reset_bad_next(input int hold, input int at, input logic [11:0] address, input logic [2:0] size);
        logic [31:0] rdata;
        bit error;
        bit next_error;

        reset_next(hold, at, 1'b1, address, size, 32'hFFFF_FFFF, REG_CFAR, 3'd2, bad_first_edge(hold, at),
                   bad_last_edge(hold, at), error, rdata, next_error);
        if (!error) begin
            fail($sformatf("bad write of size %0d at 0x%03h met by a fabric reset from edge %0d got OKAY ahead of a good read",
                           size, address, at));
        end
        if (next_error || rdata !== CFAR_DEFAULT) begin
            fail($sformatf("CFAR read behind a bad held write of size %0d at 0x%03h gave 0x%08h (error %0d), expected 0x%08h",
                           size, address, rdata, next_error, CFAR_DEFAULT));
        end
        for (int i = 0; i < 5; i++) begin
            expect_read(RESET_ADDRESS[i], RESET_VALUE[i]);
        end
        expect_read(REG_CTRL, 32'h0);
    endtask

    // a good held write completes with OKAY and is stored, however the next address phase decodes
    task automatic reset_good_next(input int hold, input int at, input logic [11:0] next_address, input logic [2:0] next_size);
        logic [31:0] rdata;
        logic [31:0] stored;
        bit error;
        bit next_error;

        reset_next(hold, at, 1'b1, REG_CFAR, 3'd2, WRITE_VALUE[1], next_address, next_size, hold + 3, hold + 5, error, rdata,
                   next_error);
        if (error) begin
            fail($sformatf("CFAR write held through a fabric reset from edge %0d got ERROR behind a bad read of 0x%03h", at,
                           next_address));
        end
        if (!next_error) begin
            fail($sformatf("bad read of size %0d at 0x%03h behind a held CFAR write got OKAY", next_size, next_address));
        end
        ahb_read(REG_CFAR, stored);
        if (stored !== WRITE_VALUE[1] && !(at == 2 && stored === CFAR_DEFAULT)) begin
            fail($sformatf("CFAR reads 0x%08h after a write held through a fabric reset from edge %0d with a bad read of 0x%03h behind it, expected 0x%08h",
                           stored, at, next_address, WRITE_VALUE[1]));
        end
    endtask

    task automatic ahb_reset_run();
        // a word write of CFAR in the last cycle of the reset, with resets of 4, 5 and 6 cycles
        for (int hold = RESET_LOW_CYCLES; hold <= RESET_LOW_CYCLES + 2; hold++) begin
            reset_good(hold, hold + 2, 1'b1, 1);
        end

        // reads of every register from the cycle before the reset takes hold, writes in every cycle of it,
        // and both in the first cycle after it
        for (int hold = RESET_LOW_CYCLES; hold <= RESET_LOW_CYCLES + 2; hold++) begin
            for (int at = 2; at <= hold + 3; at++) begin
                for (int i = 0; i < 5; i++) begin
                    reset_good(hold, at, 1'b0, i);
                end
                for (int i = 1; i < 5; i++) begin
                    reset_good(hold, at, 1'b1, i);
                end
            end
        end

        // bad transfers, from the edge before the reset takes hold
        for (int at = 1; at <= RESET_LOW_CYCLES + 2; at++) begin
            reset_bad(RESET_LOW_CYCLES, at, 1'b1, REG_ID, 3'd2);
            reset_bad(RESET_LOW_CYCLES, at, 1'b0, 12'h030, 3'd2);
            reset_bad(RESET_LOW_CYCLES, at, 1'b1, REG_CFAR + 12'd2, 3'd2);
            reset_bad(RESET_LOW_CYCLES, at, 1'b1, REG_CFAR, 3'd3);
        end

        // held transfers with the next address phase decoding the other way
        for (int at = 1; at <= RESET_LOW_CYCLES + 2; at++) begin
            reset_bad_next(RESET_LOW_CYCLES, at, REG_STATUS, 3'd2);
            reset_bad_next(RESET_LOW_CYCLES, at, REG_CFAR + 12'd1, 3'd1);
            if (at >= 2) begin
                reset_good_next(RESET_LOW_CYCLES, at, REG_STATUS + 12'd3, 3'd1);
            end
        end

        // a read after a completed write returns the value stored
        ahb_write(REG_CFAR, 32'h0000_1F07);
        expect_read(REG_CFAR, 32'h0000_1F07);
        $display("ahb_reset: transfers met by fabric resets of %0d to %0d cycles on a shared bus",
                 RESET_LOW_CYCLES, RESET_LOW_CYCLES + 2);
    endtask

    // main sequence
    initial begin
        logic [31:0] first_read;
        bit first_error;

        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            "workload": case_name = "sustained";
            "malformed": case_name = "targets";
            "stall", "core_reset", "ready_reset": case_name = "backlog";
            "fabric_reset": case_name = "config_change";
            default: case_name = test_name;
        endcase
        void'($value$plusargs("case=%s", case_name));
        if (test_name == "workload" && case_name == "sustained") begin
            case_prefix = "clear_";
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("frames=%d", frame_limit));
        void'($value$plusargs("clear_start=%d", clear_start));
        void'($urandom(seed));

        case (test_name)
            "workload", "single", "fabric_reset": begin
                check_interval = test_name == "workload";
            end
            "edge_rank": begin
                drain_gap = 1'b1;
            end
            "storm": begin
                ready_gap = 2;
                check_interval = 1'b1;
            end
            "targets": begin
                valid_gap = 10;
                ready_gap = 20;
            end
            "malformed": begin
                valid_gap = 5;
                ready_gap = 10;
                malformed = 1'b1;
            end
            "config_change": begin
                ready_gap = 5;
                junk_config = 1'b1;
            end
            "clear": begin
                valid_gap = 3;
                sof_stretch_frame = 2;
                sof_stretch_first = 1000;
                sof_stretch_last = 2999;
            end
            "core_reset", "ready_reset": begin
                ready_gap = 10;
                if (frame_limit == 0) begin
                    frame_limit = 3;
                end
            end
            "stall": begin
                ready_gap = 10;
                stall_until = 12000;
                held_frame = 4;
            end
            "ahb", "ahb_reset", "clear_sof": begin
            end
            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase
        void'($value$plusargs("valid_gap=%d", valid_gap));
        void'($value$plusargs("ready_gap=%d", ready_gap));
        void'($value$plusargs("stall=%d", stall_until));
        drain_gap |= $test$plusargs("drain_gap");

        if (test_name != "ahb" && test_name != "ahb_reset" && test_name != "clear_sof") begin
            load_case();
            checker_restart();
        end

        // reset both domains
        repeat (12) @(negedge core_clk);
        core_quiet_check = 1'b1;
        fabric_quiet_check = 1'b1;
        repeat (12) @(negedge core_clk);
        core_rst_n = 1'b1;
        checker_on = 1'b1;
        repeat (4) @(negedge core_clk);
        fabric_quiet_check = 1'b0;
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        fork
            begin
                repeat (2) @(negedge fabric_clk);
                core_quiet_check = 1'b0;
            end
        join_none
        ahb_address(1'b0, REG_ID, 3'd2);
        ahb_finish(1'b0, 32'h0, first_read, first_error);
        if (first_error || first_read !== ID_VALUE) begin
            fail($sformatf("ID read in the first cycle after reset gave 0x%08h (error %0d)", first_read, first_error));
        end
        last_progress = core_cycle;

        case (test_name)
            "ahb": begin
                ahb_run();
                ahb_reset_run();
            end
            "ahb_reset": ahb_reset_run();
            "core_reset": begin
                core_reset_run();
                ready_reset_run();
            end
            "ready_reset": begin
                program_frame(0, 1'b1);
                frames = 1;
                expected_det_drops = longint'(expected[frame_end[0]][31:16]);
                ready_reset_run();
            end
            "clear_sof": clear_sof_run();
            "fabric_reset": fabric_reset_run();
            default: begin
                start_stream(0, 0);
                case (test_name)
                    "workload": if (scenario_on) fork workload_clear(); join_none
                    "clear": fork stretch_clear(); join_none
                    "storm": fork storm_clear(); join_none
                    default: begin
                    end
                endcase
                finish_stream();
                case (test_name)
                    "workload": if (scenario_on) workload_counts();
                    "clear": begin
                        if (!clear_point_done) begin
                            fail("clear: the run ended before the SOF error stretch");
                        end
                        clear_sof_run();
                    end
                    "storm": storm_counts();
                    "malformed": counter_commands();
                    default: begin
                    end
                endcase
            end
        endcase
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule

`timescale 1ns / 1ps

module fourstate_tb;

    localparam int HOLD_CORE_CYCLES = 8;
    localparam int HOLD_FABRIC_CYCLES = 6;
    localparam int RUN_CORE_CYCLES = 60;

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

    // core control, outputs first
    localparam int CORE_COUNT = 22;
    logic [CORE_COUNT-1:0] core_bits;
    string core_names [CORE_COUNT] = '{
        "in_ready", "rpt_valid",
        "u_xform.u_ingress.state[0]", "u_xform.u_ingress.state[1]", "u_xform.u_ingress.port_ready",
        "u_xform.u_ingress.head_valid", "u_xform.rng_valid", "frm_cfg_ready",
        "u_frame_seq.frm_hold", "u_frame_seq.frm_issue", "u_frame_seq.frm_cfar_start",
        "u_frame_seq.frm_map_sel", "frm_dop_start (any)", "smp_valid (any)",
        "lrq_valid (any)", "brq_valid (any)", "brs_valid (any)", "lrs_valid (any)",
        "det_valid (any)", "det_eof (any)", "queue_room", "frame_room"
    };

    assign core_bits = {
        dut.frame_room, dut.queue_room,
        ^dut.det_eof, ^dut.det_valid, ^dut.lrs_valid, ^dut.brs_valid, ^dut.brq_valid, ^dut.lrq_valid,
        ^dut.smp_valid, ^dut.frm_dop_start,
        dut.u_frame_seq.frm_map_sel, dut.u_frame_seq.frm_cfar_start, dut.u_frame_seq.frm_issue,
        dut.u_frame_seq.frm_hold,
        dut.frm_cfg_ready, dut.u_xform.rng_valid, dut.u_xform.u_ingress.head_valid,
        dut.u_xform.u_ingress.port_ready, dut.u_xform.u_ingress.state[1], dut.u_xform.u_ingress.state[0],
        rpt_valid, in_ready
    };

    // fabric control
    localparam int FABRIC_COUNT = 4;
    logic [FABRIC_COUNT-1:0] fabric_bits;
    string fabric_names [FABRIC_COUNT] = '{
        "ahb_hreadyout", "ahb_hresp", "u_ahb_regs.write_pending", "u_ahb_regs.error_wait"
    };

    assign fabric_bits = {
        dut.u_ahb_regs.error_wait, dut.u_ahb_regs.write_pending, ahb_hresp, ahb_hreadyout
    };

    // first unknown of each signal is printed
    bit [CORE_COUNT-1:0] core_seen = '0;
    bit [FABRIC_COUNT-1:0] fabric_seen = '0;
    int unknowns = 0;
    int core_cycles = 0;
    int fabric_cycles = 0;
    bit core_watching = 1'b0;
    bit fabric_watching = 1'b0;

    // ^ of a vector is x when any bit is x or z, so a group counts as one entry
    always @(negedge core_clk) begin
        if (core_watching) begin
            core_cycles++;
            for (int i = 0; i < CORE_COUNT; i++) begin
                if ($isunknown(core_bits[i])) begin
                    unknowns++;
                    if (!core_seen[i]) begin
                        core_seen[i] = 1'b1;
                        $display("unknown: %s is %b from core cycle %0d after reset", core_names[i],
                                 core_bits[i], core_cycles);
                    end
                end
            end
        end
    end

    always @(negedge fabric_clk) begin
        if (fabric_watching) begin
            fabric_cycles++;
            for (int i = 0; i < FABRIC_COUNT; i++) begin
                if ($isunknown(fabric_bits[i])) begin
                    unknowns++;
                    if (!fabric_seen[i]) begin
                        fabric_seen[i] = 1'b1;
                        $display("unknown: %s is %b from fabric cycle %0d after reset", fabric_names[i],
                                 fabric_bits[i], fabric_cycles);
                    end
                end
            end
        end
    end

    // both resets, then idle traffic
    initial begin
        fork
            begin
                repeat (HOLD_CORE_CYCLES) @(posedge core_clk);
                core_rst_n <= 1'b1;
                core_watching = 1'b1;
            end
            begin
                repeat (HOLD_FABRIC_CYCLES) @(posedge fabric_clk);
                fabric_rst_n <= 1'b1;
                fabric_watching = 1'b1;
            end
        join
        repeat (RUN_CORE_CYCLES) @(posedge core_clk);
        core_watching = 1'b0;
        fabric_watching = 1'b0;

        $display("checked %0d core and %0d fabric signals over %0d core and %0d fabric cycles after reset",
                 CORE_COUNT, FABRIC_COUNT, core_cycles, fabric_cycles);
        if (unknowns == 0 && core_cycles > 0 && fabric_cycles > 0) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("%0d unknown samples in %0d signals", unknowns,
                     $countones(core_seen) + $countones(fabric_seen));
            $display("FOURSTATE FAIL");
        end
        $finish;
    end

    initial begin
        #10000;
        $display("FOURSTATE FAIL: watchdog");
        $finish;
    end

endmodule

`timescale 1ns / 1ps

module tb_sram;

    logic clk = 1'b0;

    always #0.5 clk = !clk;

    int errors = 0;

    task automatic check(input string what, input logic [63:0] actual, input logic [63:0] expected);
        if (actual !== expected) begin
            $display("error: %s is %h, expected %h", what, actual, expected);
            errors++;
        end
    endtask

    // single port 256x64
    logic        sp_ce = 1'b0;
    logic        sp_we = 1'b0;
    logic [7:0]  sp_addr = '0;
    logic [63:0] sp_wdata = '0;
    logic [63:0] sp_rdata;

    fakeram_256x64 u_sp (
        .clk    (clk),
        .ce_in  (sp_ce),
        .we_in  (sp_we),
        .addr_in(sp_addr),
        .wd_in  (sp_wdata),
        .rd_out (sp_rdata)
    );

    task automatic sp_cycle(input logic ce, input logic we, input logic [7:0] addr, input logic [63:0] wdata);
        sp_ce <= ce;
        sp_we <= we;
        sp_addr <= addr;
        sp_wdata <= wdata;
        @(posedge clk);
        #0.1;
    endtask

    // two port 64x64 and 32x46
    logic        wide_wen = 1'b0;
    logic [5:0]  wide_waddr = '0;
    logic [63:0] wide_wdata = '0;
    logic [63:0] wide_wmask = '1;
    logic        wide_ren = 1'b0;
    logic [5:0]  wide_raddr = '0;
    logic [63:0] wide_rdata;

    fakeregfile_64x64 u_wide (
        .wclk     (clk),
        .wen_in   (wide_wen),
        .waddr_in (wide_waddr),
        .wdata_in (wide_wdata),
        .wmask_in (wide_wmask),
        .rclk     (clk),
        .ren_in   (wide_ren),
        .raddr_in (wide_raddr),
        .rdata_out(wide_rdata)
    );

    logic        narrow_wen = 1'b0;
    logic [4:0]  narrow_waddr = '0;
    logic [45:0] narrow_wdata = '0;
    logic [45:0] narrow_wmask = '1;
    logic        narrow_ren = 1'b0;
    logic [4:0]  narrow_raddr = '0;
    logic [45:0] narrow_rdata;

    fakeregfile_32x46 u_narrow (
        .wclk     (clk),
        .wen_in   (narrow_wen),
        .waddr_in (narrow_waddr),
        .wdata_in (narrow_wdata),
        .wmask_in (narrow_wmask),
        .rclk     (clk),
        .ren_in   (narrow_ren),
        .raddr_in (narrow_raddr),
        .rdata_out(narrow_rdata)
    );

    // one cycle on both two-port models, addresses cut to each depth
    task automatic tp_cycle(input logic wen, input int waddr, input logic [63:0] wdata,
                            input logic ren, input int raddr);
        wide_wen <= wen;
        wide_waddr <= 6'(waddr);
        wide_wdata <= wdata;
        wide_ren <= ren;
        wide_raddr <= 6'(raddr);
        narrow_wen <= wen;
        narrow_waddr <= 5'(waddr);
        narrow_wdata <= wdata[45:0];
        narrow_ren <= ren;
        narrow_raddr <= 5'(raddr);
        @(posedge clk);
        #0.1;
    endtask

    task automatic tp_check(input string what, input logic [63:0] expected);
        check({"64x64 ", what}, wide_rdata, expected);
        check({"32x46 ", what}, {18'd0, narrow_rdata}, {18'd0, expected[45:0]});
    endtask

    task automatic tp_check_unknown(input string what);
        if (wide_rdata !== 'x) begin
            $display("error: 64x64 %s is %h, expected all x", what, wide_rdata);
            errors++;
        end
        if (narrow_rdata !== 'x) begin
            $display("error: 32x46 %s is %h, expected all x", what, narrow_rdata);
            errors++;
        end
    endtask

    initial begin
        @(posedge clk);
        #0.1;

        // single port: last write wins
        sp_cycle(1'b1, 1'b1, 8'h5A, 64'h1111_2222_3333_4444);
        sp_cycle(1'b1, 1'b1, 8'h5A, 64'hDEAD_BEEF_0123_4567);
        sp_cycle(1'b1, 1'b1, 8'hA5, 64'h89AB_CDEF_FEDC_BA98);
        if (sp_rdata !== 'x) begin
            $display("error: 256x64 data after a write cycle is %h, expected all x", sp_rdata);
            errors++;
        end
        sp_cycle(1'b1, 1'b0, 8'h5A, 64'h0);
        check("256x64 read of 0x5a", sp_rdata, 64'hDEAD_BEEF_0123_4567);
        sp_cycle(1'b1, 1'b0, 8'hA5, 64'h0);
        check("256x64 read of 0xa5", sp_rdata, 64'h89AB_CDEF_FEDC_BA98);

        // single port: data holds until the next edge, then x without ce
        #0.3;
        check("256x64 read held", sp_rdata, 64'h89AB_CDEF_FEDC_BA98);
        sp_cycle(1'b0, 1'b0, 8'hA5, 64'h0);
        if (sp_rdata !== 'x) begin
            $display("error: 256x64 data after an idle cycle is %h, expected all x", sp_rdata);
            errors++;
        end

        // single port: write enable without ce writes nothing
        sp_cycle(1'b0, 1'b1, 8'h5A, 64'h0);
        sp_cycle(1'b1, 1'b0, 8'h5A, 64'h0);
        check("256x64 read after a write without ce", sp_rdata, 64'hDEAD_BEEF_0123_4567);

        // two port: last write wins
        tp_cycle(1'b1, 7, 64'h0123_4567_89AB_CDEF, 1'b0, 0);
        tp_cycle(1'b1, 7, 64'h0FED_CBA9_8765_4321, 1'b0, 0);
        tp_check_unknown("data after a cycle without read");
        tp_cycle(1'b0, 0, 64'h0, 1'b1, 7);
        tp_check("read of 7", 64'h0FED_CBA9_8765_4321);

        // two port: same address read and write returns the old word
        tp_cycle(1'b1, 7, 64'h5555_AAAA_5555_AAAA, 1'b1, 7);
        tp_check("read of 7 during its write", 64'h0FED_CBA9_8765_4321);
        tp_cycle(1'b0, 0, 64'h0, 1'b1, 7);
        tp_check("read of 7 after its write", 64'h5555_AAAA_5555_AAAA);

        // two port: read and write of different addresses in one cycle
        tp_cycle(1'b1, 30, 64'h3030_3030_3030_3030, 1'b1, 7);
        tp_check("read of 7 beside a write of 30", 64'h5555_AAAA_5555_AAAA);
        tp_cycle(1'b0, 0, 64'h0, 1'b1, 30);
        tp_check("read of 30", 64'h3030_3030_3030_3030);

        // two port: x after a cycle without read
        tp_cycle(1'b0, 0, 64'h0, 1'b0, 30);
        tp_check_unknown("data after an idle cycle");

        // two port: masked write keeps the unmasked bits
        wide_wmask <= 64'h0000_0000_FFFF_0000;
        narrow_wmask <= 46'h0000_FFFF_0000;
        tp_cycle(1'b1, 30, 64'hFFFF_FFFF_1234_FFFF, 1'b0, 0);
        wide_wmask <= '1;
        narrow_wmask <= '1;
        tp_cycle(1'b0, 0, 64'h0, 1'b1, 30);
        tp_check("read of 30 after a masked write", 64'h3030_3030_1234_3030);

        if (errors != 0) begin
            $display("sram model test failed with %0d errors", errors);
            $fatal(1);
        end
        $display("sram model test passed");
        $finish;
    end

endmodule

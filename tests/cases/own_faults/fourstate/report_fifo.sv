module report_fifo (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic [63:0] in_data,
    output logic        in_room,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data
);

    // write register, drives the macro pins
    logic        write_valid;
    logic [63:0] write_data;
    logic [5:0]  write_ptr;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= in_valid;
        end
        write_data <= in_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr <= '0;
        end else if (write_valid) begin
            write_ptr <= write_ptr + 6'd1;
        end
    end

    // fill counts every record accepted and not yet read, stored only those written
    logic [6:0] fill;
    logic [6:0] stored;
    logic       read_issue;
    logic [5:0] read_ptr;
    logic [1:0] occupancy;
    logic       inflight;

    assign in_room = !fill[6];
    assign read_issue = stored != 7'd0 && (3'(occupancy) + 3'(inflight)) < 3'd3;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill <= '0;
            stored <= '0;
            read_ptr <= '0;
            inflight <= 1'b0;
        end else begin
            fill <= fill + 7'(in_valid) - 7'(read_issue);
            stored <= stored + 7'(write_valid) - 7'(read_issue);
            inflight <= read_issue;
            if (read_issue) begin
                read_ptr <= read_ptr + 6'd1;
            end
        end
    end

    logic [63:0] read_data;

    sram_tp_64x64 u_sram (
        .clk  (clk),
        .wen  (write_valid),
        .waddr(write_ptr),
        .wdata(write_data),
        .ren  (read_issue),
        .raddr(read_ptr),
        .rdata(read_data)
    );

    // output queue of three, head is the port register
    logic [2:0][63:0] slot;
    logic             pop;
    logic [1:0]       kept;

    assign pop = out_valid && out_ready;
    assign kept = occupancy - 2'(pop);
    assign out_data = slot[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            occupancy <= '0;
        end else begin
            occupancy <= kept + 2'(inflight);
            out_valid <= (kept + 2'(inflight)) != 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            if (inflight && kept == 2'(i)) begin
                slot[i] <= read_data;
            end else if (pop && i < 2) begin
                slot[i] <= slot[i + 1];
            end
        end
    end

endmodule

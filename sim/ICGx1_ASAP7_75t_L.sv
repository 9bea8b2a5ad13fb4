// Behavioural model of the kit integrated clock gate, for the project's own unit tests and lint only.
// The sign-off bench uses the kit's own cell models; this file is not listed in designs/*.json.
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA || SE;
        end
    end

    assign GCLK = CLK && enable_latch;

endmodule

// Functional model of the kit's integrated clock gate, for the probe build of
// the bench alone (tests/run_bench_probes.py). Sign-off builds take the cell
// from the kit's Liberty instead. The enable is latched while CLK is low.
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

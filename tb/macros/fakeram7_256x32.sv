// Behavioural model of fakeram7_256x32: one access a cycle, read data
// registered at the clock edge, write data stored as written (the kit's
// model ORs it into the old word). With ce_in low the output holds.
module fakeram7_256x32 (
    input  logic              clk,
    input  logic              ce_in,
    input  logic              we_in,
    input  logic [7:0]        addr_in,
    input  logic [31:0]     wd_in,
    output logic [31:0]     rd_out
);

    logic [31:0] memory [0:255];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule

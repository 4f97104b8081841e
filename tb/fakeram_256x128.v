// Behavioural model of the 256 x 128 SRAM macro for simulation.
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] memory [0:255];

    // A write replaces the word. Read data is the old word, and it goes
    // unknown on a disabled cycle like the macro.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule

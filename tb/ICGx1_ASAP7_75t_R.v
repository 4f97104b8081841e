// Behavioural model of the kit integrated clock gate for simulation.
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // Enable latch, transparent while the clock is low
    always @(CLK or ENA or SE) begin
        enable_latch = CLK ? enable_latch : (ENA | SE);
    end

    assign GCLK = CLK & enable_latch;

endmodule

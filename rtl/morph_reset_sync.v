// Reset synchroniser followed by two distribution registers.
module morph_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_n_out
);

    wire reset_n_sync;
    reg  distribution_first;
    reg  distribution_second;

    morph_sync #(.WIDTH(1)) u_sync (
        .clk      (clk),
        .data_in  (reset_n_in),
        .data_out (reset_n_sync)
    );

    // Distribution stages carry the reset itself, so they have none
    always @(posedge clk) begin
        distribution_first <= reset_n_sync;
        distribution_second <= distribution_first;
    end

    assign reset_n_out = distribution_second;

endmodule

// Forward running extrema of one chord, sixteen words in four clock-gated groups.
module morph_forward_extrema (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         write_enable,
    input  wire [3:0]   group,          // one-hot, word index mod 4
    input  wire [127:0] write_data,
    output wire [127:0] read_data       // the word written 16 frames ago
);

    // Group g holds words g, g+4, g+8 and g+12 as a four-deep shift
    // register written once every four frames. Its tail therefore holds the
    // current word of the previous row, so no 16:1 select is needed.
    wire [3:0]   group_clock;
    wire [511:0] tails;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            reg [127:0] head;
            reg [127:0] second;
            reg [127:0] third;
            reg [127:0] tail;

            morph_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable && group[g]),
                .test_enable (test_enable),
                .gated_clock (group_clock[g])
            );

            always @(posedge group_clock[g]) begin
                head   <= write_data;
                second <= head;
                third  <= second;
                tail   <= third;
            end

            assign tails[128*g +: 128] = tail;
        end
    endgenerate

    // READ SELECT
    assign read_data = (tails[127:0] & {128{group[0]}})
                     | (tails[255:128] & {128{group[1]}})
                     | (tails[383:256] & {128{group[2]}})
                     | (tails[511:384] & {128{group[3]}});

endmodule

// Merge of the chord results, min for erosion and bypass and max for dilation.
module morph_merge #(
    parameter CHORDS = 3
) (
    input  wire [32*CHORDS-1:0] chord_data,
    input  wire [CHORDS-1:0]    chord_enable,
    input  wire                 operation_min,
    input  wire [7:0]           neutral,
    output reg  [31:0]          merged_data
);

    function [7:0] extremum;
        input [7:0] a;
        input [7:0] b;
        input       use_min;
        begin
            if ((a < b) == use_min) begin
                extremum = a;
            end else begin
                extremum = b;
            end
        end
    endfunction

    // Tree of pairs, a disabled chord enters as the neutral value
    reg [7:0] node [0:CHORDS-1];

    integer lane;
    integer c;
    integer distance;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (c = 0; c < CHORDS; c = c + 1) begin
                node[c] = chord_enable[c] ? chord_data[32*c + 8*lane +: 8] : neutral;
            end
            for (distance = 1; distance < CHORDS; distance = distance * 2) begin
                for (c = 0; c + distance < CHORDS; c = c + 2 * distance) begin
                    node[c] = extremum(node[c], node[c + distance], operation_min);
                end
            end
            merged_data[8*lane +: 8] = node[0];
        end
    end

endmodule

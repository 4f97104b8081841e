// Row pass of one chord, a block scan along the row with 64-pixel segment reversal.
module morph_row_pass (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        step,
    input  wire [31:0] column_data,
    input  wire [5:0]  column_beat,
    input  wire [4:0]  radius_x,
    input  wire        operation_min,
    input  wire [7:0]  neutral,
    output reg  [31:0] result_data
);

    // result_data in step n is the result of the column beat of step n-37
    // for every radius. The pop of the reversed backward extremum sets that
    // lag, the forward term waits for it and the result is then held back by
    // radius pixels.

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

    integer i;
    genvar lane;
    genvar entry;

    // RADIUS
    // Registered here and used one cycle late, which only matters right
    // after a switch, while the stage output is forced to pad.
    reg  [4:0] radius;
    reg  [4:0] forward_age;
    wire [5:0] width;
    wire [5:0] span;                     // block width less one, 2 * radius
    wire [2:0] result_quotient;
    wire [1:0] result_remainder;
    reg  [5:0] wrap_once;                // phase from which +4 passes width
    reg  [5:0] wrap_twice;               // phase from which +4 passes 2 * width, only for width 3
    reg  [5:0] step_once;                // 4 - width, mod 64
    reg  [5:0] step_twice;               // 4 - 2 * width, mod 64

    always @(posedge clk) begin
        radius <= radius_x;
        forward_age <= 5'd28 - {1'b0, radius[4:1]};
        wrap_once <= (radius < 5'd2) ? 6'd0 : width - 6'd4;
        wrap_twice <= (radius == 5'd1) ? 6'd2 : 6'd63;
        step_once <= 6'd4 - width;
        step_twice <= 6'd2 - {radius[3:0], 2'b00};
    end

    assign width = {radius, 1'b1};
    assign span = {radius, 1'b0};
    assign result_quotient = radius[4:2];
    assign result_remainder = radius[1:0];

    wire [5:0] beat_next;

    assign beat_next = column_beat + 6'd1;

    // BLOCK PHASE
    // Lane i of the current beat sits at (4 * column_beat + i) mod width,
    // restarted at every row start.
    localparam [1:0] SELECT_BLOCK   = 2'd0;
    localparam [1:0] SELECT_SEGMENT = 2'd1;
    localparam [1:0] SELECT_EDGE    = 2'd2;
    localparam [1:0] SELECT_NEUTRAL = 2'd3;

    reg  [5:0] lane_phase [0:3];
    wire [3:0] block_start;
    wire [3:0] block_end;
    wire [7:0] forward_select;
    reg  [5:0] edge_extent;              // columns past 255 still in the last block

    // A lane's forward term is g, the segment extremum F2, the previous
    // row's g at column 255 (lanes past the right edge) or neutral.
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [5:0] first;            // lane mod width
            wire [7:0] column;
            wire [5:0] offset;           // column mod 64

            assign first = (lane >= width) ? 6'd0 : lane;

            always @(posedge clk) begin
                if (!rst_n) begin
                    lane_phase[lane] <= lane;
                end else if (step) begin
                    if ((radius == 5'd0) || (column_beat == 6'd63)) begin
                        lane_phase[lane] <= first;
                    end else if (lane_phase[lane] >= wrap_twice) begin
                        lane_phase[lane] <= lane_phase[lane] + step_twice;
                    end else if (lane_phase[lane] >= wrap_once) begin
                        lane_phase[lane] <= lane_phase[lane] + step_once;
                    end else begin
                        lane_phase[lane] <= lane_phase[lane] + 6'd4;
                    end
                end
            end

            assign column = {column_beat, lane[1:0]};
            assign offset = {column_beat[3:0], lane[1:0]};
            assign block_start[lane] = (lane_phase[lane] == 6'd0);
            assign block_end[lane] = (lane_phase[lane] == span);
            assign forward_select[2*lane +: 2] =
                (column < {3'd0, radius}) ? ((column < {2'd0, edge_extent}) ? SELECT_EDGE : SELECT_NEUTRAL) :
                ((offset < span) && (offset > lane_phase[lane])) ? SELECT_SEGMENT : SELECT_BLOCK;
        end
    endgenerate

    always @(posedge clk) begin
        if (step && (column_beat == 6'd63)) begin
            edge_extent <= span - lane_phase[3];
        end
    end

    // FORWARD SCAN
    // The prefix inside a beat takes two stages of one comparison each.
    reg [31:0] forward_data;
    reg [3:0]  forward_start;
    reg [7:0]  forward_select_first;
    reg        forward_segment_first;
    reg        forward_last_first;

    always @(posedge clk) begin
        if (step) begin
            forward_data <= column_data;
            forward_start <= block_start;
            forward_select_first <= forward_select;
            forward_segment_first <= (column_beat[3:0] == 4'd0);
            forward_last_first <= (column_beat == 6'd63);
        end
    end

    wire [7:0] pixel_in [0:3];

    assign pixel_in[0] = forward_data[7:0];
    assign pixel_in[1] = forward_data[15:8];
    assign pixel_in[2] = forward_data[23:16];
    assign pixel_in[3] = forward_data[31:24];

    // Pairs
    reg [31:0] pair_block;               // lanes 0 and 2 raw, 1 and 3 with their left pixel
    reg [15:0] pair_segment;             // extremum of lanes 0-1 and 2-3
    reg [3:0]  pair_start;
    reg [7:0]  forward_select_pair;
    reg        forward_segment_pair;
    reg        forward_last_pair;

    always @(posedge clk) begin
        if (step) begin
            pair_block[7:0] <= pixel_in[0];
            pair_block[15:8] <= forward_start[1] ? pixel_in[1] : extremum(pixel_in[0], pixel_in[1], operation_min);
            pair_block[23:16] <= pixel_in[2];
            pair_block[31:24] <= forward_start[3] ? pixel_in[3] : extremum(pixel_in[2], pixel_in[3], operation_min);
            pair_segment[7:0] <= extremum(pixel_in[0], pixel_in[1], operation_min);
            pair_segment[15:8] <= extremum(pixel_in[2], pixel_in[3], operation_min);
            pair_start <= forward_start;
            forward_select_pair <= forward_select_first;
            forward_segment_pair <= forward_segment_first;
            forward_last_pair <= forward_last_first;
        end
    end

    // Prefix inside the beat
    wire [7:0] block_prefix_1;
    wire [7:0] block_prefix_2;
    wire [7:0] block_prefix_3;
    wire [7:0] segment_prefix_2;
    wire [7:0] segment_prefix_3;

    assign block_prefix_1 = pair_block[15:8];
    assign block_prefix_2 = pair_start[2] ? pair_block[23:16] : extremum(block_prefix_1, pair_block[23:16], operation_min);
    assign block_prefix_3 = (pair_start[2] || pair_start[3]) ? pair_block[31:24] : extremum(block_prefix_1, pair_block[31:24], operation_min);
    assign segment_prefix_2 = extremum(pair_segment[7:0], pair_block[23:16], operation_min);
    assign segment_prefix_3 = extremum(pair_segment[7:0], pair_segment[15:8], operation_min);

    reg [31:0] block_local;
    reg [31:0] segment_local;
    reg [3:0]  block_restarted;
    reg [7:0]  forward_select_second;
    reg        forward_segment_second;
    reg        forward_last_second;

    always @(posedge clk) begin
        if (step) begin
            block_local <= {block_prefix_3, block_prefix_2, block_prefix_1, pair_block[7:0]};
            segment_local <= {segment_prefix_3, segment_prefix_2, pair_segment[7:0], pair_block[7:0]};
            block_restarted[0] <= pair_start[0];
            block_restarted[1] <= |pair_start[1:0];
            block_restarted[2] <= |pair_start[2:0];
            block_restarted[3] <= |pair_start[3:0];
            forward_select_second <= forward_select_pair;
            forward_segment_second <= forward_segment_pair;
            forward_last_second <= forward_last_pair;
        end
    end

    // Carry across beats and term selection
    reg  [7:0]  block_carry;
    reg  [7:0]  segment_carry;
    reg  [7:0]  edge_value;              // g at column 255 of the previous row
    reg  [31:0] forward_term;
    reg  [7:0]  block_value [0:3];
    reg  [7:0]  segment_value [0:3];
    reg  [31:0] forward_term_next;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (block_restarted[i]) begin
                block_value[i] = block_local[8*i +: 8];
            end else begin
                block_value[i] = extremum(block_carry, block_local[8*i +: 8], operation_min);
            end
            if (forward_segment_second) begin
                segment_value[i] = segment_local[8*i +: 8];
            end else begin
                segment_value[i] = extremum(segment_carry, segment_local[8*i +: 8], operation_min);
            end
            case (forward_select_second[2*i +: 2])
                SELECT_BLOCK:   forward_term_next[8*i +: 8] = block_value[i];
                SELECT_SEGMENT: forward_term_next[8*i +: 8] = segment_value[i];
                SELECT_EDGE:    forward_term_next[8*i +: 8] = edge_value;
                default:        forward_term_next[8*i +: 8] = neutral;
            endcase
        end
    end

    always @(posedge clk) begin
        if (step) begin
            block_carry <= block_value[3];
            segment_carry <= segment_value[3];
            forward_term <= forward_term_next;
            if (forward_last_second) begin
                edge_value <= block_value[3];
            end
        end
    end

    // FORWARD DELAY
    // forward_term in step t holds the beat of step t-4. The tap reads it
    // 28 - radius/2 steps later, and odd radii take two lanes of the next beat.
    wire [31:0] forward_history [0:31];
    reg  [4:0]  forward_read_address;
    reg  [31:0] forward_tap;
    reg  [31:0] forward_tap_previous;
    reg  [31:0] forward_aligned;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_forward_entry
            wire       entry_clock;
            reg [31:0] value;

            morph_clock_gate u_gate (
                .clk         (clk),
                .enable      (step && (column_beat[4:0] == entry)),
                .test_enable (test_enable),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                value <= forward_term;
            end

            assign forward_history[entry] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (step) begin
            forward_read_address <= beat_next[4:0] - forward_age;
            forward_tap <= forward_history[forward_read_address];
            forward_tap_previous <= forward_tap;
            if (radius[0]) begin
                forward_aligned <= {forward_tap[15:0], forward_tap_previous[31:16]};
            end else begin
                forward_aligned <= forward_tap_previous;
            end
        end
    end

    // SEGMENT REVERSAL
    // Segment s is written in beats 16s..16s+15 and read backwards while the
    // next segment is written into the other half.
    wire [45:0] reverse_read_data;
    reg  [4:0]  reverse_last_address;
    wire [4:0]  reverse_read_address;
    wire [35:0] reverse_read_word;
    reg         reverse_first_read;
    reg  [35:0] reverse_word;
    reg         reverse_first;

    // The macro is read in every cycle. Between steps it reads the address
    // of the last step again, so its output holds that word until the next
    // step takes it, and no hold register is needed. Nothing is written
    // between steps.
    assign reverse_read_address = step ? ~column_beat[4:0] : reverse_last_address;

    always @(posedge clk) begin
        if (step) begin
            reverse_last_address <= ~column_beat[4:0];
        end
    end

    morph_regfile_32x46 u_reverse (
        .clk           (clk),
        .write_enable  (step),
        .write_address (column_beat[4:0]),
        .write_data    ({10'd0, block_end, column_data}),
        .read_enable   (1'b1),
        .read_address  (reverse_read_address),
        .read_data     (reverse_read_data)
    );

    assign reverse_read_word = reverse_read_data[35:0];

    // Pairs, in the cycle of the read: lanes 1 and 3 raw, lane 2 with
    // lane 3 and lane 0 with lane 1, unless a block ends there.
    wire [7:0] pixel_back [0:3];
    wire [3:0] read_end;

    assign pixel_back[0] = reverse_read_word[7:0];
    assign pixel_back[1] = reverse_read_word[15:8];
    assign pixel_back[2] = reverse_read_word[23:16];
    assign pixel_back[3] = reverse_read_word[31:24];
    assign read_end = reverse_read_word[35:32];

    always @(posedge clk) begin
        if (step) begin
            reverse_first_read <= (column_beat[3:0] == 4'd0);
            reverse_word[7:0] <= read_end[0] ? pixel_back[0] : extremum(pixel_back[0], pixel_back[1], operation_min);
            reverse_word[15:8] <= pixel_back[1];
            reverse_word[23:16] <= read_end[2] ? pixel_back[2] : extremum(pixel_back[2], pixel_back[3], operation_min);
            reverse_word[31:24] <= pixel_back[3];
            reverse_word[35:32] <= read_end;
            reverse_first <= reverse_first_read;
        end
    end

    // BACKWARD SCAN
    // Restarts at block ends and at the last column of every segment.
    wire [3:0] back_end;
    wire [7:0] back_suffix_0;
    wire [7:0] back_suffix_1;
    wire [7:0] back_suffix_2;

    assign back_end = reverse_word[35:32];
    assign back_suffix_2 = reverse_word[23:16];
    assign back_suffix_1 = back_end[1] ? reverse_word[15:8] : extremum(reverse_word[15:8], back_suffix_2, operation_min);
    assign back_suffix_0 = (back_end[0] || back_end[1]) ? reverse_word[7:0] : extremum(reverse_word[7:0], back_suffix_2, operation_min);

    reg [31:0] back_local;
    reg [3:0]  back_restarted;

    always @(posedge clk) begin
        if (step) begin
            back_local <= {reverse_word[31:24], back_suffix_2, back_suffix_1, back_suffix_0};
            back_restarted[3] <= back_end[3] || reverse_first;
            back_restarted[2] <= (|back_end[3:2]) || reverse_first;
            back_restarted[1] <= (|back_end[3:1]) || reverse_first;
            back_restarted[0] <= (|back_end[3:0]) || reverse_first;
        end
    end

    reg  [7:0]  back_carry;
    reg  [7:0]  back_value [0:3];
    wire [31:0] backward_word_next;
    reg  [31:0] backward_word;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (back_restarted[i]) begin
                back_value[i] = back_local[8*i +: 8];
            end else begin
                back_value[i] = extremum(back_carry, back_local[8*i +: 8], operation_min);
            end
        end
    end

    assign backward_word_next = {back_value[3], back_value[2], back_value[1], back_value[0]};

    always @(posedge clk) begin
        if (step) begin
            back_carry <= back_value[0];
            backward_word <= backward_word_next;
        end
    end

    // REVERSAL STACK
    // backward_word holds word 15-k of a segment, k = column_beat-4 (mod 16).
    // Word j of the previous segment leaves the entry that word 16-j then
    // enters, so the direction alternates per segment. Word 0 is never
    // stored and is taken as it is made (address 0).
    wire [31:0] stack [1:15];
    reg  [3:0]  stack_write_address;
    reg  [3:0]  stack_read_address;
    wire [5:0]  write_beat;              // column_beat-4 of the next step
    wire [5:0]  read_beat;               // column_beat-4 two steps on
    reg  [31:0] popped_word;

    assign write_beat = column_beat - 6'd3;
    assign read_beat = column_beat - 6'd2;

    always @(posedge clk) begin
        if (step) begin
            if (write_beat[4]) begin
                stack_write_address <= write_beat[3:0] + 4'd1;
            end else begin
                stack_write_address <= 4'd15 - write_beat[3:0];
            end
            if (read_beat[4]) begin
                stack_read_address <= read_beat[3:0] + 4'd1;
            end else begin
                stack_read_address <= 4'd15 - read_beat[3:0];
            end
        end
    end

    generate
        for (entry = 1; entry < 16; entry = entry + 1) begin : g_stack_entry
            wire       entry_clock;
            reg [31:0] value;

            morph_clock_gate u_gate (
                .clk         (clk),
                .enable      (step && (stack_write_address == entry)),
                .test_enable (test_enable),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                value <= backward_word;
            end

            assign stack[entry] = value;
        end
    endgenerate

    // Popped one step ahead of its use
    always @(posedge clk) begin
        if (step) begin
            if (stack_read_address == 4'd0) begin
                popped_word <= backward_word_next;
            end else begin
                popped_word <= stack[stack_read_address];
            end
        end
    end

    // COMBINATION
    // popped_word holds column beat b-35 of the current column beat b.
    // Columns whose window starts left of column 0 take the forward term alone.
    reg  [3:0]  left_open;
    wire [3:0]  left_open_next;
    wire [5:0]  left_beat;               // column_beat-35 of the next step
    reg  [31:0] combined;

    assign left_beat = column_beat - 6'd34;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_left
            wire [8:0] reach;

            assign reach = {1'b0, left_beat, lane[1:0]} + {4'd0, radius};
            assign left_open_next[lane] = reach[8];
        end
    endgenerate

    always @(posedge clk) begin
        if (step) begin
            left_open <= left_open_next;
        end
    end

    always @(posedge clk) begin
        if (step) begin
            for (i = 0; i < 4; i = i + 1) begin
                if (left_open[i]) begin
                    combined[8*i +: 8] <= forward_aligned[8*i +: 8];
                end else begin
                    combined[8*i +: 8] <= extremum(popped_word[8*i +: 8], forward_aligned[8*i +: 8], operation_min);
                end
            end
        end
    end

    // RESULT DELAY
    // Holds the result back by radius pixels, 4q+s, from the beats of age
    // q and q+1.
    wire [31:0] result_history [0:7];
    reg  [2:0]  result_newer_address;
    reg  [2:0]  result_older_address;
    reg         result_newer_direct;
    wire [31:0] result_newer;
    wire [31:0] result_older;
    wire [63:0] result_window;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_result_entry
            wire       entry_clock;
            reg [31:0] value;

            morph_clock_gate u_gate (
                .clk         (clk),
                .enable      (step && (column_beat[2:0] == entry)),
                .test_enable (test_enable),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                value <= combined;
            end

            assign result_history[entry] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (step) begin
            result_newer_direct <= (result_quotient == 3'd0);
            result_newer_address <= beat_next[2:0] - result_quotient;
            result_older_address <= beat_next[2:0] - result_quotient - 3'd1;
        end
    end

    assign result_newer = result_newer_direct ? combined : result_history[result_newer_address];
    assign result_older = result_history[result_older_address];
    assign result_window = {result_newer, result_older};

    always @(posedge clk) begin
        if (step) begin
            result_data <= result_window[8*(3'd4 - {1'b0, result_remainder}) +: 32];
        end
    end

endmodule

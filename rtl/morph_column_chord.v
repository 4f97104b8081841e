// Vertical extrema of one chord by van Herk/Gil-Werman block scans over the input buffer.
module morph_column_chord #(
    parameter CHORD = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         step,
    input  wire         mark_switch,           // the step takes a switch mark, its row becomes row 0
    input  wire [1:0]   phase,            // beat of the current step, mod 4
    input  wire         active,
    input  wire [3:0]   radius,
    input  wire [5:0]   row_lag,          // R, rows
    input  wire         invert,           // dilation, pixels are complemented
    input  wire [63:0]  row_pad,
    output reg          buffer_request,   // input buffer read on the next step
    output reg  [1:0]   buffer_bank,
    output reg  [7:0]   buffer_address,
    input  wire [511:0] buffer_data,
    output reg  [31:0]  column_data
);

    // Chord c works c frames behind chord 0, so its word index in a frame is
    // the global one plus LEAD. The result is delayed by DELAY frames to line
    // up with chord 3. Chords 2 and 3 read the odd word of a pair first.
    localparam [4:0] LEAD      = 3 - CHORD;
    localparam       DELAY     = 3 - CHORD;
    localparam [0:0] ODD_FIRST = (CHORD >= 2) ? 1'b1 : 1'b0;

    // Pixels inside the column pass are complemented for dilation, so every
    // extremum is a minimum and the neutral value is always 255.
    // With keep_first set the second word stands for a neutral word.
    function [127:0] word_minimum;
        input [127:0] first;
        input [127:0] second;
        input         keep_first;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                if (keep_first || first[8*i +: 8] < second[8*i +: 8]) begin
                    word_minimum[8*i +: 8] = first[8*i +: 8];
                end else begin
                    word_minimum[8*i +: 8] = second[8*i +: 8];
                end
            end
        end
    endfunction

    // SCHEDULE CONSTANTS
    reg [4:0] span;             // h - 1
    reg [5:0] forward_offset;   // forward row = local row - (R - a)
    reg [5:0] forward_start;    // local row before forward row 0
    reg [5:0] pop_start;        // local row before the first popped row (-h)
    reg [5:0] scan_start;       // local row in which the scan of rows -h..-1 starts
    reg [5:0] scan_offset;      // last row of a block, from the local row at its scan start

    always @(posedge clk) begin
        span           <= {radius, 1'b0};
        forward_offset <= row_lag - {2'd0, radius};
        forward_start  <= row_lag - {2'd0, radius} - 6'd1;
        pop_start      <= row_lag - {2'd0, radius} - 6'd2;
        scan_start     <= row_lag - {1'b0, radius, 1'b0} - 6'd2;
        scan_offset    <= {1'b0, radius, 1'b0} + 6'd1 - row_lag;
    end

    // LOCAL POSITION
    // Word and row of the current frame in this chord's own frame count,
    // registered so that no adder sits in front of the bank requests. The
    // switch step is in frame 0, where the word is LEAD and the row is 0.
    wire tick    = step && phase == 2'd3;
    wire restart = step && mark_switch;

    reg  [3:0] word;
    reg  [5:0] local_row;
    reg  [5:0] forward_row;         // local row - (R - a)

    wire       row_end        = (word == 4'd15);
    wire       half_end       = (word[2:0] == 3'd7);
    wire       candidate      = (word == 4'd7);
    wire [5:0] local_row_next = row_end ? local_row + 6'd1 : local_row;

    reg [3:0] group;                // one-hot word mod 4, for the forward extrema

    always @(posedge clk) begin
        if (!rst_n) begin
            word  <= LEAD[3:0];
            group <= 4'd1 << LEAD[1:0];
        end else if (tick) begin
            word  <= word + 4'd1;
            group <= {group[2:0], group[3]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            local_row <= 6'd0;
        end else if (tick) begin
            local_row <= local_row_next;
        end
    end

    // Loaded on the frame tick with the offset of the active configuration,
    // which is settled by the first tick after a switch.
    always @(posedge clk) begin
        if (!rst_n) begin
            forward_row <= 6'd0;
        end else if (tick) begin
            forward_row <= local_row_next - forward_offset;
        end
    end

    // FORWARD SCHEDULE
    reg       forward_started;
    reg [4:0] forward_position;
    reg       forward_block_start;

    wire       forward_next_started  = forward_started || local_row == forward_start;
    wire [4:0] forward_next_position = (!forward_started || forward_position == span) ? 5'd0 : forward_position + 5'd1;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            forward_started     <= 1'b0;
            forward_position    <= 5'd0;
            forward_block_start <= 1'b1;
        end else if (tick && row_end) begin
            forward_started     <= forward_next_started;
            forward_position    <= forward_next_position;
            forward_block_start <= !forward_next_started || forward_next_position == 5'd0 || !active;
        end
    end

    // POP SCHEDULE
    reg       pop_started;
    reg [4:0] pop_position;
    reg       pop_odd;
    reg [4:0] pop_slot_row;

    wire pop_real = pop_started && active;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            pop_started <= 1'b0;
        end else if (tick && row_end && !pop_started && local_row == pop_start) begin
            pop_started <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (tick && row_end) begin
            if (!pop_started) begin
                pop_position <= 5'd0;
                pop_odd      <= 1'b1;
                pop_slot_row <= span;
            end else if (pop_position == span) begin
                pop_position <= 5'd0;
                pop_odd      <= !pop_odd;
                pop_slot_row <= pop_odd ? 5'd0 : span;
            end else begin
                pop_position <= pop_position + 5'd1;
                pop_slot_row <= pop_odd ? pop_slot_row - 5'd1 : pop_slot_row + 5'd1;
            end
        end
    end

    // BACKWARD SCAN SCHEDULE
    // The scan of the block starting at row s begins at word 8 of local row
    // s + R - 1, exactly 32*h steps before the block's first pop at word 0 of
    // local row s + R + a. Push m then follows pop m of the previous block in
    // the same slot by at least 3 steps.
    reg       scan_started;
    reg [4:0] scan_count;
    reg       scan_active;
    reg       scan_first;
    reg       scan_odd;
    reg [4:0] scan_left;
    reg [4:0] scan_slot_row;
    reg [5:0] scan_row;

    wire scan_begin     = candidate && (scan_started ? scan_count == span : local_row == scan_start);
    wire scan_begin_odd = scan_started ? !scan_odd : 1'b1;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            scan_started <= 1'b0;
            scan_active  <= 1'b0;
        end else if (tick && half_end) begin
            if (candidate && !scan_started && local_row == scan_start) begin
                scan_started <= 1'b1;
            end
            if (scan_begin) begin
                scan_active <= active;
            end else if (scan_active && scan_left == 5'd0) begin
                scan_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (tick && half_end) begin
            if (candidate) begin
                scan_count <= (!scan_started || scan_count == span) ? 5'd0 : scan_count + 5'd1;
            end
            if (scan_begin) begin
                scan_odd      <= scan_begin_odd;
                scan_left     <= span;
                scan_first    <= 1'b1;
                scan_slot_row <= scan_begin_odd ? 5'd0 : span;
                scan_row      <= local_row + scan_offset;
            end else begin
                scan_left     <= scan_left - 5'd1;
                scan_first    <= 1'b0;
                scan_slot_row <= scan_odd ? scan_slot_row + 5'd1 : scan_slot_row - 5'd1;
                scan_row      <= scan_row - 6'd1;
            end
        end
    end

    wire [4:0] readback_slot_row = scan_odd ? scan_slot_row - 5'd1 : scan_slot_row + 5'd1;

    // PUSH STAGE
    reg       push_active;
    reg [4:0] push_slot_row;
    reg [2:0] push_pair;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            push_active <= 1'b0;
        end else if (tick) begin
            push_active <= scan_active;
        end
    end

    always @(posedge clk) begin
        if (tick) begin
            push_slot_row <= scan_slot_row;
            push_pair     <= word[2:0];
        end
    end

    // REQUESTS FOR THE NEXT STEP
    // Phase 1 forward read and push, phase 2 first backward read and pop,
    // phase 3 second backward read and read-back. Phase 0 belongs to the row
    // write. A switch cancels the accesses of the step after it. These
    // values only load on a step, so switch stands for restart here and
    // step stays out of the request logic.
    wire forward_pad = row_pad[forward_row];
    wire scan_pad    = row_pad[scan_row];

    reg        fill_a_next;
    reg        fill_b_next;
    reg        fill_pop_next;
    reg        fill_back_next;
    reg [3:0]  select_a_next;       // one-hot input bank
    reg [1:0]  select_b_next;       // one-hot bank pair
    reg [1:0]  select_pop_next;     // one-hot extrema bank
    reg        neutral_a_next;
    reg        neutral_b_next;
    reg        neutral_pop_next;
    reg        neutral_back_next;
    reg [1:0]  extrema_enable_next;
    reg        extrema_write_next;
    reg [1:0]  extrema_release_next;
    reg [15:0] extrema_address_next;

    always @(*) begin
        buffer_request       = 1'b0;
        buffer_bank          = 2'd0;
        buffer_address       = 8'd0;
        fill_a_next          = 1'b0;
        fill_b_next          = 1'b0;
        fill_pop_next        = 1'b0;
        fill_back_next       = 1'b0;
        select_a_next        = 4'd0;
        select_b_next        = 2'd0;
        select_pop_next      = 2'd0;
        neutral_a_next       = 1'b1;
        neutral_b_next       = 1'b1;
        neutral_pop_next     = 1'b1;
        neutral_back_next    = 1'b1;
        extrema_enable_next  = 2'b00;
        extrema_write_next   = 1'b0;
        extrema_release_next = 2'b00;
        extrema_address_next = 16'd0;
        case (phase)
            2'd0: begin
                buffer_request       = active && !mark_switch && !forward_pad;
                buffer_bank          = word[1:0];
                buffer_address       = {forward_row, word[3:2]};
                fill_a_next          = 1'b1;
                select_a_next        = 4'd1 << word[1:0];
                neutral_a_next       = !active || mark_switch || forward_pad;
                extrema_enable_next  = {2{push_active && !mark_switch}};
                extrema_write_next   = 1'b1;
                extrema_address_next = {2{push_slot_row, push_pair}};
            end
            2'd1: begin
                buffer_request       = scan_active && !scan_pad;
                buffer_bank          = {word[0], ODD_FIRST};
                buffer_address       = {scan_row, word[2:1]};
                fill_b_next          = scan_active;
                select_b_next        = {word[0], !word[0]};
                neutral_b_next       = scan_pad;
                fill_pop_next        = 1'b1;
                select_pop_next      = {word[0], !word[0]};
                neutral_pop_next     = !pop_real;
                extrema_enable_next  = {pop_real && word[0], pop_real && !word[0]};
                extrema_release_next = {word[0], !word[0]};
                extrema_address_next = {2{pop_slot_row, word[3:1]}};
            end
            2'd2: begin
                buffer_request       = scan_active && !scan_pad;
                buffer_bank          = {word[0], !ODD_FIRST};
                buffer_address       = {scan_row, word[2:1]};
                fill_a_next          = scan_active;
                select_a_next        = 4'd1 << {word[0], !ODD_FIRST};
                neutral_a_next       = scan_pad;
                fill_back_next       = scan_active;
                neutral_back_next    = scan_first;
                extrema_enable_next  = {2{scan_active && !scan_first}};
                extrema_address_next = {2{readback_slot_row, word[2:0]}};
            end
            default: begin
            end
        endcase
    end

    // READ CAPTURE
    // Every read is captured in the cycle after its access whether or not
    // the stage steps, because the macro output is unknown one cycle later.
    reg       fill_a;
    reg       fill_b;
    reg       fill_pop;
    reg       fill_back;
    reg [3:0] select_a;
    reg [1:0] select_b;
    reg [1:0] select_pop;
    reg       neutral_a;
    reg       neutral_b;
    reg       neutral_pop;
    reg       neutral_back;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_a    <= 1'b0;
            fill_b    <= 1'b0;
            fill_pop  <= 1'b0;
            fill_back <= 1'b0;
        end else if (step) begin
            fill_a    <= fill_a_next;
            fill_b    <= fill_b_next;
            fill_pop  <= fill_pop_next;
            fill_back <= fill_back_next;
        end
    end

    always @(posedge clk) begin
        if (step) begin
            select_a     <= select_a_next;
            select_b     <= select_b_next;
            select_pop   <= select_pop_next;
            neutral_a    <= neutral_a_next;
            neutral_b    <= neutral_b_next;
            neutral_pop  <= neutral_pop_next;
            neutral_back <= neutral_back_next;
        end
    end

    reg       capture_a;
    reg       capture_b;
    reg       capture_pop;
    reg       capture_back;
    reg [3:0] from_a;
    reg [1:0] from_b;
    reg [1:0] from_pop;
    reg       force_a;
    reg       force_b;
    reg       force_pop;
    reg       force_back;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_a    <= 1'b0;
            capture_b    <= 1'b0;
            capture_pop  <= 1'b0;
            capture_back <= 1'b0;
        end else begin
            capture_a    <= step && fill_a;
            capture_b    <= step && fill_b;
            capture_pop  <= step && fill_pop;
            capture_back <= step && fill_back;
        end
    end

    always @(posedge clk) begin
        from_a     <= select_a;
        from_b     <= select_b;
        from_pop   <= select_pop;
        force_a    <= neutral_a;
        force_b    <= neutral_b;
        force_pop  <= neutral_pop;
        force_back <= neutral_back;
    end

    // Bank selects are one-hot AND-OR trees, and a forced neutral word is
    // all ones, so the force is one more OR term.
    wire [255:0] extrema_data;

    wire [127:0] bank_0 = buffer_data[127:0];
    wire [127:0] bank_1 = buffer_data[255:128];
    wire [127:0] bank_2 = buffer_data[383:256];
    wire [127:0] bank_3 = buffer_data[511:384];

    wire [127:0] buffer_a_data = (bank_0 & {128{from_a[0]}})
                               | (bank_1 & {128{from_a[1]}})
                               | (bank_2 & {128{from_a[2]}})
                               | (bank_3 & {128{from_a[3]}})
                               | {128{force_a}};

    wire [127:0] pair_low  = ODD_FIRST ? bank_1 : bank_0;
    wire [127:0] pair_high = ODD_FIRST ? bank_3 : bank_2;

    wire [127:0] buffer_b_data = (pair_low & {128{from_b[0]}})
                               | (pair_high & {128{from_b[1]}})
                               | {128{force_b}};

    wire [127:0] popped_data = (extrema_data[127:0] & {128{from_pop[0]}})
                             | (extrema_data[255:128] & {128{from_pop[1]}});

    reg [127:0] buffer_a;       // forward word, then the second backward word
    reg [127:0] buffer_b;       // first backward word
    reg [127:0] popped;
    reg [127:0] back_even;      // running backward extremum, read back
    reg [127:0] back_odd;

    wire buffer_a_clock;
    wire buffer_b_clock;
    wire popped_clock;
    wire back_clock;

    morph_clock_gate u_gate_buffer_a (
        .clk         (clk),
        .enable      (capture_a),
        .test_enable (test_enable),
        .gated_clock (buffer_a_clock)
    );

    morph_clock_gate u_gate_buffer_b (
        .clk         (clk),
        .enable      (capture_b),
        .test_enable (test_enable),
        .gated_clock (buffer_b_clock)
    );

    morph_clock_gate u_gate_popped (
        .clk         (clk),
        .enable      (capture_pop && !force_pop),
        .test_enable (test_enable),
        .gated_clock (popped_clock)
    );

    morph_clock_gate u_gate_back (
        .clk         (clk),
        .enable      (capture_back && !force_back),
        .test_enable (test_enable),
        .gated_clock (back_clock)
    );

    always @(posedge buffer_a_clock) begin
        buffer_a <= buffer_a_data;
    end

    always @(posedge buffer_b_clock) begin
        buffer_b <= buffer_b_data;
    end

    always @(posedge popped_clock) begin
        popped <= popped_data;
    end

    always @(posedge back_clock) begin
        back_even <= extrema_data[127:0];
        back_odd  <= extrema_data[255:128];
    end

    // A pop or read-back that did not reach a bank stands for a neutral word.
    reg popped_neutral;
    reg back_neutral;

    always @(posedge clk) begin
        if (capture_pop) begin
            popped_neutral <= force_pop;
        end
        if (capture_back) begin
            back_neutral <= force_back;
        end
    end

    // FORWARD EXTREMA
    // The forward term keeps the updated word of phase 3 for the result in
    // phase 0 of the next frame.
    wire [127:0] stored_word;
    wire [127:0] forward_next = word_minimum(buffer_a, stored_word, forward_block_start);
    reg  [127:0] forward_term;
    wire         term_clock;

    morph_clock_gate u_gate_term (
        .clk         (clk),
        .enable      (tick),
        .test_enable (test_enable),
        .gated_clock (term_clock)
    );

    morph_forward_extrema u_forward (
        .clk          (clk),
        .test_enable  (test_enable),
        .write_enable (tick && active),
        .group        (group),
        .write_data   (forward_next),
        .read_data    (stored_word)
    );

    always @(posedge term_clock) begin
        forward_term <= forward_next;
    end

    // BACKWARD EXTREMA
    wire [127:0] even_input = ODD_FIRST ? buffer_a : buffer_b;
    wire [127:0] odd_input  = ODD_FIRST ? buffer_b : buffer_a;
    wire [255:0] push_data;

    assign push_data[127:0]   = word_minimum(even_input, back_even, back_neutral);
    assign push_data[255:128] = word_minimum(odd_input, back_odd, back_neutral);

    morph_extrema_store u_extrema (
        .clk          (clk),
        .rst_n        (rst_n),
        .step         (step),
        .restart      (restart),
        .next_enable  (extrema_enable_next),
        .next_write   (extrema_write_next),
        .next_release (extrema_release_next),
        .next_address (extrema_address_next),
        .write_data   (push_data),
        .read_data    (extrema_data)
    );

    // RESULT AND ALIGNMENT
    reg  [127:0] result;
    wire [127:0] aligned;
    wire         result_clock;
    wire         output_clock;

    morph_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (step && phase == 2'd0),
        .test_enable (test_enable),
        .gated_clock (result_clock)
    );

    morph_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (step),
        .test_enable (test_enable),
        .gated_clock (output_clock)
    );

    always @(posedge result_clock) begin
        result <= word_minimum(forward_term, popped, popped_neutral);
    end

    genvar d;
    generate
        if (DELAY == 0) begin : g_direct
            assign aligned = result;
        end else begin : g_delay
            wire [128*(DELAY+1)-1:0] chain;

            assign chain[127:0] = result;
            for (d = 0; d < DELAY; d = d + 1) begin : g_stage
                reg [127:0] held;

                always @(posedge result_clock) begin
                    held <= chain[128*d +: 128];
                end

                assign chain[128*(d+1) +: 128] = held;
            end
            assign aligned = chain[128*DELAY +: 128];
        end
    endgenerate

    // The aligned word is loaded on phase 0, so beat i leaves on phase i + 1.
    wire [3:0]  output_beat = {phase == 2'd0, phase == 2'd3, phase == 2'd2, phase == 2'd1};
    wire [31:0] output_data = (aligned[31:0] & {32{output_beat[0]}})
                            | (aligned[63:32] & {32{output_beat[1]}})
                            | (aligned[95:64] & {32{output_beat[2]}})
                            | (aligned[127:96] & {32{output_beat[3]}});

    always @(posedge output_clock) begin
        column_data <= output_data ^ {32{invert}};
    end

endmodule

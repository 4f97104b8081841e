// Stage partition that applies one erosion, dilation or bypass between two links.
module morph_stage #(
    parameter CHORDS = 3
) (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,

    input  wire [31:0] up_data,
    input  wire        up_last,
    input  wire        up_pad,
    input  wire        up_mark,
    input  wire        up_valid,
    output wire        up_credit,

    output wire [31:0] dn_data,
    output wire        dn_last,
    output wire        dn_pad,
    output wire        dn_mark,
    output wire        dn_valid,
    input  wire        dn_credit,

    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [31:0] ring_out_data,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    // RESET PORT REGISTERS
    // The second distribution stage of each reset stands at the port, so the
    // wire from the top's cluster and the fan-out here get a cycle each.
    reg core_reset_n;
    reg ring_reset_n;

    always @(posedge clk) begin
        core_reset_n <= rst_n;
    end

    always @(posedge ring_clk) begin
        ring_reset_n <= ring_rst_n;
    end

    // A beat taken by step n leaves on step n + 64 * R + 44. The column pass
    // takes 64 * R + 6 steps, the row pass 37 and the merge register 1, and
    // the sender registers the beat on that step.
    localparam [5:0] OUTPUT_LAG = 6'd38;
    localparam LINK_DEPTH = 16;

    // Chains are stitched after synthesis
    assign scan_out = 2'b00;

    // RECEIVER
    reg         step;
    wire [31:0] head_data;
    wire        head_last;
    wire        head_pad;
    wire        head_mark;
    wire        has_data;
    wire        has_data_next;

    morph_link_rx #(
        .DEPTH (LINK_DEPTH)
    ) u_receiver (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .link_data     (up_data),
        .link_last     (up_last),
        .link_pad      (up_pad),
        .link_mark     (up_mark),
        .link_valid    (up_valid),
        .link_credit   (up_credit),
        .take          (step),
        .head_data     (head_data),
        .head_last     (head_last),
        .head_pad      (head_pad),
        .head_mark     (head_mark),
        .has_data      (has_data),
        .has_data_next (has_data_next)
    );

    // STEP
    // Registered, since it enables nearly every flop of the stage.
    wire can_send;
    wire can_send_next;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            step <= 1'b0;
        end else begin
            step <= has_data_next && can_send_next;
        end
    end

    // CONFIGURATION
    wire                  mark_taken;
    wire                  mark_switch;
    wire [1:0]            operation;
    wire [CHORDS-1:0]     chord_enable;
    wire [5*CHORDS-1:0]   radius_x;
    wire [4*CHORDS-1:0]   radius_y;

    assign mark_taken = step && head_mark;

    morph_stage_config #(
        .CHORDS (CHORDS)
    ) u_config (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .mark_taken     (mark_taken),
        .mark_cancel    (head_data[0]),
        .mark_switch    (mark_switch),
        .operation      (operation),
        .chord_enable   (chord_enable),
        .radius_x       (radius_x),
        .radius_y       (radius_y)
    );

    // Operation 0 and 3 are bypass, run as chord 0 alone at 1 x 1
    wire              bypass;
    wire              operation_min;
    wire [7:0]        neutral;
    wire [CHORDS-1:0] merge_enable;

    assign bypass = (operation == 2'd0) || (operation == 2'd3);
    assign operation_min = (operation != 2'd2);
    assign neutral = operation_min ? 8'd255 : 8'd0;
    assign merge_enable = bypass ? {{(CHORDS-1){1'b0}}, 1'b1} : chord_enable;

    // INPUT BEAT
    reg  [5:0]  in_beat;
    wire [31:0] in_data;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            in_beat <= 6'd0;
        end else if (step) begin
            in_beat <= in_beat + 6'd1;
        end
    end

    assign in_data = head_pad ? {4{neutral}} : head_data;

    // COLUMN PASS
    wire [32*CHORDS-1:0] column_data;
    wire [5:0]           column_beat;
    wire                 column_pad;
    wire                 column_mark;
    wire                 column_cancel;

    morph_column_pass #(
        .CHORDS (CHORDS)
    ) u_column_pass (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .test_enable       (test_mode),
        .step              (step),
        .in_data           (in_data),
        .in_beat           (in_beat),
        .in_pad            (head_pad),
        .in_mark           (head_mark),
        .in_cancel         (head_data[0]),
        .mark_switch       (mark_switch),
        .operation_min     (operation_min),
        .neutral           (neutral),
        .chord_enable      (chord_enable),
        .radius_y          (radius_y),
        .bypass            (bypass),
        .column_data       (column_data),
        .column_beat       (column_beat),
        .column_pad        (column_pad),
        .column_mark       (column_mark),
        .column_cancel     (column_cancel)
    );

    // ROW PASSES
    wire [32*CHORDS-1:0] row_data;

    genvar c;
    generate
        for (c = 0; c < CHORDS; c = c + 1) begin : g_row
            wire [4:0] radius;

            assign radius = bypass ? 5'd0 : radius_x[5*c +: 5];

            morph_row_pass u_row_pass (
                .clk           (clk),
                .rst_n         (core_reset_n),
                .test_enable   (test_mode),
                .step          (step),
                .column_data   (column_data[32*c +: 32]),
                .column_beat   (column_beat),
                .radius_x      (radius),
                .operation_min (operation_min),
                .neutral       (neutral),
                .result_data   (row_data[32*c +: 32])
            );
        end
    endgenerate

    // MERGE
    wire [31:0] merged_data;
    reg  [31:0] merged;

    morph_merge #(
        .CHORDS (CHORDS)
    ) u_merge (
        .chord_data    (row_data),
        .chord_enable  (merge_enable),
        .operation_min (operation_min),
        .neutral       (neutral),
        .merged_data   (merged_data)
    );

    always @(posedge clk) begin
        if (step) begin
            merged <= merged_data;
        end
    end

    // OUTPUT SIDEBAND
    // pad follows the row pass and merge through a shift register. A mark
    // sits on beat 0 and their lag is under a row, so one register per row
    // carries mark and cancel.
    reg  [OUTPUT_LAG-1:0] pad_delay;
    reg                row_mark;
    reg                row_cancel;
    wire [5:0]         out_beat;
    wire               out_pad;
    wire               out_mark;

    always @(posedge clk) begin
        if (step) begin
            pad_delay <= {pad_delay[OUTPUT_LAG-2:0], column_pad};
        end
    end

    always @(posedge clk) begin
        if (!core_reset_n) begin
            row_mark <= 1'b0;
        end else if (step && (column_beat == 6'd0)) begin
            row_mark <= column_mark;
        end
    end

    always @(posedge clk) begin
        if (step && (column_beat == 6'd0)) begin
            row_cancel <= column_cancel;
        end
    end

    assign out_beat = column_beat - OUTPUT_LAG;
    assign out_pad = pad_delay[OUTPUT_LAG-1];
    assign out_mark = row_mark && (out_beat == 6'd0);

    // Forced pad from a switch until the mark beat itself leaves, so rows
    // re-emitted by a longer lag never leave as real data.
    reg forcing;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            forcing <= 1'b0;
        end else if (step && mark_switch) begin
            forcing <= 1'b1;
        end else if (step && out_mark) begin
            forcing <= 1'b0;
        end
    end

    // After reset nothing is sent before the first beat 0, 44 steps in,
    // so the output starts on a row boundary.
    reg sending;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            sending <= 1'b0;
        end else if (step && (out_beat == 6'd0)) begin
            sending <= 1'b1;
        end
    end

    wire        send;
    wire        send_pad;
    wire        send_mark;
    wire [31:0] send_data;

    assign send = step && (sending || (out_beat == 6'd0));

    assign send_pad = out_pad || forcing || out_mark;
    assign send_mark = out_mark;
    assign send_data = send_pad ? {31'd0, out_mark && row_cancel} : merged;

    // SENDER
    morph_link_tx #(
        .DEPTH (LINK_DEPTH)
    ) u_sender (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .send          (send),
        .data          (send_data),
        .last          (out_beat == 6'd63),
        .pad           (send_pad),
        .mark          (send_mark),
        .can_send      (can_send),
        .can_send_next (can_send_next),
        .link_data     (dn_data),
        .link_last     (dn_last),
        .link_pad      (dn_pad),
        .link_mark     (dn_mark),
        .link_valid    (dn_valid),
        .link_credit   (dn_credit)
    );

    // Checks wait until reset has been held for six cycles, so that a random
    // start state is not judged: the reset synchronisers' random start can
    // reach here as a short pulse ahead of the real reset
    reg       checks_armed;
    reg [2:0] reset_cycles;

    initial begin
        checks_armed = 1'b0;
        reset_cycles = 3'd0;
    end

    always @(posedge clk) begin
        if (!core_reset_n) begin
            if (reset_cycles != 3'd6) begin
                reset_cycles <= reset_cycles + 3'd1;
            end else begin
                checks_armed <= 1'b1;
            end
        end else begin
            reset_cycles <= 3'd0;
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (checks_armed && core_reset_n && step) begin
            assert (has_data && can_send);
            assert (sending || !out_mark);
            assert (head_last == (in_beat == 6'd63));
            assert (!head_mark || (head_pad && (in_beat == 6'd0)));
        end
    end

endmodule

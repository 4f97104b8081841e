// Column pass of a stage: input row buffer, row status and the vertical extrema of every chord.
module morph_column_pass #(
    parameter CHORDS = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_enable,
    input  wire                 step,
    input  wire [31:0]          in_data,
    input  wire [5:0]           in_beat,
    input  wire                 in_pad,
    input  wire                 in_mark,
    input  wire                 in_cancel,
    input  wire                 mark_switch,
    input  wire                 operation_min,
    input  wire [7:0]           neutral,
    input  wire [CHORDS-1:0]    chord_enable,
    input  wire [4*CHORDS-1:0]  radius_y,
    input  wire                 bypass,
    output wire [32*CHORDS-1:0] column_data,
    output reg  [5:0]           column_beat,
    output reg                  column_pad,
    output reg                  column_mark,
    output reg                  column_cancel
);

    // The outputs loaded by step n belong to the beat taken by step
    // n + 1 - (64 * R + 6).
    wire restart = step && mark_switch;

    // POSITION
    reg [5:0] beat_count;   // beat of the current step
    reg [5:0] row_count;    // row of the current step, the mark row is row 0

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 6'd0;
            row_count  <= 6'd0;
        end else if (step) begin
            beat_count <= beat_count + 6'd1;
            if (mark_switch) begin
                row_count <= 6'd0;
            end else if (beat_count == 6'd63) begin
                row_count <= row_count + 6'd1;
            end
        end
    end

    // ACTIVE CONFIGURATION
    // Bypass runs as chord 0 alone with a height of 1.
    wire [CHORDS-1:0]   active_next;
    wire [4*CHORDS-1:0] radius_next;
    wire [4*CHORDS+3:0] radius_chain;   // running maximum over the active chords

    assign radius_chain[3:0] = 4'd0;

    genvar m;
    generate
        for (m = 0; m < CHORDS; m = m + 1) begin : g_radius
            assign active_next[m]              = bypass ? (m == 0) : chord_enable[m];
            assign radius_next[4*m +: 4]       = bypass ? 4'd0 : radius_y[4*m +: 4];
            assign radius_chain[4*(m+1) +: 4]  = (active_next[m] && radius_next[4*m +: 4] > radius_chain[4*m +: 4]) ? radius_next[4*m +: 4] : radius_chain[4*m +: 4];
        end
    endgenerate

    wire [3:0] radius_max = radius_chain[4*CHORDS +: 4];

    reg [CHORDS-1:0]   chord_active;
    reg [4*CHORDS-1:0] chord_radius;
    reg [5:0]          row_lag;         // R = h_max + 1

    always @(posedge clk) begin
        chord_active <= active_next;
        chord_radius <= radius_next;
        row_lag      <= {1'b0, radius_max, 1'b0} + 6'd2;
    end

    // ROW STATUS
    // A switch marks every row as pad, so rows from before the mark read as
    // the new neutral value and leave as pad.
    reg [63:0] row_pad;
    reg [63:0] row_mark;
    reg [63:0] row_cancel;
    reg [5:0]  row_real [0:63];     // real beats, 0 for 64

    wire [5:0] status_write_row = mark_switch ? 6'd0 : row_count;
    wire       status_write     = step && beat_count == 6'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_pad  <= {64{1'b1}};
            row_mark <= {64{1'b0}};
        end else begin
            if (restart) begin
                row_pad  <= {64{1'b1}};
                row_mark <= {64{1'b0}};
            end
            if (status_write) begin
                row_pad[status_write_row]  <= in_pad;
                row_mark[status_write_row] <= in_mark;
            end
        end
    end

    // Fill beats follow an early tlast up to the end of the row, so the first
    // pad beat after beat 0 of a real row gives the row's real beat count.
    reg current_pad;    // the row being taken is a pad row
    reg current_fill;   // fill has started in the row being taken

    wire fill_start = step && beat_count != 6'd0 && in_pad && !current_pad && !current_fill;

    always @(posedge clk) begin
        if (step && beat_count == 6'd0) begin
            current_pad  <= in_pad;
            current_fill <= 1'b0;
        end else if (fill_start) begin
            current_fill <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (status_write) begin
            row_cancel[status_write_row] <= in_cancel;
            row_real[status_write_row]   <= 6'd0;
        end else if (fill_start) begin
            row_real[row_count] <= beat_count;
        end
    end

    // OUTPUT STATUS
    // The row entry is read one step ahead of the output registers, from a
    // registered row index. Step selects the index last because it arrives late.
    wire [5:0] beat_after     = beat_count + 6'd1;
    wire [5:0] row_after      = mark_switch ? 6'd0 : row_count + {5'd0, beat_count == 6'd63};
    wire [5:0] status_if_step = row_after - row_lag - {5'd0, beat_after < 6'd4};
    wire [5:0] status_if_hold = row_count - row_lag - {5'd0, beat_count < 6'd4};
    reg  [5:0] status_read_row;

    always @(posedge clk) begin
        status_read_row <= step ? status_if_step : status_if_hold;
    end

    reg [5:0] status_beat;
    reg       status_pad;
    reg       status_mark;
    reg       status_cancel;
    reg [5:0] status_real;

    always @(posedge clk) begin
        if (!rst_n) begin
            status_beat <= 6'd59;
            status_pad  <= 1'b1;
            status_mark <= 1'b0;
        end else if (step) begin
            status_beat <= beat_count - 6'd4;
            status_pad  <= mark_switch || row_pad[status_read_row];
            status_mark <= !mark_switch && row_mark[status_read_row];
        end
    end

    always @(posedge clk) begin
        if (step) begin
            status_cancel <= row_cancel[status_read_row];
            status_real   <= row_real[status_read_row];
        end
    end

    wire status_fill = status_real != 6'd0 && status_beat >= status_real;

    always @(posedge clk) begin
        if (!rst_n) begin
            column_beat   <= 6'd58;
            column_pad    <= 1'b1;
            column_mark   <= 1'b0;
            column_cancel <= 1'b0;
        end else if (step) begin
            column_beat   <= status_beat;
            column_pad    <= mark_switch || status_pad || status_fill;
            column_mark   <= !mark_switch && status_mark && status_beat == 6'd0;
            column_cancel <= !mark_switch && status_mark && status_cancel && status_beat == 6'd0;
        end
    end

    // INPUT BUFFER
    wire [CHORDS-1:0]   buffer_request;
    wire [2*CHORDS-1:0] buffer_bank;
    wire [8*CHORDS-1:0] buffer_address;
    wire [511:0]        buffer_data;

    morph_input_buffer #(
        .CHORDS (CHORDS)
    ) u_input_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .step         (step),
        .beat         (beat_count),
        .row          (row_count),
        .in_data      (in_data),
        .invert       (!operation_min),
        .next_request (buffer_request),
        .next_bank    (buffer_bank),
        .next_address (buffer_address),
        .read_data    (buffer_data)
    );

    // CHORDS
    genvar g;
    generate
        for (g = 0; g < CHORDS; g = g + 1) begin : g_chord
            morph_column_chord #(
                .CHORD (g)
            ) u_chord (
                .clk            (clk),
                .rst_n          (rst_n),
                .test_enable    (test_enable),
                .step           (step),
                .mark_switch         (mark_switch),
                .phase          (beat_count[1:0]),
                .active         (chord_active[g]),
                .radius         (chord_radius[4*g +: 4]),
                .row_lag        (row_lag),
                .invert         (!operation_min),
                .row_pad        (row_pad),
                .buffer_request (buffer_request[g]),
                .buffer_bank    (buffer_bank[2*g +: 2]),
                .buffer_address (buffer_address[8*g +: 8]),
                .buffer_data    (buffer_data),
                .column_data    (column_data[32*g +: 32])
            );
        end
    endgenerate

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
        if (!rst_n) begin
            if (reset_cycles != 3'd6) begin
                reset_cycles <= reset_cycles + 3'd1;
            end else begin
                checks_armed <= 1'b1;
            end
        end else begin
            reset_cycles <= 3'd0;
        end
    end

    // INPUT CHECKS
    always @(posedge clk) begin
        if (checks_armed && rst_n && step) begin
            assert (in_beat == beat_count);
            assert (beat_count == 6'd0 || !current_pad || in_pad);
            assert (beat_count == 6'd0 || !current_fill || in_pad);
            assert (!mark_switch || (in_mark && !in_cancel && in_beat == 6'd0));
            assert (neutral == {8{operation_min}});
        end
    end

endmodule

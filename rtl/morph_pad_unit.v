// Row sequencer that sends stripe rows and pad rows to stage 0.
module morph_pad_unit (
    input  wire        clk,
    input  wire        rst_n,

    // stripe beats from the stream slave
    input  wire        beat_valid,
    input  wire [31:0] beat_data,
    input  wire        beat_fill,
    input  wire        beat_last,
    input  wire        stripe_open,
    output wire        beat_take,

    // link sender towards stage 0
    input  wire        can_send,
    output wire        send,
    output wire [31:0] send_data,
    output wire        send_last,
    output wire        send_pad,
    output wire        send_mark,

    // original delay
    input  wire        original_full,
    input  wire        original_empty,
    output wire        original_write,
    output wire [31:0] original_data,

    // commit sequencing
    input  wire        hold_stripes,      // start no stripe
    input  wire        request_pad_rows,  // pad rows even with the chain empty
    output wire        at_pad_row_start,  // beat 0 of a pad row leaves this cycle
    input  wire        launch_mark,       // that beat carries the mark
    input  wire        launch_cancel
);

    localparam [4:0] PAD_ROWS = 5'd16;

    // ROW STATE
    reg        pad_active;            // pad row under way, beats 1..63 to go
    reg  [5:0] pad_beat;
    reg  [4:0] pad_rows;              // saturates at 16, so bit 4 alone means done
    reg        pad_row_marked;

    wire       boundary;
    wire       pad_rows_done;
    wire       start_stripe;
    wire       start_pad;
    wire       send_pad_beat;
    wire       pad_row_end;

    // ROW CHOICE AT A BOUNDARY
    // The stripe wins over drain padding, so back-to-back stripes are only 16 pad
    // rows apart. With the original delay full a pad row goes instead, because
    // only more input moves the chain.
    assign boundary = ~pad_active & ~stripe_open;
    assign pad_rows_done = pad_rows[4];
    assign start_stripe = boundary & pad_rows_done & ~hold_stripes & ~original_full & beat_valid;
    assign start_pad = boundary & ~start_stripe & (~pad_rows_done | request_pad_rows | ~original_empty);

    // BEAT SELECTION
    assign beat_take = (stripe_open | start_stripe) & beat_valid & can_send & ~original_full;
    assign send_pad_beat = (pad_active | start_pad) & can_send;
    assign send = beat_take | send_pad_beat;
    assign send_pad = ~beat_take | beat_fill;
    assign at_pad_row_start = start_pad & can_send;
    assign send_mark = at_pad_row_start & launch_mark;
    assign send_data = beat_take ? beat_data : {31'd0, send_mark & launch_cancel};
    assign send_last = beat_take ? beat_last : (pad_active & (pad_beat == 6'd63));
    assign pad_row_end = send_pad_beat & pad_active & (pad_beat == 6'd63);

    // Fill beats are stored as zero so every beat of a real row owns an entry
    assign original_write = beat_take;
    assign original_data = beat_fill ? 32'd0 : beat_data;

    // PAD ROW COUNTING
    always @(posedge clk) begin
        if (!rst_n) begin
            pad_active <= 1'b0;
            pad_beat <= 6'd0;
            pad_rows <= 5'd0;
            pad_row_marked <= 1'b0;
        end else begin
            if (send_pad_beat) begin
                pad_beat <= pad_beat + 6'd1;
            end
            if (send_pad_beat & ~pad_active) begin
                pad_active <= 1'b1;
                pad_row_marked <= send_mark;
            end
            if (pad_row_end) begin
                pad_active <= 1'b0;
            end

            // The mark row itself is not counted, so 16 whole pad rows follow it
            if (beat_take) begin
                pad_rows <= 5'd0;
            end else if (pad_row_end) begin
                if (pad_row_marked) begin
                    pad_rows <= 5'd0;
                end else if (~pad_rows_done) begin
                    pad_rows <= pad_rows + 5'd1;
                end
            end
        end
    end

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

    // SEQUENCE CHECKS
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (pad_rows <= PAD_ROWS);
            assert (~(pad_active & stripe_open));
            assert (~(beat_take & send_pad_beat));
            assert (~(start_stripe & beat_fill));
            assert (~(send_mark & ~send_pad));
        end
    end

endmodule

// AXI4-Stream slave that turns the input into whole 64-beat rows and stripes.
module morph_stream_slave (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire [0:0]  s_axis_tuser,

    input  wire [15:0] height,        // rows a stripe, 0 for no limit
    input  wire        flush,         // end the open stripe at its row boundary
    input  wire        commit_hold,   // a commit's HOLD, for the beats buffered before it
    output wire        beats_before_commit,

    output wire        beat_valid,
    output wire [31:0] beat_data,
    output wire        beat_fill,
    output wire        beat_last,
    output reg         stripe_open,
    input  wire        beat_take,

    // format events, one pulse each
    output wire        early_tlast,
    output wire        late_tlast,
    output wire        early_tuser,
    output wire        missing_tuser,
    output wire        flushed
);

    // INPUT BUFFER
    reg  [31:0] head_data;
    reg         head_last;
    reg         head_user;
    reg         head_valid;
    reg  [31:0] spare_data;
    reg         spare_last;
    reg         spare_user;
    reg         spare_valid;
    reg         ready;

    // ORDER MARKS
    // A FLUSH or a commit HOLD is ordered after the beats already taken at
    // s_axis, so it marks the youngest buffered beat and acts as that beat
    // leaves the buffer.
    reg         head_flush;
    reg         spare_flush;
    reg         head_commit;
    reg         spare_commit;

    // FRAMING STATE
    reg  [5:0]  beat;                 // position in the current row
    reg  [15:0] rows_left;            // rows still to come in the open stripe
    reg         last_row;
    reg         limited;              // height limit in force
    reg         filling;              // fill beats run to the row end
    reg         close_after_fill;
    reg         dropping;             // beats up to the next tlast are discarded
    reg         flush_pending;

    wire        push;
    wire        pop;
    wire        drop_pop;
    wire        offer_real;
    wire        take;
    wire        take_real;
    wire        take_fill;
    wire        row_end;
    wire        height_reached;
    wire        flush_now;
    wire        tuser_now;
    wire        flush_direct;
    wire        flush_release;
    wire        head_flush_now;
    wire        spare_flush_now;
    wire        head_commit_now;
    wire        spare_commit_now;

    assign push = s_axis_tvalid & ready;
    assign s_axis_tready = ready;

    // FLUSH AND HOLD ORDER
    // A beat pushed in the same cycle counts as taken after them.
    assign flush_direct = flush & ~head_valid;
    assign head_flush_now = head_flush | (flush & head_valid & ~spare_valid);
    assign spare_flush_now = spare_flush | (flush & spare_valid);
    assign head_commit_now = head_commit | (commit_hold & head_valid & ~spare_valid);
    assign spare_commit_now = spare_commit | (commit_hold & spare_valid);
    assign flush_release = pop & head_flush_now;
    assign beats_before_commit = head_commit | spare_commit;

    // OFFER TO THE PAD UNIT
    // A tuser beat or a pending flush holds the head while the stripe is open, so
    // the row is filled and the stripe closed before that beat can go anywhere.
    assign drop_pop = head_valid & dropping & ~head_user;
    assign offer_real = head_valid & ~filling & ~drop_pop & ~(stripe_open & (head_user | flush_pending));
    assign beat_valid = filling | offer_real;
    assign beat_fill = filling;
    assign beat_data = filling ? 32'd0 : head_data;
    assign beat_last = (beat == 6'd63);

    assign take = beat_take & beat_valid;
    assign take_real = take & ~filling;
    assign take_fill = take & filling;
    assign pop = drop_pop | take_real;

    assign row_end = take & (beat == 6'd63);
    assign height_reached = limited & last_row;

    assign flush_now = flush_pending & stripe_open & ~filling;
    assign tuser_now = head_valid & head_user & stripe_open & ~filling & ~flush_pending;

    // INPUT BUFFER UPDATE
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (pop) begin
                if (spare_valid) begin
                    head_valid <= 1'b1;
                    spare_valid <= push;
                end else begin
                    head_valid <= push;
                end
            end else if (push) begin
                if (head_valid) begin
                    spare_valid <= 1'b1;
                end else begin
                    head_valid <= 1'b1;
                end
            end
            ready <= ~(head_valid & spare_valid & ~pop) & ~(head_valid & ~spare_valid & ~pop & push);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_flush <= 1'b0;
            spare_flush <= 1'b0;
            head_commit <= 1'b0;
            spare_commit <= 1'b0;
        end else if (pop) begin
            head_flush <= spare_valid & spare_flush_now;
            head_commit <= spare_valid & spare_commit_now;
            spare_flush <= 1'b0;
            spare_commit <= 1'b0;
        end else begin
            head_flush <= head_flush_now;
            head_commit <= head_commit_now;
            spare_flush <= spare_flush_now;
            spare_commit <= spare_commit_now;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            if (spare_valid) begin
                head_data <= spare_data;
                head_last <= spare_last;
                head_user <= spare_user;
            end else begin
                head_data <= s_axis_tdata;
                head_last <= s_axis_tlast;
                head_user <= s_axis_tuser[0];
            end
        end else if (push & ~head_valid) begin
            head_data <= s_axis_tdata;
            head_last <= s_axis_tlast;
            head_user <= s_axis_tuser[0];
        end
        if (push & ((head_valid & ~pop) | (spare_valid & pop))) begin
            spare_data <= s_axis_tdata;
            spare_last <= s_axis_tlast;
            spare_user <= s_axis_tuser[0];
        end
    end

    // ROW AND STRIPE FRAMING
    always @(posedge clk) begin
        if (!rst_n) begin
            beat <= 6'd0;
            rows_left <= 16'd0;
            last_row <= 1'b0;
            limited <= 1'b0;
            stripe_open <= 1'b0;
            filling <= 1'b0;
            close_after_fill <= 1'b0;
            dropping <= 1'b0;
            flush_pending <= 1'b0;
        end else begin
            if (take) begin
                beat <= beat + 6'd1;
            end

            // stripe opens on its first beat
            if (take_real & ~stripe_open) begin
                stripe_open <= 1'b1;
                rows_left <= height;
                last_row <= (height == 16'd1);
                limited <= (height != 16'd0);
            end

            // row ends
            if (row_end) begin
                rows_left <= rows_left - 16'd1;
                last_row <= (rows_left == 16'd2);
                if (height_reached | (take_fill & close_after_fill)) begin
                    stripe_open <= 1'b0;
                end
                if (take_fill) begin
                    filling <= 1'b0;
                    close_after_fill <= 1'b0;
                end
                if (take_real & ~head_last) begin
                    dropping <= 1'b1;
                end
            end

            // early tlast fills the row
            if (take_real & head_last & (beat != 6'd63)) begin
                filling <= 1'b1;
            end

            // excess beats after a row without tlast
            if (drop_pop & head_last) begin
                dropping <= 1'b0;
            end
            if (head_valid & head_user) begin
                dropping <= 1'b0;
            end

            // flush or early tuser ends the stripe at its row boundary
            if (flush_direct | flush_release) begin
                flush_pending <= 1'b1;
            end else if (flush_pending & (~stripe_open | ~filling)) begin
                flush_pending <= 1'b0;
            end
            if (flush_now | tuser_now) begin
                if (beat == 6'd0) begin
                    stripe_open <= 1'b0;
                end else begin
                    filling <= 1'b1;
                    close_after_fill <= 1'b1;
                end
            end
        end
    end

    // FORMAT EVENTS
    assign early_tlast = take_real & head_last & (beat != 6'd63);
    assign late_tlast = take_real & ~head_last & (beat == 6'd63);
    // With no height limit a tuser on a row boundary is the normal stripe end
    assign early_tuser = tuser_now & (limited | (beat != 6'd0));
    assign missing_tuser = take_real & ~stripe_open & ~head_user;
    assign flushed = flush_now;

    // AXI4-STREAM RULES AT THE SLAVE PORT
    reg        stalled;
    reg [31:0] stalled_data;
    reg        stalled_last;
    reg        stalled_user;

    always @(posedge clk) begin
        if (!rst_n) begin
            stalled <= 1'b0;
        end else begin
            stalled <= s_axis_tvalid & ~ready;
        end
        stalled_data <= s_axis_tdata;
        stalled_last <= s_axis_tlast;
        stalled_user <= s_axis_tuser[0];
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

    always @(posedge clk) begin
        if (checks_armed & rst_n & stalled) begin
            assert (s_axis_tvalid);
            assert (s_axis_tdata == stalled_data);
            assert (s_axis_tlast == stalled_last);
            assert (s_axis_tuser[0] == stalled_user);
        end
    end

    // ROW FRAMING INVARIANTS
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (~(take_real & ~stripe_open) | (beat == 6'd0));
            assert (~filling | stripe_open);
            assert (~(head_valid & spare_valid & ready));
            assert (head_valid | ~(head_flush | head_commit));
            assert (spare_valid | ~(spare_flush | spare_commit));
        end
    end

endmodule

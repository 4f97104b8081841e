// Top-hat configuration: node 0 of the ring, stage shadows and the commit launch.
module morph_tophat_config #(
    parameter STAGES = 4,
    parameter CHORDS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [31:0] ring_out_data,

    output wire        hold_stripes,       // no new stripe may start
    output wire        commit_hold,        // HOLD, to mark the buffered beats
    input  wire        beats_before_commit,
    output wire        request_pad_rows,   // send pad rows even when idle
    input  wire        stripe_open,
    input  wire        fifo_empty,
    input  wire        at_pad_row_start,   // beat 0 of a pad row leaves on dn_* this cycle
    output wire        launch_mark,        // that beat carries the mark
    output wire        launch_cancel,      // mark data[0]
    input  wire        mark_returned,      // mark beat taken from ret_*
    output wire        flush,              // pulse
    output reg  [1:0]  active_mode,
    output reg  [15:0] active_height,
    output reg  [7:0]  active_threshold,

    input  wire        flag_early_tlast,
    input  wire        flag_late_tlast,
    input  wire        flag_early_tuser,
    input  wire        flag_missing_tuser,
    input  wire        flag_flushed
);

    localparam [3:0] REG_CONTROL   = 4'd0;
    localparam [3:0] REG_HEIGHT    = 4'd1;
    localparam [3:0] REG_THRESHOLD = 4'd2;
    localparam [3:0] REG_FLUSH     = 4'd3;
    localparam [3:0] REG_STATUS    = 4'd15;
    localparam [7:0] LAG_LIMIT     = 8'd128;   // rows of original delay

    // RING NODE
    wire        frame_write;
    wire        frame_commit;
    wire [2:0]  frame_hops;
    wire        register_write;
    wire [3:0]  register_address;
    wire [15:0] register_write_data;
    reg  [15:0] register_read_data;
    wire        flush_write;
    wire        frame_drop;
    wire        commit_accept;

    morph_ring_node u_node (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_rst_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .frame_write         (frame_write),
        .frame_commit        (frame_commit),
        .frame_hops          (frame_hops),
        .register_write      (register_write),
        .register_read       (),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .write_accept        (1'b1),
        .commit_accept       (commit_accept),
        .frame_drop          (frame_drop)
    );

    // HANDSHAKE CROSSINGS
    reg        commit_request;            // ring domain
    reg        flush_request;             // ring domain
    reg        commit_acknowledge;        // clk domain
    reg        commit_busy;               // clk domain
    reg        flush_acknowledge;         // clk domain
    reg  [6:0] sticky;                    // clk domain, STATUS[8:2]
    wire       commit_request_sync;
    wire       flush_request_sync;
    wire       commit_acknowledge_sync;
    wire       commit_busy_sync;
    wire       flush_acknowledge_sync;
    wire [6:0] sticky_sync;

    morph_sync #(.WIDTH(2)) u_request_sync (
        .clk      (clk),
        .data_in  ({flush_request, commit_request}),
        .data_out ({flush_request_sync, commit_request_sync})
    );

    morph_sync #(.WIDTH(3)) u_acknowledge_sync (
        .clk      (ring_clk),
        .data_in  ({flush_acknowledge, commit_busy, commit_acknowledge}),
        .data_out ({flush_acknowledge_sync, commit_busy_sync, commit_acknowledge_sync})
    );

    morph_sync #(.WIDTH(7)) u_status_sync (
        .clk      (ring_clk),
        .data_in  (sticky),
        .data_out (sticky_sync)
    );

    // RING SIDE
    wire pending;

    assign pending = commit_request | commit_acknowledge_sync | commit_busy_sync;

    // Writes and commits are dropped while a commit is pending, so every
    // shadow below holds exactly what its stage accepted. FLUSH still passes
    // because the drain may be waiting for the open stripe to end.
    assign flush_write = register_write && (register_address == REG_FLUSH);
    assign frame_drop = pending && ((frame_write && !flush_write) || frame_commit);
    assign commit_accept = frame_commit && !pending;

    reg refused;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            refused <= 1'b0;
        end else if (frame_drop) begin
            refused <= 1'b1;
        end else if (register_write && (register_address == REG_STATUS) && register_write_data[1]) begin
            refused <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            commit_request <= 1'b0;
        end else if (commit_request && commit_acknowledge_sync) begin
            commit_request <= 1'b0;
        end else if (commit_accept) begin
            commit_request <= 1'b1;
        end
    end

    // A second FLUSH before the first has crossed is absorbed by it.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            flush_request <= 1'b0;
        end else if (flush_request && flush_acknowledge_sync) begin
            flush_request <= 1'b0;
        end else if (flush_write && !flush_acknowledge_sync) begin
            flush_request <= 1'b1;
        end
    end

    // STAGED REGISTERS
    reg [1:0]  staged_mode;
    reg [15:0] staged_height;
    reg [7:0]  staged_threshold;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            staged_mode <= 2'd0;
            staged_height <= 16'd0;
            staged_threshold <= 8'd0;
        end else if (register_write && !pending) begin
            if (register_address == REG_CONTROL) begin
                staged_mode <= register_write_data[1:0];
            end
            if (register_address == REG_HEIGHT) begin
                staged_height <= register_write_data;
            end
            if (register_address == REG_THRESHOLD) begin
                staged_threshold <= register_write_data[7:0];
            end
        end
    end

    // STAGE SHADOWS
    // Only the fields that set a stage's lag are kept (operation, chord
    // enable, chord radius y). Stage k is addressed with hops k + 1.
    reg [2*STAGES-1:0]        shadow_operation;
    reg [CHORDS*STAGES-1:0]   shadow_enable;
    reg [4*CHORDS*STAGES-1:0] shadow_radius_y;

    integer write_stage;
    integer write_chord;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            shadow_operation <= {2*STAGES{1'b0}};
            shadow_enable <= {CHORDS*STAGES{1'b0}};
            shadow_radius_y <= {4*CHORDS*STAGES{1'b0}};
        end else if (frame_write && !pending) begin
            for (write_stage = 0; write_stage < STAGES; write_stage = write_stage + 1) begin
                if (frame_hops == write_stage[2:0] + 3'd1) begin
                    if (register_address == REG_CONTROL) begin
                        shadow_operation[2*write_stage +: 2] <= register_write_data[1:0];
                        shadow_enable[CHORDS*write_stage +: CHORDS] <= register_write_data[4 +: CHORDS];
                    end
                    for (write_chord = 0; write_chord < CHORDS; write_chord = write_chord + 1) begin
                        if (register_address == write_chord[3:0] + 4'd1) begin
                            shadow_radius_y[4*(CHORDS*write_stage+write_chord) +: 4] <= register_write_data[11:8];
                        end
                    end
                end
            end
        end
    end

    // LAG OF THE STAGED SET
    // Each stage counts h_max + 2 rows, h_max = 2 * ry + 1 over its enabled
    // chords, or 1 in bypass and with no chord enabled.
    reg [3:0] stage_radius;
    reg [7:0] lag_rows;
    reg       staged_lag_fits;
    integer   lag_stage;
    integer   lag_chord;

    always @(*) begin
        lag_rows = 8'd0;
        for (lag_stage = 0; lag_stage < STAGES; lag_stage = lag_stage + 1) begin
            stage_radius = 4'd0;
            for (lag_chord = 0; lag_chord < CHORDS; lag_chord = lag_chord + 1) begin
                if (shadow_enable[CHORDS*lag_stage+lag_chord] && (shadow_radius_y[4*(CHORDS*lag_stage+lag_chord) +: 4] > stage_radius)) begin
                    stage_radius = shadow_radius_y[4*(CHORDS*lag_stage+lag_chord) +: 4];
                end
            end
            if ((shadow_operation[2*lag_stage +: 2] == 2'd0) || (shadow_operation[2*lag_stage +: 2] == 2'd3)) begin
                stage_radius = 4'd0;
            end
            lag_rows = lag_rows + {3'd0, stage_radius, 1'b0} + 8'd3;
        end
    end

    // Registered so that the clk side copies a flop, not a sum
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            staged_lag_fits <= 1'b1;
        end else begin
            staged_lag_fits <= (lag_rows <= LAG_LIMIT);
        end
    end

    // REGISTER READ
    always @(*) begin
        register_read_data = 16'd0;
        case (register_address)
            REG_CONTROL: begin
                register_read_data[1:0] = staged_mode;
            end
            REG_HEIGHT: begin
                register_read_data = staged_height;
            end
            REG_THRESHOLD: begin
                register_read_data[7:0] = staged_threshold;
            end
            REG_STATUS: begin
                register_read_data[0] = pending;
                register_read_data[1] = refused;
                register_read_data[8:2] = sticky_sync;
            end
            default: begin
                register_read_data = 16'd0;
            end
        endcase
    end

    // FLUSH CROSSING
    always @(posedge clk) begin
        if (!rst_n) begin
            flush_acknowledge <= 1'b0;
        end else begin
            flush_acknowledge <= flush_request_sync;
        end
    end

    assign flush = flush_request_sync && !flush_acknowledge;

    // COMMIT STATE MACHINE
    localparam [2:0] CANCEL_CHECK = 3'd0;
    localparam [2:0] IDLE         = 3'd1;
    localparam [2:0] DRAIN        = 3'd2;
    localparam [2:0] CHECK        = 3'd3;
    localparam [2:0] LAUNCH       = 3'd4;
    localparam [2:0] WAIT_RETURN  = 3'd5;
    localparam [2:0] ACK          = 3'd6;

    reg  [2:0]  state;
    reg  [2:0]  state_next;
    reg  [6:0]  guard;                    // cycles since the holding copy
    reg         cancel;
    reg  [1:0]  holding_mode;
    reg  [15:0] holding_height;
    reg  [7:0]  holding_threshold;
    reg         holding_lag_fits;
    wire        hold;
    wire        restart;
    wire        lag_refuse;
    wire        request_lost;
    wire        launch_switch;

    always @(*) begin
        state_next = state;
        case (state)
            CANCEL_CHECK: begin
                if (commit_request_sync) begin
                    state_next = DRAIN;
                end else begin
                    state_next = IDLE;
                end
            end
            IDLE: begin
                if (commit_request_sync) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (guard[6] && !stripe_open && !beats_before_commit && fifo_empty) begin
                    state_next = CHECK;
                end
            end
            CHECK: begin
                state_next = LAUNCH;
            end
            LAUNCH: begin
                if (at_pad_row_start) begin
                    state_next = WAIT_RETURN;
                end
            end
            WAIT_RETURN: begin
                if (mark_returned) begin
                    state_next = ACK;
                end
            end
            default: begin
                if (!commit_request_sync) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= CANCEL_CHECK;
            commit_acknowledge <= 1'b0;
            commit_busy <= 1'b0;
        end else begin
            state <= state_next;
            commit_acknowledge <= (state_next == ACK);
            commit_busy <= (state_next != IDLE);
        end
    end

    // The guard lets the commit frame reach the last stage and cross into
    // its clk domain before any mark can follow it.
    assign hold = (state == IDLE) && commit_request_sync;
    assign restart = (state == CANCEL_CHECK) && commit_request_sync;
    assign commit_hold = hold || restart;

    always @(posedge clk) begin
        if (!rst_n) begin
            guard <= 7'd0;
        end else if (hold || restart) begin
            guard <= 7'd0;
        end else if ((state == DRAIN) && !guard[6]) begin
            guard <= guard + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (hold) begin
            holding_mode <= staged_mode;
            holding_height <= staged_height;
            holding_threshold <= staged_threshold;
            holding_lag_fits <= staged_lag_fits;
        end
    end

    // Cancel causes: a core reset met the commit, a ring reset cleared the
    // request before the launch (a stage may then have missed the commit),
    // or the staged set does not fit the original delay.
    assign request_lost = !commit_request_sync && ((state == DRAIN) || (state == CHECK) || (state == LAUNCH));
    assign lag_refuse = (state == CHECK) && !cancel && ((holding_mode == 2'd1) || (holding_mode == 2'd2)) && !holding_lag_fits;

    always @(posedge clk) begin
        if (!rst_n) begin
            cancel <= 1'b0;
        end else if (hold) begin
            cancel <= 1'b0;
        end else if (restart || request_lost || lag_refuse) begin
            cancel <= 1'b1;
        end
    end

    // MARK LAUNCH
    // Beats taken at s_axis before the HOLD may still start their stripe
    assign hold_stripes = ((state == CANCEL_CHECK) || (state == DRAIN) || (state == CHECK) || (state == LAUNCH))
                          && !beats_before_commit;
    assign request_pad_rows = (state == LAUNCH) || (state == WAIT_RETURN);
    assign launch_mark = (state == LAUNCH) && at_pad_row_start;
    assign launch_cancel = cancel || !commit_request_sync;
    assign launch_switch = launch_mark && !launch_cancel;

    // ACTIVE REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            active_mode <= 2'd0;
            active_height <= 16'd0;
            active_threshold <= 8'd0;
        end else if (launch_switch) begin
            active_mode <= holding_mode;
            active_height <= holding_height;
            active_threshold <= holding_threshold;
        end
    end

    // STICKY STATUS
    always @(posedge clk) begin
        if (!rst_n) begin
            sticky <= 7'd0;
        end else begin
            sticky[0] <= sticky[0] | lag_refuse;
            sticky[1] <= sticky[1] | restart | request_lost;
            sticky[2] <= sticky[2] | flag_early_tlast;
            sticky[3] <= sticky[3] | flag_late_tlast;
            sticky[4] <= sticky[4] | flag_early_tuser;
            sticky[5] <= sticky[5] | flag_missing_tuser;
            sticky[6] <= sticky[6] | flag_flushed;
        end
    end

endmodule

// Stage configuration: ring node, staged registers and the commit handshake.
module morph_stage_config #(
    parameter CHORDS = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  ring_clk,
    input  wire                  ring_rst_n,

    input  wire                  ring_in_valid,
    input  wire [31:0]           ring_in_data,
    output wire                  ring_out_valid,
    output wire [31:0]           ring_out_data,

    input  wire                  mark_taken,      // step that takes a mark beat
    input  wire                  mark_cancel,     // data[0] of that mark beat
    output wire                  mark_switch,     // mark taken as a SWITCH, active registers load
    output reg  [1:0]            operation,
    output reg  [CHORDS-1:0]     chord_enable,
    output reg  [5*CHORDS-1:0]   radius_x,
    output reg  [4*CHORDS-1:0]   radius_y
);

    localparam [3:0] REG_CONTROL = 4'd0;
    localparam [3:0] REG_STATUS  = 4'd15;

    // RING NODE
    wire        frame_commit;
    wire        register_write;
    wire [3:0]  register_address;
    wire [15:0] register_write_data;
    reg  [15:0] register_read_data;
    wire        write_accept;

    morph_ring_node u_node (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_rst_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .frame_write         (),
        .frame_commit        (frame_commit),
        .frame_hops          (),
        .register_write      (register_write),
        .register_read       (),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .write_accept        (write_accept),
        .commit_accept       (1'b0),
        .frame_drop          (1'b0)
    );

    // HANDSHAKE CROSSINGS
    reg  commit_request;                  // ring domain
    reg  commit_acknowledge;              // clk domain
    reg  commit_busy;                     // clk domain
    wire request_sync;
    wire acknowledge_sync;
    wire busy_sync;

    morph_sync #(.WIDTH(1)) u_request_sync (
        .clk      (clk),
        .data_in  (commit_request),
        .data_out (request_sync)
    );

    morph_sync #(.WIDTH(2)) u_acknowledge_sync (
        .clk      (ring_clk),
        .data_in  ({commit_busy, commit_acknowledge}),
        .data_out ({busy_sync, acknowledge_sync})
    );

    wire frozen;
    wire pending;

    assign frozen = commit_request | acknowledge_sync;
    assign pending = commit_request | acknowledge_sync | busy_sync;

    // STAGED REGISTERS
    reg  [1:0]          staged_operation;
    reg  [CHORDS-1:0]   staged_enable;
    reg  [5*CHORDS-1:0] staged_radius_x;
    reg  [4*CHORDS-1:0] staged_radius_y;
    reg                 write_refused;
    wire                staged_address;

    assign staged_address = (register_address <= CHORDS);
    assign write_accept = !(frozen && staged_address);

    integer write_chord;
    integer read_chord;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            staged_operation <= 2'd0;
            staged_enable <= {CHORDS{1'b0}};
            staged_radius_x <= {5*CHORDS{1'b0}};
            staged_radius_y <= {4*CHORDS{1'b0}};
        end else if (register_write && write_accept) begin
            if (register_address == REG_CONTROL) begin
                staged_operation <= register_write_data[1:0];
                staged_enable <= register_write_data[4 +: CHORDS];
            end
            for (write_chord = 0; write_chord < CHORDS; write_chord = write_chord + 1) begin
                if (register_address == write_chord[3:0] + 4'd1) begin
                    staged_radius_x[5*write_chord +: 5] <= register_write_data[4:0];
                    staged_radius_y[4*write_chord +: 4] <= register_write_data[11:8];
                end
            end
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            write_refused <= 1'b0;
        end else if (register_write && !write_accept) begin
            write_refused <= 1'b1;
        end else if (register_write && (register_address == REG_STATUS) && register_write_data[1]) begin
            write_refused <= 1'b0;
        end
    end

    // Node 0 forwards a commit only when no partition is pending, so one
    // seen here while pending is ignored rather than stacked.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            commit_request <= 1'b0;
        end else if (commit_request && acknowledge_sync) begin
            commit_request <= 1'b0;
        end else if (frame_commit && !pending) begin
            commit_request <= 1'b1;
        end
    end

    // REGISTER READ
    always @(*) begin
        register_read_data = 16'd0;
        if (register_address == REG_CONTROL) begin
            register_read_data[1:0] = staged_operation;
            register_read_data[4 +: CHORDS] = staged_enable;
        end
        for (read_chord = 0; read_chord < CHORDS; read_chord = read_chord + 1) begin
            if (register_address == read_chord[3:0] + 4'd1) begin
                register_read_data[4:0] = staged_radius_x[5*read_chord +: 5];
                register_read_data[11:8] = staged_radius_y[4*read_chord +: 4];
            end
        end
        if (register_address == REG_STATUS) begin
            register_read_data[0] = pending;
            register_read_data[1] = write_refused;
        end
    end

    // COMMIT STATE MACHINE
    localparam [1:0] CANCEL_CHECK = 2'd0;
    localparam [1:0] IDLE         = 2'd1;
    localparam [1:0] WAIT_MARK    = 2'd2;
    localparam [1:0] ACK          = 2'd3;

    reg [1:0]          state;
    reg [1:0]          state_next;
    reg [1:0]          holding_operation;
    reg [CHORDS-1:0]   holding_enable;
    reg [5*CHORDS-1:0] holding_radius_x;
    reg [4*CHORDS-1:0] holding_radius_y;
    wire               hold;

    always @(*) begin
        state_next = state;
        case (state)
            CANCEL_CHECK: begin
                if (request_sync) begin
                    state_next = ACK;
                end else begin
                    state_next = IDLE;
                end
            end
            IDLE: begin
                if (request_sync) begin
                    state_next = WAIT_MARK;
                end
            end
            WAIT_MARK: begin
                if (mark_taken) begin
                    state_next = ACK;
                end
            end
            default: begin
                if (!request_sync) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    // After a core reset the state machine passes CANCEL_CHECK, which
    // acknowledges a request still high without copying anything.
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

    // Holding copy, qualified by the synchronised request
    assign hold = (state == IDLE) && request_sync;

    always @(posedge clk) begin
        if (hold) begin
            holding_operation <= staged_operation;
            holding_enable <= staged_enable;
            holding_radius_x <= staged_radius_x;
            holding_radius_y <= staged_radius_y;
        end
    end

    // ACTIVE REGISTERS
    assign mark_switch = (state == WAIT_MARK) && mark_taken && !mark_cancel;

    always @(posedge clk) begin
        if (!rst_n) begin
            operation <= 2'd0;
            chord_enable <= {CHORDS{1'b0}};
            radius_x <= {5*CHORDS{1'b0}};
            radius_y <= {4*CHORDS{1'b0}};
        end else if (mark_switch) begin
            operation <= holding_operation;
            chord_enable <= holding_enable;
            radius_x <= holding_radius_x;
            radius_y <= holding_radius_y;
        end
    end

endmodule

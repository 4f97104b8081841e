`timescale 1ns/1ps

module morph_tb;

    // PROGRAM CODES
    localparam [7:0] OP_HEADER       = 8'h01;
    localparam [7:0] OP_LIMIT        = 8'h02;
    localparam [7:0] OP_WAIT_IN      = 8'h03;
    localparam [7:0] OP_WAIT_OUT     = 8'h04;
    localparam [7:0] OP_WAIT_CLK     = 8'h05;
    localparam [7:0] OP_WAIT_RING    = 8'h06;
    localparam [7:0] OP_RING         = 8'h07;
    localparam [7:0] OP_EXPECT       = 8'h08;
    localparam [7:0] OP_RING_SYNC    = 8'h09;
    localparam [7:0] OP_POLL         = 8'h0A;
    localparam [7:0] OP_CORE_ASSERT  = 8'h0B;
    localparam [7:0] OP_CORE_RELEASE = 8'h0C;
    localparam [7:0] OP_RING_ASSERT  = 8'h0D;
    localparam [7:0] OP_RING_RELEASE = 8'h0E;
    localparam [7:0] OP_READY        = 8'h0F;
    localparam [7:0] OP_JUMP_IN      = 8'h10;
    localparam [7:0] OP_JUMP_OUT     = 8'h11;
    localparam [7:0] OP_ALTERNATIVE  = 8'h12;
    localparam [7:0] OP_MEASURE      = 8'h13;
    localparam [7:0] OP_REPORT       = 8'h14;
    localparam [7:0] OP_NOTE         = 8'h15;
    localparam [7:0] OP_END          = 8'hFF;

    localparam [15:0] MAGIC = 16'h4D52;

    localparam [7:0] EXPECT_NONE = 8'd0;
    localparam [7:0] EXPECT_REQUIRED = 8'd1;
    localparam [7:0] EXPECT_OPTIONAL = 8'd2;
    localparam [7:0] EXPECT_CANCEL_ORDER_FREE = 8'd3;

    // Ring cycles from the edge that samples ring_in to the edge that samples the frame on ring_out
    localparam RING_LATENCY = 7;
    localparam COMMIT_CANCELLED_BIT = 3;

    // Clock cycles of the 16 pad rows that separate stripes
    localparam PAD_ROWS_CYCLES = 16 * 64;

    localparam PROGRAM_DEPTH = 8192;
    localparam INPUT_DEPTH = 131072;
    localparam EXPECT_DEPTH = 131072;
    localparam RING_QUEUE = 64;
    localparam MAX_REPORTED = 12;

    // CLOCKS
    real period_ns;
    reg clk;
    reg ring_clk;

    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.888;
        end
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The ring clock starts at an unrelated phase and drifts against clk
    initial begin
        ring_clk = 1'b0;
        #1.37;
        forever #2.0 ring_clk = ~ring_clk;
    end

    // DUT
    reg         rst_n;
    reg         ring_rst_n;
    reg  [31:0] s_axis_tdata;
    reg         s_axis_tvalid;
    wire        s_axis_tready;
    reg         s_axis_tlast;
    reg  [0:0]  s_axis_tuser;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    reg         m_axis_tready;
    wire        m_axis_tlast;
    wire [4:0]  m_axis_tuser;
    reg         ring_in_valid;
    reg  [31:0] ring_in_data;
    wire        ring_out_valid;
    wire [31:0] ring_out_data;
    wire [11:0] scan_out;

    morph_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (12'd0),
        .scan_out       (scan_out)
    );

    // CASE DATA
    reg [63:0] program_memory [0:PROGRAM_DEPTH-1];
    reg [63:0] input_memory [0:INPUT_DEPTH-1];
    reg [37:0] expect_memory [0:EXPECT_DEPTH-1];
    string test_name;
    string case_path;

    // ERRORS AND PROGRESS
    integer errors;
    integer cycle;
    integer program_counter;
    integer expected_total;
    integer input_index;
    integer output_index;

    task automatic report_error;
        begin
            errors = errors + 1;
        end
    endtask

    // Stop early once the picture is clear, so a broken design still ends quickly
    always @(posedge clk) begin
        if (errors > 40) begin
            $display("ERROR: too many errors, stopping at cycle %0d", cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // WATCHDOG
    integer watchdog_limit;

    initial begin
        cycle = 0;
        watchdog_limit = 2000000;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > watchdog_limit) begin
            $display("ERROR: watchdog expired at cycle %0d (program counter %0d, input %0d, output %0d)",
                     cycle, program_counter, input_index, output_index);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // RESET WINDOWS
    integer core_edges_since_assert;
    integer core_edges_since_release;
    integer ring_edges_since_assert;
    integer ring_edges_since_release;
    reg core_released_once;
    reg ring_released_once;

    initial begin
        core_edges_since_assert = 0;
        core_edges_since_release = 0;
        ring_edges_since_assert = 0;
        ring_edges_since_release = 0;
        core_released_once = 1'b0;
        ring_released_once = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            core_edges_since_assert <= core_edges_since_assert + 1;
            core_edges_since_release <= 0;
        end else begin
            core_edges_since_assert <= 0;
            core_edges_since_release <= core_edges_since_release + 1;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_edges_since_assert <= ring_edges_since_assert + 1;
            ring_edges_since_release <= 0;
        end else begin
            ring_edges_since_assert <= 0;
            ring_edges_since_release <= ring_edges_since_release + 1;
        end
    end

    // From power-up the outputs show the flops' start values until the first
    // reset has reached them, so no output is judged before then.
    reg core_flushed;
    reg ring_flushed;

    initial begin
        core_flushed = 1'b0;
        ring_flushed = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n && core_edges_since_assert >= 6) begin
            core_flushed <= 1'b1;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n && ring_edges_since_assert >= 6) begin
            ring_flushed <= 1'b1;
        end
    end

    // The pins reach the partitions after the synchroniser and distribution flops,
    // so the port rules are judged from the sixth edge after the pin falls.
    wire core_held = (!rst_n && core_edges_since_assert >= 6);
    wire core_running = rst_n && core_released_once && core_edges_since_release >= 1;
    wire ring_held = (!ring_rst_n && ring_edges_since_assert >= 6)
                   || (ring_rst_n && ring_released_once && ring_edges_since_release < 4);
    wire ring_running = ring_rst_n && ring_released_once;

    // STREAM DRIVER
    integer input_limit;
    integer input_gap;
    reg     input_offering;
    reg     input_gap_loaded;
    integer jump_in_request;
    integer jump_in_done;
    integer jump_in_target;
    integer beats_accepted;
    reg     previous_tready;
    reg     previous_handshake;
    integer last_real_accept_cycle;
    integer stripe_reference_cycle;
    integer beats_since_first;
    integer core_release_cycle;

    initial begin
        previous_tready = 1'b0;
        previous_handshake = 1'b0;
        last_real_accept_cycle = -100000;
        stripe_reference_cycle = -100000;
        beats_since_first = 3;
        core_release_cycle = -100000;
        input_index = 0;
        input_limit = 0;
        input_gap = 0;
        input_offering = 1'b0;
        input_gap_loaded = 1'b0;
        jump_in_request = 0;
        jump_in_done = 0;
        jump_in_target = 0;
        beats_accepted = 0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 32'd0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = 1'b0;
    end

    always @(posedge clk) begin
        // The input buffer fills only by a transfer, so tready can fall only right after one
        if (rst_n && core_running && previous_tready === 1'b1 && s_axis_tready === 1'b0 && !previous_handshake) begin
            $display("ERROR: s_axis_tready fell without a transfer before it at cycle %0d (input %0d)",
                     cycle, input_index);
            report_error;
        end
        previous_handshake = s_axis_tvalid && s_axis_tready === 1'b1;
        previous_tready = s_axis_tready;

        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
            // The first beat of a stripe leaves the 2-beat buffer only after 16 pad rows, so the
            // beat two behind it cannot be taken earlier
            if (input_memory[input_index][34]) begin
                stripe_reference_cycle = (last_real_accept_cycle > core_release_cycle) ?
                                         last_real_accept_cycle : core_release_cycle;
                beats_since_first = 0;
            end else if (beats_since_first < 3) begin
                beats_since_first = beats_since_first + 1;
                if (beats_since_first == 2 && cycle - stripe_reference_cycle < PAD_ROWS_CYCLES) begin
                    $display("ERROR: input beat %0d taken at cycle %0d, %0d cycles after the previous stripe's last beat, before its 16 pad rows",
                             input_index, cycle, cycle - stripe_reference_cycle);
                    report_error;
                end
            end
            if (!input_memory[input_index][35]) begin
                last_real_accept_cycle = cycle;
            end
            input_index = input_index + 1;
            beats_accepted = beats_accepted + 1;
            input_offering = 1'b0;
        end
        if (s_axis_tready !== 1'b1 && s_axis_tready !== 1'b0 && core_running) begin
            $display("ERROR: s_axis_tready is unknown at cycle %0d", cycle);
            report_error;
        end
        if (s_axis_tready === 1'b1 && core_held) begin
            $display("ERROR: s_axis_tready is high during core reset at cycle %0d", cycle);
            report_error;
        end

        // Jumps only happen while the core is in reset
        if (jump_in_request != jump_in_done) begin
            input_index = jump_in_target;
            input_offering = 1'b0;
            input_gap_loaded = 1'b0;
            jump_in_done = jump_in_request;
        end

        if (!input_offering && input_index < input_limit) begin
            if (!input_gap_loaded) begin
                input_gap = input_memory[input_index][63:48];
                input_gap_loaded = 1'b1;
            end
            if (input_gap > 0) begin
                input_gap = input_gap - 1;
            end else begin
                input_offering = 1'b1;
                input_gap_loaded = 1'b0;
            end
        end

        s_axis_tvalid <= input_offering;
        if (input_offering) begin
            s_axis_tdata <= input_memory[input_index][31:0];
            s_axis_tlast <= input_memory[input_index][32];
            s_axis_tuser <= input_memory[input_index][33];
        end else begin
            s_axis_tdata <= 32'd0;
            s_axis_tlast <= 1'b0;
            s_axis_tuser <= 1'b0;
        end
    end

    // OUTPUT BACK-PRESSURE
    reg [31:0] random_state;
    integer ready_mode;
    integer ready_percent;
    integer ready_hold;
    integer ready_burst;
    integer ready_burst_high;
    integer ready_burst_low;

    initial begin
        random_state = 32'h2545F491;
        ready_mode = 0;
        ready_percent = 100;
        ready_hold = 0;
        ready_burst = 0;
        ready_burst_high = 1;
        ready_burst_low = 1;
        m_axis_tready = 1'b1;
    end

    function [31:0] next_random;
        input [31:0] state;
        reg [31:0] value;
        begin
            value = state;
            value = value ^ (value << 13);
            value = value ^ (value >> 17);
            value = value ^ (value << 5);
            next_random = value;
        end
    endfunction

    always @(posedge clk) begin
        random_state = next_random(random_state);
        case (ready_mode)
            1: m_axis_tready <= (random_state % 100) < ready_percent;
            2: begin
                if (ready_hold > 0) begin
                    ready_hold = ready_hold - 1;
                    m_axis_tready <= 1'b0;
                end else begin
                    m_axis_tready <= 1'b1;
                end
            end
            3: begin
                // Alternating runs of random length, high then low
                if (ready_burst > 0) begin
                    ready_burst = ready_burst - 1;
                end else begin
                    m_axis_tready <= ~m_axis_tready;
                    if (m_axis_tready) begin
                        ready_burst = random_state % ready_burst_low;
                    end else begin
                        ready_burst = random_state % ready_burst_high;
                    end
                end
            end
            default: m_axis_tready <= 1'b1;
        endcase
    end

    // OUTPUT CHECKER
    integer output_beats;
    integer output_reported;
    integer alternative_left;
    integer alternative_offset;
    integer alternative_start;
    reg     alternative_main_ok;
    reg     alternative_other_ok;
    reg     previous_stalled;
    reg [37:0] previous_payload;
    reg [37:0] payload;
    reg [37:0] wanted;
    reg [37:0] other;

    // Throughput figure
    reg     measuring;
    integer stripe_rows;
    integer stripe_beat;
    integer row_one_cycle;
    integer last_row_cycle;
    integer measured_cycles;
    integer measured_rows;

    initial begin
        output_index = 0;
        output_beats = 0;
        output_reported = 0;
        alternative_left = 0;
        alternative_offset = 0;
        alternative_start = 0;
        alternative_main_ok = 1'b1;
        alternative_other_ok = 1'b1;
        previous_stalled = 1'b0;
        previous_payload = 38'd0;
        measuring = 1'b0;
        stripe_rows = 0;
        stripe_beat = 0;
        row_one_cycle = 0;
        last_row_cycle = 0;
        measured_cycles = 0;
        measured_rows = 0;
    end

    task automatic close_measured_stripe;
        begin
            if (measuring && stripe_rows >= 3) begin
                measured_cycles = measured_cycles + (last_row_cycle - row_one_cycle);
                measured_rows = measured_rows + stripe_rows - 2;
            end
            stripe_rows = 0;
        end
    endtask

    always @(posedge clk) begin
        payload = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

        if (core_running && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
            $display("ERROR: m_axis_tvalid is unknown at cycle %0d", cycle);
            report_error;
        end
        if (core_held && m_axis_tvalid === 1'b1) begin
            $display("ERROR: m_axis_tvalid is high during core reset at cycle %0d", cycle);
            report_error;
        end

        if (core_flushed && m_axis_tvalid === 1'b1 && rst_n && output_index >= expected_total && alternative_left == 0
            && expected_total > 0 && output_reported < MAX_REPORTED) begin
            $display("ERROR: m_axis_tvalid high at cycle %0d with no beat left to expect (output %0d)",
                     cycle, output_index);
            output_reported = output_reported + 1;
            report_error;
        end

        // A stalled beat must stay offered and unchanged
        if (previous_stalled && rst_n && !core_held) begin
            if (m_axis_tvalid !== 1'b1) begin
                $display("ERROR: m_axis_tvalid fell without a transfer at cycle %0d (output %0d)",
                         cycle, output_index);
                report_error;
            end else if (payload !== previous_payload) begin
                $display("ERROR: m_axis payload changed while stalled at cycle %0d (output %0d): %h -> %h",
                         cycle, output_index, previous_payload, payload);
                report_error;
            end
        end
        previous_stalled = core_flushed && (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1) && rst_n;
        previous_payload = payload;

        if (core_flushed && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            wanted = expect_memory[output_index];
            if (output_index >= expected_total && alternative_left == 0) begin
                if (output_reported < MAX_REPORTED) begin
                    $display("ERROR: extra output beat %0d at cycle %0d: data %h tuser %h tlast %b",
                             output_index, cycle, m_axis_tdata, m_axis_tuser, m_axis_tlast);
                end
                output_reported = output_reported + 1;
                report_error;
            end else if (alternative_left > 0) begin
                other = expect_memory[output_index + alternative_offset];
                if (payload !== wanted && alternative_main_ok) begin
                    alternative_main_ok = 1'b0;
                    $display("NOTE: output beat %0d leaves the first outcome: expected %h got %h",
                             output_index, wanted, payload);
                end
                if (payload !== other && alternative_other_ok) begin
                    alternative_other_ok = 1'b0;
                    $display("NOTE: output beat %0d leaves the second outcome: expected %h got %h",
                             output_index, other, payload);
                end
                alternative_left = alternative_left - 1;
                if (alternative_left == 0) begin
                    if (!alternative_main_ok && !alternative_other_ok) begin
                        $display("ERROR: stripe at output beats %0d..%0d matches neither outcome",
                                 alternative_start, output_index);
                        report_error;
                    end else begin
                        $display("NOTE: stripe at output beat %0d matches the %0s outcome", alternative_start,
                                 alternative_main_ok ? "first" : "second");
                    end
                end
            end else if (payload !== wanted) begin
                if (output_reported < MAX_REPORTED) begin
                    $display("ERROR: output beat %0d (row %0d beat %0d) at cycle %0d: expected data %h tuser %h tlast %b, got data %h tuser %h tlast %b",
                             output_index, output_index / 64, output_index % 64, cycle,
                             wanted[31:0], wanted[37:33], wanted[32], m_axis_tdata, m_axis_tuser, m_axis_tlast);
                end
                output_reported = output_reported + 1;
                report_error;
            end

            // Row timing for the throughput figure
            if (stripe_beat % 64 == 0 || m_axis_tuser[0]) begin
                if (m_axis_tuser[0]) begin
                    close_measured_stripe;
                    stripe_beat = 0;
                end
                stripe_rows = stripe_rows + 1;
                if (stripe_rows == 2) begin
                    row_one_cycle = cycle;
                end
                last_row_cycle = cycle;
            end
            stripe_beat = stripe_beat + 1;

            output_index = output_index + 1;
            output_beats = output_beats + 1;
        end
    end

    // RING MONITOR
    reg [31:0] ring_expect_word [0:RING_QUEUE-1];
    reg [15:0] ring_expect_mask [0:RING_QUEUE-1];
    reg        ring_expect_optional [0:RING_QUEUE-1];
    integer ring_head;
    integer ring_tail;
    integer ring_required;
    integer ring_frames_seen;
    reg [31:0] ring_last_data;
    reg ring_matched;

    // What each ring_in slot must give on ring_out: a frame, none, or either
    reg [7:0] ring_in_kind;
    reg [7:0] ring_slot_kind [0:15];
    integer ring_edge;
    integer slot;

    initial begin
        ring_in_kind = EXPECT_NONE;
        ring_edge = 0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            ring_slot_kind[slot] = EXPECT_NONE;
        end
        ring_head = 0;
        ring_tail = 0;
        ring_required = 0;
        ring_frames_seen = 0;
        ring_last_data = 32'd0;
        ring_in_valid = 1'b0;
        ring_in_data = 32'd0;
    end

    function ring_frame_matches;
        input [31:0] got;
        input [31:0] expected;
        input [15:0] mask;
        begin
            ring_frame_matches = ((got ^ expected) & {16'hFFFF, mask}) === 32'd0;
        end
    endfunction

    always @(posedge ring_clk) begin
        // Frames in flight when the reset pin falls may be lost, and frames taken while it acts never leave
        if (!ring_rst_n) begin
            for (slot = 0; slot < 16; slot = slot + 1) begin
                if (ring_slot_kind[slot] != EXPECT_NONE) begin
                    ring_slot_kind[slot] = EXPECT_OPTIONAL;
                end
            end
        end
        if (!ring_released_once || !ring_rst_n || ring_edges_since_release < 4 || !ring_in_valid) begin
            ring_slot_kind[ring_edge % 16] = EXPECT_NONE;
        end else begin
            ring_slot_kind[ring_edge % 16] = ring_in_kind;
        end
        if (ring_edge >= RING_LATENCY && ring_released_once) begin
            case (ring_slot_kind[(ring_edge - RING_LATENCY) % 16])
                EXPECT_NONE: begin
                    if (ring_out_valid !== 1'b0) begin
                        $display("ERROR: ring_out_valid is %b at cycle %0d in a slot with no frame", ring_out_valid, cycle);
                        report_error;
                    end
                end
                EXPECT_OPTIONAL: begin
                end
                default: begin
                    if (ring_out_valid !== 1'b1) begin
                        $display("ERROR: ring_out_valid is %b at cycle %0d, %0d ring cycles after a frame went in",
                                 ring_out_valid, cycle, RING_LATENCY);
                        report_error;
                    end
                end
            endcase
        end
        ring_edge = ring_edge + 1;

        if (ring_held && ring_out_valid === 1'b1) begin
            $display("ERROR: ring_out_valid is high during ring reset at cycle %0d", cycle);
            report_error;
        end
        if (ring_running && !ring_held && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
            $display("ERROR: ring_out_valid is unknown at cycle %0d", cycle);
            report_error;
        end
        if (ring_flushed && ring_out_valid === 1'b1) begin
            ring_frames_seen = ring_frames_seen + 1;
            ring_last_data = ring_out_data;
            ring_matched = 1'b0;
            while (!ring_matched && ring_head != ring_tail) begin
                if (ring_frame_matches(ring_out_data, ring_expect_word[ring_head % RING_QUEUE],
                                       ring_expect_mask[ring_head % RING_QUEUE])) begin
                    ring_matched = 1'b1;
                    if (!ring_expect_optional[ring_head % RING_QUEUE]) begin
                        ring_required = ring_required - 1;
                    end
                    ring_head = ring_head + 1;
                end else if (ring_expect_optional[ring_head % RING_QUEUE]) begin
                    ring_head = ring_head + 1;
                end else begin
                    $display("ERROR: ring frame at cycle %0d: expected %h (data mask %h), got %h",
                             cycle, ring_expect_word[ring_head % RING_QUEUE],
                             ring_expect_mask[ring_head % RING_QUEUE], ring_out_data);
                    report_error;
                    ring_required = ring_required - 1;
                    ring_head = ring_head + 1;
                    ring_matched = 1'b1;
                end
            end
            if (!ring_matched) begin
                $display("ERROR: unexpected ring frame %h at cycle %0d", ring_out_data, cycle);
                report_error;
            end
        end
    end

    // RING DRIVER
    task automatic ring_expect;
        input [7:0] kind;
        input [31:0] expected_in;
        input [15:0] mask_in;
        reg [31:0] expected;
        reg [15:0] mask;
        begin
            expected = expected_in;
            mask = mask_in;
            if (kind == EXPECT_CANCEL_ORDER_FREE) begin
                if (!alternative_main_ok && alternative_other_ok) begin
                    expected[COMMIT_CANCELLED_BIT] = 1'b0;
                end else if (alternative_main_ok == alternative_other_ok) begin
                    mask[COMMIT_CANCELLED_BIT] = 1'b0;
                end
            end
            if (kind != 0) begin
                ring_expect_word[ring_tail % RING_QUEUE] = expected;
                ring_expect_mask[ring_tail % RING_QUEUE] = mask;
                ring_expect_optional[ring_tail % RING_QUEUE] = (kind == 2);
                if (kind != 2) begin
                    ring_required = ring_required + 1;
                end
                ring_tail = ring_tail + 1;
            end
        end
    endtask

    task automatic ring_sync;
        input integer quiet;
        integer waited;
        begin
            waited = 0;
            while (ring_required > 0 && waited < 1000) begin
                @(posedge ring_clk);
                waited = waited + 1;
            end
            if (ring_required > 0) begin
                $display("ERROR: %0d ring responses missing at cycle %0d (expected %h first)",
                         ring_required, cycle, ring_expect_word[ring_head % RING_QUEUE]);
                report_error;
            end
            repeat (quiet) @(posedge ring_clk);
            ring_head = ring_tail;
            ring_required = 0;
        end
    endtask

    // PROGRAM
    reg [63:0] word;
    reg [7:0]  code;
    reg [7:0]  aux;
    reg [15:0] argument_a;
    reg [31:0] argument_b;
    reg [63:0] expect_word;
    integer file;
    integer tries;
    integer edge_index;
    reg [2:0] node_hops;
    integer found;
    reg running;
    reg polled_busy;

    task automatic fetch;
        begin
            word = program_memory[program_counter];
            code = word[63:56];
            aux = word[55:48];
            argument_a = word[47:32];
            argument_b = word[31:0];
            program_counter = program_counter + 1;
        end
    endtask

    task automatic load_case_file;
        input string file_name;
        output integer present;
        begin
            case_path = {"tests/cases/", test_name, "/", file_name};
            file = $fopen(case_path, "r");
            present = (file != 0);
            if (file != 0) begin
                $fclose(file);
            end
        end
    endtask

    task automatic wait_clocks;
        input integer count;
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    // Pins driven from this process change a quarter period after the edge. A
    // nonblocking write right at the edge is seen by the design at that same edge
    // under Verilator and at the next one under Icarus.
    task automatic after_clk_edge;
        begin
            @(posedge clk);
            #(period_ns / 4.0);
        end
    endtask

    task automatic after_ring_edge;
        begin
            @(posedge ring_clk);
            #1.0;
        end
    endtask

    task automatic drive_ring_frame;
        input [31:0] frame;
        input [7:0] kind;
        begin
            after_ring_edge;
            ring_in_valid = 1'b1;
            ring_in_data = frame;
            ring_in_kind = kind;
            // Keep valid up for the next frame when the program sends one straight after
            if (program_memory[program_counter][63:56] != OP_RING) begin
                after_ring_edge;
                ring_in_valid = 1'b0;
                ring_in_data = 32'd0;
            end
        end
    endtask

    initial begin
        errors = 0;
        program_counter = 0;
        expected_total = 0;
        running = 1'b1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;

        if (!$value$plusargs("test=%s", test_name)) begin
            $display("ERROR: no +test=NAME given");
            $display("BENCH FAIL");
            $finish;
        end

        load_case_file("program.hex", found);
        if (found) begin
            $readmemh(case_path, program_memory);
            load_case_file("input.hex", found);
        end
        if (found) begin
            $readmemh(case_path, input_memory);
            load_case_file("expect.hex", found);
        end
        if (!found) begin
            $display("ERROR: case file %0s not found", case_path);
            $display("BENCH FAIL");
            $finish;
        end
        $readmemh(case_path, expect_memory);

        fetch;
        if (code != OP_HEADER || argument_a != MAGIC) begin
            $display("ERROR: program of %0s has no valid header", test_name);
            $display("BENCH FAIL");
            $finish;
        end
        watchdog_limit = argument_b;
        fetch;
        expected_total = argument_b;
        $display("NOTE: test %0s, clk period %0.3f ns, watchdog %0d cycles", test_name, period_ns, watchdog_limit);

        while (running) begin
            fetch;
            case (code)
                OP_LIMIT: begin
                    input_limit = argument_b;
                end
                OP_WAIT_IN: begin
                    while (input_index < argument_b) @(posedge clk);
                end
                OP_WAIT_OUT: begin
                    while (output_index < argument_b) @(posedge clk);
                end
                OP_WAIT_CLK: begin
                    wait_clocks(argument_b);
                end
                OP_WAIT_RING: begin
                    repeat (argument_b) @(posedge ring_clk);
                end
                OP_RING: begin
                    expect_word = program_memory[program_counter];
                    program_counter = program_counter + 1;
                    ring_expect(expect_word[55:48], expect_word[31:0], expect_word[47:32]);
                    drive_ring_frame(argument_b, (expect_word[55:48] == EXPECT_OPTIONAL) ? EXPECT_OPTIONAL :
                                                 (expect_word[55:48] == EXPECT_NONE) ? EXPECT_NONE : EXPECT_REQUIRED);
                end
                OP_RING_SYNC: begin
                    ring_sync(argument_b);
                end
                OP_POLL: begin
                    node_hops = argument_a[2:0];
                    tries = 0;
                    polled_busy = 1'b1;
                    while (polled_busy && tries < argument_b) begin
                        ring_expect(1, {3'd2, 1'b1, node_hops - 3'd5, 4'd15, 5'd0, 16'd0}, 16'h0000);
                        after_ring_edge;
                        ring_in_valid = 1'b1;
                        ring_in_data = {3'd2, 1'b0, node_hops, 4'd15, 5'd0, 16'd0};
                        ring_in_kind = EXPECT_REQUIRED;
                        after_ring_edge;
                        ring_in_valid = 1'b0;
                        ring_in_data = 32'd0;
                        ring_sync(0);
                        polled_busy = ring_last_data[0];
                        tries = tries + 1;
                        if (polled_busy) begin
                            repeat (16) @(posedge ring_clk);
                        end
                    end
                    if (polled_busy) begin
                        $display("ERROR: node %0d still pending after %0d status reads at cycle %0d",
                                 node_hops, tries, cycle);
                        report_error;
                    end
                end
                OP_CORE_ASSERT: begin
                    after_clk_edge;
                    rst_n = 1'b0;
                end
                OP_CORE_RELEASE: begin
                    after_clk_edge;
                    rst_n = 1'b1;
                    if (core_released_once) begin
                        $display("NOTE: core reset pin low for %0d edges, released at cycle %0d",
                                 core_edges_since_assert, cycle);
                    end
                    core_released_once = 1'b1;
                    core_release_cycle = cycle;
                    if (aux != 0) begin
                        // A beat is offered from before release; it must wait until the sixth edge
                        for (edge_index = 1; edge_index <= 6; edge_index = edge_index + 1) begin
                            @(posedge clk);
                            if (s_axis_tvalid !== 1'b1) begin
                                $display("ERROR: release check needs a beat offered (edge %0d)", edge_index);
                                report_error;
                            end
                            if (edge_index < 6 && s_axis_tready !== 1'b0) begin
                                $display("ERROR: s_axis_tready is %b at edge %0d after core reset release",
                                         s_axis_tready, edge_index);
                                report_error;
                            end
                            if (edge_index == 6 && s_axis_tready !== 1'b1) begin
                                $display("ERROR: beat not taken at edge 6 after core reset release (tready %b)",
                                         s_axis_tready);
                                report_error;
                            end
                        end
                    end
                end
                OP_RING_ASSERT: begin
                    after_ring_edge;
                    ring_rst_n = 1'b0;
                end
                OP_RING_RELEASE: begin
                    expect_word = program_memory[program_counter];
                    program_counter = program_counter + 1;
                    after_ring_edge;
                    ring_rst_n = 1'b1;
                    if (ring_released_once) begin
                        $display("NOTE: ring reset pin low for %0d ring edges, released at cycle %0d",
                                 ring_edges_since_assert, cycle);
                    end
                    ring_released_once = 1'b1;
                    if (aux != 0) begin
                        for (edge_index = 1; edge_index < aux; edge_index = edge_index + 1) begin
                            after_ring_edge;
                        end
                        ring_expect(expect_word[55:48], expect_word[31:0], expect_word[47:32]);
                        ring_in_valid = 1'b1;
                        ring_in_data = argument_b;
                        ring_in_kind = (expect_word[55:48] == EXPECT_NONE) ? EXPECT_NONE : EXPECT_REQUIRED;
                        after_ring_edge;
                        ring_in_valid = 1'b0;
                        ring_in_data = 32'd0;
                    end
                end
                OP_READY: begin
                    ready_mode = aux;
                    ready_percent = argument_a;
                    ready_hold = argument_b;
                    ready_burst_high = (argument_a == 0) ? 1 : argument_a;
                    ready_burst_low = (argument_b == 0) ? 1 : argument_b;
                end
                OP_JUMP_IN: begin
                    jump_in_target = argument_b;
                    jump_in_request = jump_in_request + 1;
                end
                OP_JUMP_OUT: begin
                    if (output_index > argument_b) begin
                        $display("ERROR: %0d output beats seen before the reset, only %0d expected",
                                 output_index, argument_b);
                        report_error;
                    end
                    output_index = argument_b;
                    previous_stalled = 1'b0;
                end
                OP_ALTERNATIVE: begin
                    alternative_start = output_index;
                    alternative_left = argument_a * 64;
                    alternative_offset = argument_b - output_index;
                    alternative_main_ok = 1'b1;
                    alternative_other_ok = 1'b1;
                end
                OP_MEASURE: begin
                    measuring = 1'b1;
                    stripe_rows = 0;
                    measured_cycles = 0;
                    measured_rows = 0;
                end
                OP_REPORT: begin
                    close_measured_stripe;
                    measuring = 1'b0;
                    if (measured_rows == 0) begin
                        $display("ERROR: no inner rows measured");
                        report_error;
                    end else begin
                        $display("FIGURE row_cycles %0.2f", measured_cycles * 1.0 / measured_rows);
                    end
                end
                OP_NOTE: begin
                    $display("NOTE: step %0d at cycle %0d (input %0d, output %0d, s_axis_tready %b)",
                             argument_b, cycle, input_index, output_index, s_axis_tready);
                end
                OP_END: begin
                    expected_total = argument_b;
                    tries = 0;
                    while (output_index < expected_total && tries < 200000) begin
                        @(posedge clk);
                        tries = tries + 1;
                    end
                    // Long enough for a spurious row to start after the last expected one
                    ring_sync(16);
                    wait_clocks(300);
                    running = 1'b0;
                end
                default: begin
                    $display("ERROR: unknown program code %h at %0d", code, program_counter - 1);
                    report_error;
                    running = 1'b0;
                end
            endcase
        end

        if (output_index != expected_total) begin
            $display("ERROR: %0d output beats checked, %0d expected", output_index, expected_total);
            report_error;
        end
        if (input_index != input_limit) begin
            $display("ERROR: %0d input beats taken, %0d offered", input_index, input_limit);
            report_error;
        end
        $display("NOTE: %0d input beats, %0d output beats, %0d ring frames out, %0d errors",
                 beats_accepted, output_beats, ring_frames_seen, errors);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule

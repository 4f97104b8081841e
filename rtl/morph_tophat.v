// Top-hat partition: stream ports, pad rows, original delay, top-hat output and ring node 0.
module morph_tophat (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire [0:0]  s_axis_tuser,

    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    output wire [4:0]  m_axis_tuser,

    output wire [31:0] dn_data,
    output wire        dn_last,
    output wire        dn_pad,
    output wire        dn_mark,
    output wire        dn_valid,
    input  wire        dn_credit,

    input  wire [31:0] ret_data,
    input  wire        ret_last,
    input  wire        ret_pad,
    input  wire        ret_mark,
    input  wire        ret_valid,
    output wire        ret_credit,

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

    localparam STAGE_DEPTH = 16;      // receiver buffer of stage 0

    // Chains are stitched after synthesis
    assign scan_out = 2'b00;

    // CONFIGURATION
    wire [1:0]  mode;
    wire [15:0] height;
    wire [7:0]  threshold;
    wire        flush;
    wire        hold_stripes;
    wire        commit_hold;
    wire        beats_before_commit;
    wire        request_pad_rows;
    wire        at_pad_row_start;
    wire        launch_mark;
    wire        launch_cancel;
    wire        mark_returned;
    wire        stripe_open;
    wire        original_empty;
    wire        early_tlast;
    wire        late_tlast;
    wire        early_tuser;
    wire        missing_tuser;
    wire        flushed;

    morph_tophat_config u_config (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_reset_n),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .hold_stripes       (hold_stripes),
        .commit_hold        (commit_hold),
        .beats_before_commit (beats_before_commit),
        .request_pad_rows   (request_pad_rows),
        .stripe_open        (stripe_open),
        .fifo_empty         (original_empty),
        .at_pad_row_start   (at_pad_row_start),
        .launch_mark        (launch_mark),
        .launch_cancel      (launch_cancel),
        .mark_returned      (mark_returned),
        .flush              (flush),
        .active_mode        (mode),
        .active_height      (height),
        .active_threshold   (threshold),
        .flag_early_tlast   (early_tlast),
        .flag_late_tlast    (late_tlast),
        .flag_early_tuser   (early_tuser),
        .flag_missing_tuser (missing_tuser),
        .flag_flushed       (flushed)
    );

    // STREAM SLAVE
    wire        beat_valid;
    wire [31:0] beat_data;
    wire        beat_fill;
    wire        beat_last;
    wire        beat_take;

    morph_stream_slave u_slave (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .height        (height),
        .flush         (flush),
        .commit_hold   (commit_hold),
        .beats_before_commit (beats_before_commit),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_fill     (beat_fill),
        .beat_last     (beat_last),
        .stripe_open   (stripe_open),
        .beat_take     (beat_take),
        .early_tlast   (early_tlast),
        .late_tlast    (late_tlast),
        .early_tuser   (early_tuser),
        .missing_tuser (missing_tuser),
        .flushed       (flushed)
    );

    // PAD UNIT
    wire        can_send;
    wire        send;
    wire [31:0] send_data;
    wire        send_last;
    wire        send_pad;
    wire        send_mark;
    wire        original_full;
    wire        original_write;
    wire [31:0] original_write_data;

    morph_pad_unit u_pad (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_fill        (beat_fill),
        .beat_last        (beat_last),
        .stripe_open      (stripe_open),
        .beat_take        (beat_take),
        .can_send         (can_send),
        .send             (send),
        .send_data        (send_data),
        .send_last        (send_last),
        .send_pad         (send_pad),
        .send_mark        (send_mark),
        .original_full    (original_full),
        .original_empty   (original_empty),
        .original_write   (original_write),
        .original_data    (original_write_data),
        .hold_stripes     (hold_stripes),
        .request_pad_rows (request_pad_rows),
        .at_pad_row_start (at_pad_row_start),
        .launch_mark      (launch_mark),
        .launch_cancel    (launch_cancel)
    );

    // LINK TO STAGE 0
    morph_link_tx #(
        .DEPTH (STAGE_DEPTH)
    ) u_link (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .send          (send),
        .data          (send_data),
        .last          (send_last),
        .pad           (send_pad),
        .mark          (send_mark),
        .can_send      (can_send),
        .can_send_next (),
        .link_data     (dn_data),
        .link_last     (dn_last),
        .link_pad      (dn_pad),
        .link_mark     (dn_mark),
        .link_valid    (dn_valid),
        .link_credit   (dn_credit)
    );

    // ORIGINAL DELAY
    reg         store;
    wire        original_pop;
    wire        original_valid;
    wire [31:0] original_data;

    // Originals are kept only for the top-hat modes. The flag may lag the mode
    // by a cycle, because a commit switches it with the chain drained and at
    // least 16 pad rows go before the next stripe.
    always @(posedge clk) begin
        if (!core_reset_n) begin
            store <= 1'b0;
        end else begin
            store <= mode[0] ^ mode[1];
        end
    end

    morph_original_fifo u_original (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .store          (store),
        .write          (original_write),
        .write_data     (original_write_data),
        .pop            (original_pop),
        .full           (original_full),
        .empty          (original_empty),
        .original_valid (original_valid),
        .original_data  (original_data)
    );

    // RESULT OUTPUT
    morph_tophat_output u_output (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .ret_data       (ret_data),
        .ret_last       (ret_last),
        .ret_pad        (ret_pad),
        .ret_mark       (ret_mark),
        .ret_valid      (ret_valid),
        .ret_credit     (ret_credit),
        .mode           (mode),
        .store          (store),
        .threshold      (threshold),
        .original_valid (original_valid),
        .original_data  (original_data),
        .original_pop   (original_pop),
        .mark_returned  (mark_returned),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser)
    );

endmodule

// Return receiver, top-hat arithmetic, threshold mask and AXI4-Stream master.
module morph_tophat_output (
    input  wire        clk,
    input  wire        rst_n,

    // return link from the last stage
    input  wire [31:0] ret_data,
    input  wire        ret_last,
    input  wire        ret_pad,
    input  wire        ret_mark,
    input  wire        ret_valid,
    output reg         ret_credit,

    // active configuration
    input  wire [1:0]  mode,
    input  wire        store,         // originals are kept
    input  wire [7:0]  threshold,

    // original delay
    input  wire        original_valid,
    input  wire [31:0] original_data,
    output wire        original_pop,

    output wire        mark_returned,

    output reg  [31:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,
    output reg         m_axis_tlast,
    output reg  [4:0]  m_axis_tuser
);

    localparam DEPTH = 16;

    // RECEIVER INPUT REGISTER
    reg  [31:0] input_data;
    reg         input_last;
    reg         input_pad;
    reg         input_mark;
    reg         input_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= ret_valid;
        end
        input_data <= ret_data;
        input_last <= ret_last;
        input_pad <= ret_pad;
        input_mark <= ret_mark;
    end

    // RECEIVER BUFFER
    // The sender holds DEPTH credits and every pop returns one, so the buffer
    // and its head register never overflow. The head is a register so that the
    // pop decision starts from flops.
    reg  [34:0] buffer [0:DEPTH-1];
    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;
    reg         head_valid;
    reg  [31:0] head_data;
    reg         head_last;
    reg         head_pad;
    reg         head_mark;
    wire        buffer_empty;
    wire        head_load;
    wire        pop;

    assign buffer_empty = (write_pointer == read_pointer);
    assign head_load = (~head_valid | pop) & ~buffer_empty;

    always @(posedge clk) begin
        if (input_valid) begin
            buffer[write_pointer[3:0]] <= {input_mark, input_pad, input_last, input_data};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            head_valid <= 1'b0;
            ret_credit <= 1'b0;
        end else begin
            if (input_valid) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (head_load) begin
                read_pointer <= read_pointer + 5'd1;
                head_valid <= 1'b1;
            end else if (pop) begin
                head_valid <= 1'b0;
            end
            ret_credit <= pop;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            {head_mark, head_pad, head_last, head_data} <= buffer[read_pointer[3:0]];
        end
    end

    // ROW TRACKING
    // A row whose beat 0 is pad is a pad row and goes nowhere. Pad beats inside
    // a real row are fill beats.
    reg  [5:0]  row_beat;
    reg         row_start;            // head is beat 0 of a row
    reg         row_pad;
    reg         after_pad;            // next real row opens a stripe
    wire        pad_row_beat;
    wire        stage_free;

    assign pad_row_beat = row_start ? head_pad : row_pad;
    assign pop = head_valid & (pad_row_beat | (stage_free & (original_valid | ~store)));
    assign original_pop = pop & ~pad_row_beat;
    assign mark_returned = pop & head_mark;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_beat <= 6'd0;
            row_start <= 1'b1;
            row_pad <= 1'b0;
            after_pad <= 1'b1;
        end else if (pop) begin
            row_beat <= row_beat + 6'd1;
            row_start <= (row_beat == 6'd63);
            if (row_start) begin
                row_pad <= head_pad;
                after_pad <= head_pad;
            end
        end
    end

    // SELECT STAGE
    // Mode and threshold travel with the beat, because a commit may switch them
    // while the last beats of a stripe wait for m_axis_tready.
    reg         select_valid;
    reg  [31:0] select_result;
    reg  [31:0] select_original;
    reg         select_fill;
    reg         select_first;
    reg         select_last;
    reg  [1:0]  select_mode;
    reg  [7:0]  select_threshold;
    reg         compute_valid;
    reg         skid_valid;
    wire        compute_move;
    wire        select_move;

    assign compute_move = compute_valid & ~skid_valid;
    assign select_move = select_valid & (~compute_valid | compute_move);
    assign stage_free = ~select_valid | select_move;

    // The select registers load whenever the stage is free and only the valid
    // flag depends on the pop, which keeps the pop fanout small.
    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else if (stage_free) begin
            select_valid <= original_pop;
        end
    end

    always @(posedge clk) begin
        if (stage_free) begin
            select_result <= head_data;
            select_original <= original_data;
            select_fill <= head_pad;
            select_first <= row_start & after_pad;
            select_last <= head_last;
            select_mode <= mode;
            select_threshold <= threshold;
        end
    end

    // TOP-HAT
    reg  [31:0] pixel_data;
    reg  [7:0]  pixel_original;
    reg  [7:0]  pixel_result;
    reg  [7:0]  pixel_out;
    integer     i;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            pixel_original = select_original[8 * i +: 8];
            pixel_result = select_result[8 * i +: 8];
            case (select_mode)
                2'd1: pixel_out = (pixel_original > pixel_result) ? pixel_original - pixel_result : 8'd0;
                2'd2: pixel_out = (pixel_result > pixel_original) ? pixel_result - pixel_original : 8'd0;
                default: pixel_out = pixel_result;
            endcase
            if (select_fill) begin
                pixel_out = 8'd0;
            end
            pixel_data[8 * i +: 8] = pixel_out;
        end
    end

    // COMPUTE STAGE
    reg  [31:0] compute_data;
    reg         compute_first;
    reg         compute_last;
    reg  [7:0]  compute_threshold;

    always @(posedge clk) begin
        if (!rst_n) begin
            compute_valid <= 1'b0;
        end else if (select_move) begin
            compute_valid <= 1'b1;
        end else if (compute_move) begin
            compute_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (select_move) begin
            compute_data <= pixel_data;
            compute_first <= select_first;
            compute_last <= select_last;
            compute_threshold <= select_threshold;
        end
    end

    // THRESHOLD MASK
    reg  [3:0]  out_mask;
    integer     j;

    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            out_mask[j] = (compute_data[8 * j +: 8] > compute_threshold);
        end
    end

    // OUTPUT REGISTER AND SKID
    // The pipeline stops on the registered skid state alone, so m_axis_tready
    // reaches only this last register pair.
    reg  [31:0] skid_data;
    reg         skid_last;
    reg  [4:0]  skid_user;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (m_axis_tvalid & ~m_axis_tready) begin
            if (compute_move) begin
                skid_valid <= 1'b1;
            end
        end else begin
            m_axis_tvalid <= skid_valid | compute_move;
            skid_valid <= 1'b0;
        end
    end

    // The skid register follows the compute stage while it is empty, so only
    // the output register enables depend on m_axis_tready.
    always @(posedge clk) begin
        if (~skid_valid) begin
            skid_data <= compute_data;
            skid_last <= compute_last;
            skid_user <= {out_mask, compute_first};
        end
    end

    always @(posedge clk) begin
        if (~m_axis_tvalid | m_axis_tready) begin
            if (skid_valid) begin
                m_axis_tdata <= skid_data;
            end else if (compute_move) begin
                m_axis_tdata <= compute_data;
            end
        end
    end

    // Sideband outputs are reset so that no control output is unknown
    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 5'd0;
        end else if (~m_axis_tvalid | m_axis_tready) begin
            if (skid_valid) begin
                m_axis_tlast <= skid_last;
                m_axis_tuser <= skid_user;
            end else if (compute_move) begin
                m_axis_tlast <= compute_last;
                m_axis_tuser <= {out_mask, compute_first};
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

    // RETURN LINK CHECKS
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (~input_valid | (write_pointer[3:0] != read_pointer[3:0]) | (write_pointer[4] == read_pointer[4]));
            assert (row_start == (row_beat == 6'd0));
            assert (~pop | (head_last == (row_beat == 6'd63)));
            assert (~(pop & head_mark) | (head_pad & (row_beat == 6'd0)));
            assert (~(pop & ~pad_row_beat & (row_beat == 6'd0) & head_pad));
        end
    end

    // AXI4-STREAM RULES AT THE MASTER PORT
    reg        stalled;
    reg [31:0] stalled_data;
    reg        stalled_last;
    reg [4:0]  stalled_user;

    always @(posedge clk) begin
        if (!rst_n) begin
            stalled <= 1'b0;
        end else begin
            stalled <= m_axis_tvalid & ~m_axis_tready;
        end
        stalled_data <= m_axis_tdata;
        stalled_last <= m_axis_tlast;
        stalled_user <= m_axis_tuser;
    end

    always @(posedge clk) begin
        if (checks_armed & rst_n & stalled) begin
            assert (m_axis_tvalid);
            assert (m_axis_tdata == stalled_data);
            assert (m_axis_tlast == stalled_last);
            assert (m_axis_tuser == stalled_user);
        end
    end

endmodule

// Delay FIFO of original beats in eight single-port banks, 8192 beats deep.
module morph_original_fifo (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        store,         // keep originals, top-hat modes only
    input  wire        write,
    input  wire [31:0] write_data,
    input  wire        pop,

    output wire        full,
    output wire        empty,
    output wire        original_valid,
    output wire [31:0] original_data
);

    localparam [1:0] QUEUE_SLOTS = 2'd3;

    // WRITE REGISTER
    // Beats are registered on entry, which keeps the pad unit's take decision
    // off the bank scheduling paths. Pops reach the count a cycle late too,
    // which only delays full and empty going away.
    reg         write_held;
    reg  [31:0] write_held_data;
    reg         pop_held;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_held <= 1'b0;
            pop_held <= 1'b0;
        end else begin
            write_held <= write;
            pop_held <= pop;
        end
        write_held_data <= write_data;
    end

    // OCCUPANCY
    // Every real-row beat is counted, stored or not, so the pad unit can tell
    // when the chain holds no stripe in either output mode. The held beat counts
    // towards full and empty.
    reg  [13:0] count;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 14'd0;
        end else if (write_held & ~pop_held) begin
            count <= count + 14'd1;
        end else if (pop_held & ~write_held) begin
            count <= count - 14'd1;
        end
    end

    // Full is registered for the next cycle from the count, the held beat and
    // this cycle's write. Pops are left out, so it may stay set a cycle longer.
    reg         full_flag;
    wire        count_at_limit;
    wire        count_near_limit;

    assign count_at_limit = count[13] | ((&count[12:0]) & write_held);
    assign count_near_limit = count[13] | (&count[12:0]) | ((count[12:0] == 13'h1ffe) & write_held);

    always @(posedge clk) begin
        if (!rst_n) begin
            full_flag <= 1'b0;
        end else if (store) begin
            full_flag <= count_at_limit | (write & count_near_limit);
        end else begin
            full_flag <= &count[13:1];
        end
    end

    // Empty is registered the same way, with the pop that the count takes next
    reg         empty_flag;

    always @(posedge clk) begin
        if (!rst_n) begin
            empty_flag <= 1'b1;
        end else begin
            empty_flag <= ~write & ~write_held & ((count == 14'd0) | ((count == 14'd1) & pop_held));
        end
    end

    assign full = full_flag;
    assign empty = empty_flag;

    // WORD ASSEMBLY
    // Word k goes to bank k mod 8 at address k / 8. A write always gets its bank,
    // and the staging word stays put until the bank has sampled it.
    reg  [127:0] staging;
    reg  [1:0]   write_beat;
    reg  [11:0]  write_word;          // bit 11 is the wrap flag
    wire         write_store;
    wire         write_issue;

    assign write_store = store & write_held;
    assign write_issue = write_store & (write_beat == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_beat <= 2'd0;
            write_word <= 12'd0;
        end else if (write_store) begin
            write_beat <= write_beat + 2'd1;
            if (write_beat == 2'd3) begin
                write_word <= write_word + 12'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (write_store) begin
            case (write_beat)
                2'd0: staging[31:0] <= write_held_data;
                2'd1: staging[63:32] <= write_held_data;
                2'd2: staging[95:64] <= write_held_data;
                default: staging[127:96] <= write_held_data;
            endcase
        end
    end

    // PREFETCH SCHEDULING
    // Words are read ahead into three queue slots. A read that meets the write in
    // its bank waits a cycle, and the queue depth hides that wait. A slot is
    // given back a cycle after its last beat leaves.
    reg  [11:0] read_word;
    reg  [1:0]  allocated;            // slots reading or holding a word
    reg  [1:0]  alloc_slot;
    reg  [1:0]  head_slot;
    reg  [1:0]  head_beat;
    reg  [2:0]  slot_ready;
    reg         head_done_held;

    wire        read_wanted;
    wire        read_conflict;
    wire        read_issue;
    wire        head_done;

    assign read_wanted = (read_word != write_word) & (allocated != QUEUE_SLOTS);
    assign read_conflict = write_issue & (write_word[2:0] == read_word[2:0]);
    assign read_issue = read_wanted & ~read_conflict;
    assign head_done = store & pop & (head_beat == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_word <= 12'd0;
            allocated <= 2'd0;
            alloc_slot <= 2'd0;
            head_done_held <= 1'b0;
        end else begin
            head_done_held <= head_done;
            if (read_issue) begin
                read_word <= read_word + 12'd1;
                alloc_slot <= (alloc_slot == 2'd2) ? 2'd0 : alloc_slot + 2'd1;
            end
            if (read_issue & ~head_done_held) begin
                allocated <= allocated + 2'd1;
            end else if (head_done_held & ~read_issue) begin
                allocated <= allocated - 2'd1;
            end
        end
    end

    // BANK CONTROL REGISTERS
    reg  [7:0] bank_enable;
    reg  [7:0] bank_write;
    reg  [7:0] bank_address [0:7];
    wire [7:0] read_bank;
    wire [7:0] write_select;
    wire [7:0] read_select;

    integer b;

    assign read_bank = 8'd1 << read_word[2:0];
    assign write_select = write_issue ? (8'd1 << write_word[2:0]) : 8'd0;
    assign read_select = read_issue ? read_bank : 8'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_enable <= 8'd0;
            bank_write <= 8'd0;
        end else begin
            bank_enable <= write_select | read_select;
            bank_write <= write_select;
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 8; b = b + 1) begin
            if (write_select[b]) begin
                bank_address[b] <= write_word[10:3];
            end else if (read_select[b]) begin
                bank_address[b] <= read_word[10:3];
            end
        end
    end

    // BANKS
    wire [127:0] bank_data [0:7];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : bank
            morph_sram_256x128 u_sram (
                .clk          (clk),
                .enable       (bank_enable[g]),
                .write_enable (bank_write[g]),
                .address      (bank_address[g]),
                .write_data   (staging),
                .read_data    (bank_data[g])
            );
        end
    endgenerate

    // READ CAPTURE
    // The macro drives X on a cycle without enable, so the read word is taken
    // through the bank-select mux in the cycle after its access and only then.
    reg         access_valid;
    reg  [7:0]  access_bank;
    reg  [1:0]  access_slot;
    reg         capture_valid;
    reg  [7:0]  capture_bank;
    reg  [1:0]  capture_slot;
    reg  [127:0] captured;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            access_valid <= read_issue;
            capture_valid <= access_valid;
        end
        access_bank <= read_bank;
        access_slot <= alloc_slot;
        capture_bank <= access_bank;
        capture_slot <= access_slot;
    end

    always @(*) begin
        captured = 128'd0;
        for (b = 0; b < 8; b = b + 1) begin
            captured = captured | (bank_data[b] & {128{capture_bank[b]}});
        end
    end

    // WORD QUEUE
    reg  [127:0] queue_word [0:2];
    reg  [127:0] head_word;
    wire [2:0]   capture_fill;
    wire [2:0]   head_free;

    assign capture_fill = capture_valid ? (3'd1 << capture_slot) : 3'd0;
    assign head_free = head_done ? (3'd1 << head_slot) : 3'd0;

    always @(posedge clk) begin
        if (capture_valid) begin
            queue_word[capture_slot] <= captured;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_ready <= 3'd0;
            head_slot <= 2'd0;
            head_beat <= 2'd0;
        end else begin
            slot_ready <= (slot_ready & ~head_free) | capture_fill;
            if (store & pop) begin
                head_beat <= head_beat + 2'd1;
            end
            if (head_done) begin
                head_slot <= (head_slot == 2'd2) ? 2'd0 : head_slot + 2'd1;
            end
        end
    end

    always @(*) begin
        case (head_slot)
            2'd0: head_word = queue_word[0];
            2'd1: head_word = queue_word[1];
            default: head_word = queue_word[2];
        endcase
    end

    assign original_valid = slot_ready[head_slot];
    assign original_data = head_word[32 * head_beat +: 32];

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

    // FIFO CHECKS
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (~(store & pop & ~original_valid));
            assert (~(pop & (count == {13'd0, pop_held})));
            assert (~(write & full));
            assert (empty == ((count == 14'd0) & ~write_held));
            assert (~(read_issue & write_issue & (read_word[2:0] == write_word[2:0])));
            assert (~(capture_valid & slot_ready[capture_slot]));
        end
    end

endmodule

// Backward extrema banks of one chord, even words in bank 0 and odd words in bank 1.
module morph_extrema_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         step,
    input  wire         restart,
    input  wire [1:0]   next_enable,    // bank accessed on the next step
    input  wire         next_write,     // next access is a push
    input  wire [1:0]   next_release,   // next access is a pop
    input  wire [15:0]  next_address,   // {bank 1, bank 0}
    input  wire [255:0] write_data,     // {bank 1, bank 0}, sampled on the push step
    output wire [255:0] read_data
);

    reg [1:0]  enable;
    reg        write;
    reg [1:0]  release_slot;
    reg [15:0] address;

    // ACCESS REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 2'b00;
        end else if (step) begin
            enable <= next_enable;
        end
    end

    always @(posedge clk) begin
        if (step) begin
            write        <= next_write;
            release_slot <= next_release;
            address      <= next_address;
        end
    end

    // BANKS
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            morph_sram_256x128 u_sram (
                .clk          (clk),
                .enable       (enable[b] & step),
                .write_enable (write),
                .address      (address[8*b +: 8]),
                .write_data   (write_data[128*b +: 128]),
                .read_data    (read_data[128*b +: 128])
            );
        end
    endgenerate

    // SLOT REUSE CHECK
    // A slot holds a backward extremum from its push until its pop. After a
    // reset or a switch every slot counts as popped.
    reg [255:0] unread_even;
    reg [255:0] unread_odd;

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
        if (!rst_n || restart) begin
            unread_even <= {256{1'b0}};
            unread_odd  <= {256{1'b0}};
        end else if (step) begin
            if (enable[0] && write) begin
                assert (!checks_armed || !unread_even[address[7:0]]);
                unread_even[address[7:0]] <= 1'b1;
            end
            if (enable[0] && release_slot[0]) begin
                unread_even[address[7:0]] <= 1'b0;
            end
            if (enable[1] && write) begin
                assert (!checks_armed || !unread_odd[address[15:8]]);
                unread_odd[address[15:8]] <= 1'b1;
            end
            if (enable[1] && release_slot[1]) begin
                unread_odd[address[15:8]] <= 1'b0;
            end
        end
    end

endmodule

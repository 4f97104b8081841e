// Input row buffer of 64 rows in four banks of 16-pixel words.
module morph_input_buffer #(
    parameter CHORDS = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_enable,
    input  wire                step,
    input  wire [5:0]          beat,            // beat of the current step
    input  wire [5:0]          row,             // row of the current step
    input  wire [31:0]         in_data,
    input  wire                invert,          // dilation, pixels are stored complemented
    input  wire [CHORDS-1:0]   next_request,    // chord reads on the next step
    input  wire [2*CHORDS-1:0] next_bank,
    input  wire [8*CHORDS-1:0] next_address,
    output wire [511:0]        read_data
);

    // WORD ASSEMBLY
    wire [127:0] word;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_quarter
            reg  [31:0] pixels;
            wire        quarter_clock;

            morph_clock_gate u_gate (
                .clk         (clk),
                .enable      (step && beat[1:0] == q),
                .test_enable (test_enable),
                .gated_clock (quarter_clock)
            );

            always @(posedge quarter_clock) begin
                pixels <= in_data ^ {32{invert}};
            end

            assign word[32*q +: 32] = pixels;
        end
    endgenerate

    // REQUESTS FOR THE NEXT STEP
    // A word is written on the step after its last beat, which is always
    // phase 0 of the next frame.
    wire write_next = (beat[1:0] == 2'd3);

    reg [3:0]  enable_next;
    reg [3:0]  write_enable_next;
    reg [31:0] address_next;
    reg [11:0] request_count;    // three bits a bank

    integer b;
    integer c;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            write_enable_next[b]     = write_next && beat[3:2] == b[1:0];
            enable_next[b]           = write_enable_next[b];
            address_next[8*b +: 8]   = write_enable_next[b] ? {row, beat[5:4]} : 8'd0;
            request_count[3*b +: 3] = {2'd0, write_enable_next[b]};
            for (c = 0; c < CHORDS; c = c + 1) begin
                if (next_request[c] && next_bank[2*c +: 2] == b[1:0]) begin
                    enable_next[b]         = 1'b1;
                    address_next[8*b +: 8] = address_next[8*b +: 8] | next_address[8*c +: 8];
                    request_count[3*b +: 3] = request_count[3*b +: 3] + 3'd1;
                end
            end
        end
    end

    reg [3:0]  enable;
    reg [3:0]  write_enable;
    reg [31:0] address;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 4'd0;
        end else if (step) begin
            enable <= enable_next;
        end
    end

    always @(posedge clk) begin
        if (step) begin
            write_enable <= write_enable_next;
            address      <= address_next;
        end
    end

    // BANKS
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_bank
            morph_sram_256x128 u_sram (
                .clk          (clk),
                .enable       (enable[g] & step),
                .write_enable (write_enable[g]),
                .address      (address[8*g +: 8]),
                .write_data   (word),
                .read_data    (read_data[128*g +: 128])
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

    // BANK CONFLICT CHECK
    always @(posedge clk) begin
        if (checks_armed && rst_n && step) begin
            assert (request_count[2:0] <= 3'd1);
            assert (request_count[5:3] <= 3'd1);
            assert (request_count[8:6] <= 3'd1);
            assert (request_count[11:9] <= 3'd1);
        end
    end

endmodule

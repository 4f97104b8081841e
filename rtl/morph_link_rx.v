// Link receiver with input registers, a buffer of DEPTH beats and the credit return.
module morph_link_rx #(
    parameter DEPTH = 8                  // 2 to 16 entries
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [31:0] link_data,
    input  wire        link_last,
    input  wire        link_pad,
    input  wire        link_mark,
    input  wire        link_valid,
    output reg         link_credit,

    input  wire        take,
    output wire [31:0] head_data,
    output wire        head_last,
    output wire        head_pad,
    output wire        head_mark,
    output wire        has_data,
    output wire        has_data_next     // a beat is held in the next cycle
);

    // INPUT REGISTERS
    reg        arrived_valid;
    reg [34:0] arrived;

    always @(posedge clk) begin
        if (!rst_n) begin
            arrived_valid <= 1'b0;
        end else begin
            arrived_valid <= link_valid;
        end
    end

    always @(posedge clk) begin
        arrived <= {link_mark, link_pad, link_last, link_data};
    end

    // BUFFER
    reg  [34:0] entry [0:15];            // entries from DEPTH on stay unused
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  count;
    wire [4:0]  count_next;

    assign count_next = count + {4'd0, arrived_valid} - {4'd0, take};
    assign has_data = (count != 5'd0);
    assign has_data_next = (count_next != 5'd0);

    always @(posedge clk) begin
        if (arrived_valid) begin
            entry[write_pointer] <= arrived;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
            link_credit <= 1'b0;
        end else begin
            if (arrived_valid) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
            end
            if (take) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
            end
            count <= count_next;
            link_credit <= take;
        end
    end

    assign head_data = entry[read_pointer][31:0];
    assign head_last = entry[read_pointer][32];
    assign head_pad = entry[read_pointer][33];
    assign head_mark = entry[read_pointer][34];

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

    // CHECKS
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (!take || has_data);
            assert (count_next <= DEPTH);
        end
    end

endmodule

// Link sender with output registers and a credit counter for the receiver buffer.
module morph_link_tx #(
    parameter DEPTH = 8                  // receiver buffer entries
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        send,
    input  wire [31:0] data,
    input  wire        last,
    input  wire        pad,
    input  wire        mark,
    output wire        can_send,
    output wire        can_send_next,    // a credit is held in the next cycle

    output reg  [31:0] link_data,
    output reg         link_last,
    output reg         link_pad,
    output reg         link_mark,
    output reg         link_valid,
    input  wire        link_credit
);

    // CREDIT COUNTER
    // The returned credit is registered first, so the port drives one flop.
    reg        credit_returned;
    reg  [5:0] credits;
    wire [5:0] credits_next;

    assign credits_next = credits + {5'd0, credit_returned} - {5'd0, send};
    assign can_send = (credits != 6'd0);
    assign can_send_next = (credits_next != 6'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_returned <= 1'b0;
            credits <= DEPTH;
        end else begin
            credit_returned <= link_credit;
            credits <= credits_next;
        end
    end

    // OUTPUT REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            link_last <= 1'b0;
            link_pad <= 1'b0;
            link_mark <= 1'b0;
        end else begin
            link_valid <= send;
            if (send) begin
                link_last <= last;
                link_pad <= pad;
                link_mark <= mark;
            end
        end
    end

    always @(posedge clk) begin
        if (send) begin
            link_data <= data;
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

    // CHECKS
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (!send || can_send);
            assert (credits <= DEPTH);
        end
    end

endmodule

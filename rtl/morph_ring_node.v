// Configuration ring node: frame register, hop decode and register bus.
module morph_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [31:0] ring_out_data,

    output wire        frame_write,         // write frame, any hops
    output wire        frame_commit,        // commit frame, any hops
    output wire [2:0]  frame_hops,
    output wire        register_write,      // write addressed to this node
    output wire        register_read,       // read addressed to this node
    output wire [3:0]  register_address,
    output wire [15:0] register_write_data,
    input  wire [15:0] register_read_data,
    input  wire        write_accept,        // 0 leaves done clear on a refused write
    input  wire        commit_accept,       // sets done on a forwarded commit
    input  wire        frame_drop           // frame is not forwarded
);

    localparam [2:0] OP_NONE   = 3'd0;
    localparam [2:0] OP_WRITE  = 3'd1;
    localparam [2:0] OP_READ   = 3'd2;
    localparam [2:0] OP_COMMIT = 3'd3;

    // FRAME FIELDS
    wire [2:0]  frame_op;
    wire        frame_done;
    wire        frame_here;

    assign frame_op = ring_in_data[31:29];
    assign frame_done = ring_in_data[28];
    assign frame_hops = ring_in_data[27:25];
    assign frame_here = ring_in_valid && (frame_hops == 3'd0);

    assign frame_write = ring_in_valid && (frame_op == OP_WRITE);
    assign frame_commit = ring_in_valid && (frame_op == OP_COMMIT);
    assign register_write = frame_here && (frame_op == OP_WRITE);
    assign register_read = frame_here && (frame_op == OP_READ);
    assign register_address = ring_in_data[24:21];
    assign register_write_data = ring_in_data[15:0];

    // FORWARDED FRAME
    wire        next_done;
    wire [2:0]  next_hops;
    wire [15:0] next_payload;

    assign next_done = frame_done
                     | (register_write && write_accept)
                     | register_read
                     | (frame_commit && commit_accept);
    assign next_hops = (frame_op == OP_NONE) ? frame_hops : frame_hops - 3'd1;
    assign next_payload = register_read ? register_read_data : ring_in_data[15:0];

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 32'd0;
        end else begin
            ring_out_valid <= ring_in_valid && !frame_drop;
            if (ring_in_valid && !frame_drop) begin
                ring_out_data <= {frame_op, next_done, next_hops, ring_in_data[24:16], next_payload};
            end else begin
                ring_out_data <= 32'd0;
            end
        end
    end

endmodule

// Queue memory access arbiter

module rp_queue_port #(
    parameter ADDRESS_BITS = 9
) (
    input  wire                    clk,
    input  wire                    rst_n,

    // transmit read, always served
    input  wire                    read_request,
    input  wire [ADDRESS_BITS-1:0] read_address,

    // lane writes
    input  wire                    write0_request,
    input  wire [ADDRESS_BITS-1:0] write0_address,
    input  wire [63:0]             write0_data,
    output wire                    write0_grant,
    input  wire                    write1_request,
    input  wire [ADDRESS_BITS-1:0] write1_address,
    input  wire [63:0]             write1_data,
    output wire                    write1_grant,

    // memory pins, straight from registers
    output reg                     memory_enable,
    output reg                     memory_write,
    output reg  [ADDRESS_BITS-1:0] memory_address,
    output reg  [63:0]             memory_data
);

    reg  turn;
    wire tie;

    // Give the read priority, then alternate the lanes on a tie
    assign tie          = !read_request && write0_request && write1_request;
    assign write0_grant = !read_request && write0_request && (!write1_request || !turn);
    assign write1_grant = !read_request && write1_request && (!write0_request || turn);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn          <= 1'b0;
            memory_enable <= 1'b0;
            memory_write  <= 1'b0;
        end else begin
            if (tie) begin
                turn <= !turn;
            end
            memory_enable <= read_request || write0_request || write1_request;
            memory_write  <= !read_request && (write0_request || write1_request);
        end
    end

    // Register address and data
    always @(posedge clk) begin
        if (read_request) begin
            memory_address <= read_address;
        end else if (write1_grant) begin
            memory_address <= write1_address;
        end else begin
            memory_address <= write0_address;
        end
        memory_data <= write1_grant ? write1_data : write0_data;
    end

endmodule

// Frame status FIFO across to the core clock

module rp_rx_status_fifo (
    input  wire write_clk,
    input  wire write_rst_n,
    input  wire write_valid,
    input  wire write_bad,
    output wire write_ready,

    input  wire read_clk,
    input  wire read_rst_n,
    output wire read_valid,
    output wire read_bad,
    input  wire read_pop
);

    // Gray pointers for the other side
    reg  [3:0] write_pointer_gray;
    reg  [3:0] read_pointer_gray;

    // Write side
    reg  [7:0] status_bits;
    reg  [3:0] write_pointer;
    wire [3:0] read_pointer_gray_sync;
    wire [3:0] write_pointer_next;
    wire       write_push;

    assign write_push = write_valid & write_ready;
    assign write_pointer_next = write_pointer + {3'd0, write_push};

    bus_sync #(.WIDTH(4)) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_pointer_gray),
        .q     (read_pointer_gray_sync)
    );

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer      <= 4'd0;
            write_pointer_gray <= 4'd0;
        end else begin
            write_pointer      <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    always @(posedge write_clk) begin
        if (write_push) begin
            status_bits[write_pointer[2:0]] <= write_bad;
        end
    end

    // Full when the pointers differ in the two top Gray bits only
    assign write_ready = (write_pointer_gray != {~read_pointer_gray_sync[3:2], read_pointer_gray_sync[1:0]});

    // Read side
    reg  [3:0] read_pointer;
    wire [3:0] write_pointer_gray_sync;
    wire [3:0] read_pointer_next;

    assign read_pointer_next = read_pointer + {3'd0, (read_pop & read_valid)};

    bus_sync #(.WIDTH(4)) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_pointer_gray),
        .q     (write_pointer_gray_sync)
    );

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer      <= 4'd0;
            read_pointer_gray <= 4'd0;
        end else begin
            read_pointer      <= read_pointer_next;
            read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    assign read_valid = (read_pointer_gray != write_pointer_gray_sync);
    assign read_bad   = status_bits[read_pointer[2:0]];

endmodule

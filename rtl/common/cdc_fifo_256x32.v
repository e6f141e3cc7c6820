// Clock-crossing FIFO, 256 words of 32 bits

module cdc_fifo_256x32 (
    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire        write_valid,
    output wire        write_ready,
    input  wire [31:0] write_data,
    output wire [8:0]  write_free,
    input  wire        read_clk,
    input  wire        read_rst_n,
    output wire        read_valid,
    input  wire        read_ready,
    output wire [31:0] read_data,
    output wire [8:0]  read_count,
    input  wire        scan_en
);

    // Gray pointers for the other side
    reg  [8:0] write_pointer_gray;
    reg  [8:0] read_pointer_gray;

    // Write side
    reg  [8:0] write_pointer;
    reg  [8:0] read_pointer_seen;
    reg  [8:0] free_words;
    reg        not_full;
    wire [8:0] read_pointer_gray_sync;
    wire       write_push;
    wire [8:0] write_pointer_next;
    wire [8:0] free_words_next;

    assign write_push = write_valid & not_full;
    assign write_pointer_next = write_pointer + {8'd0, write_push};
    assign free_words_next = 9'd256 - (write_pointer_next - read_pointer_seen);

    // Bring the read pointer over
    bus_sync #(.WIDTH(9)) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_pointer_gray),
        .q     (read_pointer_gray_sync)
    );

    // Count free words against a read pointer one cycle old, which only undercounts
    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer      <= 9'd0;
            write_pointer_gray <= 9'd0;
            read_pointer_seen  <= 9'd0;
            free_words         <= 9'd0;
            not_full           <= 1'b0;
        end else begin
            write_pointer      <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
            read_pointer_seen  <= gray_to_binary(read_pointer_gray_sync);
            free_words         <= free_words_next;
            not_full           <= (free_words_next != 9'd0);
        end
    end

    assign write_ready = not_full;
    assign write_free  = free_words;

    // Storage
    wire [31:0] memory_data;
    wire        memory_read;
    reg  [8:0]  read_pointer;

    sram_2p_256x32 u_memory (
        .write_clk     (write_clk),
        .write_enable  (write_push),
        .write_address (write_pointer[7:0]),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (memory_read),
        .read_address  (read_pointer[7:0]),
        .read_data     (memory_data)
    );

    // Read side
    reg  [8:0]  pop_pointer;
    reg  [8:0]  write_pointer_seen;
    reg  [8:0]  available_words;
    reg         read_stage1;
    reg         read_stage2;
    wire [31:0] prefetch_data [0:3];
    reg  [1:0]  prefetch_head;
    reg  [1:0]  prefetch_tail;
    reg  [2:0]  prefetch_count;
    wire [8:0]  write_pointer_gray_sync;
    wire        read_pop;
    wire [8:0]  pop_pointer_next;
    wire [8:0]  read_pointer_next;
    wire [2:0]  prefetch_reserved;

    bus_sync #(.WIDTH(9)) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_pointer_gray),
        .q     (write_pointer_gray_sync)
    );

    // Issue a read while the four prefetch slots cover the words in flight
    assign prefetch_reserved = prefetch_count + {2'd0, read_stage1} + {2'd0, read_stage2};
    assign memory_read = (write_pointer_seen != read_pointer) && (prefetch_reserved < 3'd4);
    assign read_pointer_next = read_pointer + {8'd0, memory_read};
    assign read_pop = (prefetch_count != 3'd0) & read_ready;
    assign pop_pointer_next = pop_pointer + {8'd0, read_pop};

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer       <= 9'd0;
            read_pointer_gray  <= 9'd0;
            pop_pointer        <= 9'd0;
            write_pointer_seen <= 9'd0;
            available_words    <= 9'd0;
            read_stage1        <= 1'b0;
            read_stage2        <= 1'b0;
            prefetch_head      <= 2'd0;
            prefetch_tail      <= 2'd0;
            prefetch_count     <= 3'd0;
        end else begin
            read_pointer       <= read_pointer_next;
            read_pointer_gray  <= read_pointer_next ^ (read_pointer_next >> 1);
            pop_pointer        <= pop_pointer_next;
            write_pointer_seen <= gray_to_binary(write_pointer_gray_sync);
            available_words    <= write_pointer_seen - pop_pointer_next;
            read_stage1        <= memory_read;
            read_stage2        <= read_stage1;
            prefetch_head      <= prefetch_head + {1'b0, read_pop};
            prefetch_tail      <= prefetch_tail + {1'b0, read_stage2};
            prefetch_count     <= prefetch_count + {2'd0, read_stage2} - {2'd0, read_pop};
        end
    end

    // Catch the word two cycles after its read, clocking each slot only when it is written
    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_prefetch
            wire       slot_clock;
            reg [31:0] entry;

            clock_gate u_slot_gate (
                .clk         (read_clk),
                .enable      (read_stage2 && prefetch_tail == slot),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                entry <= memory_data;
            end

            assign prefetch_data[slot] = entry;
        end
    endgenerate

    assign read_valid = (prefetch_count != 3'd0);
    assign read_data  = prefetch_data[prefetch_head];
    assign read_count = available_words;

    function [8:0] gray_to_binary;
        input [8:0] gray;
        integer bit_index;
        begin
            gray_to_binary[8] = gray[8];
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

endmodule

// Class queue descriptors and ring positions

module rp_queue_desc #(
    parameter INDEX_BITS = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // region reservation
    input  wire        reserve_valid,
    input  wire [10:0] reserve_len,
    output wire [10:0] tail_position,
    output wire [INDEX_BITS-1:0] tail_index,
    output wire        full,

    // frame ends, one from each lane
    input  wire        done0_valid,
    input  wire [INDEX_BITS-1:0] done0_index,
    input  wire        done0_aborted,
    input  wire        done1_valid,
    input  wire [INDEX_BITS-1:0] done1_index,
    input  wire        done1_aborted,

    // oldest frame
    output wire        head_ready,
    output wire [10:0] head_len,
    output wire [10:0] head_position,
    output wire [7:0]  head_words,
    input  wire        pop,

    // transmit reads
    input  wire        read_advance,
    output wire [10:0] read_position
);

    // A descriptor is held from its frame's reservation to its pick, by at most two frames still
    // being written (one a lane) and by complete frames. The scheduler needs a complete frame at
    // each pick and takes a minimum frame (3 words, 6 tx FIFO words) in no less than 6 cycles. A
    // freed descriptor is reserved in the next cycle, and its minimum frame is complete 5 to 10
    // cycles later, as its writes wait behind reads. Two complete frames (12 cycles of reads) cover
    // that, so 4 descriptors keep the tx FIFO filling at 1.6 times the drain, well ahead of its start
    // threshold. A longer frame takes longer to read than to write.
    localparam DEPTH = 1 << INDEX_BITS;

    // Descriptor storage
    wire [10:0]          len_store [0:DEPTH-1];
    reg [DEPTH-1:0]      complete;
    reg [DEPTH-1:0]      aborted;
    reg [INDEX_BITS-1:0] write_index;
    reg [INDEX_BITS-1:0] read_index;
    reg [INDEX_BITS:0]   count;

    // Ring positions, counted modulo 2048 so that the reserved span never aliases
    reg [10:0] tail;
    reg [10:0] head;
    reg [10:0] unread;

    // Region size of the oldest frame, one cycle behind its descriptor
    reg [7:0]  words;
    reg        stale;

    wire       present;
    wire       skip;
    wire       retire;
    wire [7:0] len_words;

    assign tail_position = tail;
    assign tail_index    = write_index;
    assign full          = count[INDEX_BITS];

    // Decide on the oldest frame
    assign present      = (count != {(INDEX_BITS+1){1'b0}}) && complete[read_index] && !stale;
    assign head_ready   = present && !aborted[read_index];
    assign skip         = present && aborted[read_index] && (unread == head);
    assign retire       = pop || skip;

    assign head_len      = len_store[read_index];
    assign head_position = head;
    assign head_words    = words;
    assign read_position = unread;

    assign len_words = head_len[10:3] + {7'd0, |head_len[2:0]};

    // Store a new descriptor, clocking each slot only when it is written
    genvar slot;

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_len
            wire       len_clock;
            reg [10:0] entry;

            clock_gate u_len_gate (
                .clk         (clk),
                .enable      (reserve_valid && write_index == slot),
                .test_enable (scan_en),
                .gated_clk   (len_clock)
            );

            always @(posedge len_clock) begin
                entry <= reserve_len;
            end

            assign len_store[slot] = entry;
        end
    endgenerate

    // Recompute the region size after the oldest descriptor changes.
    // A pop, or a reservation into the oldest slot, makes it stale for one cycle, so the head waits.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words <= 8'd0;
            stale <= 1'b1;
        end else begin
            words <= len_words;
            stale <= retire || (reserve_valid && (write_index == read_index));
        end
    end

    // Mark frames complete
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete <= {DEPTH{1'b0}};
            aborted  <= {DEPTH{1'b0}};
        end else begin
            if (reserve_valid) begin
                complete[write_index] <= 1'b0;
                aborted[write_index]  <= 1'b0;
            end
            if (done0_valid) begin
                complete[done0_index] <= 1'b1;
                aborted[done0_index]  <= done0_aborted;
            end
            if (done1_valid) begin
                complete[done1_index] <= 1'b1;
                aborted[done1_index]  <= done1_aborted;
            end
        end
    end

    // Move the tail on each reservation
    wire tail_clock;

    // A gate in front of reset registers also opens in reset. The reset is then seen on a clock
    // edge as well, as a simulator needs where the reset is low from the start.
    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (!rst_n || reserve_valid),
        .test_enable (scan_en),
        .gated_clk   (tail_clock)
    );

    always @(posedge tail_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= {INDEX_BITS{1'b0}};
            tail        <= 11'd0;
        end else begin
            write_index <= write_index + 1'b1;
            tail        <= tail + {3'd0, reserve_len[10:3]} + {10'd0, |reserve_len[2:0]};
        end
    end

    // Move the head on each pop or skip
    wire head_clock;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (!rst_n || retire),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always @(posedge head_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= {INDEX_BITS{1'b0}};
            head       <= 11'd0;
        end else begin
            read_index <= read_index + 1'b1;
            head       <= head + {3'd0, words};
        end
    end

    // Count the descriptors held
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= {(INDEX_BITS+1){1'b0}};
        end else begin
            count <= count + {{INDEX_BITS{1'b0}}, reserve_valid} - {{INDEX_BITS{1'b0}}, retire};
        end
    end

    // Free a skipped region at once, and a sent one word by word
    wire unread_clock;

    clock_gate u_unread_gate (
        .clk         (clk),
        .enable      (!rst_n || skip || read_advance),
        .test_enable (scan_en),
        .gated_clk   (unread_clock)
    );

    always @(posedge unread_clock or negedge rst_n) begin
        if (!rst_n) begin
            unread <= 11'd0;
        end else if (skip) begin
            unread <= head + {3'd0, words};
        end else begin
            unread <= unread + 11'd1;
        end
    end

endmodule

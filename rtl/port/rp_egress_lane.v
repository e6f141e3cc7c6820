// Egress lane buffer and frame writer

module rp_egress_lane #(
    parameter INDEX_BITS = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // sampled stream word
    input  wire        push,
    input  wire [63:0] push_data,
    input  wire        push_sof,
    input  wire        push_eof,
    input  wire        push_abort,
    input  wire [1:0]  push_class,
    input  wire [10:0] push_len,
    input  wire [7:0]  push_ttl,
    input  wire        push_ringlet,
    input  wire        push_flood,
    output reg         full,

    // region reservation
    output wire                  reserve_request,
    output wire [1:0]            reserve_queue,
    output wire [10:0]           reserve_len,
    output wire [7:0]            reserve_words,
    input  wire                  reserve_grant,
    input  wire                  reserve_refused,
    input  wire [10:0]           reserve_position,
    input  wire [INDEX_BITS-1:0] reserve_index,

    // unread positions of queues A, B committed, B excess, C
    input  wire [43:0] read_positions,

    // queue memory write
    output wire        write_request,
    output wire [1:0]  write_memory,
    output wire [8:0]  write_address,
    output wire [63:0] write_data,
    input  wire        write_grant,

    // frame end
    output wire                  done_valid,
    output wire [1:0]            done_queue,
    output wire [INDEX_BITS-1:0] done_index,
    output wire                  done_aborted
);

    // Six words in all, the oldest in a register and the rest in a ring of five. Full rises at two
    // words held, leaving room for 4 as the switch stream rules ask. At most 3 more words arrive
    // after it rises, so five are ever held. Below two words a lane takes one word per cycle while
    // its writes are granted, twice what a source sends on average.
    localparam WORD_BITS  = 67;
    localparam LABEL_BITS = 32;
    localparam RING_LAST  = 3'd4;
    localparam FULL_COUNT = 3'd2;

    // Oldest word and its frame label
    reg [WORD_BITS-1:0]  head;
    reg [LABEL_BITS-1:0] head_label;
    reg                  head_valid;

    // Ring of words
    wire [WORD_BITS-1:0] buffer [0:4];
    reg [2:0]            write_pointer;
    reg [2:0]            read_pointer;
    reg [2:0]            stored;
    reg [2:0]            count;

    // Labels of the frames that start in the ring. Only a sof word without abort carries one, and
    // every such frame except the last in the ring has at least two words there, so two suffice.
    reg [LABEL_BITS-1:0] labels [0:1];
    reg                  label_write;
    reg                  label_read;

    // Frame in progress
    reg                  busy;
    reg                  first;
    reg                  dropping;
    reg                  unqueued;
    reg [1:0]            queue;
    reg [10:0]           position;
    reg [7:0]            words_left;
    reg [INDEX_BITS-1:0] index;
    reg                  second;
    reg [7:0]            ttl;
    reg                  ringlet;
    reg                  flood;

    wire [WORD_BITS-1:0]  push_word;
    wire [LABEL_BITS-1:0] push_label;
    wire                  push_labelled;
    wire                  push_bad;
    wire [7:0]            push_words;
    reg  [WORD_BITS-1:0]  ring_word;
    wire                  ring_labelled;
    wire                  refill;
    wire                  bypass;
    wire                  ring_write;
    wire                  ring_push;
    wire                  ring_pop;
    wire [63:0]           head_data;
    wire                  head_sof;
    wire                  head_eof;
    wire                  head_abort;
    wire [1:0]            head_class;
    wire [10:0]           head_len;
    wire [7:0]            head_ttl;
    wire                  head_ringlet;
    wire                  head_flood;
    wire                  head_bad;
    wire [7:0]            head_words;

    reg  [10:0]           read_position;
    reg  [10:0]           start_read_position;
    wire [10:0]           distance;
    wire [10:0]           start_distance;
    wire                  fits;
    wire                  fits_next;
    wire                  fits_start;
    reg                   space;
    wire                  stray;
    wire                  cut;
    wire                  abort_word;
    wire                  discard;
    wire                  data_word;
    wire                  written;
    wire                  refused;
    wire                  frame_end;
    wire                  pop;
    wire [2:0]            count_next;

    assign push_word     = {push_data, push_sof, push_eof, push_abort};
    // Size the region as the word arrives, none for a length outside 24 to 1600 bytes, which is
    // dropped. The label carries the size, to keep it out of the reservation path.
    assign push_bad      = (push_len < 11'd24) | (push_len > 11'd1600);
    assign push_words    = push_bad ? 8'd0 : (push_len[10:3] + {7'd0, |push_len[2:0]});
    assign push_label    = {push_class, push_len, push_bad, push_words, push_ttl, push_ringlet, push_flood};
    assign push_labelled = push_sof && !push_abort;

    // Unpack the oldest word
    assign head_data    = head[66:3];
    assign head_sof     = head[2];
    assign head_eof     = head[1];
    assign head_abort   = head[0];
    assign head_class   = head_label[31:30];
    assign head_len     = head_label[29:19];
    assign head_bad     = head_label[18];
    assign head_words   = head_label[17:10];
    assign head_ttl     = head_label[9:2];
    assign head_ringlet = head_label[1];
    assign head_flood   = head_label[0];

    // Check the ring space of the next word a cycle ahead. The unread position only moves
    // forward, so the registered answer is safe, and it keeps the space subtraction out of the
    // write grant and pop paths.
    always @(*) begin
        case (queue)
            2'd0:    read_position = read_positions[10:0];
            2'd1:    read_position = read_positions[21:11];
            2'd2:    read_position = read_positions[32:22];
            default: read_position = read_positions[43:33];
        endcase
        case (head_class)
            2'd0:    start_read_position = read_positions[10:0];
            2'd1:    start_read_position = read_positions[21:11];
            2'd2:    start_read_position = read_positions[32:22];
            default: start_read_position = read_positions[43:33];
        endcase
    end

    assign distance       = position - read_position;
    assign start_distance = reserve_position - start_read_position;
    assign fits           = (queue == 2'd3) ? (distance[10:9] == 2'd0) : (distance[10:8] == 3'd0);
    assign fits_next      = (queue == 2'd3) ? (distance < 11'd511) : (distance < 11'd255);
    assign fits_start     = (head_class == 2'd3) ? (start_distance[10:9] == 2'd0) : (start_distance[10:8] == 3'd0);

    // Classify the oldest word. A sof word that carries abort is a whole bad frame and is dropped here.
    assign reserve_request = !busy && head_valid && head_sof && !head_abort;
    assign stray           = !busy && head_valid && !(head_sof && !head_abort);
    assign cut             = busy && head_valid && head_sof && !first;
    assign abort_word      = busy && head_valid && !cut && head_abort;
    assign discard         = busy && head_valid && !cut && !head_abort && (dropping || (words_left == 8'd0));
    assign data_word       = busy && head_valid && !cut && !head_abort && !dropping && (words_left != 8'd0);
    assign write_request   = data_word && space;
    assign written         = write_request && write_grant;
    assign refused         = reserve_request && reserve_refused;
    assign pop             = stray || abort_word || discard || written || refused;

    // Describe the frame to its queue
    assign reserve_queue   = head_class;
    assign reserve_len     = head_bad ? 11'd0 : head_len;
    assign reserve_words   = head_words;

    // Map the ring position onto its memory
    assign write_memory  = (queue == 2'd0) ? 2'd0 : (queue == 2'd3) ? 2'd2 : 2'd1;
    assign write_address = (queue == 2'd3) ? position[8:0] : {(queue == 2'd2), position[7:0]};

    // Put the new TTL, RI and FL and the bridged mark into header word 3 as the frame is queued
    assign write_data = second ? {head_data[63:32], ttl, ringlet, flood, 1'b1, head_data[20:0]} : head_data;

    // End the frame, good only when eof lands on its last word.
    // A sof before eof cuts the frame, and the sof word then starts the next one.
    // A frame refused by its queue holds no region and ends without telling the queue.
    assign frame_end    = cut || abort_word || ((discard || written) && head_eof);
    assign done_valid   = frame_end && !unqueued;
    assign done_queue   = queue;
    assign done_index   = index;
    assign done_aborted = cut || abort_word || discard || (words_left != 8'd1);

    // Refill the oldest word from the ring, or straight from the input when the ring is empty.
    // The ring write enable does not wait for this cycle's pop, to keep the write path short. A
    // word that the head takes at a pop is then also written to the free slot at the write
    // pointer, which does not advance, so the next word overwrites it.
    assign refill        = !head_valid || pop;
    assign bypass        = refill && (stored == 3'd0);
    assign ring_write    = push && !(!head_valid && (stored == 3'd0));
    assign ring_push     = push && !bypass;
    assign ring_pop      = refill && (stored != 3'd0);
    assign ring_labelled = ring_word[2] && !ring_word[0];

    // Select the oldest ring word, the pointer never passing 4
    always @(*) begin
        case (read_pointer)
            3'd0:    ring_word = buffer[0];
            3'd1:    ring_word = buffer[1];
            3'd2:    ring_word = buffer[2];
            3'd3:    ring_word = buffer[3];
            default: ring_word = buffer[4];
        endcase
    end

    // Hold the ring in latches, written one word per cycle behind a write stage
    wire [5*WORD_BITS-1:0] ring_words;

    latch_file #(
        .WIDTH (WORD_BITS),
        .DEPTH (5)
    ) u_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .write_enable  (ring_write),
        .write_address (write_pointer),
        .write_data    (push_word),
        .words         (ring_words)
    );

    genvar slot;

    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : g_buffer
            assign buffer[slot] = ring_words[slot*WORD_BITS +: WORD_BITS];
        end
    endgenerate

    always @(posedge clk) begin
        if (ring_write && push_labelled) begin
            labels[label_write] <= push_label;
        end
    end

    // Clock the oldest word on each refill, which a bypass always is
    wire head_clock;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (refill),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always @(posedge head_clock) begin
        if (bypass) begin
            head       <= push_word;
            head_label <= push_label;
        end else begin
            head       <= ring_word;
            head_label <= labels[label_read];
        end
    end

    assign count_next = count + {2'd0, push} - {2'd0, pop};

    // Raise full from two stored words, and hold it high in reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid    <= 1'b0;
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            stored        <= 3'd0;
            label_write   <= 1'b0;
            label_read    <= 1'b0;
            count         <= 3'd0;
            full          <= 1'b1;
        end else begin
            if (bypass) begin
                head_valid <= push;
            end else if (refill) begin
                head_valid <= (stored != 3'd0);
            end
            if (ring_push) begin
                write_pointer <= (write_pointer == RING_LAST) ? 3'd0 : write_pointer + 3'd1;
            end
            if (ring_pop) begin
                read_pointer <= (read_pointer == RING_LAST) ? 3'd0 : read_pointer + 3'd1;
            end
            if (ring_push && push_labelled) begin
                label_write <= !label_write;
            end
            if (ring_pop && ring_labelled) begin
                label_read <= !label_read;
            end
            stored <= stored + {2'd0, ring_push} - {2'd0, ring_pop};
            count  <= count_next;
            full   <= (count_next >= FULL_COUNT);
        end
    end

    // Track the frame being written
    wire start;

    assign start = reserve_request && reserve_grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            first      <= 1'b0;
            dropping   <= 1'b0;
            unqueued   <= 1'b0;
            queue      <= 2'd0;
            second     <= 1'b0;
            space      <= 1'b0;
        end else if (start) begin
            busy       <= 1'b1;
            first      <= 1'b1;
            dropping   <= head_bad;
            unqueued   <= 1'b0;
            queue      <= head_class;
            second     <= 1'b0;
            space      <= fits_start;
        end else if (refused) begin
            // Discard the rest of a refused frame at one word per cycle, its sof word now
            busy       <= !head_eof;
            first      <= 1'b0;
            dropping   <= 1'b1;
            unqueued   <= 1'b1;
            queue      <= head_class;
            space      <= 1'b0;
        end else begin
            space <= written ? fits_next : fits;
            if (pop) begin
                first <= 1'b0;
            end
            if (written) begin
                second <= first;
            end
            if (frame_end) begin
                busy <= 1'b0;
            end
        end
    end

    // Load the frame's header fields at its start
    wire start_clock;

    // A gate in front of reset registers also opens in reset. The reset is then seen on a clock
    // edge as well, as a simulator needs where the reset is low from the start.
    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (!rst_n || start),
        .test_enable (scan_en),
        .gated_clk   (start_clock)
    );

    always @(posedge start_clock or negedge rst_n) begin
        if (!rst_n) begin
            index   <= {INDEX_BITS{1'b0}};
            ttl     <= 8'd0;
            ringlet <= 1'b0;
            flood   <= 1'b0;
        end else begin
            index   <= reserve_index;
            ttl     <= head_ttl;
            ringlet <= head_ringlet;
            flood   <= head_flood;
        end
    end

    // Step the ring position on each written word. A start and a written word never meet,
    // since one needs the lane idle and the other busy.
    wire position_clock;

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (!rst_n || start || written),
        .test_enable (scan_en),
        .gated_clk   (position_clock)
    );

    always @(posedge position_clock or negedge rst_n) begin
        if (!rst_n) begin
            position <= 11'd0;
        end else if (start) begin
            position <= reserve_position;
        end else begin
            position <= position + 11'd1;
        end
    end

    // Count the words left, none once a frame is refused
    wire count_clock;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (!rst_n || start || refused || written),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
    );

    always @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
            words_left <= 8'd0;
        end else if (start) begin
            words_left <= head_words;
        end else if (refused) begin
            words_left <= 8'd0;
        end else begin
            words_left <= words_left - 8'd1;
        end
    end

endmodule

// Switch input buffer of one source port

module ingress_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // receive stream from the partition
    input  wire        ing_valid,
    input  wire [63:0] ing_data,
    input  wire        ing_sof,
    input  wire        ing_eof,
    input  wire        ing_abort,
    input  wire [1:0]  ing_class,
    input  wire [10:0] ing_len,
    output reg         ing_stall,

    // port state, sampled at the centre
    input  wire        source_up,
    input  wire [1:0]  egress_up,

    // lookup of each frame's destination
    output wire        lookup_request,
    output wire [47:0] lookup_address,
    output wire        lookup_bridged,
    input  wire        lookup_grant,
    input  wire        decision_push,
    input  wire        decision_drop,
    input  wire [1:0]  decision_cause,
    input  wire        decision_ringlet,
    input  wire [7:0]  decision_ttl,
    input  wire        decision_flood,

    // word offered to the egress port of the chosen ringlet
    output reg         offer_valid,
    output wire        offer_ringlet,
    output reg  [63:0] offer_data,
    output reg         offer_sof,
    output reg         offer_eof,
    output reg         offer_abort,
    output wire [1:0]  offer_class,
    output wire [10:0] offer_len,
    output wire [7:0]  offer_ttl,
    output wire        offer_flood,
    input  wire        offer_grant,

    // frame dropped at the switch
    output reg         drop_valid,
    output reg  [1:0]  drop_cause
);

    // Size the store from the lookup time and the stall loop. A sof waits up to 15 cycles
    // for its decision (scan, the word with the bridged mark, request, 3 cycles of arbitration,
    // 7 engine stages, slot write), and a source sends at most one word every 2 cycles, so
    // back-to-back 24-byte frames count up to 8 words with the input register. Such a source
    // stalls at most briefly while it catches up, and the 4 words that may follow ing_stall
    // fill the store to 12.
    localparam DEPTH           = 12;
    localparam STALL_OCCUPANCY = DEPTH - 4;

    // Give every frame whose sof is stored a slot for its class, LEN and decision. A frame
    // takes at least 2 words (an abort word may follow its sof), so DEPTH / 2 slots suffice.
    localparam SLOTS = DEPTH / 2;

    localparam CAUSE_EGRESS_DOWN = 2'd0;

    localparam STATE_IDLE   = 2'd0;
    localparam STATE_STREAM = 2'd1;
    localparam STATE_DRAIN  = 2'd2;

    // input register
    reg         input_valid;
    reg  [63:0] input_data;
    reg         input_sof;
    reg         input_eof;
    reg         input_abort;
    reg  [1:0]  input_class;
    reg  [10:0] input_len;

    // word store
    // each entry is {data, sof, eof, abort}
    wire [66:0] word_entry [0:DEPTH-1];
    wire [67*DEPTH-1:0] word_bits;
    wire [66:0] read_entry;
    wire [66:0] lookup_entry;
    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;
    reg  [4:0]  lookup_pointer;
    wire [3:0]  occupancy;
    wire        store_word;
    wire        store_sof;

    // frame slots
    wire [12:0] frame_store [0:SLOTS-1];
    wire [12:0] decision_store [0:SLOTS-1];
    wire [13*SLOTS-1:0] frame_bits;
    wire [13*SLOTS-1:0] decision_bits;
    reg  [3:0]  frame_write_pointer;
    reg  [3:0]  decision_write_pointer;
    reg  [3:0]  frame_read_pointer;
    wire        slots_full;
    wire [12:0] frame_head;
    wire [12:0] decision_head;
    wire        decision_ready;
    wire        head_drop;
    wire [1:0]  head_cause;
    wire        head_ringlet;

    // frame state
    reg  [1:0]  state;
    reg         frame_ringlet;
    wire [3:0]  read_index;
    wire [3:0]  lookup_index;
    wire        read_present;
    wire        read_sof;
    wire        read_eof;
    wire        read_abort;
    wire        lookup_present;
    wire        lookup_sof;
    wire        lookup_eof;
    wire        lookup_scan;
    wire        candidate_free;
    wire        mark_word;
    wire        mark_absent;
    reg         candidate_valid;
    reg         candidate_waiting;
    reg  [47:0] candidate_address;
    reg         candidate_bridged;
    wire        source_ended;
    reg         consume;
    reg         pop_decision;
    reg  [1:0]  next_state;
    reg         offer_from_store;
    reg         count_drop;
    reg  [1:0]  count_cause;

    genvar      word;
    genvar      slot;

    // Count pointers to the size, with a wrap bit above the index
    localparam [3:0] LAST_WORD = DEPTH - 1;
    localparam [3:0] WORDS     = DEPTH;
    localparam [2:0] LAST_SLOT = SLOTS[2:0] - 3'd1;

    function [4:0] step;
        input [4:0] pointer;
        begin
            if (pointer[3:0] == LAST_WORD) begin
                step = {~pointer[4], 4'd0};
            end else begin
                step = pointer + 5'd1;
            end
        end
    endfunction

    function [3:0] slot_step;
        input [3:0] pointer;
        begin
            if (pointer[2:0] == LAST_SLOT) begin
                slot_step = {~pointer[3], 3'd0};
            end else begin
                slot_step = pointer + 4'd1;
            end
        end
    endfunction

    function [3:0] distance;
        input [4:0] ahead;
        input [4:0] behind;
        begin
            if (ahead[4] == behind[4]) begin
                distance = ahead[3:0] - behind[3:0];
            end else begin
                distance = ahead[3:0] + WORDS - behind[3:0];
            end
        end
    endfunction

    // Sample the partition's stream
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_data  <= 64'd0;
            input_sof   <= 1'b0;
            input_eof   <= 1'b0;
            input_abort <= 1'b0;
            input_class <= 2'd0;
            input_len   <= 11'd0;
        end else begin
            input_valid <= ing_valid;
            input_data  <= ing_data;
            input_sof   <= ing_sof;
            input_eof   <= ing_eof;
            input_abort <= ing_abort;
            input_class <= ing_class;
            input_len   <= ing_len;
        end
    end

    assign occupancy      = distance(write_pointer, read_pointer);
    assign read_index     = read_pointer[3:0];
    assign lookup_index   = lookup_pointer[3:0];
    assign read_present   = (read_pointer != write_pointer);
    assign lookup_present = (lookup_pointer != write_pointer);
    assign read_entry     = word_entry[read_index];
    assign lookup_entry   = word_entry[lookup_index];
    assign read_sof       = read_entry[2];
    assign read_eof       = read_entry[1];
    assign read_abort     = read_entry[0];

    // No more words of the current frame can arrive once the port is down and the input is empty
    assign source_ended = ~source_up & ~input_valid;

    // Store each word, counting the input register against the stall threshold
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            ing_stall     <= 1'b0;
        end else begin
            ing_stall <= (occupancy + {3'd0, input_valid}) >= STALL_OCCUPANCY;
            if (store_word) begin
                write_pointer <= step(write_pointer);
            end
        end
    end

    // Hold the words in latches, one word written a cycle
    assign slots_full = (frame_write_pointer[2:0] == frame_read_pointer[2:0]) && (frame_write_pointer[3] != frame_read_pointer[3]);
    assign store_word = input_valid && occupancy != WORDS && !(input_sof && slots_full);
    assign store_sof  = store_word && input_sof;

    // Leave the store's latches out of reset, as its flops were, to keep the reset release off
    // 3,840 latches. No word, frame slot or decision is used before it is written.
    latch_file #(
        .WIDTH (67),
        .DEPTH (DEPTH),
        .RESET (0)
    ) u_word_file (
        .clk           (clk),
        .rst_n         (1'b1),
        .test_enable   (scan_en),
        .write_enable  (store_word),
        .write_address (write_pointer[3:0]),
        .write_data    ({input_data, input_sof, input_eof, input_abort}),
        .words         (word_bits)
    );

    generate
        for (word = 0; word < DEPTH; word = word + 1) begin : g_word
            assign word_entry[word] = word_bits[word*67 +: 67];
        end
    endgenerate

    // Look up each frame ahead of the frame being sent. The request waits for the word after
    // the first, whose header word 3 carries the bridged mark, and the address waits in its own
    // register so that the request to the shared engine starts from a register.
    assign lookup_sof     = lookup_entry[2];
    assign lookup_eof     = lookup_entry[1];
    assign candidate_free = !candidate_valid || lookup_grant;
    assign lookup_scan    = lookup_present && (!lookup_sof || (candidate_free && !candidate_waiting));

    // Take the mark from the second word, or none when the frame ends without one
    assign mark_word   = candidate_waiting && lookup_present && !lookup_sof;
    assign mark_absent = candidate_waiting && (lookup_present ? lookup_sof : source_ended);

    assign lookup_request = candidate_valid;
    assign lookup_address = candidate_address;
    assign lookup_bridged = candidate_bridged;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_pointer    <= 5'd0;
            candidate_valid   <= 1'b0;
            candidate_waiting <= 1'b0;
            candidate_address <= 48'd0;
            candidate_bridged <= 1'b0;
        end else begin
            if (lookup_scan) begin
                lookup_pointer <= step(lookup_pointer);
            end
            if (lookup_scan && lookup_sof) begin
                candidate_valid   <= lookup_eof;
                candidate_waiting <= !lookup_eof;
                candidate_address <= lookup_entry[66:19];
                candidate_bridged <= 1'b0;
            end else if (mark_word) begin
                candidate_valid   <= 1'b1;
                candidate_waiting <= 1'b0;
                candidate_bridged <= lookup_entry[24];
            end else if (mark_absent) begin
                candidate_valid   <= 1'b1;
                candidate_waiting <= 1'b0;
            end else if (lookup_grant) begin
                candidate_valid <= 1'b0;
            end
        end
    end

    // Keep class and LEN per frame, and each decision in the slot of its frame
    assign frame_head     = frame_store[frame_read_pointer[2:0]];
    assign decision_head  = decision_store[frame_read_pointer[2:0]];
    assign decision_ready = (decision_write_pointer != frame_read_pointer);
    assign head_drop      = decision_head[12];
    assign head_cause     = decision_head[11:10];
    assign head_ringlet   = decision_head[9];

    latch_file #(
        .WIDTH (13),
        .DEPTH (SLOTS),
        .RESET (0)
    ) u_frame_file (
        .clk           (clk),
        .rst_n         (1'b1),
        .test_enable   (scan_en),
        .write_enable  (store_sof),
        .write_address (frame_write_pointer[2:0]),
        .write_data    ({input_class, input_len}),
        .words         (frame_bits)
    );

    latch_file #(
        .WIDTH (13),
        .DEPTH (SLOTS),
        .RESET (0)
    ) u_decision_file (
        .clk           (clk),
        .rst_n         (1'b1),
        .test_enable   (scan_en),
        .write_enable  (decision_push),
        .write_address (decision_write_pointer[2:0]),
        .write_data    ({decision_drop, decision_cause, decision_ringlet, decision_ttl, decision_flood}),
        .words         (decision_bits)
    );

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            assign frame_store[slot]    = frame_bits[slot*13 +: 13];
            assign decision_store[slot] = decision_bits[slot*13 +: 13];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_write_pointer    <= 4'd0;
            decision_write_pointer <= 4'd0;
            frame_read_pointer     <= 4'd0;
        end else begin
            if (store_sof) begin
                frame_write_pointer <= slot_step(frame_write_pointer);
            end
            if (decision_push) begin
                decision_write_pointer <= slot_step(decision_write_pointer);
            end
            if (pop_decision) begin
                frame_read_pointer <= slot_step(frame_read_pointer);
            end
        end
    end

    // Offer the word at the read pointer, or an abort word that ends a broken frame
    always @(*) begin
        offer_valid      = 1'b0;
        offer_from_store = 1'b1;
        consume          = 1'b0;
        pop_decision     = 1'b0;
        next_state       = state;
        count_drop       = 1'b0;
        count_cause      = CAUSE_EGRESS_DOWN;

        case (state)
            STATE_IDLE: begin
                if (read_present && !read_sof) begin
                    consume = 1'b1;
                end else if (read_present && decision_ready) begin
                    if (head_drop || !egress_up[head_ringlet]) begin
                        count_drop   = 1'b1;
                        count_cause  = head_drop ? head_cause : CAUSE_EGRESS_DOWN;
                        pop_decision = 1'b1;
                        consume      = 1'b1;
                        next_state   = read_eof ? STATE_IDLE : STATE_DRAIN;
                    end else begin
                        offer_valid = 1'b1;
                        if (offer_grant) begin
                            pop_decision = 1'b1;
                            consume      = 1'b1;
                            next_state   = read_eof ? STATE_IDLE : STATE_STREAM;
                        end
                    end
                end
            end

            STATE_STREAM: begin
                if (!egress_up[frame_ringlet]) begin
                    count_drop = 1'b1;
                    next_state = STATE_DRAIN;
                end else if (read_present && !read_sof) begin
                    offer_valid = 1'b1;
                    if (offer_grant) begin
                        consume    = 1'b1;
                        next_state = read_eof ? STATE_IDLE : STATE_STREAM;
                    end
                end else if (read_present || source_ended) begin
                    offer_valid      = 1'b1;
                    offer_from_store = 1'b0;
                    if (offer_grant) begin
                        next_state = STATE_IDLE;
                    end
                end
            end

            default: begin
                if (read_present && !read_sof) begin
                    consume    = 1'b1;
                    next_state = read_eof ? STATE_IDLE : STATE_DRAIN;
                end else if (read_present || source_ended) begin
                    next_state = STATE_IDLE;
                end
            end
        endcase
    end

    assign offer_ringlet = (state == STATE_IDLE) ? head_ringlet : frame_ringlet;
    assign offer_class   = frame_head[12:11];
    assign offer_len     = frame_head[10:0];
    assign offer_ttl     = decision_head[8:1];
    assign offer_flood   = decision_head[0];

    always @(*) begin
        if (offer_from_store) begin
            offer_data  = read_entry[66:3];
            offer_sof   = read_sof;
            offer_eof   = read_eof;
            offer_abort = read_abort;
        end else begin
            offer_data  = 64'd0;
            offer_sof   = 1'b0;
            offer_eof   = 1'b1;
            offer_abort = 1'b1;
        end
    end

    // Advance the frame state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            frame_ringlet <= 1'b0;
            read_pointer  <= 5'd0;
            drop_valid    <= 1'b0;
            drop_cause    <= 2'd0;
        end else begin
            state      <= next_state;
            drop_valid <= count_drop;
            drop_cause <= count_cause;
            if (state == STATE_IDLE) begin
                frame_ringlet <= head_ringlet;
            end
            if (consume) begin
                read_pointer <= step(read_pointer);
            end
        end
    end

endmodule

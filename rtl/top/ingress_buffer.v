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

    localparam DEPTH           = 16;
    localparam STALL_OCCUPANCY = 5'd12;
    localparam DECISIONS       = 3'd4;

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
    // each entry is {data, class, len, sof, eof, abort}
    wire [79:0] word_entry [0:DEPTH-1];
    wire [79:0] read_entry;
    wire [79:0] lookup_entry;
    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;
    reg  [4:0]  lookup_pointer;
    wire [4:0]  occupancy;
    wire        store_word;

    // decision queue
    reg  [12:0] decision_store [0:3];
    reg  [1:0]  decision_write_pointer;
    reg  [1:0]  decision_read_pointer;
    reg  [2:0]  decision_count;
    reg  [2:0]  decisions_reserved;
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
    wire        lookup_scan;
    reg         candidate_valid;
    reg  [47:0] candidate_address;
    wire        source_ended;
    reg         consume;
    reg         pop_decision;
    reg  [1:0]  next_state;
    reg         offer_from_store;
    reg         count_drop;
    reg  [1:0]  count_cause;

    genvar      word;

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

    assign occupancy      = write_pointer - read_pointer;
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
            ing_stall <= ({1'b0, occupancy} + {5'd0, input_valid}) >= {1'b0, STALL_OCCUPANCY};
            if (store_word) begin
                write_pointer <= write_pointer + 5'd1;
            end
        end
    end

    // Clock each word of the store only when it is written
    assign store_word = input_valid && occupancy != DEPTH;

    generate
        for (word = 0; word < DEPTH; word = word + 1) begin : g_word
            wire word_clock;

            clock_gate u_word_gate (
                .clk         (clk),
                .enable      (store_word && write_pointer[3:0] == word),
                .test_enable (scan_en),
                .gated_clk   (word_clock)
            );

            reg [79:0] entry;

            always @(posedge word_clock) begin
                entry <= {input_data, input_class, input_len, input_sof, input_eof, input_abort};
            end

            assign word_entry[word] = entry;
        end
    endgenerate

    // Look up each frame's first word ahead of the frame being sent. The address waits in
    // its own register so that the request to the shared engine starts from a register.
    assign lookup_scan    = lookup_present && (!lookup_entry[2] || !candidate_valid || lookup_grant);
    assign lookup_request = candidate_valid && (decisions_reserved != DECISIONS);
    assign lookup_address = candidate_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_pointer    <= 5'd0;
            candidate_valid   <= 1'b0;
            candidate_address <= 48'd0;
        end else begin
            if (lookup_scan) begin
                lookup_pointer <= lookup_pointer + 5'd1;
            end
            if (lookup_scan && lookup_entry[2]) begin
                candidate_valid   <= 1'b1;
                candidate_address <= lookup_entry[79:32];
            end else if (lookup_grant) begin
                candidate_valid <= 1'b0;
            end
        end
    end

    // Queue the decisions, with a place reserved at each grant
    assign decision_head  = decision_store[decision_read_pointer];
    assign decision_ready = (decision_count != 3'd0);
    assign head_drop      = decision_head[12];
    assign head_cause     = decision_head[11:10];
    assign head_ringlet   = decision_head[9];

    always @(posedge clk) begin
        if (decision_push) begin
            decision_store[decision_write_pointer] <= {decision_drop, decision_cause, decision_ringlet,
                                                       decision_ttl, decision_flood};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_write_pointer <= 2'd0;
            decision_read_pointer  <= 2'd0;
            decision_count         <= 3'd0;
            decisions_reserved     <= 3'd0;
        end else begin
            if (decision_push) begin
                decision_write_pointer <= decision_write_pointer + 2'd1;
            end
            if (pop_decision) begin
                decision_read_pointer <= decision_read_pointer + 2'd1;
            end
            decision_count     <= decision_count + {2'd0, decision_push} - {2'd0, pop_decision};
            decisions_reserved <= decisions_reserved + {2'd0, lookup_grant} - {2'd0, pop_decision};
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
    assign offer_class   = read_entry[15:14];
    assign offer_len     = read_entry[13:3];
    assign offer_ttl     = decision_head[8:1];
    assign offer_flood   = decision_head[0];

    always @(*) begin
        if (offer_from_store) begin
            offer_data  = read_entry[79:16];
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
                read_pointer <= read_pointer + 5'd1;
            end
        end
    end

endmodule

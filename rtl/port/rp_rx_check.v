// Receive header check and framing

module rp_rx_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        mac_rst_n,
    input  wire        scan_en,

    // MAC receive
    input  wire        mac_rx_valid,
    output reg         mac_rx_ready,
    input  wire [31:0] mac_rx_data,
    input  wire        mac_rx_sof,
    input  wire        mac_rx_eof,

    // rx FIFO write side
    output wire        fifo_write_valid,
    input  wire        fifo_write_ready,
    output wire [31:0] fifo_write_data,

    // frame status
    output wire        status_write,
    output wire        status_bad,
    input  wire        status_ready,

    // drop events
    output reg         header_crc_drop,
    output reg         length_drop
);

    localparam STATE_IDLE   = 2'd0;
    localparam STATE_HEADER = 2'd1;
    localparam STATE_BODY   = 2'd2;
    localparam STATE_PAD    = 2'd3;

    // Input skid buffer, head in entry 0
    reg  [33:0] skid_entry0;
    reg  [33:0] skid_entry1;
    reg  [1:0]  skid_count;
    reg         ready;
    wire        skid_load;
    wire        skid_take;
    wire [1:0]  skid_count_next;

    wire [31:0] word_data;
    wire        word_sof;
    wire        word_eof;
    wire        word_present;

    assign skid_load = mac_rx_valid & ready;
    assign word_present = (skid_count != 2'd0);
    assign word_data = skid_entry0[31:0];
    assign word_sof  = skid_entry0[32];
    assign word_eof  = skid_entry0[33];
    assign skid_count_next = skid_count + {1'b0, skid_load} - {1'b0, skid_take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count_next;
        end
    end

    // Shift the skid entries, whose data needs no reset
    // They sample the MAC pins, so they keep the ungated clock and the port's skew budget.
    always @(posedge clk) begin
        if (skid_take) begin
            if (skid_count == 2'd2) begin
                skid_entry0 <= skid_entry1;
            end else begin
                skid_entry0 <= {mac_rx_eof, mac_rx_sof, mac_rx_data};
            end
        end else if (skid_load && skid_count == 2'd0) begin
            skid_entry0 <= {mac_rx_eof, mac_rx_sof, mac_rx_data};
        end

        if (skid_load && skid_count_next == 2'd2) begin
            skid_entry1 <= {mac_rx_eof, mac_rx_sof, mac_rx_data};
        end
    end

    // Hold the header words here until the frame is accepted
    wire [33:0] queue_entry [0:7];
    reg  [3:0]  queue_head;
    reg  [3:0]  queue_commit;
    reg  [3:0]  queue_tail;
    wire        queue_has_room;

    assign queue_has_room = ((queue_tail - queue_head) != 4'd8);

    // Frame state
    reg  [1:0]  state;
    reg  [8:0]  word_index;
    reg  [8:0]  last_index;
    reg  [15:0] header_crc;

    // Header check on the fifth word
    wire [15:0] crc_after_word;
    wire [15:0] crc_after_length;
    wire [15:0] frame_length;
    wire        crc_good;
    wire        length_good;

    crc16_word u_crc_word (
        .crc_in  (word_sof ? 16'hFFFF : header_crc),
        .data    (word_data),
        .crc_out (crc_after_word)
    );

    crc16_half u_crc_half (
        .crc_in  (header_crc),
        .data    (word_data[31:16]),
        .crc_out (crc_after_length)
    );

    assign frame_length = word_data[31:16];
    assign crc_good = (crc_after_length == word_data[15:0]);
    assign length_good = (frame_length >= 16'd24) && (frame_length <= 16'd1600);

    // Framing decisions
    reg        push;
    reg [31:0] push_data;
    reg        push_last;
    reg        push_bad;
    reg        commit_all;
    reg        rollback;
    reg        take;
    reg [1:0]  state_next;
    reg [8:0]  word_index_next;
    reg        crc_drop_next;
    reg        length_drop_next;

    always @(*) begin
        push             = 1'b0;
        push_data        = word_data;
        push_last        = 1'b0;
        push_bad         = 1'b0;
        commit_all       = 1'b0;
        rollback         = 1'b0;
        take             = 1'b0;
        state_next       = state;
        word_index_next  = word_index;
        crc_drop_next    = 1'b0;
        length_drop_next = 1'b0;

        case (state)
            STATE_IDLE: begin
                if (word_present && queue_has_room) begin
                    take = 1'b1;
                    if (word_sof && word_eof) begin
                        crc_drop_next = 1'b1;
                    end else if (word_sof) begin
                        push = 1'b1;
                        word_index_next = 9'd1;
                        state_next = STATE_HEADER;
                    end
                end
            end

            STATE_HEADER: begin
                if (word_present && queue_has_room) begin
                    take = ~word_sof;
                    if (word_sof) begin
                        // Drop the short frame and leave the new one for the next cycle
                        crc_drop_next = 1'b1;
                        rollback = 1'b1;
                        state_next = STATE_IDLE;
                    end else if (word_index != 9'd4) begin
                        if (word_eof) begin
                            crc_drop_next = 1'b1;
                            rollback = 1'b1;
                            state_next = STATE_IDLE;
                        end else begin
                            push = 1'b1;
                            word_index_next = word_index + 9'd1;
                        end
                    end else if (!crc_good) begin
                        crc_drop_next = 1'b1;
                        rollback = 1'b1;
                        state_next = STATE_IDLE;
                    end else if (!length_good) begin
                        length_drop_next = 1'b1;
                        rollback = 1'b1;
                        state_next = STATE_IDLE;
                    end else begin
                        push = 1'b1;
                        commit_all = 1'b1;
                        word_index_next = 9'd5;
                        state_next = word_eof ? STATE_PAD : STATE_BODY;
                    end
                end
            end

            STATE_BODY: begin
                if (word_present && queue_has_room) begin
                    if (word_sof) begin
                        // Leave the new frame's first word in place and pad this one
                        state_next = STATE_PAD;
                    end else begin
                        take = 1'b1;
                        push = 1'b1;
                        commit_all = 1'b1;
                        word_index_next = word_index + 9'd1;
                        if (word_index == last_index) begin
                            push_last = 1'b1;
                            push_bad = ~word_eof;
                            state_next = STATE_IDLE;
                        end else if (word_eof) begin
                            state_next = STATE_PAD;
                        end
                    end
                end
            end

            default: begin
                if (queue_has_room) begin
                    push = 1'b1;
                    push_data = 32'd0;
                    commit_all = 1'b1;
                    word_index_next = word_index + 9'd1;
                    if (word_index == last_index) begin
                        push_last = 1'b1;
                        push_bad = 1'b1;
                        state_next = STATE_IDLE;
                    end
                end
            end
        endcase
    end

    assign skid_take = take;

    // Update frame state
    reg crc_drop_seen;
    reg length_drop_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= STATE_IDLE;
            word_index       <= 9'd0;
            crc_drop_seen    <= 1'b0;
            length_drop_seen <= 1'b0;
        end else begin
            state            <= state_next;
            word_index       <= word_index_next;
            crc_drop_seen    <= crc_drop_next;
            length_drop_seen <= length_drop_next;
        end
    end

    // Pass each drop on one edge late. rrst_n reaches this logic two edges after it falls, so a
    // drop decided in the cycle before it fell is still cleared here, as an rrst_n that cuts the
    // header should.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_crc_drop <= 1'b0;
            length_drop     <= 1'b0;
        end else begin
            header_crc_drop <= crc_drop_seen;
            length_drop     <= length_drop_seen;
        end
    end

    // Run the header CRC over words 0 to 3
    wire crc_clock;

    // A gate in front of reset registers also opens in reset. The reset is then seen on a clock
    // edge as well, as a simulator needs where the reset is low from the start.
    clock_gate u_crc_gate (
        .clk         (clk),
        .enable      (!rst_n || (take && (word_sof || (state == STATE_HEADER && word_index != 9'd4)))),
        .test_enable (scan_en),
        .gated_clk   (crc_clock)
    );

    always @(posedge crc_clock or negedge rst_n) begin
        if (!rst_n) begin
            header_crc <= 16'hFFFF;
        end else begin
            header_crc <= crc_after_word;
        end
    end

    // Take the last word's index from LEN in word 4
    wire length_clock;

    clock_gate u_length_gate (
        .clk         (clk),
        .enable      (!rst_n || (state == STATE_HEADER && word_index == 9'd4)),
        .test_enable (scan_en),
        .gated_clk   (length_clock)
    );

    always @(posedge length_clock or negedge rst_n) begin
        if (!rst_n) begin
            last_index <= 9'd0;
        end else begin
            last_index <= frame_length[10:2] - {8'd0, (frame_length[1:0] == 2'd0)};
        end
    end

    // Clear ready on an rclk edge while the ringlet reset holds the logic behind it. The pin
    // also clears at once for rrst_n, which the MAC shares, and the logic here takes words by
    // its own copy, which follows the ringlet reset alone.
    always @(posedge clk or negedge mac_rst_n) begin
        if (!mac_rst_n) begin
            mac_rx_ready <= 1'b0;
        end else begin
            mac_rx_ready <= rst_n && (skid_count_next != 2'd2) && (state_next != STATE_PAD);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= (skid_count_next != 2'd2) && (state_next != STATE_PAD);
        end
    end

    // Queue pointers
    wire [3:0] tail_after_push;
    wire       queue_pop;

    assign tail_after_push = queue_tail + {3'd0, push};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head   <= 4'd0;
            queue_commit <= 4'd0;
            queue_tail   <= 4'd0;
        end else begin
            queue_head <= queue_head + {3'd0, queue_pop};
            if (rollback) begin
                queue_tail <= queue_commit;
            end else begin
                queue_tail <= tail_after_push;
            end
            if (commit_all) begin
                queue_commit <= tail_after_push;
            end
        end
    end

    // Hold the queue entries in latches, written one per cycle behind a write stage
    wire [8*34-1:0] queue_words;

    latch_file #(
        .WIDTH (34),
        .DEPTH (8)
    ) u_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .write_enable  (push),
        .write_address (queue_tail[2:0]),
        .write_data    ({push_bad, push_last, push_data}),
        .words         (queue_words)
    );

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
            assign queue_entry[slot] = queue_words[slot*34 +: 34];
        end
    endgenerate

    // Write committed words to the rx FIFO, and the status with each last word
    wire [33:0] head_entry;
    wire        head_last;
    wire        status_free;
    reg  [1:0]  status_stage_valid;
    reg  [1:0]  status_stage_bad;

    assign head_entry = queue_entry[queue_head[2:0]];
    assign head_last = head_entry[32];
    assign status_free = status_ready && (status_stage_valid == 2'd0);
    assign queue_pop = (queue_head != queue_commit) && fifo_write_ready && (!head_last || status_free);

    assign fifo_write_valid = queue_pop;
    assign fifo_write_data  = head_entry[31:0];

    // Hold each frame status for two edges before it is written. rrst_n reaches this logic two
    // edges after it falls, so a frame whose last word leaves in the cycle before it fell is
    // still cut off here, and its words wait in the FIFO without a status until the stop
    // clears them. One status at a time is in flight, and the FIFO had room for it when its
    // word left, since only this side fills it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_stage_valid <= 2'd0;
            status_stage_bad   <= 2'd0;
        end else begin
            status_stage_valid <= {status_stage_valid[0], queue_pop & head_last};
            status_stage_bad   <= {status_stage_bad[0], head_entry[33]};
        end
    end

    assign status_write = status_stage_valid[1];
    assign status_bad   = status_stage_bad[1];

endmodule

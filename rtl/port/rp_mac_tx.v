// MAC transmit framing

module rp_mac_tx (
    input  wire        rclk,
    input  wire        rst_n,
    input  wire        mac_rst_n,
    input  wire        scan_en,

    // tx FIFO read side, first word falls through
    input  wire        txf_read_valid,
    output wire        txf_read_ready,
    input  wire [31:0] txf_read_data,
    input  wire [8:0]  txf_read_count,

    // MAC transmit
    output reg         mac_tx_valid,
    input  wire        mac_tx_ready,
    output reg  [31:0] mac_tx_data,
    output reg         mac_tx_sof,
    output reg         mac_tx_eof,
    output reg  [3:0]  mac_tx_bvalid
);

    // Start a frame only when the FIFO holds all of it or at least START_WORDS of it, so that it
    // can't underrun. The core side writes one word per core cycle, 1.6 times the rclk drain rate,
    // and never less than 1.2 times, because transmit reads take priority at the queue memory even
    // while both lanes write the same queue.
    localparam START_WORDS = 10'd32;

    // Prefetch buffer, kept full so that the next frame's LEN is known when the current one ends.
    // A full buffer takes a word in each cycle that it sends one, so it holds five words behind
    // the one leaving. When that is a frame's last word, the next frame's word 4 arrives in the
    // same cycle, and the next frame can start at once.
    localparam DEPTH = 4'd6;
    wire [35:0] buffer [0:5];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  count;

    // Framing of arriving words
    reg [8:0]  word_index;
    reg [8:0]  last_index;
    reg        length_known;
    reg [1:0]  last_remainder;

    // Length of the next frame to start
    reg        next_known;
    reg [8:0]  next_words;

    reg        sending;
    reg        sent;

    wire        push;
    wire        push_first;
    wire        length_word;
    wire        push_last;
    wire [10:0] push_len;
    wire [8:0]  push_words;
    reg  [35:0] head;
    reg  [3:0]  head_bvalid;
    wire        head_valid;
    wire        head_first;
    wire        head_last;
    wire [9:0]  available;
    wire        enough;
    wire        send;
    wire        advance;
    wire        pop;

    assign txf_read_ready = (count != DEPTH);
    assign push           = txf_read_valid && txf_read_ready;

    // Tag each word with its place in the frame, reading LEN from word 4
    assign push_first  = (word_index == 9'd0);
    assign push_last   = length_known && (word_index == last_index);
    assign push_len    = txf_read_data[26:16];
    assign push_words  = push_len[10:2] + {8'd0, |push_len[1:0]};
    assign length_word = push && (word_index == 9'd4);

    // Keep LEN mod 4 with each last word, and 0 (four bytes) with the others.
    // The slots are latches, written one per cycle behind a write stage.
    wire [6*36-1:0] buffer_words;

    latch_file #(
        .WIDTH (36),
        .DEPTH (6)
    ) u_buffer (
        .clk           (rclk),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .write_enable  (push),
        .write_address (write_pointer),
        .write_data    ({txf_read_data, push_first, push_last, push_last ? last_remainder : 2'd0}),
        .words         (buffer_words)
    );

    genvar slot;

    generate
        for (slot = 0; slot < 6; slot = slot + 1) begin : g_buffer
            assign buffer[slot] = buffer_words[slot*36 +: 36];
        end
    endgenerate

    // Count the words of each frame
    wire word_clock;

    // A gate in front of reset registers also opens in reset. The reset is then seen on a clock
    // edge as well, as a simulator needs where the reset is low from the start.
    clock_gate u_word_gate (
        .clk         (rclk),
        .enable      (!rst_n || push),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
    );

    always @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 9'd0;
        end else if (push_last) begin
            word_index <= 9'd0;
        end else begin
            word_index <= word_index + 9'd1;
        end
    end

    always @(posedge rclk or negedge rst_n) begin
        if (!rst_n) begin
            length_known <= 1'b0;
        end else if (push) begin
            if (push_last) begin
                length_known <= 1'b0;
            end
            if (word_index == 9'd4) begin
                length_known <= 1'b1;
            end
        end
    end

    // Take the frame's length from word 4
    wire length_clock;

    clock_gate u_length_gate (
        .clk         (rclk),
        .enable      (!rst_n || length_word),
        .test_enable (scan_en),
        .gated_clk   (length_clock)
    );

    always @(posedge length_clock or negedge rst_n) begin
        if (!rst_n) begin
            last_index     <= 9'd0;
            last_remainder <= 2'd0;
            next_words     <= 9'd0;
        end else begin
            last_index     <= push_words - 9'd1;
            last_remainder <= push_len[1:0];
            next_words     <= push_words;
        end
    end

    // Decide whether the frame at the head may start
    always @(*) begin
        case (read_pointer)
            3'd0:    head = buffer[0];
            3'd1:    head = buffer[1];
            3'd2:    head = buffer[2];
            3'd3:    head = buffer[3];
            3'd4:    head = buffer[4];
            default: head = buffer[5];
        endcase
        case (head[1:0])
            2'd0:    head_bvalid = 4'b1111;
            2'd1:    head_bvalid = 4'b1000;
            2'd2:    head_bvalid = 4'b1100;
            default: head_bvalid = 4'b1110;
        endcase
    end

    assign head_valid = (count != 4'd0);
    assign head_first = head[3];
    assign head_last  = head[2];
    assign available  = {6'd0, count} + {1'd0, txf_read_count};
    assign enough     = (available >= START_WORDS) || (available >= {1'b0, next_words});
    assign send       = sending ? head_valid : (head_valid && head_first && next_known && enough);
    assign advance    = !sent || mac_tx_ready;
    assign pop        = advance && send;

    always @(posedge rclk or negedge rst_n) begin
        if (!rst_n) begin
            next_known <= 1'b0;
        end else begin
            if (pop && head_first) begin
                next_known <= 1'b0;
            end
            if (length_word) begin
                next_known <= 1'b1;
            end
        end
    end

    // Move the prefetch pointers
    always @(posedge rclk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
            sending       <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;
                sending      <= !head_last;
            end
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    // Track the word on the MAC pins by a copy of the valid flag that follows the ringlet reset
    // alone, because the pins also clear at once for rrst_n
    always @(posedge rclk or negedge rst_n) begin
        if (!rst_n) begin
            sent <= 1'b0;
        end else if (advance) begin
            sent <= send;
        end
    end

    // Drive the MAC from registers, one word in every ready cycle once a frame has started.
    // They clear on an rclk edge while the ringlet reset holds the logic behind them, and at
    // once only for rrst_n, which the MAC shares.
    always @(posedge rclk or negedge mac_rst_n) begin
        if (!mac_rst_n) begin
            mac_tx_valid <= 1'b0;
        end else if (!rst_n) begin
            mac_tx_valid <= 1'b0;
        end else if (advance) begin
            mac_tx_valid <= send;
        end
    end

    // Drive the word from registers on the ungated clock, as the valid flag is, so that every
    // register that faces the MAC stays inside the port's skew budget
    always @(posedge rclk or negedge mac_rst_n) begin
        if (!mac_rst_n) begin
            mac_tx_data   <= 32'd0;
            mac_tx_sof    <= 1'b0;
            mac_tx_eof    <= 1'b0;
            mac_tx_bvalid <= 4'd0;
        end else if (!rst_n) begin
            mac_tx_data   <= 32'd0;
            mac_tx_sof    <= 1'b0;
            mac_tx_eof    <= 1'b0;
            mac_tx_bvalid <= 4'd0;
        end else if (pop) begin
            mac_tx_data   <= head[35:4];
            mac_tx_sof    <= head_first;
            mac_tx_eof    <= head_last;
            mac_tx_bvalid <= head_bvalid;
        end
    end

endmodule

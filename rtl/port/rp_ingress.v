// Receive frames from the rx FIFO toward the switch

module rp_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // rx FIFO read side
    input  wire        fifo_read_valid,
    output wire        fifo_read_ready,
    input  wire [31:0] fifo_read_data,

    // frame status
    input  wire        status_valid,
    input  wire        status_bad,
    output wire        status_pop,

    // meter
    output reg         meter_valid,
    output reg  [5:0]  meter_context,
    output reg  [10:0] meter_length,
    input  wire        class_valid,
    input  wire [1:0]  class_value,

    // switch, receive side
    output reg         ing_valid,
    output reg  [63:0] ing_data,
    output reg         ing_sof,
    output reg         ing_eof,
    output reg         ing_abort,
    output reg  [1:0]  ing_class,
    output reg  [10:0] ing_len,
    input  wire        ing_stall,

    // counter events
    output reg         evt_rx_valid,
    output reg  [1:0]  evt_rx_class,
    output reg  [10:0] evt_rx_len,
    output reg         bad_frame
);

    // Word queue toward the switch
    wire [65:0] queue_entry [0:3];
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;
    wire        queue_push;
    wire        queue_pop;

    // Frame delimiting by LEN
    reg  [8:0]  word_index;
    reg  [8:0]  last_index;
    reg  [31:0] upper_word;
    reg  [5:0]  service_context;
    wire        word_take;
    wire        word_last;
    wire [10:0] frame_length;

    assign fifo_read_ready = (queue_count != 3'd4);
    assign word_take = fifo_read_valid & fifo_read_ready;
    assign word_last = (word_index > 9'd4) && (word_index == last_index);
    assign frame_length = fifo_read_data[26:16];
    assign queue_push = word_take & (word_index[0] | word_last);

    // Count the words of each frame
    wire word_clock;
    wire length_clock;

    // A gate in front of reset registers also opens in reset. The reset is then seen on a clock
    // edge as well, as a simulator needs where the reset is low from the start.
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (!rst_n || word_take),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
    );

    always @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 9'd0;
        end else if (word_last) begin
            word_index <= 9'd0;
        end else begin
            word_index <= word_index + 9'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            service_context <= 6'd0;
            meter_valid     <= 1'b0;
        end else begin
            meter_valid <= word_take && (word_index == 9'd4);
            if (word_take && word_index == 9'd3) begin
                service_context <= fifo_read_data[5:0];
            end
        end
    end

    // Send LEN and context to the meter with the fifth word
    clock_gate u_length_gate (
        .clk         (clk),
        .enable      (!rst_n || (word_take && word_index == 9'd4)),
        .test_enable (scan_en),
        .gated_clk   (length_clock)
    );

    always @(posedge length_clock or negedge rst_n) begin
        if (!rst_n) begin
            last_index    <= 9'd0;
            meter_context <= 6'd0;
            meter_length  <= 11'd0;
        end else begin
            last_index    <= frame_length[10:2] - {8'd0, (frame_length[1:0] == 2'd0)};
            meter_context <= service_context;
            meter_length  <= frame_length;
        end
    end

    // Pack two words, the earlier in the upper half
    wire upper_clock;

    clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (word_take && !word_index[0]),
        .test_enable (scan_en),
        .gated_clk   (upper_clock)
    );

    always @(posedge upper_clock) begin
        upper_word <= fifo_read_data;
    end

    wire [63:0] packed_word;
    wire        packed_sof;

    assign packed_word = word_index[0] ? {upper_word, fifo_read_data} : {fifo_read_data, 32'd0};
    assign packed_sof = (word_index == 9'd1);

    // Hold the queue entries in latches, written one per cycle behind a write stage
    wire [4*66-1:0] queue_words;

    latch_file #(
        .WIDTH (66),
        .DEPTH (4)
    ) u_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .write_enable  (queue_push),
        .write_address (queue_tail),
        .write_data    ({word_last, packed_sof, packed_word}),
        .words         (queue_words)
    );

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            assign queue_entry[slot] = queue_words[slot*66 +: 66];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_head  <= queue_head + {1'b0, queue_pop};
            queue_tail  <= queue_tail + {1'b0, queue_push};
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    // Class from the meter, held until the first word leaves
    reg        class_ready;
    reg [1:0]  frame_class;
    wire [65:0] head_entry;
    wire        head_sof;
    wire        head_eof;
    reg         stall_seen;

    assign head_entry = queue_entry[queue_head];
    assign head_sof = head_entry[64];
    assign head_eof = head_entry[65];
    assign queue_pop = (queue_count != 3'd0) && !stall_seen && (!head_sof || class_ready) && (!head_eof || status_valid);
    assign status_pop = queue_pop & head_eof;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            class_ready <= 1'b0;
            frame_class <= 2'd0;
            stall_seen  <= 1'b0;
        end else begin
            stall_seen <= ing_stall;
            if (class_valid) begin
                class_ready <= 1'b1;
                frame_class <= class_value;
            end else if (queue_pop && head_sof) begin
                class_ready <= 1'b0;
            end
        end
    end

    // Frame order guarantees one class at a time
    // Simulation only: set once the reset has acted, so that a random start state (before
    // any reset) is never judged
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (class_valid && rst_n && reset_seen) begin
            assert (!class_ready);
        end
    end

    // Switch stream and events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ing_valid    <= 1'b0;
            ing_sof      <= 1'b0;
            ing_eof      <= 1'b0;
            ing_abort    <= 1'b0;
            evt_rx_valid <= 1'b0;
            bad_frame    <= 1'b0;
        end else begin
            ing_valid    <= queue_pop;
            ing_sof      <= queue_pop & head_sof;
            ing_eof      <= queue_pop & head_eof;
            ing_abort    <= queue_pop & head_eof & status_bad;
            evt_rx_valid <= queue_pop & head_sof;
            bad_frame    <= queue_pop & head_eof & status_bad;
        end
    end

    wire data_clock;
    wire frame_clock;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (!rst_n || queue_pop),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    always @(posedge data_clock or negedge rst_n) begin
        if (!rst_n) begin
            ing_data <= 64'd0;
        end else begin
            ing_data <= head_entry[63:0];
        end
    end

    // Give the frame's class and LEN with its first word
    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (!rst_n || (queue_pop && head_sof)),
        .test_enable (scan_en),
        .gated_clk   (frame_clock)
    );

    always @(posedge frame_clock or negedge rst_n) begin
        if (!rst_n) begin
            ing_class    <= 2'd0;
            ing_len      <= 11'd0;
            evt_rx_class <= 2'd0;
            evt_rx_len   <= 11'd0;
        end else begin
            ing_class    <= frame_class;
            ing_len      <= meter_length;
            evt_rx_class <= frame_class;
            evt_rx_len   <= meter_length;
        end
    end

endmodule

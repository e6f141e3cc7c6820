// Transmit scheduler and queue reader

module rp_sched (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // oldest frame of queues A, B committed, B excess, C
    input  wire [3:0]  head_ready,
    input  wire [43:0] head_len,
    input  wire [43:0] head_position,
    input  wire [31:0] head_words,
    output wire [3:0]  pop,

    // shaper
    input  wire        shaper_open,
    output wire        shaped_start,
    output wire [10:0] shaped_len,

    // queue reads
    output wire        read_valid,
    output wire [1:0]  read_queue,
    output wire [10:0] read_position,
    output wire        read_last,
    output wire        read_half,
    input  wire        credit_return,

    // frame length to the rewrite
    input  wire        info_full,
    output wire        info_push,
    output wire [10:0] info_len,

    // counter event
    output reg         evt_tx_valid,
    output reg  [1:0]  evt_tx_class,
    output reg  [10:0] evt_tx_len
);

    localparam CREDITS = 2'd3;

    reg        active;
    reg [1:0]  queue;
    reg [10:0] position;
    reg [7:0]  words_left;
    reg        odd;
    reg        turn;
    reg [1:0]  outstanding;

    wire       issue;
    wire       finishing;
    wire [3:0] eligible;
    reg  [1:0] choice;
    wire       pick;
    reg  [10:0] choice_len;
    reg  [10:0] choice_position;
    reg  [7:0]  choice_words;

    // Read one word of the current frame per cycle while the rewrite has room
    assign issue         = active && (outstanding != CREDITS);
    assign finishing     = issue && (words_left == 8'd1);
    assign read_valid    = issue;
    assign read_queue    = queue;
    assign read_position = position;
    assign read_last     = (words_left == 8'd1);
    assign read_half     = odd;

    // Serve A, then B committed, then B excess and C in turn
    assign eligible = {head_ready[3] && shaper_open, head_ready[2] && shaper_open, head_ready[1:0]};

    always @(*) begin
        if (eligible[0]) begin
            choice = 2'd0;
        end else if (eligible[1]) begin
            choice = 2'd1;
        end else if (eligible[2] && eligible[3]) begin
            choice = turn ? 2'd3 : 2'd2;
        end else if (eligible[2]) begin
            choice = 2'd2;
        end else begin
            choice = 2'd3;
        end
    end

    // Pick the next frame as the last word of the current one is read
    assign pick = (!active || finishing) && !info_full && (eligible != 4'd0);
    assign pop  = pick ? (4'd1 << choice) : 4'd0;

    always @(*) begin
        case (choice)
            2'd0: begin
                choice_len      = head_len[10:0];
                choice_position = head_position[10:0];
                choice_words    = head_words[7:0];
            end
            2'd1: begin
                choice_len      = head_len[21:11];
                choice_position = head_position[21:11];
                choice_words    = head_words[15:8];
            end
            2'd2: begin
                choice_len      = head_len[32:22];
                choice_position = head_position[32:22];
                choice_words    = head_words[23:16];
            end
            default: begin
                choice_len      = head_len[43:33];
                choice_position = head_position[43:33];
                choice_words    = head_words[31:24];
            end
        endcase
    end

    assign shaped_start = pick && choice[1];
    assign shaped_len   = choice_len;

    assign info_push    = pick;
    assign info_len     = choice_len;

    // Load the picked frame or step through the current one
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            turn   <= 1'b0;
        end else begin
            if (pick) begin
                active <= 1'b1;
                if (choice[1]) begin
                    turn <= !choice[0];
                end
            end else if (finishing) begin
                active <= 1'b0;
            end
        end
    end

    // Step the read position and the words left
    wire step_clock;

    // A gate in front of reset registers also opens in reset. The reset is then seen on a clock
    // edge as well, as a simulator needs where the reset is low from the start.
    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (!rst_n || pick || issue),
        .test_enable (scan_en),
        .gated_clk   (step_clock)
    );

    always @(posedge step_clock or negedge rst_n) begin
        if (!rst_n) begin
            position   <= 11'd0;
            words_left <= 8'd0;
        end else if (pick) begin
            position   <= choice_position;
            words_left <= choice_words;
        end else begin
            position   <= position + 11'd1;
            words_left <= words_left - 8'd1;
        end
    end

    // Count reads in flight and words held by the rewrite
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 2'd0;
        end else begin
            outstanding <= outstanding + {1'd0, issue} - {1'd0, credit_return};
        end
    end

    // Report each frame at its start, and keep its queue and last-word half
    wire pick_clock;

    clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (!rst_n || pick),
        .test_enable (scan_en),
        .gated_clk   (pick_clock)
    );

    always @(posedge pick_clock or negedge rst_n) begin
        if (!rst_n) begin
            queue        <= 2'd0;
            odd          <= 1'b0;
            evt_tx_class <= 2'd0;
            evt_tx_len   <= 11'd0;
        end else begin
            queue        <= choice;
            // Drop the low half of the last word when ceil(LEN/4) is odd
            odd          <= choice_len[2] ^ (|choice_len[1:0]);
            evt_tx_class <= choice;
            evt_tx_len   <= choice_len;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_tx_valid <= 1'b0;
        end else begin
            evt_tx_valid <= pick;
        end
    end

endmodule

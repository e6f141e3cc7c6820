// Transmit header rewrite and word split

module rp_tx_rewrite (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // queue read, in the cycle it is decided
    input  wire        issue_valid,
    input  wire [1:0]  issue_memory,
    input  wire        issue_last,
    input  wire        issue_half,

    // memory read registers
    input  wire [63:0] memory0_data,
    input  wire [63:0] memory1_data,
    input  wire [63:0] memory2_data,
    output wire        credit_return,

    // frame length from the scheduler
    input  wire        info_push,
    input  wire [10:0] info_len,
    output wire        info_full,

    // tx FIFO write side
    output reg         txf_write_valid,
    input  wire        txf_write_ready,
    output reg  [31:0] txf_write_data
);

    // Read tags, one stage each for the address register, the macro and the read register
    reg [2:0]  tag_valid;
    reg [5:0]  tag_memory;
    reg [2:0]  tag_last;
    reg [2:0]  tag_half;

    // Word buffer, one entry per read credit. A read returns its credit 6 cycles after it was
    // issued, as the low half of its word leaves, so three credits give one word per cycle.
    wire [65:0] buffer [0:2];
    reg [1:0]  buffer_write;
    reg [1:0]  buffer_read;
    reg [1:0]  buffer_count;

    // Frame lengths
    wire [10:0] info [0:3];
    reg [1:0]  info_write;
    reg [1:0]  info_read;
    reg [2:0]  info_count;

    // Split and rewrite state
    reg        low;
    reg [2:0]  word_index;
    reg [15:0] crc;

    reg  [63:0] read_data;
    reg  [65:0] head;
    wire        head_valid;
    wire        head_last;
    wire        head_half;
    wire [31:0] word;
    wire        frame_end;
    wire        advance;
    wire        emit;
    wire        release_entry;
    wire [10:0] frame_len;
    wire [15:0] crc_seed;
    wire [15:0] crc_word;
    wire [15:0] hec;
    reg  [31:0] rewritten;

    // Follow each read to its data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], issue_valid};
        end
    end

    always @(posedge clk) begin
        tag_memory <= {tag_memory[3:0], issue_memory};
        tag_last   <= {tag_last[1:0], issue_last};
        tag_half   <= {tag_half[1:0], issue_half};
    end

    // Select the memory that was read
    always @(*) begin
        case (tag_memory[5:4])
            2'd0:    read_data = memory0_data;
            2'd1:    read_data = memory1_data;
            default: read_data = memory2_data;
        endcase
    end

    // Clock each buffer entry and frame length only when it is written
    genvar slot;

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_buffer
            wire       word_clock;
            reg [65:0] entry;

            clock_gate u_word_gate (
                .clk         (clk),
                .enable      (tag_valid[2] && buffer_write == slot),
                .test_enable (scan_en),
                .gated_clk   (word_clock)
            );

            always @(posedge word_clock) begin
                entry <= {read_data, tag_last[2], tag_half[2]};
            end

            assign buffer[slot] = entry;
        end

        for (slot = 0; slot < 4; slot = slot + 1) begin : g_info
            wire       info_clock;
            reg [10:0] entry;

            clock_gate u_info_gate (
                .clk         (clk),
                .enable      (info_push && info_write == slot),
                .test_enable (scan_en),
                .gated_clk   (info_clock)
            );

            always @(posedge info_clock) begin
                entry <= info_len;
            end

            assign info[slot] = entry;
        end
    endgenerate

    // Split each 64-bit word, earlier half first
    always @(*) begin
        case (buffer_read)
            2'd0:    head = buffer[0];
            2'd1:    head = buffer[1];
            default: head = buffer[2];
        endcase
    end

    assign head_valid = (buffer_count != 2'd0);
    assign head_last  = head[1];
    assign head_half  = head[0];
    assign word       = low ? head[33:2] : head[65:34];
    assign frame_end  = head_last && (head_half || low);

    assign advance       = !txf_write_valid || txf_write_ready;
    assign emit          = advance && head_valid;
    assign release_entry = emit && (low || (head_last && head_half));
    assign credit_return = release_entry;
    assign info_full     = info_count[2];

    // Rewrite LEN and HEC in word 4, the new TTL, RI and FL being already in word 3
    assign frame_len = info[info_read];
    assign crc_seed  = (word_index == 3'd0) ? 16'hFFFF : crc;

    always @(*) begin
        case (word_index)
            3'd4:    rewritten = {5'd0, frame_len, hec};
            default: rewritten = word;
        endcase
    end

    crc16_word u_crc_word (
        .crc_in  (crc_seed),
        .data    (rewritten),
        .crc_out (crc_word)
    );

    crc16_half u_crc_half (
        .crc_in  (crc),
        .data    ({5'd0, frame_len}),
        .crc_out (hec)
    );

    // Write the tx FIFO from a register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txf_write_valid <= 1'b0;
        end else if (advance) begin
            txf_write_valid <= head_valid;
        end
    end

    wire data_clock;

    // A gate in front of reset registers also opens in reset. The reset is then seen on a clock
    // edge as well, as a simulator needs where the reset is low from the start.
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (!rst_n || (advance && head_valid)),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    always @(posedge data_clock or negedge rst_n) begin
        if (!rst_n) begin
            txf_write_data <= 32'd0;
        end else begin
            txf_write_data <= rewritten;
        end
    end

    // Step through the frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low        <= 1'b0;
            word_index <= 3'd0;
        end else if (emit) begin
            low <= !release_entry;
            if (frame_end) begin
                word_index <= 3'd0;
            end else if (word_index != 3'd5) begin
                word_index <= word_index + 3'd1;
            end
        end
    end

    // Run the header CRC over words 0 to 3
    wire crc_clock;

    clock_gate u_crc_gate (
        .clk         (clk),
        .enable      (!rst_n || (emit && !word_index[2])),
        .test_enable (scan_en),
        .gated_clk   (crc_clock)
    );

    always @(posedge crc_clock or negedge rst_n) begin
        if (!rst_n) begin
            crc <= 16'hFFFF;
        end else begin
            crc <= crc_word;
        end
    end

    // Move the buffer and field pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 2'd0;
            buffer_read  <= 2'd0;
            buffer_count <= 2'd0;
            info_write   <= 2'd0;
            info_read    <= 2'd0;
            info_count   <= 3'd0;
        end else begin
            if (tag_valid[2]) begin
                buffer_write <= (buffer_write == 2'd2) ? 2'd0 : buffer_write + 2'd1;
            end
            if (release_entry) begin
                buffer_read <= (buffer_read == 2'd2) ? 2'd0 : buffer_read + 2'd1;
            end
            buffer_count <= buffer_count + {1'd0, tag_valid[2]} - {1'd0, release_entry};
            if (info_push) begin
                info_write <= info_write + 2'd1;
            end
            if (emit && frame_end) begin
                info_read <= info_read + 2'd1;
            end
            info_count <= info_count + {2'd0, info_push} - {2'd0, emit && frame_end};
        end
    end

endmodule

// Egress queues, scheduler and header rewrite

module rp_egress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // switch stream
    input  wire        egr_valid,
    input  wire        egr_lane,
    input  wire [63:0] egr_data,
    input  wire        egr_sof,
    input  wire        egr_eof,
    input  wire        egr_abort,
    input  wire [1:0]  egr_class,
    input  wire [10:0] egr_len,
    input  wire [7:0]  egr_ttl,
    input  wire        egr_ringlet,
    input  wire        egr_flood,
    output wire [1:0]  egr_full,

    // shaper settings
    input  wire [15:0] fair_rate,
    input  wire [15:0] shaper_burst,

    // counter event
    output wire        evt_tx_valid,
    output wire [1:0]  evt_tx_class,
    output wire [10:0] evt_tx_len,
    output reg         evt_shaped_drop,

    // tx FIFO write side
    output wire        txf_write_valid,
    input  wire        txf_write_ready,
    output wire [31:0] txf_write_data,
    input  wire [8:0]  txf_write_free
);

    // Descriptors per class queue, as 2 to this power
    localparam INDEX_BITS = 2;

    // Sampled switch stream
    reg        sample_valid;
    reg        sample_lane;
    reg [63:0] sample_data;
    reg        sample_sof;
    reg        sample_eof;
    reg        sample_abort;
    reg [1:0]  sample_class;
    reg [10:0] sample_len;
    reg [7:0]  sample_ttl;
    reg        sample_ringlet;
    reg        sample_flood;

    // Lane requests
    wire [1:0]  reserve_request;
    wire [1:0]  reserve_queue   [0:1];
    wire [10:0] reserve_len     [0:1];
    wire [1:0]  reserve_grant;
    wire [1:0]  reserve_refused;
    wire [7:0]  reserve_words   [0:1];
    wire [1:0]  write_request;
    wire [1:0]  write_memory    [0:1];
    wire [8:0]  write_address   [0:1];
    wire [63:0] write_data      [0:1];
    wire [1:0]  write_grant;
    wire [1:0]  done_valid;
    wire [1:0]  done_queue      [0:1];
    wire [INDEX_BITS-1:0] done_index [0:1];
    wire [1:0]  done_aborted;

    // Queue state, packed A, B committed, B excess, C
    wire [43:0] tail_position;
    wire [4*INDEX_BITS-1:0] tail_index;
    wire [3:0]  queue_full;
    wire [3:0]  head_ready;
    wire [43:0] head_len;
    wire [43:0] head_position;
    wire [31:0] head_words;
    wire [3:0]  pop;
    wire [43:0] read_positions;
    wire [3:0]  read_advance;

    // Scheduler and rewrite
    wire        read_valid;
    wire [1:0]  read_queue;
    wire [10:0] read_position;
    wire        read_last;
    wire        read_half;
    wire [1:0]  read_memory;
    wire [8:0]  read_address;
    wire        credit_return;
    wire        shaper_open;
    wire        shaper_holding;
    wire        shaped_start;
    wire [10:0] shaped_len;
    wire        info_full;
    wire        info_push;
    wire [10:0] info_len;

    // Memory pins and grants
    wire [2:0]  memory_enable;
    wire [2:0]  memory_write;
    wire [7:0]  memory0_address;
    wire [8:0]  memory1_address;
    wire [8:0]  memory2_address;
    wire [63:0] memory_write_data [0:2];
    wire [63:0] memory_read_data  [0:2];
    wire [2:0]  memory_grant0;
    wire [2:0]  memory_grant1;

    genvar lane;
    genvar q;

    // Sample the switch stream
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= egr_valid;
        end
    end

    always @(posedge clk) begin
        sample_lane    <= egr_lane;
        sample_data    <= egr_data;
        sample_sof     <= egr_sof;
        sample_eof     <= egr_eof;
        sample_abort   <= egr_abort;
        sample_class   <= egr_class;
        sample_len     <= egr_len;
        sample_ttl     <= egr_ttl;
        sample_ringlet <= egr_ringlet;
        sample_flood   <= egr_flood;
    end

    // Lane buffers and writers
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            rp_egress_lane #(
                .INDEX_BITS (INDEX_BITS)
            ) u_lane (
                .clk              (clk),
                .rst_n            (rst_n),
                .scan_en          (scan_en),
                .push             (sample_valid && (sample_lane == lane)),
                .push_data        (sample_data),
                .push_sof         (sample_sof),
                .push_eof         (sample_eof),
                .push_abort       (sample_abort),
                .push_class       (sample_class),
                .push_len         (sample_len),
                .push_ttl         (sample_ttl),
                .push_ringlet     (sample_ringlet),
                .push_flood       (sample_flood),
                .full             (egr_full[lane]),
                .reserve_request  (reserve_request[lane]),
                .reserve_queue    (reserve_queue[lane]),
                .reserve_len      (reserve_len[lane]),
                .reserve_words    (reserve_words[lane]),
                .reserve_grant    (reserve_grant[lane]),
                .reserve_refused  (reserve_refused[lane]),
                .reserve_position (tail_position[reserve_queue[lane]*11 +: 11]),
                .reserve_index    (tail_index[reserve_queue[lane]*INDEX_BITS +: INDEX_BITS]),
                .read_positions   (read_positions),
                .write_request    (write_request[lane]),
                .write_memory     (write_memory[lane]),
                .write_address    (write_address[lane]),
                .write_data       (write_data[lane]),
                .write_grant      (write_grant[lane]),
                .done_valid       (done_valid[lane]),
                .done_queue       (done_queue[lane]),
                .done_index       (done_index[lane]),
                .done_aborted     (done_aborted[lane])
            );
        end
    endgenerate

    // Keep the free words of the B-excess and C rings, net of this cycle's reservation. Reads
    // in this cycle are counted in the next one, so the figure is never too high.
    reg  [10:0] free_excess;
    reg  [10:0] free_c;
    wire [10:0] free_excess_now;
    wire [10:0] free_c_now;
    wire [10:0] free_now [0:1];
    wire [1:0]  room;
    wire [1:0]  shaped_lane;
    wire [1:0]  refuse;

    assign free_excess_now = 11'd256 - (tail_position[32:22] - read_positions[32:22]);
    assign free_c_now      = 11'd512 - (tail_position[43:33] - read_positions[43:33]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_excess <= 11'd256;
            free_c      <= 11'd512;
        end else begin
            if (reserve_grant[0] && reserve_queue[0] == 2'd2) begin
                free_excess <= free_excess_now - {3'd0, reserve_words[0]};
            end else if (reserve_grant[1] && reserve_queue[1] == 2'd2) begin
                free_excess <= free_excess_now - {3'd0, reserve_words[1]};
            end else begin
                free_excess <= free_excess_now;
            end
            if (reserve_grant[0] && reserve_queue[0] == 2'd3) begin
                free_c      <= free_c_now - {3'd0, reserve_words[0]};
            end else if (reserve_grant[1] && reserve_queue[1] == 2'd3) begin
                free_c      <= free_c_now - {3'd0, reserve_words[1]};
            end else begin
                free_c      <= free_c_now;
            end
        end
    end

    // Refuse a B-excess or C frame whose region does not fit while the shaper holds its queue.
    // The lane then discards it at full rate, one refusal per cycle so that each is counted.
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_admit
            assign free_now[lane]    = reserve_queue[lane][0] ? free_c : free_excess;
            assign shaped_lane[lane] = reserve_request[lane] && reserve_queue[lane][1];
            assign room[lane]        = !queue_full[reserve_queue[lane]] && (free_now[lane] >= {3'd0, reserve_words[lane]});
            assign refuse[lane]      = shaped_lane[lane] && shaper_holding && !room[lane];
        end
    endgenerate

    assign reserve_refused[0] = refuse[0];
    assign reserve_refused[1] = refuse[1] && !refuse[0];

    // Reserve regions in the order in which frames began to wait, lane 0 first within a cycle.
    // A lane that waits for one queue keeps the other lane's later frame out of it, and two
    // reservations into one queue in one cycle are not allowed.
    reg  [1:0] waiting;
    reg        lane1_earlier;
    wire       lane1_first;
    wire       same_queue;

    assign lane1_first = waiting[1] && (!waiting[0] || lane1_earlier);
    assign same_queue  = reserve_request[0] && reserve_request[1] && (reserve_queue[0] == reserve_queue[1]);

    assign reserve_grant[0] = reserve_request[0] && !queue_full[reserve_queue[0]] && !refuse[0] &&
                              !(same_queue && lane1_first);
    assign reserve_grant[1] = reserve_request[1] && !queue_full[reserve_queue[1]] && !refuse[1] &&
                              !(same_queue && !lane1_first);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting         <= 2'd0;
            lane1_earlier   <= 1'b0;
            evt_shaped_drop <= 1'b0;
        end else begin
            waiting         <= reserve_request & ~reserve_grant & ~reserve_refused;
            lane1_earlier   <= lane1_first;
            evt_shaped_drop <= reserve_refused[0] | reserve_refused[1];
        end
    end

    // Class queues
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            wire from_lane0 = reserve_grant[0] && (reserve_queue[0] == q);
            wire from_lane1 = reserve_grant[1] && (reserve_queue[1] == q);

            rp_queue_desc #(
                .INDEX_BITS (INDEX_BITS)
            ) u_desc (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .reserve_valid   (from_lane0 || from_lane1),
                .reserve_len     (from_lane0 ? reserve_len[0] : reserve_len[1]),
                .tail_position   (tail_position[q*11 +: 11]),
                .tail_index      (tail_index[q*INDEX_BITS +: INDEX_BITS]),
                .full            (queue_full[q]),
                .done0_valid     (done_valid[0] && (done_queue[0] == q)),
                .done0_index     (done_index[0]),
                .done0_aborted   (done_aborted[0]),
                .done1_valid     (done_valid[1] && (done_queue[1] == q)),
                .done1_index     (done_index[1]),
                .done1_aborted   (done_aborted[1]),
                .head_ready      (head_ready[q]),
                .head_len        (head_len[q*11 +: 11]),
                .head_position   (head_position[q*11 +: 11]),
                .head_words      (head_words[q*8 +: 8]),
                .pop             (pop[q]),
                .read_advance    (read_advance[q]),
                .read_position   (read_positions[q*11 +: 11])
            );

            assign read_advance[q] = read_valid && (read_queue == q);
        end
    endgenerate

    // Scheduler and shaper
    rp_sched u_sched (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .head_ready    (head_ready),
        .head_len      (head_len),
        .head_position (head_position),
        .head_words    (head_words),
        .pop           (pop),
        .shaper_open   (shaper_open),
        .shaped_start  (shaped_start),
        .shaped_len    (shaped_len),
        .read_valid    (read_valid),
        .read_queue    (read_queue),
        .read_position (read_position),
        .read_last     (read_last),
        .read_half     (read_half),
        .credit_return (credit_return),
        .info_full     (info_full),
        .info_push     (info_push),
        .info_len      (info_len),
        .evt_tx_valid  (evt_tx_valid),
        .evt_tx_class  (evt_tx_class),
        .evt_tx_len    (evt_tx_len)
    );

    rp_shaper u_shaper (
        .clk          (clk),
        .rst_n        (rst_n),
        .fair_rate    (fair_rate),
        .shaper_burst (shaper_burst),
        .start        (shaped_start),
        .start_len    (shaped_len),
        .open         (shaper_open),
        .holding      (shaper_holding)
    );

    // Map the read onto its memory, as the lanes do
    assign read_memory  = (read_queue == 2'd0) ? 2'd0 : (read_queue == 2'd3) ? 2'd2 : 2'd1;
    assign read_address = (read_queue == 2'd3) ? read_position[8:0] : {(read_queue == 2'd2), read_position[7:0]};

    // Memory arbiters for A, for B with its committed and excess rings, and for C
    rp_queue_port #(
        .ADDRESS_BITS (8)
    ) u_port_a (
        .clk            (clk),
        .rst_n          (rst_n),
        .read_request   (read_valid && (read_memory == 2'd0)),
        .read_address   (read_address[7:0]),
        .write0_request (write_request[0] && (write_memory[0] == 2'd0)),
        .write0_address (write_address[0][7:0]),
        .write0_data    (write_data[0]),
        .write0_grant   (memory_grant0[0]),
        .write1_request (write_request[1] && (write_memory[1] == 2'd0)),
        .write1_address (write_address[1][7:0]),
        .write1_data    (write_data[1]),
        .write1_grant   (memory_grant1[0]),
        .memory_enable  (memory_enable[0]),
        .memory_write   (memory_write[0]),
        .memory_address (memory0_address),
        .memory_data    (memory_write_data[0])
    );

    rp_queue_port #(
        .ADDRESS_BITS (9)
    ) u_port_b (
        .clk            (clk),
        .rst_n          (rst_n),
        .read_request   (read_valid && (read_memory == 2'd1)),
        .read_address   (read_address),
        .write0_request (write_request[0] && (write_memory[0] == 2'd1)),
        .write0_address (write_address[0]),
        .write0_data    (write_data[0]),
        .write0_grant   (memory_grant0[1]),
        .write1_request (write_request[1] && (write_memory[1] == 2'd1)),
        .write1_address (write_address[1]),
        .write1_data    (write_data[1]),
        .write1_grant   (memory_grant1[1]),
        .memory_enable  (memory_enable[1]),
        .memory_write   (memory_write[1]),
        .memory_address (memory1_address),
        .memory_data    (memory_write_data[1])
    );

    rp_queue_port #(
        .ADDRESS_BITS (9)
    ) u_port_c (
        .clk            (clk),
        .rst_n          (rst_n),
        .read_request   (read_valid && (read_memory == 2'd2)),
        .read_address   (read_address),
        .write0_request (write_request[0] && (write_memory[0] == 2'd2)),
        .write0_address (write_address[0]),
        .write0_data    (write_data[0]),
        .write0_grant   (memory_grant0[2]),
        .write1_request (write_request[1] && (write_memory[1] == 2'd2)),
        .write1_address (write_address[1]),
        .write1_data    (write_data[1]),
        .write1_grant   (memory_grant1[2]),
        .memory_enable  (memory_enable[2]),
        .memory_write   (memory_write[2]),
        .memory_address (memory2_address),
        .memory_data    (memory_write_data[2])
    );

    assign write_grant[0] = (write_memory[0] == 2'd0) ? memory_grant0[0] :
                            (write_memory[0] == 2'd1) ? memory_grant0[1] : memory_grant0[2];
    assign write_grant[1] = (write_memory[1] == 2'd0) ? memory_grant1[0] :
                            (write_memory[1] == 2'd1) ? memory_grant1[1] : memory_grant1[2];

    // Queue memories
    sram_1p_256x64 u_queue_a (
        .clk        (clk),
        .enable     (memory_enable[0]),
        .write      (memory_write[0]),
        .address    (memory0_address),
        .write_data (memory_write_data[0]),
        .read_data  (memory_read_data[0])
    );

    sram_1p_512x64 u_queue_b (
        .clk        (clk),
        .enable     (memory_enable[1]),
        .write      (memory_write[1]),
        .address    (memory1_address),
        .write_data (memory_write_data[1]),
        .read_data  (memory_read_data[1])
    );

    sram_1p_512x64 u_queue_c (
        .clk        (clk),
        .enable     (memory_enable[2]),
        .write      (memory_write[2]),
        .address    (memory2_address),
        .write_data (memory_write_data[2]),
        .read_data  (memory_read_data[2])
    );

    // Rewrite and split toward the tx FIFO.
    // The FIFO's write_ready alone paces the writes, so its free count is not needed here.
    rp_tx_rewrite u_rewrite (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .issue_valid     (read_valid),
        .issue_memory    (read_memory),
        .issue_last      (read_last),
        .issue_half      (read_half),
        .memory0_data    (memory_read_data[0]),
        .memory1_data    (memory_read_data[1]),
        .memory2_data    (memory_read_data[2]),
        .credit_return   (credit_return),
        .info_push       (info_push),
        .info_len        (info_len),
        .info_full       (info_full),
        .txf_write_valid (txf_write_valid),
        .txf_write_ready (txf_write_ready),
        .txf_write_data  (txf_write_data)
    );

endmodule

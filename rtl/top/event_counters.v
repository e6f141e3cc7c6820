// Per-class frame, byte and drop counters

module event_counters (
    input  wire        clk,
    input  wire        rst_n,

    // events from the partitions
    input  wire [3:0]  evt_rx_valid,
    input  wire [7:0]  evt_rx_class,
    input  wire [43:0] evt_rx_len,
    input  wire [3:0]  evt_tx_valid,
    input  wire [7:0]  evt_tx_class,
    input  wire [43:0] evt_tx_len,
    input  wire [15:0] evt_drop,

    // drops at the switch, by source port
    input  wire [3:0]  switch_drop_valid,
    input  wire [7:0]  switch_drop_cause,

    // snapshot command
    input  wire        count_request,
    input  wire        count_clear,
    input  wire [6:0]  count_index,
    output reg         count_ack,
    output reg  [47:0] count_value
);

    // The 48-bit counters sit in a ring of registers that turns one place per cycle.
    // Each counter also has a short pending count that takes its events and is added
    // into the ring as the counter passes the adder, so one adder serves all of them.
    // The upper half of each counter has a ring of its own that runs one cycle behind
    // the lower half, so that the carry between the halves is registered.
    localparam COUNTERS   = 96;
    localparam LAST       = 7'h5F;
    localparam WIDE       = 18;

    reg  [3:0]  rx_valid;
    reg  [7:0]  rx_class;
    reg  [43:0] rx_len;
    reg  [3:0]  tx_valid;
    reg  [7:0]  tx_class;
    reg  [43:0] tx_len;
    reg  [15:0] receive_drop;

    reg  [6:0]  flush_select;
    reg  [WIDE-1:0] flush_pending;
    reg  [WIDE-1:0] flush_collect;
    reg         command_pending;
    reg         command_clear;
    reg  [6:0]  command_index;
    reg         snapshot_now;
    reg         snapshot_clear;
    reg         snapshot_high;
    reg         clear_high;
    reg         carry;
    wire        command_valid_number;
    wire [24:0] low_sum;
    wire [23:0] high_sum;
    wire [23:0] low_word  [0:COUNTERS];
    wire [23:0] high_word [0:COUNTERS];
    wire [WIDE-1:0] flush_term [0:95];
    wire [WIDE-1:0] pending_value [0:95];
    wire [WIDE-1:0] group_sum [0:23];
    integer     term;

    genvar group;
    genvar number;
    genvar position;

    // Sample the events at the switch centre
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid     <= 4'd0;
            rx_class     <= 8'd0;
            rx_len       <= 44'd0;
            tx_valid     <= 4'd0;
            tx_class     <= 8'd0;
            tx_len       <= 44'd0;
            receive_drop <= 16'd0;
        end else begin
            rx_valid     <= evt_rx_valid;
            rx_class     <= evt_rx_class;
            rx_len       <= evt_rx_len;
            tx_valid     <= evt_tx_valid;
            tx_class     <= evt_tx_class;
            tx_len       <= evt_tx_len;
            receive_drop <= evt_drop;
        end
    end

    // Add each event of a port and kind to the pending count of its class in one adder,
    // since a port gives at most one such event per cycle. Drops at a port have a bit per
    // cause and keep an adder per counter.
    generate
        for (group = 0; group < 24; group = group + 1) begin : g_group
            if (group / 4 != 4) begin : g_shared
                localparam KIND = group / 4;
                localparam PORT = group % 4;

                wire [1:0]      sub;
                wire [WIDE-1:0] amount;

                if (KIND == 0 || KIND == 1) begin : g_receive
                    assign sub = rx_class[2*PORT +: 2];
                end else if (KIND == 2 || KIND == 3) begin : g_transmit
                    assign sub = tx_class[2*PORT +: 2];
                end else begin : g_switch_drop
                    assign sub = switch_drop_cause[2*PORT +: 2];
                end

                if (KIND == 1) begin : g_receive_bytes
                    assign amount = {{(WIDE-11){1'b0}}, rx_len[11*PORT +: 11]};
                end else if (KIND == 3) begin : g_transmit_bytes
                    assign amount = {{(WIDE-11){1'b0}}, tx_len[11*PORT +: 11]};
                end else begin : g_frames
                    assign amount = {{(WIDE-1){1'b0}}, 1'b1};
                end

                wire [WIDE-1:0] selected;

                assign selected = (sub == 2'd0) ? pending_value[4*group]
                                : (sub == 2'd1) ? pending_value[4*group + 1]
                                : (sub == 2'd2) ? pending_value[4*group + 2]
                                :                 pending_value[4*group + 3];
                assign group_sum[group] = selected + amount;
            end else begin : g_receive_drop
                assign group_sum[group] = {WIDE{1'b0}};
            end
        end
    endgenerate

    // Count events into each counter's pending count
    generate
        for (number = 0; number < 96; number = number + 1) begin : g_counter
            localparam KIND  = number / 16;
            localparam PORT  = (number / 4) % 4;
            localparam SUB   = number % 4;
            localparam BYTES = (KIND == 1) || (KIND == 3);
            localparam WIDTH = BYTES ? WIDE : 7;

            reg  [WIDTH-1:0] pending;
            wire [WIDTH-1:0] increment;
            wire             event_hit;

            if (KIND == 0 || KIND == 1) begin : g_receive
                assign event_hit = rx_valid[PORT] && rx_class[2*PORT +: 2] == SUB[1:0];
            end else if (KIND == 2 || KIND == 3) begin : g_transmit
                assign event_hit = tx_valid[PORT] && tx_class[2*PORT +: 2] == SUB[1:0];
            end else if (KIND == 4) begin : g_receive_drop
                assign event_hit = receive_drop[4*PORT + SUB];
            end else begin : g_switch_drop
                assign event_hit = switch_drop_valid[PORT] && switch_drop_cause[2*PORT +: 2] == SUB[1:0];
            end

            if (KIND == 1) begin : g_receive_bytes
                assign increment = event_hit ? {{(WIDTH-11){1'b0}}, rx_len[11*PORT +: 11]} : {WIDTH{1'b0}};
            end else if (KIND == 3) begin : g_transmit_bytes
                assign increment = event_hit ? {{(WIDTH-11){1'b0}}, tx_len[11*PORT +: 11]} : {WIDTH{1'b0}};
            end else begin : g_frames
                assign increment = {{(WIDTH-1){1'b0}}, event_hit};
            end

            // Restart the pending count with this cycle's event when it is passed to the ring
            if (KIND == 4) begin : g_own_adder
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        pending <= {WIDTH{1'b0}};
                    end else if (flush_select == number) begin
                        pending <= increment;
                    end else begin
                        pending <= pending + increment;
                    end
                end
            end else begin : g_shared_adder
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        pending <= {WIDTH{1'b0}};
                    end else if (flush_select == number) begin
                        pending <= increment;
                    end else if (event_hit) begin
                        pending <= group_sum[number / 4][WIDTH-1:0];
                    end
                end
            end

            assign pending_value[number] = {{(WIDE-WIDTH){1'b0}}, pending};

            if (BYTES) begin : g_wide_term
                assign flush_term[number] = (flush_select == number) ? pending : {WIDE{1'b0}};
            end else begin : g_narrow_term
                assign flush_term[number] = (flush_select == number) ? {{(WIDE-WIDTH){1'b0}}, pending} : {WIDE{1'b0}};
            end
        end
    endgenerate

    always @(*) begin
        flush_collect = {WIDE{1'b0}};
        for (term = 0; term < 96; term = term + 1) begin
            flush_collect = flush_collect | flush_term[term];
        end
    end

    // Turn the rings, adding the pending count of the counter at the head
    assign low_sum  = {1'b0, low_word[0]} + {{(25-WIDE){1'b0}}, flush_pending};
    assign high_sum = high_word[0] + {23'd0, carry};
    assign low_word[COUNTERS]  = snapshot_now && snapshot_clear ? 24'd0 : low_sum[23:0];
    assign high_word[COUNTERS] = clear_high ? 24'd0 : high_sum;

    generate
        for (position = 0; position < COUNTERS; position = position + 1) begin : g_ring
            reg [23:0] low_value;
            reg [23:0] high_value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    low_value  <= 24'd0;
                    high_value <= 24'd0;
                end else begin
                    low_value  <= low_word[position + 1];
                    high_value <= high_word[position + 1];
                end
            end

            assign low_word[position]  = low_value;
            assign high_word[position] = high_value;
        end
    endgenerate

    // Step through the counter numbers that exist
    assign command_valid_number = (count_index < 7'h60);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_select    <= 7'd0;
            flush_pending   <= {WIDE{1'b0}};
            command_pending <= 1'b0;
            command_clear   <= 1'b0;
            command_index   <= 7'd0;
            snapshot_now    <= 1'b0;
            snapshot_clear  <= 1'b0;
            snapshot_high   <= 1'b0;
            clear_high      <= 1'b0;
            carry           <= 1'b0;
            count_ack       <= 1'b0;
            count_value     <= 48'd0;
        end else begin
            flush_pending <= flush_collect;
            if (flush_select == LAST) begin
                flush_select <= 7'd0;
            end else begin
                flush_select <= flush_select + 7'd1;
            end

            // Take the snapshot as the counter passes the adder
            snapshot_now   <= 1'b0;
            snapshot_clear <= 1'b0;
            count_ack      <= 1'b0;
            if (count_request && !command_valid_number) begin
                count_ack   <= 1'b1;
                count_value <= 48'd0;
            end else if (count_request) begin
                command_pending <= 1'b1;
                command_clear   <= count_clear;
                command_index   <= count_index;
            end else if (command_pending && flush_select == command_index) begin
                command_pending <= 1'b0;
                snapshot_now    <= 1'b1;
                snapshot_clear  <= command_clear;
            end
            carry         <= low_sum[24];
            snapshot_high <= snapshot_now;
            clear_high    <= snapshot_now && snapshot_clear;
            if (snapshot_now) begin
                count_value[23:0] <= low_sum[23:0];
            end
            if (snapshot_high) begin
                count_ack          <= 1'b1;
                count_value[47:24] <= high_sum;
            end
        end
    end

endmodule

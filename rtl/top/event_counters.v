// Per-class frame, byte and drop counters

module event_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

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
    output wire [47:0] count_value
);

    // The 64 frame and drop counters (32 bits) and the 32 byte counters (40 bits) each sit in
    // a ring of registers that turns one place per cycle past the ring's own adder. A counter's
    // pending count takes its events between two visits, at most one event a cycle:
    //   frame ring, a visit every 64 cycles: 64 events, 7 bits
    //   byte ring, a visit every 32 cycles: 32 x 2047 = 65,504 bytes, 16 bits
    // The upper half of each ring runs one cycle behind the lower half, so that the carry
    // between the halves is registered.
    localparam FRAME_COUNTERS = 64;
    localparam BYTE_COUNTERS  = 32;
    localparam LOW            = 20;
    localparam FRAME_HIGH     = 12;
    localparam BYTE_HIGH      = 20;
    localparam FRAME_PENDING  = 7;
    localparam BYTE_PENDING   = 16;

    reg         reset_stage;
    wire        local_rst_n;

    reg  [3:0]  rx_valid;
    reg  [7:0]  rx_class;
    reg  [43:0] rx_len;
    reg  [3:0]  tx_valid;
    reg  [7:0]  tx_class;
    reg  [43:0] tx_len;
    reg  [15:0] receive_drop;

    reg  [5:0]  flush_select;
    reg  [FRAME_PENDING-1:0] frame_flush;
    reg  [BYTE_PENDING-1:0]  byte_flush;
    reg         frame_carry;
    reg         byte_carry;

    reg         command_pending;
    reg         command_clear;
    reg         command_bytes;
    reg  [5:0]  command_slot;
    reg         snapshot_low;
    reg         snapshot_high;
    reg         frame_clear_high;
    reg         byte_clear_high;
    reg  [LOW-1:0]       count_low;
    reg  [BYTE_HIGH-1:0] count_high;

    wire        command_valid_number;
    wire        request_bytes;
    wire        command_due;
    wire        frame_clear_low;
    wire        byte_clear_low;

    wire [LOW:0]            frame_low_sum;
    wire [FRAME_HIGH-1:0]   frame_high_sum;
    wire [LOW:0]            byte_low_sum;
    wire [BYTE_HIGH-1:0]    byte_high_sum;
    wire [LOW-1:0]          frame_low_word  [0:FRAME_COUNTERS];
    wire [FRAME_HIGH-1:0]   frame_high_word [0:FRAME_COUNTERS];
    wire [LOW-1:0]          byte_low_word   [0:BYTE_COUNTERS];
    wire [BYTE_HIGH-1:0]    byte_high_word  [0:BYTE_COUNTERS];

    wire [FRAME_PENDING-1:0] frame_pending [0:FRAME_COUNTERS-1];
    wire [BYTE_PENDING-1:0]  byte_pending  [0:BYTE_COUNTERS-1];
    wire [BYTE_PENDING-1:0]  pending_value [0:95];
    wire [BYTE_PENDING-1:0]  group_sum     [0:23];

    genvar group;
    genvar number;
    genvar position;

    // Release the counters from a local reset register
    // The synchronized core reset clears only this flop, so its long wire is timed as one
    // register path and the counters' own reset tree starts here. The counters leave reset
    // one cycle after the rest of the core, when no event or command can reach them yet.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_stage <= 1'b0;
        end else begin
            reset_stage <= 1'b1;
        end
    end

    assign local_rst_n = reset_stage | scan_mode;

    // Sample the events at the switch centre
    always @(posedge clk or negedge local_rst_n) begin
        if (!local_rst_n) begin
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

    // Share one adder among the four classes of a port and kind
    // A port gives at most one event of a kind per cycle. Drops at a port have a bit per cause,
    // so each of those counters keeps an adder of its own.
    generate
        for (group = 0; group < 24; group = group + 1) begin : g_group
            if (group / 4 != 4) begin : g_shared
                localparam KIND = group / 4;
                localparam PORT = group % 4;

                wire [1:0]              sub;
                wire [BYTE_PENDING-1:0] amount;
                wire [BYTE_PENDING-1:0] selected;

                if (KIND == 0 || KIND == 1) begin : g_receive
                    assign sub = rx_class[2*PORT +: 2];
                end else if (KIND == 2 || KIND == 3) begin : g_transmit
                    assign sub = tx_class[2*PORT +: 2];
                end else begin : g_switch_drop
                    assign sub = switch_drop_cause[2*PORT +: 2];
                end

                if (KIND == 1) begin : g_receive_bytes
                    assign amount = {{(BYTE_PENDING-11){1'b0}}, rx_len[11*PORT +: 11]};
                end else if (KIND == 3) begin : g_transmit_bytes
                    assign amount = {{(BYTE_PENDING-11){1'b0}}, tx_len[11*PORT +: 11]};
                end else begin : g_frames
                    assign amount = {{(BYTE_PENDING-1){1'b0}}, 1'b1};
                end

                assign selected = (sub == 2'd0) ? pending_value[4*group]
                                : (sub == 2'd1) ? pending_value[4*group + 1]
                                : (sub == 2'd2) ? pending_value[4*group + 2]
                                :                 pending_value[4*group + 3];
                assign group_sum[group] = selected + amount;
            end else begin : g_receive_drop
                assign group_sum[group] = {BYTE_PENDING{1'b0}};
            end
        end
    endgenerate

    // Count events into each counter's pending count
    // Frame and drop counters take ring slots 0-15 (0x00), 16-31 (0x20), 32-47 (0x40) and
    // 48-63 (0x50); byte counters take slots 0-15 (0x10) and 16-31 (0x30).
    generate
        for (number = 0; number < 96; number = number + 1) begin : g_counter
            localparam KIND  = number / 16;
            localparam PORT  = (number / 4) % 4;
            localparam SUB   = number % 4;
            localparam BYTES = (KIND == 1) || (KIND == 3);
            localparam SLOT  = BYTES ? (KIND / 2) * 16 + number % 16
                             : (KIND == 0) ? number
                             : (KIND == 2) ? number - 16
                             :               number - 32;
            localparam WIDTH = BYTES ? BYTE_PENDING : FRAME_PENDING;

            reg  [WIDTH-1:0] pending;
            wire [WIDTH-1:0] increment;
            wire             event_hit;
            wire             flush_hit;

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

            if (BYTES) begin : g_byte_slot
                assign flush_hit = (flush_select[4:0] == SLOT[4:0]);
                assign byte_pending[SLOT] = pending;
            end else begin : g_frame_slot
                assign flush_hit = (flush_select == SLOT[5:0]);
                assign frame_pending[SLOT] = pending;
            end

            // Restart the pending count with this cycle's event when it is passed to the ring
            if (KIND == 4) begin : g_own_adder
                always @(posedge clk or negedge local_rst_n) begin
                    if (!local_rst_n) begin
                        pending <= {WIDTH{1'b0}};
                    end else if (flush_hit) begin
                        pending <= increment;
                    end else begin
                        pending <= pending + increment;
                    end
                end
            end else begin : g_shared_adder
                always @(posedge clk or negedge local_rst_n) begin
                    if (!local_rst_n) begin
                        pending <= {WIDTH{1'b0}};
                    end else if (flush_hit) begin
                        pending <= increment;
                    end else if (event_hit) begin
                        pending <= group_sum[number / 4][WIDTH-1:0];
                    end
                end
            end

            assign pending_value[number] = {{(BYTE_PENDING-WIDTH){1'b0}}, pending};
        end
    endgenerate

    // Clear a counter's lower half as it is read
    assign frame_clear_low = snapshot_low && command_clear && !command_bytes;
    assign byte_clear_low  = snapshot_low && command_clear && command_bytes;

    // Turn the frame ring
    assign frame_low_sum  = {1'b0, frame_low_word[0]} + {{(LOW+1-FRAME_PENDING){1'b0}}, frame_flush};
    assign frame_high_sum = frame_high_word[0] + {{(FRAME_HIGH-1){1'b0}}, frame_carry};
    assign frame_low_word[FRAME_COUNTERS]  = frame_clear_low ? {LOW{1'b0}} : frame_low_sum[LOW-1:0];
    assign frame_high_word[FRAME_COUNTERS] = frame_clear_high ? {FRAME_HIGH{1'b0}} : frame_high_sum;

    generate
        for (position = 0; position < FRAME_COUNTERS; position = position + 1) begin : g_frame_ring
            reg [LOW-1:0]        low_value;
            reg [FRAME_HIGH-1:0] high_value;

            always @(posedge clk or negedge local_rst_n) begin
                if (!local_rst_n) begin
                    low_value  <= {LOW{1'b0}};
                    high_value <= {FRAME_HIGH{1'b0}};
                end else begin
                    low_value  <= frame_low_word[position + 1];
                    high_value <= frame_high_word[position + 1];
                end
            end

            assign frame_low_word[position]  = low_value;
            assign frame_high_word[position] = high_value;
        end
    endgenerate

    // Turn the byte ring
    assign byte_low_sum  = {1'b0, byte_low_word[0]} + {{(LOW+1-BYTE_PENDING){1'b0}}, byte_flush};
    assign byte_high_sum = byte_high_word[0] + {{(BYTE_HIGH-1){1'b0}}, byte_carry};
    assign byte_low_word[BYTE_COUNTERS]  = byte_clear_low ? {LOW{1'b0}} : byte_low_sum[LOW-1:0];
    assign byte_high_word[BYTE_COUNTERS] = byte_clear_high ? {BYTE_HIGH{1'b0}} : byte_high_sum;

    generate
        for (position = 0; position < BYTE_COUNTERS; position = position + 1) begin : g_byte_ring
            reg [LOW-1:0]       low_value;
            reg [BYTE_HIGH-1:0] high_value;

            always @(posedge clk or negedge local_rst_n) begin
                if (!local_rst_n) begin
                    low_value  <= {LOW{1'b0}};
                    high_value <= {BYTE_HIGH{1'b0}};
                end else begin
                    low_value  <= byte_low_word[position + 1];
                    high_value <= byte_high_word[position + 1];
                end
            end

            assign byte_low_word[position]  = low_value;
            assign byte_high_word[position] = high_value;
        end
    endgenerate

    // Map the requested number to its ring and slot
    assign command_valid_number = (count_index < 7'h60);
    assign request_bytes        = !count_index[6] && count_index[4];
    assign command_due          = command_pending
                               && flush_select[4:0] == command_slot[4:0]
                               && (command_bytes || flush_select[5] == command_slot[5]);

    always @(posedge clk or negedge local_rst_n) begin
        if (!local_rst_n) begin
            flush_select     <= 6'd0;
            frame_flush      <= {FRAME_PENDING{1'b0}};
            byte_flush       <= {BYTE_PENDING{1'b0}};
            frame_carry      <= 1'b0;
            byte_carry       <= 1'b0;
            command_pending  <= 1'b0;
            command_clear    <= 1'b0;
            command_bytes    <= 1'b0;
            command_slot     <= 6'd0;
            snapshot_low     <= 1'b0;
            snapshot_high    <= 1'b0;
            frame_clear_high <= 1'b0;
            byte_clear_high  <= 1'b0;
            count_ack        <= 1'b0;
            count_low        <= {LOW{1'b0}};
            count_high       <= {BYTE_HIGH{1'b0}};
        end else begin
            // Pass the pending count of the slot at the head to each ring
            flush_select <= flush_select + 6'd1;
            frame_flush  <= frame_pending[flush_select];
            byte_flush   <= byte_pending[flush_select[4:0]];
            frame_carry  <= frame_low_sum[LOW];
            byte_carry   <= byte_low_sum[LOW];

            // Take the snapshot as the counter passes its adder
            snapshot_low  <= 1'b0;
            count_ack     <= 1'b0;
            if (count_request && !command_valid_number) begin
                count_ack  <= 1'b1;
                count_low  <= {LOW{1'b0}};
                count_high <= {BYTE_HIGH{1'b0}};
            end else if (count_request) begin
                command_pending <= 1'b1;
                command_clear   <= count_clear;
                command_bytes   <= request_bytes;
                command_slot    <= request_bytes ? {1'b0, count_index[5], count_index[3:0]}
                                                 : {count_index[6], count_index[5] | count_index[4], count_index[3:0]};
            end else if (command_due) begin
                command_pending <= 1'b0;
                snapshot_low    <= 1'b1;
            end
            snapshot_high    <= snapshot_low;
            frame_clear_high <= frame_clear_low;
            byte_clear_high  <= byte_clear_low;
            if (snapshot_low) begin
                count_low <= command_bytes ? byte_low_sum[LOW-1:0] : frame_low_sum[LOW-1:0];
            end
            if (snapshot_high) begin
                count_ack  <= 1'b1;
                count_high <= command_bytes ? byte_high_sum : {{(BYTE_HIGH-FRAME_HIGH){1'b0}}, frame_high_sum};
            end
        end
    end

    assign count_value = {8'd0, count_high, count_low};

endmodule

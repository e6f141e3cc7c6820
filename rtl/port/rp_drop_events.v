// Receive drop events to the core clock

module rp_drop_events (
    input  wire       rclk,
    input  wire       rclk_rst_n,
    input  wire       header_crc_drop,
    input  wire       length_drop,

    input  wire       clk,
    input  wire       rst_n,
    input  wire       bad_frame,
    output reg  [2:0] evt_drop
);

    // Turn each ringlet-side pulse into a toggle
    reg [1:0] drop_toggle;

    always @(posedge rclk or negedge rclk_rst_n) begin
        if (!rclk_rst_n) begin
            drop_toggle <= 2'd0;
        end else begin
            drop_toggle <= drop_toggle ^ {length_drop, header_crc_drop};
        end
    end

    // Synchronize the toggles and pulse on each change
    wire [1:0] toggle_sync;
    reg  [1:0] toggle_seen;

    bit_sync u_crc_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (drop_toggle[0]),
        .q     (toggle_sync[0])
    );

    bit_sync u_length_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (drop_toggle[1]),
        .q     (toggle_sync[1])
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 2'd0;
            evt_drop    <= 3'd0;
        end else begin
            toggle_seen <= toggle_sync;
            evt_drop    <= {bad_frame, toggle_sync ^ toggle_seen};
        end
    end

endmodule

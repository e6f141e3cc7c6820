// Ringlet clock stop detector

module rp_stop_detect (
    input  wire rclk,
    input  wire rclk_rst_n,

    input  wire clk,
    input  wire rst_n,
    output reg  clock_change,
    output reg  clock_quiet
);

    // Toggle on every ringlet edge, held by rrst_n alone
    reg rclk_toggle;

    always @(posedge rclk or negedge rclk_rst_n) begin
        if (!rclk_rst_n) begin
            rclk_toggle <= 1'b0;
        end else begin
            rclk_toggle <= ~rclk_toggle;
        end
    end

    // Watch the toggle from the core clock
    wire       toggle_sync;
    reg        toggle_seen;
    reg  [2:0] quiet_cycles;
    wire       change;

    bit_sync u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rclk_toggle),
        .q     (toggle_sync)
    );

    assign change = toggle_sync ^ toggle_seen;

    // Call the clock quiet after eight core cycles without a change
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen  <= 1'b0;
            quiet_cycles <= 3'd0;
            clock_change <= 1'b0;
            clock_quiet  <= 1'b0;
        end else begin
            toggle_seen  <= toggle_sync;
            clock_change <= change;
            clock_quiet  <= !change && (quiet_cycles == 3'd7);
            if (change) begin
                quiet_cycles <= 3'd0;
            end else if (quiet_cycles != 3'd7) begin
                quiet_cycles <= quiet_cycles + 3'd1;
            end
        end
    end

endmodule

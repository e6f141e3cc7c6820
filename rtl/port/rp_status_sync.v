// Fair rate and wrap state across to the core clock

module rp_status_sync (
    input  wire        rclk,
    input  wire        rclk_rst_n,
    input  wire [15:0] mac_fair_rate,
    input  wire        mac_wrap,

    input  wire        clk,
    input  wire        rst_n,
    output reg  [15:0] fair_rate,
    output reg         wrap
);

    // Sample the MAC and republish every third ringlet cycle
    reg [16:0] status_sample;
    reg [16:0] status_hold;
    reg [1:0]  publish_phase;
    reg        publish_toggle;

    always @(posedge rclk or negedge rclk_rst_n) begin
        if (!rclk_rst_n) begin
            status_sample  <= 17'd0;
            status_hold    <= 17'd0;
            publish_phase  <= 2'd0;
            publish_toggle <= 1'b0;
        end else begin
            status_sample <= {mac_wrap, mac_fair_rate};
            if (publish_phase == 2'd2) begin
                publish_phase  <= 2'd0;
                status_hold    <= status_sample;
                publish_toggle <= ~publish_toggle;
            end else begin
                publish_phase <= publish_phase + 2'd1;
            end
        end
    end

    // Capture the held value on each toggle change
    // The hold register stays still for three ringlet cycles (38.4 ns at +100 ppm), and the
    // capture follows its change by at most four core cycles (32 ns), which are two synchronizer
    // stages, the capture cycle and one cycle for metastability. This holds only because both
    // clocks are fixed, at 125 MHz and 78.125 MHz.
    wire toggle_sync;
    reg  toggle_seen;
    wire capture;

    bit_sync u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (publish_toggle),
        .q     (toggle_sync)
    );

    assign capture = toggle_sync ^ toggle_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
            fair_rate   <= 16'd0;
            wrap        <= 1'b0;
        end else begin
            toggle_seen <= toggle_sync;
            if (capture) begin
                fair_rate <= status_hold[15:0];
                wrap      <= status_hold[16];
            end
        end
    end

    // Check that the held value did not move in the cycle it was captured
    reg [16:0] hold_previous;
    // Simulation only: set once the core reset has acted, so that a random start state
    // (before any reset) is never judged
    reg        reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        hold_previous <= status_hold;
        // Judge only out of reset, and only after a reset has acted, since the capture
        // strobe is undefined before that
        if (capture && rst_n && reset_seen) begin
            assert (status_hold == hold_previous);
        end
    end

endmodule

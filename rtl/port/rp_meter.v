// Two-rate three-color meters, one per service context

module rp_meter #(
    parameter CONTEXTS = 32
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    // frame to color
    input  wire                   request_valid,
    input  wire [5:0]             request_context,
    input  wire [10:0]            request_length,
    output reg                    class_valid,
    output reg  [1:0]             class_value,

    // settings, 16 bits per context
    input  wire [CONTEXTS*16-1:0] committed_rate,
    input  wire [CONTEXTS*16-1:0] peak_rate,
    input  wire [CONTEXTS*16-1:0] committed_burst,
    input  wire [CONTEXTS*16-1:0] peak_burst,
    input  wire [CONTEXTS-1:0]    committed_class
);

    wire [CONTEXTS*24-1:0] committed_level;
    wire [CONTEXTS*24-1:0] peak_level;

    // Select the requested context
    reg  [23:0] committed_selected;
    reg  [23:0] peak_selected;
    reg  [15:0] committed_rate_selected;
    reg  [15:0] peak_rate_selected;
    reg         class_b_selected;
    reg         context_in_range;
    integer     select_index;

    always @(*) begin
        committed_selected      = 24'd0;
        peak_selected           = 24'd0;
        committed_rate_selected = 16'd0;
        peak_rate_selected      = 16'd0;
        class_b_selected        = 1'b0;
        context_in_range        = 1'b0;
        for (select_index = 0; select_index < CONTEXTS; select_index = select_index + 1) begin
            // Combine as an AND-OR tree, since the contexts are exclusive
            if (request_context == select_index[5:0]) begin
                context_in_range = 1'b1;
            end
            committed_selected      = committed_selected | ({24{request_context == select_index[5:0]}} & committed_level[select_index*24 +: 24]);
            peak_selected           = peak_selected | ({24{request_context == select_index[5:0]}} & peak_level[select_index*24 +: 24]);
            committed_rate_selected = committed_rate_selected | ({16{request_context == select_index[5:0]}} & committed_rate[select_index*16 +: 16]);
            peak_rate_selected      = peak_rate_selected | ({16{request_context == select_index[5:0]}} & peak_rate[select_index*16 +: 16]);
            class_b_selected        = class_b_selected | ((request_context == select_index[5:0]) & committed_class[select_index]);
        end
    end

    // Compare the buckets as they stand
    wire [23:0] amount;
    wire        red;
    wire        yellow;

    assign amount = {5'd0, request_length, 8'd0};
    assign red    = (peak_selected < amount);
    assign yellow = (committed_selected < amount);

    // Register the color and the charge for the next cycle
    reg                deduct_committed;
    reg                deduct_peak;
    reg  [5:0]         deduct_context;
    reg  [19:0]        committed_delta;
    reg  [19:0]        peak_delta;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            class_valid      <= 1'b0;
            deduct_committed <= 1'b0;
            deduct_peak      <= 1'b0;
        end else begin
            class_valid      <= request_valid;
            deduct_committed <= request_valid & context_in_range & ~red & ~yellow;
            deduct_peak      <= request_valid & context_in_range & ~red;
        end
    end

    wire request_clock;

    // A gate in front of reset registers also opens in reset. The reset is then seen on a clock
    // edge as well, as a simulator needs where the reset is low from the start.
    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (!rst_n || request_valid),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
    );

    always @(posedge request_clock or negedge rst_n) begin
        if (!rst_n) begin
            class_value     <= 2'd0;
            deduct_context  <= 6'd0;
            committed_delta <= 20'd0;
            peak_delta      <= 20'd0;
        end else begin
            deduct_context  <= request_context;
            committed_delta <= {4'd0, committed_rate_selected} - {1'b0, amount[18:0]};
            peak_delta      <= {4'd0, peak_rate_selected} - {1'b0, amount[18:0]};
            if (!context_in_range || red) begin
                class_value <= 2'd3;
            end else if (yellow) begin
                class_value <= 2'd2;
            end else begin
                class_value <= {1'b0, class_b_selected};
            end
        end
    end

    // Refill every bucket, charging the colored frame on the way
    genvar context_index;
    generate
        for (context_index = 0; context_index < CONTEXTS; context_index = context_index + 1) begin : g_context
            wire charge_here;

            assign charge_here = (deduct_context == context_index);

            rp_meter_bucket u_committed (
                .clk    (clk),
                .rst_n  (rst_n),
                .rate   (committed_rate[context_index*16 +: 16]),
                .burst  (committed_burst[context_index*16 +: 16]),
                .charge (deduct_committed & charge_here),
                .delta  (committed_delta),
                .level  (committed_level[context_index*24 +: 24])
            );

            rp_meter_bucket u_peak (
                .clk    (clk),
                .rst_n  (rst_n),
                .rate   (peak_rate[context_index*16 +: 16]),
                .burst  (peak_burst[context_index*16 +: 16]),
                .charge (deduct_peak & charge_here),
                .delta  (peak_delta),
                .level  (peak_level[context_index*24 +: 24])
            );
        end
    endgenerate

endmodule

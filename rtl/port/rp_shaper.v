// Fair-rate shaper bucket

module rp_shaper (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] fair_rate,
    input  wire [15:0] shaper_burst,
    input  wire        start,
    input  wire [10:0] start_len,
    output wire        open,
    output wire        holding
);

    // Bucket in 1/256 byte, signed
    reg signed [25:0] bucket;
    reg               primed;
    reg               pending;
    reg        [10:0] pending_len;

    wire signed [25:0] ceiling;
    wire signed [25:0] debit;
    wire signed [25:0] refill;
    wire signed [25:0] excess;

    // The debit of a start is applied in the next cycle together with that cycle's refill.
    // This gives the same bucket as subtracting at the start, because the cap is applied after both,
    // and the start itself is blocked for that one cycle.
    assign ceiling = {2'd0, shaper_burst, 8'd0};
    assign debit   = pending ? {7'd0, pending_len, 8'd0} : 26'sd0;
    assign refill  = bucket + {10'd0, fair_rate} - debit;

    // Find the cap from its own sum, so that no compare waits for the refill
    assign excess  = bucket + {10'd0, fair_rate} - ceiling - 26'sd1 - debit;
    assign open    = primed && !pending && !bucket[25] && (bucket != 26'sd0) && (fair_rate != 16'd0);

    // Report the queues as held while the bucket has no credit or the fair rate is zero
    assign holding = !primed || bucket[25] || (bucket == 26'sd0) || (fair_rate == 16'd0);

    // Refill every cycle up to the burst, and start full after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bucket      <= 26'sd0;
            primed      <= 1'b0;
            pending     <= 1'b0;
            pending_len <= 11'd0;
        end else begin
            primed      <= 1'b1;
            pending     <= start;
            pending_len <= start_len;
            if (!primed) begin
                bucket <= ceiling;
            end else if (!excess[25]) begin
                bucket <= ceiling;
            end else begin
                bucket <= refill;
            end
        end
    end

endmodule

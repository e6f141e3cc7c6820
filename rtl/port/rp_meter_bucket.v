// Meter token bucket

module rp_meter_bucket (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [15:0]        rate,
    input  wire [15:0]        burst,
    input  wire               charge,
    input  wire [19:0]        delta,
    output reg  [23:0]        level
);

    wire [25:0] addend;
    wire        sum_negative;
    wire        unused_sum_carry;
    wire [23:0] sum;
    wire        within_cap;
    wire [24:0] unused_margin;
    wire [23:0] cap;

    assign cap = {burst, 8'd0};

    // Add the rate, or the rate less the frame on a charge, in two's complement
    assign addend = charge ? {{6{delta[19]}}, delta} : {10'd0, rate};
    assign {sum_negative, unused_sum_carry, sum} = {2'b00, level} + addend;

    // Compare against the cap beside the sum, not after it
    assign {within_cap, unused_margin} = {2'b00, level} + addend + {2'b11, ~cap};

    // Start full, since the first refill cuts the reset value to the burst
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 24'hFFFFFF;
        end else if (sum_negative) begin
            level <= 24'd0;
        end else if (!within_cap) begin
            level <= cap;
        end else begin
            level <= sum;
        end
    end

endmodule

// Switch output of one egress port, two lanes taken in turn

module egress_arbiter (
    input  wire        clk,
    input  wire        rst_n,

    // lane 0 source
    input  wire        lane0_valid,
    input  wire [63:0] lane0_data,
    input  wire        lane0_sof,
    input  wire        lane0_eof,
    input  wire        lane0_abort,
    input  wire [1:0]  lane0_class,
    input  wire [10:0] lane0_len,
    input  wire [7:0]  lane0_ttl,
    input  wire        lane0_ringlet,
    input  wire        lane0_flood,
    output wire        lane0_grant,

    // lane 1 source
    input  wire        lane1_valid,
    input  wire [63:0] lane1_data,
    input  wire        lane1_sof,
    input  wire        lane1_eof,
    input  wire        lane1_abort,
    input  wire [1:0]  lane1_class,
    input  wire [10:0] lane1_len,
    input  wire [7:0]  lane1_ttl,
    input  wire        lane1_ringlet,
    input  wire        lane1_flood,
    output wire        lane1_grant,

    // transmit stream to the partition
    output reg         egr_valid,
    output reg         egr_lane,
    output reg  [63:0] egr_data,
    output reg         egr_sof,
    output reg         egr_eof,
    output reg         egr_abort,
    output reg  [1:0]  egr_class,
    output reg  [10:0] egr_len,
    output reg  [7:0]  egr_ttl,
    output reg         egr_ringlet,
    output reg         egr_flood,
    input  wire [1:0]  egr_full
);

    reg  [1:0] lane_full;
    reg        last_lane;
    wire       ready0;
    wire       ready1;

    // Skip a lane whose queue reported full in the previous cycle, and alternate otherwise
    assign ready0      = lane0_valid & ~lane_full[0];
    assign ready1      = lane1_valid & ~lane_full[1];
    assign lane1_grant = ready1 & (~ready0 | ~last_lane);
    assign lane0_grant = ready0 & ~lane1_grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_full   <= 2'b11;
            last_lane   <= 1'b0;
            egr_valid   <= 1'b0;
            egr_lane    <= 1'b0;
            egr_data    <= 64'd0;
            egr_sof     <= 1'b0;
            egr_eof     <= 1'b0;
            egr_abort   <= 1'b0;
            egr_class   <= 2'd0;
            egr_len     <= 11'd0;
            egr_ttl     <= 8'd0;
            egr_ringlet <= 1'b0;
            egr_flood   <= 1'b0;
        end else begin
            lane_full <= egr_full;
            egr_valid <= lane0_grant | lane1_grant;
            if (lane0_grant | lane1_grant) begin
                last_lane <= lane1_grant;
            end

            // Load the frame fields on every cycle, the partition reads them only with egr_valid
            egr_lane    <= lane1_grant;
            egr_data    <= lane1_grant ? lane1_data    : lane0_data;
            egr_sof     <= (lane1_grant & lane1_sof)   | (lane0_grant & lane0_sof);
            egr_eof     <= (lane1_grant & lane1_eof)   | (lane0_grant & lane0_eof);
            egr_abort   <= (lane1_grant & lane1_abort) | (lane0_grant & lane0_abort);
            egr_class   <= lane1_grant ? lane1_class   : lane0_class;
            egr_len     <= lane1_grant ? lane1_len     : lane0_len;
            egr_ttl     <= lane1_grant ? lane1_ttl     : lane0_ttl;
            egr_ringlet <= lane1_grant ? lane1_ringlet : lane0_ringlet;
            egr_flood   <= lane1_grant ? lane1_flood   : lane0_flood;
        end
    end

endmodule

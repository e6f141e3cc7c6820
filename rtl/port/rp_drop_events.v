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

    // Count each cause in Gray code on the ringlet side. A drop can come in every rclk cycle,
    // and the core side reports one per cycle, so it is never more than three behind.
    reg [2:0] crc_count_gray;
    reg [2:0] length_count_gray;

    function [2:0] gray_step;
        input [2:0] gray;
        begin
            case (gray)
                3'b000:  gray_step = 3'b001;
                3'b001:  gray_step = 3'b011;
                3'b011:  gray_step = 3'b010;
                3'b010:  gray_step = 3'b110;
                3'b110:  gray_step = 3'b111;
                3'b111:  gray_step = 3'b101;
                3'b101:  gray_step = 3'b100;
                default: gray_step = 3'b000;
            endcase
        end
    endfunction

    function [2:0] gray_to_binary;
        input [2:0] gray;
        begin
            gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
        end
    endfunction

    always @(posedge rclk or negedge rclk_rst_n) begin
        if (!rclk_rst_n) begin
            crc_count_gray    <= 3'd0;
            length_count_gray <= 3'd0;
        end else begin
            if (header_crc_drop) begin
                crc_count_gray <= gray_step(crc_count_gray);
            end
            if (length_drop) begin
                length_count_gray <= gray_step(length_count_gray);
            end
        end
    end

    // Synchronize the counts and report one drop per cycle until the core side has caught up
    wire [2:0] crc_count_sync;
    wire [2:0] length_count_sync;
    wire [2:0] crc_count;
    wire [2:0] length_count;
    reg  [2:0] crc_reported;
    reg  [2:0] length_reported;
    wire       crc_behind;
    wire       length_behind;

    bus_sync #(.WIDTH(3)) u_crc_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (crc_count_gray),
        .q     (crc_count_sync)
    );

    bus_sync #(.WIDTH(3)) u_length_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (length_count_gray),
        .q     (length_count_sync)
    );

    assign crc_count     = gray_to_binary(crc_count_sync);
    assign length_count  = gray_to_binary(length_count_sync);
    assign crc_behind    = (crc_count != crc_reported);
    assign length_behind = (length_count != length_reported);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_reported    <= 3'd0;
            length_reported <= 3'd0;
            evt_drop        <= 3'd0;
        end else begin
            if (crc_behind) begin
                crc_reported <= crc_reported + 3'd1;
            end
            if (length_behind) begin
                length_reported <= length_reported + 3'd1;
            end
            evt_drop <= {bad_frame, length_behind, crc_behind};
        end
    end

endmodule

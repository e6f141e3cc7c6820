// Configuration bus stage at the switch centre

module config_relay (
    input  wire         clk,
    input  wire         rst_n,

    // from and to the register decode
    input  wire [3:0]   request_valid,
    input  wire         request_write,
    input  wire [9:0]   request_address,
    input  wire [31:0]  request_wdata,
    output reg          response_ack,
    output reg  [31:0]  response_rdata,

    // partitions, shared fields and one valid and one answer each
    output reg  [3:0]   cfg_valid,
    output reg          cfg_write,
    output reg  [9:0]   cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_ack,
    input  wire [127:0] cfg_rdata
);

    reg [31:0] answer_data;
    integer    port;

    // Merge the answers, only one partition has a request outstanding
    always @(*) begin
        answer_data = 32'd0;
        for (port = 0; port < 4; port = port + 1) begin
            if (cfg_ack[port]) begin
                answer_data = answer_data | cfg_rdata[32*port +: 32];
            end
        end
    end

    // Register both directions next to the partition pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid      <= 4'd0;
            cfg_write      <= 1'b0;
            cfg_addr       <= 10'd0;
            cfg_wdata      <= 32'd0;
            response_ack   <= 1'b0;
            response_rdata <= 32'd0;
        end else begin
            cfg_valid      <= request_valid;
            cfg_write      <= request_write;
            cfg_addr       <= request_address;
            cfg_wdata      <= request_wdata;
            response_ack   <= |cfg_ack;
            response_rdata <= answer_data;
        end
    end

endmodule

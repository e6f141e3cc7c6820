// Port configuration registers

module rp_config #(
    parameter CONTEXTS = 32
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    // configuration bus
    input  wire                   cfg_valid,
    input  wire                   cfg_write,
    input  wire [9:0]             cfg_addr,
    input  wire [16:0]            cfg_wdata,
    output reg                    cfg_ack,
    output reg  [31:0]            cfg_rdata,

    // status
    input  wire                   port_up,
    input  wire                   port_wrap,
    input  wire [15:0]            fair_rate,
    input  wire [15:0]            stop_count,

    // settings
    output reg  [15:0]            shaper_burst,
    output wire [CONTEXTS*16-1:0] committed_rate,
    output wire [CONTEXTS*16-1:0] peak_rate,
    output wire [CONTEXTS*16-1:0] committed_burst,
    output wire [CONTEXTS*16-1:0] peak_burst,
    output wire [CONTEXTS-1:0]    committed_class
);

    localparam ADDRESS_PORT_STATUS  = 10'h000;
    localparam ADDRESS_SHAPER_BURST = 10'h001;
    localparam ADDRESS_STOP_COUNT   = 10'h002;

    // Register the request
    reg        request_valid;
    reg        request_write;
    reg [9:0]  request_address;
    reg [16:0] request_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
        end
    end

    wire request_clock;

    // A gate in front of reset registers also opens in reset. The reset is then seen on a clock
    // edge as well, as a simulator needs where the reset is low from the start.
    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (!rst_n || cfg_valid),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
    );

    always @(posedge request_clock or negedge rst_n) begin
        if (!rst_n) begin
            request_write   <= 1'b0;
            request_address <= 10'd0;
            request_data    <= 17'd0;
        end else begin
            request_write   <= cfg_write;
            request_address <= cfg_addr;
            request_data    <= cfg_wdata;
        end
    end

    // Decode
    wire       meter_space;
    wire [5:0] request_context;
    wire [1:0] request_field;
    wire       write_strobe;

    assign meter_space = (request_address[9:8] == 2'b01);
    assign request_context = request_address[7:2];
    assign request_field = request_address[1:0];
    assign write_strobe = request_valid & request_write;

    // Port registers
    wire burst_clock;

    clock_gate u_burst_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_strobe && request_address == ADDRESS_SHAPER_BURST)),
        .test_enable (scan_en),
        .gated_clk   (burst_clock)
    );

    always @(posedge burst_clock or negedge rst_n) begin
        if (!rst_n) begin
            shaper_burst <= 16'h0640;
        end else begin
            shaper_burst <= request_data[15:0];
        end
    end

    // Meter settings in latches, one word per context and field behind a shared write stage.
    // The latches clear to zero in reset, so each word holds its setting XOR the setting's
    // reset value, and the write stage and the outputs apply the same constant.
    localparam [16:0] RATE_RESET  = 17'h00280;
    localparam [16:0] BURST_RESET = 17'h00640;

    reg [16:0] meter_write_stage;

    // Load the write stage every cycle
    always @(posedge clk) begin
        meter_write_stage <= request_data ^ (request_field[1] ? BURST_RESET : RATE_RESET);
    end

    genvar context_index;
    genvar field;
    genvar position;
    generate
        for (context_index = 0; context_index < CONTEXTS; context_index = context_index + 1) begin : g_context
            // committed rate and class in bits 16:0, then peak rate, committed burst and peak burst
            wire [64:0] stored;
            wire        selected;

            assign selected = write_strobe && meter_space && (request_context == context_index);

            for (field = 0; field < 4; field = field + 1) begin : g_field
                wire field_clock;

                // Open the field's latches for the high phase after its write
                clock_gate u_field_gate (
                    .clk         (clk),
                    .enable      (selected && request_field == field),
                    .test_enable (scan_en),
                    .gated_clk   (field_clock)
                );

                for (position = 0; position < 17; position = position + 1) begin : g_bit
                    if (field == 0 || position < 16) begin : g_stored
                        sg13g2_dlhrq_1 u_latch (
                            .D       (meter_write_stage[position]),
                            .GATE    (field_clock),
                            .RESET_B (rst_n),
                            .Q       (stored[field*16 + (field != 0) + position])
                        );
                    end
                end
            end

            assign committed_rate[context_index*16 +: 16]  = stored[15:0] ^ RATE_RESET[15:0];
            assign committed_class[context_index]          = stored[16];
            assign peak_rate[context_index*16 +: 16]       = stored[32:17] ^ RATE_RESET[15:0];
            assign committed_burst[context_index*16 +: 16] = stored[48:33] ^ BURST_RESET[15:0];
            assign peak_burst[context_index*16 +: 16]      = stored[64:49] ^ BURST_RESET[15:0];
        end
    endgenerate

    // Read back through an AND-OR tree over the contexts
    reg [31:0] meter_value;
    reg [31:0] read_value;
    integer    read_index;

    always @(*) begin
        meter_value = 32'd0;
        for (read_index = 0; read_index < CONTEXTS; read_index = read_index + 1) begin
            case (request_field)
                2'd0: meter_value = meter_value | ({32{request_context == read_index[5:0]}} & {15'd0, committed_class[read_index], committed_rate[read_index*16 +: 16]});
                2'd1: meter_value = meter_value | ({32{request_context == read_index[5:0]}} & {16'd0, peak_rate[read_index*16 +: 16]});
                2'd2: meter_value = meter_value | ({32{request_context == read_index[5:0]}} & {16'd0, committed_burst[read_index*16 +: 16]});
                default: meter_value = meter_value | ({32{request_context == read_index[5:0]}} & {16'd0, peak_burst[read_index*16 +: 16]});
            endcase
        end
    end

    always @(*) begin
        case (request_address)
            ADDRESS_PORT_STATUS:  read_value = {fair_rate, 14'd0, port_wrap, port_up};
            ADDRESS_SHAPER_BURST: read_value = {16'd0, shaper_burst};
            ADDRESS_STOP_COUNT:   read_value = {16'd0, stop_count};
            default:              read_value = meter_space ? meter_value : 32'd0;
        endcase
    end

    // Answer every request two cycles after it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= request_valid;
        end
    end

    wire answer_clock;

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (!rst_n || request_valid),
        .test_enable (scan_en),
        .gated_clk   (answer_clock)
    );

    always @(posedge answer_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rdata <= 32'd0;
        end else begin
            cfg_rdata <= request_write ? 32'd0 : read_value;
        end
    end

endmodule

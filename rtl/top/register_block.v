// Register decode on the core clock

module register_block (
    input  wire        clk,
    input  wire        rst_n,

    // request and acknowledge from the fabric clock side
    input  wire        bus_reset_n,
    input  wire        bus_request,
    input  wire [15:2] bus_address,
    input  wire        bus_write,
    input  wire [31:0] bus_wdata,
    output reg         bus_acknowledge,
    output reg  [31:0] bus_rdata,

    // status from the switch centre
    input  wire [3:0]  port_up,
    input  wire [3:0]  port_wrap,

    // forwarding settings
    output reg  [1:0]  flood_select,

    // partition configuration bus
    output reg  [3:0]  cfg_valid,
    output reg         cfg_write,
    output reg  [9:0]  cfg_addr,
    output reg  [31:0] cfg_wdata,
    input  wire        cfg_ack,
    input  wire [31:0] cfg_rdata,

    // table access
    output reg         table_request,
    output reg         table_write,
    output reg  [1:0]  table_select,
    output wire [8:0]  table_index,
    output wire [63:0] table_wdata,
    input  wire        table_ack,
    input  wire [63:0] table_rdata,

    // counter snapshot
    output reg         count_request,
    output reg         count_clear,
    output wire [6:0]  count_index,
    input  wire        count_ack,
    input  wire [47:0] count_value
);

    localparam IDENTIFIER = 32'h4D52_4201;

    localparam STATE_IDLE       = 3'd0;
    localparam STATE_DECODE     = 3'd1;
    localparam STATE_WAIT_PORT  = 3'd2;
    localparam STATE_WAIT_TABLE = 3'd3;
    localparam STATE_WAIT_COUNT = 3'd4;

    // word offsets in the top register page
    localparam WORD_ID          = 10'h000;
    localparam WORD_PORT_STATUS = 10'h001;
    localparam WORD_FLOOD_SEL   = 10'h002;
    localparam WORD_REMAP_INDEX = 10'h004;
    localparam WORD_REMAP_LO    = 10'h005;
    localparam WORD_REMAP_HI    = 10'h006;
    localparam WORD_REMAP_CMD   = 10'h007;
    localparam WORD_TOPO_INDEX  = 10'h008;
    localparam WORD_TOPO_DATA   = 10'h009;
    localparam WORD_TOPO_CMD    = 10'h00A;
    localparam WORD_CNT_INDEX   = 10'h010;
    localparam WORD_CNT_CMD     = 10'h011;
    localparam WORD_CNT_LO      = 10'h012;
    localparam WORD_CNT_HI      = 10'h013;

    reg  [2:0]  state;
    reg  [15:2] address;
    reg         write;
    reg  [31:0] wdata;

    reg  [9:0]  remap_index;
    reg  [31:0] remap_low;
    reg  [31:0] remap_high;
    reg  [8:0]  topology_index;
    reg  [31:0] topology_data;
    reg  [6:0]  counter_index;
    reg  [39:0] snapshot;

    wire        request_sync;
    wire        bus_active;
    wire        request_new;
    wire [3:0]  page;
    wire [9:0]  word;
    wire        top_page;
    wire        port_page;
    wire [1:0]  port_number;
    wire        table_command;
    wire        count_command;
    reg  [31:0] read_value;

    // Synchronize the request toggle
    bit_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_request),
        .q     (request_sync)
    );

    // Synchronize the AHB side's reset
    bit_sync u_bus_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_reset_n),
        .q     (bus_active)
    );

    assign request_new = (request_sync != bus_acknowledge) && (state == STATE_IDLE);

    // Decode the page and word
    assign page          = address[15:12];
    assign word          = address[11:2];
    assign top_page      = (page == 4'd0);
    assign port_page     = (page >= 4'd1) && (page <= 4'd4);
    assign port_number   = page[1:0] - 2'd1;
    assign table_command = (wdata == 32'd1) || (wdata == 32'd2);
    assign count_command = (wdata == 32'd1) || (wdata == 32'd3);

    // Present the staged entry and index of the command in progress
    assign table_index = table_select[1] ? {1'b0, topology_index[7:0]} : remap_index[8:0];
    assign table_wdata = table_select[1] ? {32'd0, topology_data} : {remap_high, remap_low};
    assign count_index = counter_index;

    // Select the top register read value
    always @(*) begin
        case (word)
            WORD_ID:          read_value = IDENTIFIER;
            WORD_PORT_STATUS: read_value = {22'd0, |port_wrap[3:2], |port_wrap[1:0], port_wrap, port_up};
            WORD_FLOOD_SEL:   read_value = {30'd0, flood_select};
            WORD_REMAP_INDEX: read_value = {22'd0, remap_index};
            WORD_REMAP_LO:    read_value = remap_low;
            WORD_REMAP_HI:    read_value = remap_high;
            WORD_TOPO_INDEX:  read_value = {23'd0, topology_index};
            WORD_TOPO_DATA:   read_value = topology_data;
            WORD_CNT_INDEX:   read_value = {25'd0, counter_index};
            WORD_CNT_LO:      read_value = snapshot[31:0];
            WORD_CNT_HI:      read_value = {24'd0, snapshot[39:32]};
            default:          read_value = 32'd0;
        endcase
    end

    // Hold the read data without a reset, so that a core reset never changes it while the AHB
    // side may be capturing it. It loads with each acknowledge.
    wire register_access;

    assign register_access = !port_page &&
                             !(top_page && write && word == WORD_REMAP_CMD && table_command) &&
                             !(top_page && write && word == WORD_TOPO_CMD && table_command) &&
                             !(top_page && write && word == WORD_CNT_CMD && count_command);

    always @(posedge clk) begin
        case (state)
            STATE_DECODE:     if (register_access) bus_rdata <= (top_page && !write) ? read_value : 32'd0;
            STATE_WAIT_PORT:  if (cfg_ack) bus_rdata <= write ? 32'd0 : cfg_rdata;
            STATE_WAIT_TABLE: if (table_ack) bus_rdata <= 32'd0;
            STATE_WAIT_COUNT: if (count_ack) bus_rdata <= 32'd0;
            default:          ;
        endcase
    end

    // Run the access state machine
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= STATE_IDLE;
            address         <= 14'd0;
            write           <= 1'b0;
            wdata           <= 32'd0;
            bus_acknowledge <= 1'b0;
            flood_select    <= 2'd0;
            remap_index     <= 10'd0;
            remap_low       <= 32'd0;
            remap_high      <= 32'd0;
            topology_index  <= 9'd0;
            topology_data   <= 32'd0;
            counter_index   <= 7'd0;
            snapshot        <= 40'd0;
            cfg_valid       <= 4'd0;
            cfg_write       <= 1'b0;
            cfg_addr        <= 10'd0;
            cfg_wdata       <= 32'd0;
            table_request   <= 1'b0;
            table_write     <= 1'b0;
            table_select    <= 2'd0;
            count_request   <= 1'b0;
            count_clear     <= 1'b0;
        end else begin
            cfg_valid     <= 4'd0;
            table_request <= 1'b0;
            count_request <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (request_new) begin
                        address <= bus_address;
                        write   <= bus_write;
                        wdata   <= bus_wdata;
                        state   <= STATE_DECODE;
                    end
                end

                // Drop the access if hresetn fell before the request was launched, since the AHB side
                // may then have taken the address or data from a master already in reset. The reset
                // passes its synchronizer here before the request toggle passes its own.
                STATE_DECODE: begin
                    if (!bus_active) begin
                        bus_acknowledge <= ~bus_acknowledge;
                        state           <= STATE_IDLE;
                    end else if (port_page) begin
                        cfg_valid[port_number] <= 1'b1;
                        cfg_write              <= write;
                        cfg_addr               <= word;
                        cfg_wdata              <= wdata;
                        state                  <= STATE_WAIT_PORT;
                    end else if (top_page && write && word == WORD_REMAP_CMD && table_command) begin
                        table_request <= 1'b1;
                        table_write   <= wdata[0];
                        table_select  <= {1'b0, remap_index[9]};
                        state         <= STATE_WAIT_TABLE;
                    end else if (top_page && write && word == WORD_TOPO_CMD && table_command) begin
                        table_request <= 1'b1;
                        table_write   <= wdata[0];
                        table_select  <= {1'b1, topology_index[8]};
                        state         <= STATE_WAIT_TABLE;
                    end else if (top_page && write && word == WORD_CNT_CMD && count_command) begin
                        count_request <= 1'b1;
                        count_clear   <= wdata[1];
                        state         <= STATE_WAIT_COUNT;
                    end else begin
                        if (top_page && write) begin
                            case (word)
                                WORD_FLOOD_SEL:   flood_select   <= wdata[1:0];
                                WORD_REMAP_INDEX: remap_index    <= wdata[9:0];
                                WORD_REMAP_LO:    remap_low      <= wdata;
                                WORD_REMAP_HI:    remap_high     <= wdata;
                                WORD_TOPO_INDEX:  topology_index <= wdata[8:0];
                                WORD_TOPO_DATA:   topology_data  <= wdata;
                                WORD_CNT_INDEX:   counter_index  <= wdata[6:0];
                                default:          ;
                            endcase
                        end
                        bus_acknowledge <= ~bus_acknowledge;
                        state           <= STATE_IDLE;
                    end
                end

                STATE_WAIT_PORT: begin
                    if (cfg_ack) begin
                        bus_acknowledge <= ~bus_acknowledge;
                        state           <= STATE_IDLE;
                    end
                end

                STATE_WAIT_TABLE: begin
                    if (table_ack) begin
                        if (!table_write && table_select[1]) begin
                            topology_data <= table_rdata[31:0];
                        end
                        if (!table_write && !table_select[1]) begin
                            remap_low  <= table_rdata[31:0];
                            remap_high <= table_rdata[63:32];
                        end
                        bus_acknowledge <= ~bus_acknowledge;
                        state           <= STATE_IDLE;
                    end
                end

                STATE_WAIT_COUNT: begin
                    if (count_ack) begin
                        snapshot        <= count_value[39:0];
                        bus_acknowledge <= ~bus_acknowledge;
                        state           <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule

// Forwarding engine with remap and topology tables

module forwarding_engine (
    input  wire         clk,
    input  wire         rst_n,

    // lookup requests, destination address of each port
    input  wire [3:0]   lookup_request,
    input  wire [191:0] lookup_address,
    input  wire [3:0]   lookup_bridged,
    output wire [3:0]   lookup_grant,

    // decisions, in request order
    output reg          decision_valid,
    output reg  [1:0]   decision_port,
    output reg          decision_drop,
    output reg  [1:0]   decision_cause,
    output reg          decision_ringlet,
    output reg  [7:0]   decision_ttl,
    output reg          decision_flood,

    // port state
    input  wire [3:0]   port_up,
    input  wire [3:0]   port_wrap,
    input  wire [1:0]   flood_select,

    // table access from the register decode
    input  wire         table_request,
    input  wire         table_write,
    input  wire [1:0]   table_select,
    input  wire [8:0]   table_index,
    input  wire [63:0]  table_wdata,
    output reg          table_ack,
    output reg  [63:0]  table_rdata
);

    localparam CAUSE_EGRESS_DOWN = 2'd0;
    localparam CAUSE_UNREACHABLE = 2'd1;
    localparam CAUSE_FLOOD_WRAP  = 2'd2;
    localparam CAUSE_RETURNED    = 2'd3;

    // fold of the destination address into a set index of each table
    function [8:0] fold_table0;
        input [47:0] station;
        begin
            fold_table0 = station[8:0] ^ station[17:9] ^ station[26:18] ^ station[35:27]
                        ^ station[44:36] ^ {6'd0, station[47:45]};
        end
    endfunction

    function [8:0] fold_table1;
        input [47:0] station;
        begin
            fold_table1 = station[47:39] ^ station[38:30] ^ station[29:21] ^ station[20:12]
                        ^ station[11:3] ^ {station[2:0], 6'd0};
        end
    endfunction

    reg  [1:0]  last_port;
    reg  [1:0]  flood_select_local;
    reg         grant_any;
    reg  [1:0]  grant_port;
    reg  [1:0]  candidate;
    integer     offset;
    wire [3:0]  eligible;
    wire [47:0] granted_address;

    reg         clearing;
    reg  [8:0]  clear_index;
    wire [63:0] macro_wdata;
    wire        topology_clear;

    reg         access_pending;
    reg         access_write;
    reg  [1:0]  access_select;
    reg  [8:0]  access_index;
    reg  [63:0] access_wdata;
    reg         access_read_stage1;
    reg         access_read_stage2;
    wire        access_remap_now;
    wire        access_topology_now;
    wire        access_now;

    reg         stage1_valid;
    reg  [1:0]  stage1_port;
    reg         stage1_bridged;
    reg  [47:0] stage1_address;
    wire [8:0]  stage1_index0;
    wire [8:0]  stage1_index1;
    reg         stage2_valid;
    reg  [1:0]  stage2_port;
    reg         stage2_bridged;
    reg  [47:0] stage2_address;
    reg         stage3_valid;
    reg  [1:0]  stage3_port;
    reg         stage3_bridged;
    reg  [47:0] stage3_address;
    reg         stage4_valid;
    reg  [1:0]  stage4_port;
    reg         stage4_bridged;
    reg         stage4_flood;
    reg  [7:0]  stage4_station;
    reg         stage4_preferred;
    reg         stage5_valid;
    reg  [1:0]  stage5_port;
    reg         stage5_bridged;
    reg         stage5_flood;
    reg         stage5_preferred;
    reg         stage6_valid;
    reg  [1:0]  stage6_port;
    reg         stage6_bridged;
    reg         stage6_flood;
    reg         stage6_preferred;

    wire [63:0] remap0_data;
    wire [63:0] remap1_data;
    wire [31:0] topology_a_data;
    wire [31:0] topology_b_data;

    wire        hit0;
    wire        hit1;
    wire        flood;
    wire [7:0]  entry_station;
    wire        entry_preferred;

    wire        source_ring;
    wire        far_ring;
    wire        far_wrapped;
    wire        source_wrapped;
    wire [31:0] topology;
    wire [7:0]  count0;
    wire [7:0]  count1;
    wire        usable0;
    wire        usable1;
    wire        preferred_usable;
    wire        other_usable;
    wire        chosen_ringlet;
    wire        flood_refused;
    wire        no_ringlet;

    // Clear every table entry after reset, since the macros hold no reset state. Lookups
    // and table commands wait until the last set has been written.
    assign macro_wdata    = access_wdata & {64{~clearing}};
    assign topology_clear = clearing & ~clear_index[8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing    <= 1'b1;
            clear_index <= 9'd0;
        end else if (clearing) begin
            clear_index <= clear_index + 9'd1;
            if (clear_index == 9'd511) begin
                clearing <= 1'b0;
            end
        end
    end

    // Pick the next requesting port after the last one served
    assign eligible = lookup_request & {4{~access_pending & ~clearing}};

    always @(*) begin
        grant_any  = 1'b0;
        grant_port = 2'd0;
        candidate  = 2'd0;
        for (offset = 4; offset >= 1; offset = offset - 1) begin
            candidate = last_port + offset[1:0];
            if (eligible[candidate]) begin
                grant_any  = 1'b1;
                grant_port = candidate;
            end
        end
    end

    assign lookup_grant    = grant_any ? (4'b0001 << grant_port) : 4'b0000;
    assign granted_address = lookup_address[48*grant_port +: 48];

    // Hold a table command until its macro port is free of lookups
    assign access_remap_now    = access_pending & ~clearing & ~access_select[1] & ~stage1_valid;
    assign access_topology_now = access_pending & ~clearing &  access_select[1] & ~stage4_valid;
    assign access_now          = access_remap_now | access_topology_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_pending     <= 1'b0;
            access_write       <= 1'b0;
            access_select      <= 2'd0;
            access_index       <= 9'd0;
            access_wdata       <= 64'd0;
            access_read_stage1 <= 1'b0;
            access_read_stage2 <= 1'b0;
            table_ack          <= 1'b0;
            table_rdata        <= 64'd0;
        end else begin
            if (table_request) begin
                access_pending <= 1'b1;
                access_write   <= table_write;
                access_select  <= table_select;
                access_index   <= table_index;
                access_wdata   <= table_wdata;
            end else if (access_now) begin
                access_pending <= 1'b0;
            end

            access_read_stage1 <= access_now & ~access_write;
            access_read_stage2 <= access_read_stage1;
            table_ack          <= (access_now & access_write) | access_read_stage2;

            // Take the entry from the macro read register two cycles after the access
            if (access_read_stage2) begin
                case (access_select)
                    2'd0:    table_rdata <= remap0_data;
                    2'd1:    table_rdata <= remap1_data;
                    2'd2:    table_rdata <= {32'd0, topology_a_data};
                    default: table_rdata <= {32'd0, topology_b_data};
                endcase
            end
        end
    end

    // Fold the address in front of the macro address pins
    assign stage1_index0 = fold_table0(stage1_address);
    assign stage1_index1 = fold_table1(stage1_address);

    // Remap tables, read by lookups in stage 1
    sram_1p_512x64 u_remap0 (
        .clk        (clk),
        .enable     (stage1_valid | clearing | (access_remap_now & ~access_select[0])),
        .write      (clearing | (access_remap_now & ~access_select[0] & access_write)),
        .address    (stage1_valid ? stage1_index0 : clearing ? clear_index : access_index),
        .write_data (macro_wdata),
        .read_data  (remap0_data)
    );

    sram_1p_512x64 u_remap1 (
        .clk        (clk),
        .enable     (stage1_valid | clearing | (access_remap_now & access_select[0])),
        .write      (clearing | (access_remap_now & access_select[0] & access_write)),
        .address    (stage1_valid ? stage1_index1 : clearing ? clear_index : access_index),
        .write_data (macro_wdata),
        .read_data  (remap1_data)
    );

    // Topology tables, one per ring, read by lookups in stage 4
    sram_1p_256x32 u_topology_a (
        .clk        (clk),
        .enable     ((stage4_valid & stage4_port[1]) | topology_clear | (access_topology_now & ~access_select[0])),
        .write      (topology_clear | (access_topology_now & ~access_select[0] & access_write)),
        .address    (stage4_valid ? stage4_station : clearing ? clear_index[7:0] : access_index[7:0]),
        .write_data (macro_wdata[31:0]),
        .read_data  (topology_a_data)
    );

    sram_1p_256x32 u_topology_b (
        .clk        (clk),
        .enable     ((stage4_valid & ~stage4_port[1]) | topology_clear | (access_topology_now & access_select[0])),
        .write      (topology_clear | (access_topology_now & access_select[0] & access_write)),
        .address    (stage4_valid ? stage4_station : clearing ? clear_index[7:0] : access_index[7:0]),
        .write_data (macro_wdata[31:0]),
        .read_data  (topology_b_data)
    );

    // Compare both entries with the destination address
    assign hit0  = remap0_data[57] && (remap0_data[47:0] == stage3_address);
    assign hit1  = remap1_data[57] && (remap1_data[47:0] == stage3_address);
    assign flood = stage3_address[40] || !(hit0 || hit1);
    assign entry_station   = hit0 ? remap0_data[55:48] : remap1_data[55:48];
    assign entry_preferred = hit0 ? remap0_data[56] : remap1_data[56];

    // Choose the ringlet of the far ring
    assign source_ring      = stage6_port[1];
    assign far_ring         = ~stage6_port[1];
    assign far_wrapped      = far_ring ? (port_wrap[3] | port_wrap[2]) : (port_wrap[1] | port_wrap[0]);
    assign source_wrapped   = source_ring ? (port_wrap[3] | port_wrap[2]) : (port_wrap[1] | port_wrap[0]);
    assign topology         = far_ring ? topology_b_data : topology_a_data;
    assign count0           = far_wrapped ? topology[23:16] : topology[7:0];
    assign count1           = far_wrapped ? topology[31:24] : topology[15:8];
    assign usable0          = (count0 != 8'd0) && port_up[{far_ring, 1'b0}];
    assign usable1          = (count1 != 8'd0) && port_up[{far_ring, 1'b1}];
    assign preferred_usable = stage6_preferred ? usable1 : usable0;
    assign other_usable     = stage6_preferred ? usable0 : usable1;
    assign chosen_ringlet   = preferred_usable ? stage6_preferred : ~stage6_preferred;
    assign no_ringlet       = !(preferred_usable || other_usable);

    // Take a flood from a wrapped ring only on its selected ringlet, or on the other while that port is down
    assign flood_refused = stage6_flood && source_wrapped
                        && (stage6_port[0] != flood_select_local[source_ring])
                        && port_up[{source_ring, flood_select_local[source_ring]}];

    // Advance the lookup pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_port          <= 2'd0;
            flood_select_local <= 2'd0;
            stage1_valid       <= 1'b0;
            stage1_port        <= 2'd0;
            stage1_bridged     <= 1'b0;
            stage1_address     <= 48'd0;
            stage2_valid       <= 1'b0;
            stage2_port        <= 2'd0;
            stage2_bridged     <= 1'b0;
            stage2_address     <= 48'd0;
            stage3_valid       <= 1'b0;
            stage3_port        <= 2'd0;
            stage3_bridged     <= 1'b0;
            stage3_address     <= 48'd0;
            stage4_valid       <= 1'b0;
            stage4_port        <= 2'd0;
            stage4_bridged     <= 1'b0;
            stage4_flood       <= 1'b0;
            stage4_station     <= 8'd0;
            stage4_preferred   <= 1'b0;
            stage5_valid       <= 1'b0;
            stage5_port        <= 2'd0;
            stage5_bridged     <= 1'b0;
            stage5_flood       <= 1'b0;
            stage5_preferred   <= 1'b0;
            stage6_valid       <= 1'b0;
            stage6_port        <= 2'd0;
            stage6_bridged     <= 1'b0;
            stage6_flood       <= 1'b0;
            stage6_preferred   <= 1'b0;
            decision_valid     <= 1'b0;
            decision_port      <= 2'd0;
            decision_drop      <= 1'b0;
            decision_cause     <= 2'd0;
            decision_ringlet   <= 1'b0;
            decision_ttl       <= 8'd0;
            decision_flood     <= 1'b0;
        end else begin
            flood_select_local <= flood_select;

            // Stage 1: granted address
            stage1_valid <= grant_any;
            if (grant_any) begin
                last_port      <= grant_port;
                stage1_port    <= grant_port;
                stage1_address <= granted_address;
                stage1_bridged <= lookup_bridged[grant_port];
            end

            // Stages 2 and 3: remap read
            stage2_valid   <= stage1_valid;
            stage2_port    <= stage1_port;
            stage2_bridged <= stage1_bridged;
            stage2_address <= stage1_address;
            stage3_valid   <= stage2_valid;
            stage3_port    <= stage2_port;
            stage3_bridged <= stage2_bridged;
            stage3_address <= stage2_address;

            // Stage 4: far station or the flood entry
            stage4_valid     <= stage3_valid;
            stage4_port      <= stage3_port;
            stage4_bridged   <= stage3_bridged;
            stage4_flood     <= flood;
            stage4_station   <= flood ? 8'hFF : entry_station;
            stage4_preferred <= flood ? stage3_port[0] : entry_preferred;

            // Stages 5 and 6: topology read
            stage5_valid     <= stage4_valid;
            stage5_port      <= stage4_port;
            stage5_bridged   <= stage4_bridged;
            stage5_flood     <= stage4_flood;
            stage5_preferred <= stage4_preferred;
            stage6_valid     <= stage5_valid;
            stage6_port      <= stage5_port;
            stage6_bridged   <= stage5_bridged;
            stage6_flood     <= stage5_flood;
            stage6_preferred <= stage5_preferred;

            // Stage 7: decision, never forwarding a frame that this bridge has already forwarded
            decision_valid   <= stage6_valid;
            decision_port    <= stage6_port;
            decision_drop    <= stage6_bridged || flood_refused || no_ringlet;
            decision_ringlet <= chosen_ringlet;
            decision_ttl     <= chosen_ringlet ? count1 : count0;
            decision_flood   <= stage6_flood;
            if (stage6_bridged) begin
                decision_cause <= CAUSE_RETURNED;
            end else if (flood_refused) begin
                decision_cause <= CAUSE_FLOOD_WRAP;
            end else if (count0 != 8'd0 || count1 != 8'd0) begin
                decision_cause <= CAUSE_EGRESS_DOWN;
            end else begin
                decision_cause <= CAUSE_UNREACHABLE;
            end
        end
    end

endmodule

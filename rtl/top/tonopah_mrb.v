// Tonopah-MRB ring-to-ring bridge

module tonopah_mrb (
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        rclk0,
    input  wire        rclk1,
    input  wire        rclk2,
    input  wire        rclk3,
    input  wire        rrst0_n,
    input  wire        rrst1_n,
    input  wire        rrst2_n,
    input  wire        rrst3_n,

    // port 0, ring A ringlet 0
    input  wire        mac0_rx_valid,
    output wire        mac0_rx_ready,
    input  wire [31:0] mac0_rx_data,
    input  wire        mac0_rx_sof,
    input  wire        mac0_rx_eof,
    input  wire [3:0]  mac0_rx_bvalid,
    output wire        mac0_tx_valid,
    input  wire        mac0_tx_ready,
    output wire [31:0] mac0_tx_data,
    output wire        mac0_tx_sof,
    output wire        mac0_tx_eof,
    output wire [3:0]  mac0_tx_bvalid,
    input  wire [15:0] mac0_fair_rate,
    input  wire        mac0_wrap,

    // port 1, ring A ringlet 1
    input  wire        mac1_rx_valid,
    output wire        mac1_rx_ready,
    input  wire [31:0] mac1_rx_data,
    input  wire        mac1_rx_sof,
    input  wire        mac1_rx_eof,
    input  wire [3:0]  mac1_rx_bvalid,
    output wire        mac1_tx_valid,
    input  wire        mac1_tx_ready,
    output wire [31:0] mac1_tx_data,
    output wire        mac1_tx_sof,
    output wire        mac1_tx_eof,
    output wire [3:0]  mac1_tx_bvalid,
    input  wire [15:0] mac1_fair_rate,
    input  wire        mac1_wrap,

    // port 2, ring B ringlet 0
    input  wire        mac2_rx_valid,
    output wire        mac2_rx_ready,
    input  wire [31:0] mac2_rx_data,
    input  wire        mac2_rx_sof,
    input  wire        mac2_rx_eof,
    input  wire [3:0]  mac2_rx_bvalid,
    output wire        mac2_tx_valid,
    input  wire        mac2_tx_ready,
    output wire [31:0] mac2_tx_data,
    output wire        mac2_tx_sof,
    output wire        mac2_tx_eof,
    output wire [3:0]  mac2_tx_bvalid,
    input  wire [15:0] mac2_fair_rate,
    input  wire        mac2_wrap,

    // port 3, ring B ringlet 1
    input  wire        mac3_rx_valid,
    output wire        mac3_rx_ready,
    input  wire [31:0] mac3_rx_data,
    input  wire        mac3_rx_sof,
    input  wire        mac3_rx_eof,
    input  wire [3:0]  mac3_rx_bvalid,
    output wire        mac3_tx_valid,
    input  wire        mac3_tx_ready,
    output wire [31:0] mac3_tx_data,
    output wire        mac3_tx_sof,
    output wire        mac3_tx_eof,
    output wire [3:0]  mac3_tx_bvalid,
    input  wire [15:0] mac3_fair_rate,
    input  wire        mac3_wrap,

    // AHB-Lite slave
    input  wire        ahb_hsel,
    input  wire [31:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hresp,

    // port status
    output wire [3:0]  port_up,

    // scan
    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    wire        core_clock;
    wire        fabric_clock;
    wire        west_rst_n;
    wire        centre_rst_n;
    wire        counter_rst_n;
    wire        fabric_rst_n;
    wire        fabric_core_rst_n;

    // AHB handshake
    wire        bus_request;
    wire [15:2] bus_address;
    wire        bus_write;
    wire [31:0] bus_wdata;
    wire        bus_acknowledge;
    wire [31:0] bus_rdata;

    // register decode to the centre
    wire [1:0]  flood_select;
    wire [3:0]  request_cfg_valid;
    wire        request_cfg_write;
    wire [9:0]  request_cfg_addr;
    wire [31:0] request_cfg_wdata;
    wire        response_cfg_ack;
    wire [31:0] response_cfg_rdata;
    wire        table_request;
    wire        table_write;
    wire [1:0]  table_select;
    wire [8:0]  table_index;
    wire [63:0] table_wdata;
    wire        table_ack;
    wire [63:0] table_rdata;
    wire        count_request;
    wire        count_clear;
    wire [6:0]  count_index;
    wire        count_ack;
    wire [47:0] count_value;

    // forwarding engine
    wire [3:0]   lookup_request;
    wire [191:0] lookup_address;
    wire [3:0]   lookup_bridged;
    wire [3:0]   lookup_grant;
    wire         decision_valid;
    wire [1:0]   decision_port;
    wire         decision_drop;
    wire [1:0]   decision_cause;
    wire         decision_ringlet;
    wire [7:0]   decision_ttl;
    wire         decision_flood;
    wire [3:0]   switch_drop_valid;
    wire [7:0]   switch_drop_cause;
    wire [3:0]   port_up_sampled;
    wire [3:0]   port_wrap_sampled;

    // partition signals, port N in slice N
    wire [3:0]   port_wrap;
    wire [3:0]   ing_valid;
    wire [255:0] ing_data;
    wire [3:0]   ing_sof;
    wire [3:0]   ing_eof;
    wire [3:0]   ing_abort;
    wire [7:0]   ing_class;
    wire [43:0]  ing_len;
    wire [3:0]   ing_stall;
    wire [3:0]   egr_valid;
    wire [3:0]   egr_lane;
    wire [255:0] egr_data;
    wire [3:0]   egr_sof;
    wire [3:0]   egr_eof;
    wire [3:0]   egr_abort;
    wire [7:0]   egr_class;
    wire [43:0]  egr_len;
    wire [31:0]  egr_ttl;
    wire [3:0]   egr_ringlet;
    wire [3:0]   egr_flood;
    wire [7:0]   egr_full;
    wire [3:0]   cfg_valid;
    wire         cfg_write;
    wire [9:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_ack;
    wire [127:0] cfg_rdata;
    wire [3:0]   evt_rx_valid;
    wire [7:0]   evt_rx_class;
    wire [43:0]  evt_rx_len;
    wire [3:0]   evt_tx_valid;
    wire [7:0]   evt_tx_class;
    wire [43:0]  evt_tx_len;
    wire [15:0]  evt_drop;

    // Select the test clock at the clock roots in scan mode
    clock_mux u_core_clock_mux (
        .clk0    (clk_core),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (core_clock)
    );

    clock_mux u_fabric_clock_mux (
        .clk0    (hclk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (fabric_clock)
    );

    // Synchronize each reset next to the registers it serves
    reset_sync u_west_reset (
        .clk       (core_clock),
        .arst_n    (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (west_rst_n)
    );

    reset_sync u_centre_reset (
        .clk       (core_clock),
        .arst_n    (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (centre_rst_n)
    );

    reset_sync u_counter_reset (
        .clk       (core_clock),
        .arst_n    (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (counter_rst_n)
    );

    // Take both resets of the AHB side on hclk edges, so that neither changes, between edges, what
    // the registers of the other sample
    reset_edge_sync u_fabric_reset (
        .clk       (fabric_clock),
        .arst_n    (hresetn),
        .scan_mode (scan_mode),
        .rst_n     (fabric_rst_n)
    );

    // Core reset as seen by the AHB side, so that transfers end with ERROR while the core is in reset
    reset_edge_sync u_fabric_core_reset (
        .clk       (fabric_clock),
        .arst_n    (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (fabric_core_rst_n)
    );

    // AHB slave and register decode at the west end
    ahb_slave u_ahb_slave (
        .clk             (fabric_clock),
        .arst_n          (hresetn),
        .scan_mode       (scan_mode),
        .rst_n           (fabric_rst_n),
        .core_rst_n      (fabric_core_rst_n),
        .hsel            (ahb_hsel),
        .haddr           (ahb_haddr[15:2]),
        .htrans          (ahb_htrans),
        .hwrite          (ahb_hwrite),
        .hsize           (ahb_hsize),
        .hwdata          (ahb_hwdata),
        .hready          (ahb_hready),
        .hreadyout       (ahb_hreadyout),
        .hrdata          (ahb_hrdata),
        .hresp           (ahb_hresp),
        .request         (bus_request),
        .request_address (bus_address),
        .request_write   (bus_write),
        .request_wdata   (bus_wdata),
        .acknowledge     (bus_acknowledge),
        .response_data   (bus_rdata)
    );

    register_block u_register_block (
        .clk             (core_clock),
        .rst_n           (west_rst_n),
        .bus_reset_n     (hresetn),
        .bus_request     (bus_request),
        .bus_address     (bus_address),
        .bus_write       (bus_write),
        .bus_wdata       (bus_wdata),
        .bus_acknowledge (bus_acknowledge),
        .bus_rdata       (bus_rdata),
        .port_up         (port_up_sampled),
        .port_wrap       (port_wrap_sampled),
        .flood_select    (flood_select),
        .cfg_valid       (request_cfg_valid),
        .cfg_write       (request_cfg_write),
        .cfg_addr        (request_cfg_addr),
        .cfg_wdata       (request_cfg_wdata),
        .cfg_ack         (response_cfg_ack),
        .cfg_rdata       (response_cfg_rdata),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_select    (table_select),
        .table_index     (table_index),
        .table_wdata     (table_wdata),
        .table_ack       (table_ack),
        .table_rdata     (table_rdata),
        .count_request   (count_request),
        .count_clear     (count_clear),
        .count_index     (count_index),
        .count_ack       (count_ack),
        .count_value     (count_value)
    );

    // Configuration bus stage at the centre
    config_relay u_config_relay (
        .clk             (core_clock),
        .rst_n           (centre_rst_n),
        .request_valid   (request_cfg_valid),
        .request_write   (request_cfg_write),
        .request_address (request_cfg_addr),
        .request_wdata   (request_cfg_wdata),
        .response_ack    (response_cfg_ack),
        .response_rdata  (response_cfg_rdata),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata)
    );

    // Forwarding engine and switch at the centre
    forwarding_engine u_forwarding_engine (
        .clk              (core_clock),
        .rst_n            (centre_rst_n),
        .lookup_request   (lookup_request),
        .lookup_address   (lookup_address),
        .lookup_bridged   (lookup_bridged),
        .lookup_grant     (lookup_grant),
        .decision_valid   (decision_valid),
        .decision_port    (decision_port),
        .decision_drop    (decision_drop),
        .decision_cause   (decision_cause),
        .decision_ringlet (decision_ringlet),
        .decision_ttl     (decision_ttl),
        .decision_flood   (decision_flood),
        .port_up          (port_up_sampled),
        .port_wrap        (port_wrap_sampled),
        .flood_select     (flood_select),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_select     (table_select),
        .table_index      (table_index),
        .table_wdata      (table_wdata),
        .table_ack        (table_ack),
        .table_rdata      (table_rdata)
    );

    frame_switch u_frame_switch (
        .clk               (core_clock),
        .rst_n             (centre_rst_n),
        .scan_en           (scan_en),
        .port_up           (port_up),
        .port_wrap         (port_wrap),
        .port_up_sampled   (port_up_sampled),
        .port_wrap_sampled (port_wrap_sampled),
        .ing_valid         (ing_valid),
        .ing_data          (ing_data),
        .ing_sof           (ing_sof),
        .ing_eof           (ing_eof),
        .ing_abort         (ing_abort),
        .ing_class         (ing_class),
        .ing_len           (ing_len),
        .ing_stall         (ing_stall),
        .egr_valid         (egr_valid),
        .egr_lane          (egr_lane),
        .egr_data          (egr_data),
        .egr_sof           (egr_sof),
        .egr_eof           (egr_eof),
        .egr_abort         (egr_abort),
        .egr_class         (egr_class),
        .egr_len           (egr_len),
        .egr_ttl           (egr_ttl),
        .egr_ringlet       (egr_ringlet),
        .egr_flood         (egr_flood),
        .egr_full          (egr_full),
        .lookup_request    (lookup_request),
        .lookup_address    (lookup_address),
        .lookup_bridged    (lookup_bridged),
        .lookup_grant      (lookup_grant),
        .decision_valid    (decision_valid),
        .decision_port     (decision_port),
        .decision_drop     (decision_drop),
        .decision_cause    (decision_cause),
        .decision_ringlet  (decision_ringlet),
        .decision_ttl      (decision_ttl),
        .decision_flood    (decision_flood),
        .drop_valid        (switch_drop_valid),
        .drop_cause        (switch_drop_cause)
    );

    // Counters
    event_counters u_event_counters (
        .clk               (core_clock),
        .rst_n             (counter_rst_n),
        .scan_mode         (scan_mode),
        .evt_rx_valid      (evt_rx_valid),
        .evt_rx_class      (evt_rx_class),
        .evt_rx_len        (evt_rx_len),
        .evt_tx_valid      (evt_tx_valid),
        .evt_tx_class      (evt_tx_class),
        .evt_tx_len        (evt_tx_len),
        .evt_drop          (evt_drop),
        .switch_drop_valid (switch_drop_valid),
        .switch_drop_cause (switch_drop_cause),
        .count_request     (count_request),
        .count_clear       (count_clear),
        .count_index       (count_index),
        .count_ack         (count_ack),
        .count_value       (count_value)
    );

    // The top's own chains are stitched after synthesis
    assign scan_out[3:0] = 4'd0;

    // Port 0, ring A ringlet 0
    ringlet_port u_port0 (
        .clk_core      (core_clock),
        .core_rst_n    (core_rst_n),
        .rclk          (rclk0),
        .rrst_n        (rrst0_n),
        .mac_rx_valid  (mac0_rx_valid),
        .mac_rx_ready  (mac0_rx_ready),
        .mac_rx_data   (mac0_rx_data),
        .mac_rx_sof    (mac0_rx_sof),
        .mac_rx_eof    (mac0_rx_eof),
        .mac_rx_bvalid (mac0_rx_bvalid),
        .mac_tx_valid  (mac0_tx_valid),
        .mac_tx_ready  (mac0_tx_ready),
        .mac_tx_data   (mac0_tx_data),
        .mac_tx_sof    (mac0_tx_sof),
        .mac_tx_eof    (mac0_tx_eof),
        .mac_tx_bvalid (mac0_tx_bvalid),
        .mac_fair_rate (mac0_fair_rate),
        .mac_wrap      (mac0_wrap),
        .port_up       (port_up[0]),
        .port_wrap     (port_wrap[0]),
        .ing_valid     (ing_valid[0]),
        .ing_data      (ing_data[63:0]),
        .ing_sof       (ing_sof[0]),
        .ing_eof       (ing_eof[0]),
        .ing_abort     (ing_abort[0]),
        .ing_class     (ing_class[1:0]),
        .ing_len       (ing_len[10:0]),
        .ing_stall     (ing_stall[0]),
        .egr_valid     (egr_valid[0]),
        .egr_lane      (egr_lane[0]),
        .egr_data      (egr_data[63:0]),
        .egr_sof       (egr_sof[0]),
        .egr_eof       (egr_eof[0]),
        .egr_abort     (egr_abort[0]),
        .egr_class     (egr_class[1:0]),
        .egr_len       (egr_len[10:0]),
        .egr_ttl       (egr_ttl[7:0]),
        .egr_ringlet   (egr_ringlet[0]),
        .egr_flood     (egr_flood[0]),
        .egr_full      (egr_full[1:0]),
        .cfg_valid     (cfg_valid[0]),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack[0]),
        .cfg_rdata     (cfg_rdata[31:0]),
        .evt_rx_valid  (evt_rx_valid[0]),
        .evt_rx_class  (evt_rx_class[1:0]),
        .evt_rx_len    (evt_rx_len[10:0]),
        .evt_tx_valid  (evt_tx_valid[0]),
        .evt_tx_class  (evt_tx_class[1:0]),
        .evt_tx_len    (evt_tx_len[10:0]),
        .evt_drop      (evt_drop[3:0]),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    // Port 1, ring A ringlet 1
    ringlet_port u_port1 (
        .clk_core      (core_clock),
        .core_rst_n    (core_rst_n),
        .rclk          (rclk1),
        .rrst_n        (rrst1_n),
        .mac_rx_valid  (mac1_rx_valid),
        .mac_rx_ready  (mac1_rx_ready),
        .mac_rx_data   (mac1_rx_data),
        .mac_rx_sof    (mac1_rx_sof),
        .mac_rx_eof    (mac1_rx_eof),
        .mac_rx_bvalid (mac1_rx_bvalid),
        .mac_tx_valid  (mac1_tx_valid),
        .mac_tx_ready  (mac1_tx_ready),
        .mac_tx_data   (mac1_tx_data),
        .mac_tx_sof    (mac1_tx_sof),
        .mac_tx_eof    (mac1_tx_eof),
        .mac_tx_bvalid (mac1_tx_bvalid),
        .mac_fair_rate (mac1_fair_rate),
        .mac_wrap      (mac1_wrap),
        .port_up       (port_up[1]),
        .port_wrap     (port_wrap[1]),
        .ing_valid     (ing_valid[1]),
        .ing_data      (ing_data[127:64]),
        .ing_sof       (ing_sof[1]),
        .ing_eof       (ing_eof[1]),
        .ing_abort     (ing_abort[1]),
        .ing_class     (ing_class[3:2]),
        .ing_len       (ing_len[21:11]),
        .ing_stall     (ing_stall[1]),
        .egr_valid     (egr_valid[1]),
        .egr_lane      (egr_lane[1]),
        .egr_data      (egr_data[127:64]),
        .egr_sof       (egr_sof[1]),
        .egr_eof       (egr_eof[1]),
        .egr_abort     (egr_abort[1]),
        .egr_class     (egr_class[3:2]),
        .egr_len       (egr_len[21:11]),
        .egr_ttl       (egr_ttl[15:8]),
        .egr_ringlet   (egr_ringlet[1]),
        .egr_flood     (egr_flood[1]),
        .egr_full      (egr_full[3:2]),
        .cfg_valid     (cfg_valid[1]),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack[1]),
        .cfg_rdata     (cfg_rdata[63:32]),
        .evt_rx_valid  (evt_rx_valid[1]),
        .evt_rx_class  (evt_rx_class[3:2]),
        .evt_rx_len    (evt_rx_len[21:11]),
        .evt_tx_valid  (evt_tx_valid[1]),
        .evt_tx_class  (evt_tx_class[3:2]),
        .evt_tx_len    (evt_tx_len[21:11]),
        .evt_drop      (evt_drop[7:4]),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    // Port 2, ring B ringlet 0
    ringlet_port u_port2 (
        .clk_core      (core_clock),
        .core_rst_n    (core_rst_n),
        .rclk          (rclk2),
        .rrst_n        (rrst2_n),
        .mac_rx_valid  (mac2_rx_valid),
        .mac_rx_ready  (mac2_rx_ready),
        .mac_rx_data   (mac2_rx_data),
        .mac_rx_sof    (mac2_rx_sof),
        .mac_rx_eof    (mac2_rx_eof),
        .mac_rx_bvalid (mac2_rx_bvalid),
        .mac_tx_valid  (mac2_tx_valid),
        .mac_tx_ready  (mac2_tx_ready),
        .mac_tx_data   (mac2_tx_data),
        .mac_tx_sof    (mac2_tx_sof),
        .mac_tx_eof    (mac2_tx_eof),
        .mac_tx_bvalid (mac2_tx_bvalid),
        .mac_fair_rate (mac2_fair_rate),
        .mac_wrap      (mac2_wrap),
        .port_up       (port_up[2]),
        .port_wrap     (port_wrap[2]),
        .ing_valid     (ing_valid[2]),
        .ing_data      (ing_data[191:128]),
        .ing_sof       (ing_sof[2]),
        .ing_eof       (ing_eof[2]),
        .ing_abort     (ing_abort[2]),
        .ing_class     (ing_class[5:4]),
        .ing_len       (ing_len[32:22]),
        .ing_stall     (ing_stall[2]),
        .egr_valid     (egr_valid[2]),
        .egr_lane      (egr_lane[2]),
        .egr_data      (egr_data[191:128]),
        .egr_sof       (egr_sof[2]),
        .egr_eof       (egr_eof[2]),
        .egr_abort     (egr_abort[2]),
        .egr_class     (egr_class[5:4]),
        .egr_len       (egr_len[32:22]),
        .egr_ttl       (egr_ttl[23:16]),
        .egr_ringlet   (egr_ringlet[2]),
        .egr_flood     (egr_flood[2]),
        .egr_full      (egr_full[5:4]),
        .cfg_valid     (cfg_valid[2]),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack[2]),
        .cfg_rdata     (cfg_rdata[95:64]),
        .evt_rx_valid  (evt_rx_valid[2]),
        .evt_rx_class  (evt_rx_class[5:4]),
        .evt_rx_len    (evt_rx_len[32:22]),
        .evt_tx_valid  (evt_tx_valid[2]),
        .evt_tx_class  (evt_tx_class[5:4]),
        .evt_tx_len    (evt_tx_len[32:22]),
        .evt_drop      (evt_drop[11:8]),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    // Port 3, ring B ringlet 1
    ringlet_port u_port3 (
        .clk_core      (core_clock),
        .core_rst_n    (core_rst_n),
        .rclk          (rclk3),
        .rrst_n        (rrst3_n),
        .mac_rx_valid  (mac3_rx_valid),
        .mac_rx_ready  (mac3_rx_ready),
        .mac_rx_data   (mac3_rx_data),
        .mac_rx_sof    (mac3_rx_sof),
        .mac_rx_eof    (mac3_rx_eof),
        .mac_rx_bvalid (mac3_rx_bvalid),
        .mac_tx_valid  (mac3_tx_valid),
        .mac_tx_ready  (mac3_tx_ready),
        .mac_tx_data   (mac3_tx_data),
        .mac_tx_sof    (mac3_tx_sof),
        .mac_tx_eof    (mac3_tx_eof),
        .mac_tx_bvalid (mac3_tx_bvalid),
        .mac_fair_rate (mac3_fair_rate),
        .mac_wrap      (mac3_wrap),
        .port_up       (port_up[3]),
        .port_wrap     (port_wrap[3]),
        .ing_valid     (ing_valid[3]),
        .ing_data      (ing_data[255:192]),
        .ing_sof       (ing_sof[3]),
        .ing_eof       (ing_eof[3]),
        .ing_abort     (ing_abort[3]),
        .ing_class     (ing_class[7:6]),
        .ing_len       (ing_len[43:33]),
        .ing_stall     (ing_stall[3]),
        .egr_valid     (egr_valid[3]),
        .egr_lane      (egr_lane[3]),
        .egr_data      (egr_data[255:192]),
        .egr_sof       (egr_sof[3]),
        .egr_eof       (egr_eof[3]),
        .egr_abort     (egr_abort[3]),
        .egr_class     (egr_class[7:6]),
        .egr_len       (egr_len[43:33]),
        .egr_ttl       (egr_ttl[31:24]),
        .egr_ringlet   (egr_ringlet[3]),
        .egr_flood     (egr_flood[3]),
        .egr_full      (egr_full[7:6]),
        .cfg_valid     (cfg_valid[3]),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack[3]),
        .cfg_rdata     (cfg_rdata[127:96]),
        .evt_rx_valid  (evt_rx_valid[3]),
        .evt_rx_class  (evt_rx_class[7:6]),
        .evt_rx_len    (evt_rx_len[43:33]),
        .evt_tx_valid  (evt_tx_valid[3]),
        .evt_tx_class  (evt_tx_class[7:6]),
        .evt_tx_len    (evt_tx_len[43:33]),
        .evt_drop      (evt_drop[15:12]),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[19:16]),
        .scan_out      (scan_out[19:16])
    );

endmodule

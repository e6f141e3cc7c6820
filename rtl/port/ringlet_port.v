// Ringlet port partition

module ringlet_port #(
    parameter METER_CONTEXTS = 8
) (
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        rclk,
    input  wire        rrst_n,

    // MAC receive
    input  wire        mac_rx_valid,
    output wire        mac_rx_ready,
    input  wire [31:0] mac_rx_data,
    input  wire        mac_rx_sof,
    input  wire        mac_rx_eof,
    input  wire [3:0]  mac_rx_bvalid,

    // MAC transmit
    output wire        mac_tx_valid,
    input  wire        mac_tx_ready,
    output wire [31:0] mac_tx_data,
    output wire        mac_tx_sof,
    output wire        mac_tx_eof,
    output wire [3:0]  mac_tx_bvalid,

    // MAC status
    input  wire [15:0] mac_fair_rate,
    input  wire        mac_wrap,

    // port status
    output wire        port_up,
    output wire        port_wrap,

    // switch, receive side
    output wire        ing_valid,
    output wire [63:0] ing_data,
    output wire        ing_sof,
    output wire        ing_eof,
    output wire        ing_abort,
    output wire [1:0]  ing_class,
    output wire [10:0] ing_len,
    input  wire        ing_stall,

    // switch, transmit side
    input  wire        egr_valid,
    input  wire        egr_lane,
    input  wire [63:0] egr_data,
    input  wire        egr_sof,
    input  wire        egr_eof,
    input  wire        egr_abort,
    input  wire [1:0]  egr_class,
    input  wire [10:0] egr_len,
    input  wire [7:0]  egr_ttl,
    input  wire        egr_ringlet,
    input  wire        egr_flood,
    output wire [1:0]  egr_full,

    // configuration
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [9:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    // counter events
    output wire        evt_rx_valid,
    output wire [1:0]  evt_rx_class,
    output wire [10:0] evt_rx_len,
    output wire        evt_tx_valid,
    output wire [1:0]  evt_tx_class,
    output wire [10:0] evt_tx_len,
    output wire [3:0]  evt_drop,

    // scan
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // Take the ringlet clock from the core clock pin in scan mode
    wire rclk_muxed;
    wire clk_datapath;
    wire gate_enable;

    clock_mux u_rclk_mux (
        .clk0    (rclk),
        .clk1    (clk_core),
        .select  (scan_mode),
        .clk_out (rclk_muxed)
    );

    clock_gate u_datapath_gate (
        .clk         (clk_core),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_datapath)
    );

    // Core resets
    wire core_reset_n;
    wire datapath_run;
    wire datapath_reset_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .arst_n    (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (core_reset_n)
    );

    reset_sync u_datapath_reset (
        .clk       (clk_datapath),
        .arst_n    (datapath_run),
        .scan_mode (scan_mode),
        .rst_n     (datapath_reset_n)
    );

    // Reset the stop detector's toggle and the MAC outputs by rrst_n alone, everything that
    // crosses by the controller alone, and the rest of the ringlet side by both
    wire rclk_run;
    wire ringlet_run;
    wire mac_reset_n;
    wire toggle_reset_n;
    wire crossing_reset_n;
    wire ringlet_reset_n;

    reset_sync u_toggle_reset (
        .clk       (rclk_muxed),
        .arst_n    (rrst_n),
        .scan_mode (scan_mode),
        .rst_n     (toggle_reset_n)
    );

    // Take rrst_n on rclk edges for the rest of the ringlet side. It then asserts just after an
    // edge, so the FIFO write sides, the drop counts and the tx FIFO read side, which only the
    // controller resets, never see the header check or MAC transmit change between edges.
    reset_edge_sync u_mac_reset (
        .clk       (rclk_muxed),
        .arst_n    (rrst_n),
        .scan_mode (scan_mode),
        .rst_n     (mac_reset_n)
    );

    // Take the controller's request on an rclk edge, so that the MAC outputs, which it clears
    // through the ringlet reset at the next edge, never change between edges. The synchronizer
    // has no reset of its own, so that rrst_n alone leaves the crossings to the controller.
    bit_sync u_request_sync (
        .clk   (rclk_muxed),
        .rst_n (1'b1),
        .d     (rclk_run),
        .q     (ringlet_run)
    );

    reset_sync u_crossing_reset (
        .clk       (rclk_muxed),
        .arst_n    (ringlet_run),
        .scan_mode (scan_mode),
        .rst_n     (crossing_reset_n)
    );

    reset_sync u_ringlet_reset (
        .clk       (rclk_muxed),
        .arst_n    (mac_reset_n & ringlet_run),
        .scan_mode (scan_mode),
        .rst_n     (ringlet_reset_n)
    );

    // Stop detection and port control
    wire        clock_change;
    wire        clock_quiet;
    wire        port_up_state;
    wire [15:0] stop_count;

    rp_stop_detect u_stop_detect (
        .rclk         (rclk_muxed),
        .rclk_rst_n   (toggle_reset_n),
        .clk          (clk_core),
        .rst_n        (core_reset_n),
        .clock_change (clock_change),
        .clock_quiet  (clock_quiet)
    );

    rp_port_ctrl u_port_ctrl (
        .clk          (clk_core),
        .rst_n        (core_reset_n),
        .clock_change (clock_change),
        .clock_quiet  (clock_quiet),
        .port_up      (port_up_state),
        .gate_enable  (gate_enable),
        .datapath_run (datapath_run),
        .rclk_run     (rclk_run),
        .stop_count   (stop_count)
    );

    assign port_up = port_up_state;

    // Configuration
    wire [15:0]                  fair_rate;
    wire                         wrap_state;
    wire [15:0]                  shaper_burst;
    wire [METER_CONTEXTS*16-1:0] committed_rate;
    wire [METER_CONTEXTS*16-1:0] peak_rate;
    wire [METER_CONTEXTS*16-1:0] committed_burst;
    wire [METER_CONTEXTS*16-1:0] peak_burst;
    wire [METER_CONTEXTS-1:0]    committed_class;

    rp_config #(.CONTEXTS(METER_CONTEXTS)) u_config (
        .clk             (clk_core),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata[16:0]),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .port_up         (port_up_state),
        .port_wrap       (wrap_state),
        .fair_rate       (fair_rate),
        .stop_count      (stop_count),
        .shaper_burst    (shaper_burst),
        .committed_rate  (committed_rate),
        .peak_rate       (peak_rate),
        .committed_burst (committed_burst),
        .peak_burst      (peak_burst),
        .committed_class (committed_class)
    );

    // MAC status crossing
    rp_status_sync u_status_sync (
        .rclk          (rclk_muxed),
        .rclk_rst_n    (crossing_reset_n),
        .mac_fair_rate (mac_fair_rate),
        .mac_wrap      (mac_wrap),
        .clk           (clk_datapath),
        .rst_n         (datapath_reset_n),
        .fair_rate     (fair_rate),
        .wrap          (wrap_state)
    );

    assign port_wrap = wrap_state;

    // Receive header check
    wire        rxf_write_valid;
    wire        rxf_write_ready;
    wire [31:0] rxf_write_data;
    wire        status_write;
    wire        status_write_bad;
    wire        status_write_ready;
    wire        header_crc_drop;
    wire        length_drop;

    rp_rx_check u_rx_check (
        .clk              (rclk_muxed),
        .rst_n            (ringlet_reset_n),
        .mac_rst_n        (toggle_reset_n),
        .scan_en          (scan_en),
        .mac_rx_valid     (mac_rx_valid),
        .mac_rx_ready     (mac_rx_ready),
        .mac_rx_data      (mac_rx_data),
        .mac_rx_sof       (mac_rx_sof),
        .mac_rx_eof       (mac_rx_eof),
        .fifo_write_valid (rxf_write_valid),
        .fifo_write_ready (rxf_write_ready),
        .fifo_write_data  (rxf_write_data),
        .status_write     (status_write),
        .status_bad       (status_write_bad),
        .status_ready     (status_write_ready),
        .header_crc_drop  (header_crc_drop),
        .length_drop      (length_drop)
    );

    // Receive FIFOs into the core
    wire        rxf_read_valid;
    wire        rxf_read_ready;
    wire [31:0] rxf_read_data;
    wire        status_read_valid;
    wire        status_read_bad;
    wire        status_read_pop;
    wire [8:0]  unused_rx_free;
    wire [8:0]  unused_rx_count;

    cdc_fifo_256x32 u_rx_fifo (
        .write_clk   (rclk_muxed),
        .write_rst_n (crossing_reset_n),
        .write_valid (rxf_write_valid),
        .write_ready (rxf_write_ready),
        .write_data  (rxf_write_data),
        .write_free  (unused_rx_free),
        .read_clk    (clk_datapath),
        .read_rst_n  (datapath_reset_n),
        .read_valid  (rxf_read_valid),
        .read_ready  (rxf_read_ready),
        .read_data   (rxf_read_data),
        .read_count  (unused_rx_count),
        .scan_en     (scan_en)
    );

    rp_rx_status_fifo u_rx_status_fifo (
        .write_clk   (rclk_muxed),
        .write_rst_n (crossing_reset_n),
        .write_valid (status_write),
        .write_bad   (status_write_bad),
        .write_ready (status_write_ready),
        .read_clk    (clk_datapath),
        .read_rst_n  (datapath_reset_n),
        .read_valid  (status_read_valid),
        .read_bad    (status_read_bad),
        .read_pop    (status_read_pop)
    );

    // Ingress and meter
    wire        meter_valid;
    wire [5:0]  meter_context;
    wire [10:0] meter_length;
    wire        class_valid;
    wire [1:0]  class_value;
    wire        bad_frame;

    rp_ingress u_ingress (
        .clk             (clk_datapath),
        .rst_n           (datapath_reset_n),
        .scan_en         (scan_en),
        .fifo_read_valid (rxf_read_valid),
        .fifo_read_ready (rxf_read_ready),
        .fifo_read_data  (rxf_read_data),
        .status_valid    (status_read_valid),
        .status_bad      (status_read_bad),
        .status_pop      (status_read_pop),
        .meter_valid     (meter_valid),
        .meter_context   (meter_context),
        .meter_length    (meter_length),
        .class_valid     (class_valid),
        .class_value     (class_value),
        .ing_valid       (ing_valid),
        .ing_data        (ing_data),
        .ing_sof         (ing_sof),
        .ing_eof         (ing_eof),
        .ing_abort       (ing_abort),
        .ing_class       (ing_class),
        .ing_len         (ing_len),
        .ing_stall       (ing_stall),
        .evt_rx_valid    (evt_rx_valid),
        .evt_rx_class    (evt_rx_class),
        .evt_rx_len      (evt_rx_len),
        .bad_frame       (bad_frame)
    );

    rp_meter #(.CONTEXTS(METER_CONTEXTS)) u_meter (
        .clk             (clk_datapath),
        .rst_n           (datapath_reset_n),
        .scan_en         (scan_en),
        .request_valid   (meter_valid),
        .request_context (meter_context),
        .request_length  (meter_length),
        .class_valid     (class_valid),
        .class_value     (class_value),
        .committed_rate  (committed_rate),
        .peak_rate       (peak_rate),
        .committed_burst (committed_burst),
        .peak_burst      (peak_burst),
        .committed_class (committed_class)
    );

    wire [2:0] receive_drop;
    wire       shaped_drop;

    rp_drop_events u_drop_events (
        .rclk            (rclk_muxed),
        .rclk_rst_n      (crossing_reset_n),
        .header_crc_drop (header_crc_drop),
        .length_drop     (length_drop),
        .clk             (clk_datapath),
        .rst_n           (datapath_reset_n),
        .bad_frame       (bad_frame),
        .evt_drop        (receive_drop)
    );

    assign evt_drop = {shaped_drop, receive_drop};

    // Egress, tx FIFO and MAC transmit
    wire        txf_write_valid;
    wire        txf_write_ready;
    wire [31:0] txf_write_data;
    wire [8:0]  txf_write_free;
    wire        txf_read_valid;
    wire        txf_read_ready;
    wire [31:0] txf_read_data;
    wire [8:0]  txf_read_count;

    rp_egress u_egress (
        .clk             (clk_datapath),
        .rst_n           (datapath_reset_n),
        .scan_en         (scan_en),
        .egr_valid       (egr_valid),
        .egr_lane        (egr_lane),
        .egr_data        (egr_data),
        .egr_sof         (egr_sof),
        .egr_eof         (egr_eof),
        .egr_abort       (egr_abort),
        .egr_class       (egr_class),
        .egr_len         (egr_len),
        .egr_ttl         (egr_ttl),
        .egr_ringlet     (egr_ringlet),
        .egr_flood       (egr_flood),
        .egr_full        (egr_full),
        .fair_rate       (fair_rate),
        .shaper_burst    (shaper_burst),
        .evt_tx_valid    (evt_tx_valid),
        .evt_tx_class    (evt_tx_class),
        .evt_tx_len      (evt_tx_len),
        .evt_shaped_drop (shaped_drop),
        .txf_write_valid (txf_write_valid),
        .txf_write_ready (txf_write_ready),
        .txf_write_data  (txf_write_data),
        .txf_write_free  (txf_write_free)
    );

    cdc_fifo_256x32 u_tx_fifo (
        .write_clk   (clk_datapath),
        .write_rst_n (datapath_reset_n),
        .write_valid (txf_write_valid),
        .write_ready (txf_write_ready),
        .write_data  (txf_write_data),
        .write_free  (txf_write_free),
        .read_clk    (rclk_muxed),
        .read_rst_n  (crossing_reset_n),
        .read_valid  (txf_read_valid),
        .read_ready  (txf_read_ready),
        .read_data   (txf_read_data),
        .read_count  (txf_read_count),
        .scan_en     (scan_en)
    );

    rp_mac_tx u_mac_tx (
        .rclk           (rclk_muxed),
        .rst_n          (ringlet_reset_n),
        .mac_rst_n      (toggle_reset_n),
        .scan_en        (scan_en),
        .txf_read_valid (txf_read_valid),
        .txf_read_ready (txf_read_ready),
        .txf_read_data  (txf_read_data),
        .txf_read_count (txf_read_count),
        .mac_tx_valid   (mac_tx_valid),
        .mac_tx_ready   (mac_tx_ready),
        .mac_tx_data    (mac_tx_data),
        .mac_tx_sof     (mac_tx_sof),
        .mac_tx_eof     (mac_tx_eof),
        .mac_tx_bvalid  (mac_tx_bvalid)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 4'd0;

    // Collect the inputs that no register reads. LEN gives the valid bytes,
    // and no register is wider than 17 bits.
    wire unused_inputs;

    assign unused_inputs = ^{mac_rx_bvalid, cfg_wdata[31:17], scan_in};

endmodule

// Ringlet port partition

module ringlet_port #(
    parameter METER_CONTEXTS = 32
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
    output wire [2:0]  evt_drop,

    // scan
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

endmodule

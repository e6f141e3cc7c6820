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

endmodule

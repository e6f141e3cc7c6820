// Top scan shift testbench

module tonopah_mrb_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = scan_chain_lengths::CHAINS;

  logic              scan_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode, resets off, functional clocks stopped, every other input idle
  tonopah_mrb dut (
    .clk_core       (1'b0),
    .core_rst_n     (1'b1),
    .hclk           (1'b0),
    .hresetn        (1'b1),
    .rclk0          (1'b0),
    .rclk1          (1'b0),
    .rclk2          (1'b0),
    .rclk3          (1'b0),
    .rrst0_n        (1'b1),
    .rrst1_n        (1'b1),
    .rrst2_n        (1'b1),
    .rrst3_n        (1'b1),
    .mac0_rx_valid  (1'b0),
    .mac0_rx_ready  (),
    .mac0_rx_data   (32'd0),
    .mac0_rx_sof    (1'b0),
    .mac0_rx_eof    (1'b0),
    .mac0_rx_bvalid (4'd0),
    .mac0_tx_valid  (),
    .mac0_tx_ready  (1'b0),
    .mac0_tx_data   (),
    .mac0_tx_sof    (),
    .mac0_tx_eof    (),
    .mac0_tx_bvalid (),
    .mac0_fair_rate (16'd0),
    .mac0_wrap      (1'b0),
    .mac1_rx_valid  (1'b0),
    .mac1_rx_ready  (),
    .mac1_rx_data   (32'd0),
    .mac1_rx_sof    (1'b0),
    .mac1_rx_eof    (1'b0),
    .mac1_rx_bvalid (4'd0),
    .mac1_tx_valid  (),
    .mac1_tx_ready  (1'b0),
    .mac1_tx_data   (),
    .mac1_tx_sof    (),
    .mac1_tx_eof    (),
    .mac1_tx_bvalid (),
    .mac1_fair_rate (16'd0),
    .mac1_wrap      (1'b0),
    .mac2_rx_valid  (1'b0),
    .mac2_rx_ready  (),
    .mac2_rx_data   (32'd0),
    .mac2_rx_sof    (1'b0),
    .mac2_rx_eof    (1'b0),
    .mac2_rx_bvalid (4'd0),
    .mac2_tx_valid  (),
    .mac2_tx_ready  (1'b0),
    .mac2_tx_data   (),
    .mac2_tx_sof    (),
    .mac2_tx_eof    (),
    .mac2_tx_bvalid (),
    .mac2_fair_rate (16'd0),
    .mac2_wrap      (1'b0),
    .mac3_rx_valid  (1'b0),
    .mac3_rx_ready  (),
    .mac3_rx_data   (32'd0),
    .mac3_rx_sof    (1'b0),
    .mac3_rx_eof    (1'b0),
    .mac3_rx_bvalid (4'd0),
    .mac3_tx_valid  (),
    .mac3_tx_ready  (1'b0),
    .mac3_tx_data   (),
    .mac3_tx_sof    (),
    .mac3_tx_eof    (),
    .mac3_tx_bvalid (),
    .mac3_fair_rate (16'd0),
    .mac3_wrap      (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (32'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd0),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hrdata     (),
    .ahb_hresp      (),
    .port_up        (),
    .scan_clk       (scan_clock),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_driver #(.CHAINS(CHAINS)) driver (
    .clock    (scan_clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

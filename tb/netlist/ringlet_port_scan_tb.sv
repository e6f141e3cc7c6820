// Partition scan shift testbench

module ringlet_port_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = scan_chain_lengths::CHAINS;

  logic              scan_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode, resets off, every functional input idle
  ringlet_port dut (
    .clk_core      (scan_clock),
    .core_rst_n    (1'b1),
    .rclk          (1'b0),
    .rrst_n        (1'b1),
    .mac_rx_valid  (1'b0),
    .mac_rx_ready  (),
    .mac_rx_data   (32'd0),
    .mac_rx_sof    (1'b0),
    .mac_rx_eof    (1'b0),
    .mac_rx_bvalid (4'd0),
    .mac_tx_valid  (),
    .mac_tx_ready  (1'b0),
    .mac_tx_data   (),
    .mac_tx_sof    (),
    .mac_tx_eof    (),
    .mac_tx_bvalid (),
    .mac_fair_rate (16'd0),
    .mac_wrap      (1'b0),
    .port_up       (),
    .port_wrap     (),
    .ing_valid     (),
    .ing_data      (),
    .ing_sof       (),
    .ing_eof       (),
    .ing_abort     (),
    .ing_class     (),
    .ing_len       (),
    .ing_stall     (1'b0),
    .egr_valid     (1'b0),
    .egr_lane      (1'b0),
    .egr_data      (64'd0),
    .egr_sof       (1'b0),
    .egr_eof       (1'b0),
    .egr_abort     (1'b0),
    .egr_class     (2'd0),
    .egr_len       (11'd0),
    .egr_ttl       (8'd0),
    .egr_ringlet   (1'b0),
    .egr_flood     (1'b0),
    .egr_full      (),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (10'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .evt_rx_valid  (),
    .evt_rx_class  (),
    .evt_rx_len    (),
    .evt_tx_valid  (),
    .evt_tx_class  (),
    .evt_tx_len    (),
    .evt_drop      (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_driver #(.CHAINS(CHAINS)) driver (
    .clock    (scan_clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

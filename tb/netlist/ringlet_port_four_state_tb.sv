// Partition four-state reset testbench

module ringlet_port_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_NS = 8.0;
  localparam realtime RCLK_NS = 12.8;
  localparam realtime RCLK_PHASE_NS = 1.0;
  localparam realtime CORE_RESET_NS = 200.0;
  localparam realtime RING_RESET_NS = 200.0;
  localparam int      SETTLE_CYCLES = 16;
  localparam int      CHECK_CYCLES = 400;

  logic clk_core;
  logic rclk;
  logic core_rst_n;
  logic rrst_n;
  logic checking;

  wire        mac_rx_ready;
  wire        mac_tx_valid;
  wire        mac_tx_sof;
  wire        mac_tx_eof;
  wire        port_up;
  wire        port_wrap;
  wire        ing_valid;
  wire        ing_sof;
  wire        ing_eof;
  wire        ing_abort;
  wire [1:0]  egr_full;
  wire        cfg_ack;
  wire        evt_rx_valid;
  wire        evt_tx_valid;
  wire [3:0]  evt_drop;
  wire [3:0]  scan_out;

  // Functional mode, every input idle
  ringlet_port dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .mac_rx_valid  (1'b0),
    .mac_rx_ready  (mac_rx_ready),
    .mac_rx_data   (32'd0),
    .mac_rx_sof    (1'b0),
    .mac_rx_eof    (1'b0),
    .mac_rx_bvalid (4'd0),
    .mac_tx_valid  (mac_tx_valid),
    .mac_tx_ready  (1'b1),
    .mac_tx_data   (),
    .mac_tx_sof    (mac_tx_sof),
    .mac_tx_eof    (mac_tx_eof),
    .mac_tx_bvalid (),
    .mac_fair_rate (16'd0),
    .mac_wrap      (1'b0),
    .port_up       (port_up),
    .port_wrap     (port_wrap),
    .ing_valid     (ing_valid),
    .ing_data      (),
    .ing_sof       (ing_sof),
    .ing_eof       (ing_eof),
    .ing_abort     (ing_abort),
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
    .egr_full      (egr_full),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (10'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (),
    .evt_rx_valid  (evt_rx_valid),
    .evt_rx_class  (),
    .evt_rx_len    (),
    .evt_tx_valid  (evt_tx_valid),
    .evt_tx_class  (),
    .evt_tx_len    (),
    .evt_drop      (evt_drop),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  unknown_monitor #(
    .WIDTH (19),
    .NAMES ({"mac_rx_ready mac_tx_valid mac_tx_sof mac_tx_eof port_up port_wrap ",
             "ing_valid ing_sof ing_eof ing_abort egr_full[1] egr_full[0] cfg_ack ",
             "evt_rx_valid evt_tx_valid evt_drop[3] evt_drop[2] evt_drop[1] evt_drop[0]"})
  ) monitor (
    .values   ({mac_rx_ready, mac_tx_valid, mac_tx_sof, mac_tx_eof, port_up, port_wrap,
                ing_valid, ing_sof, ing_eof, ing_abort, egr_full, cfg_ack,
                evt_rx_valid, evt_tx_valid, evt_drop}),
    .checking (checking)
  );

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    rclk = 1'b0;
    #(RCLK_PHASE_NS);
    forever #(RCLK_NS / 2) rclk = ~rclk;
  end

  // Assert both resets for their minimum lengths from an unknown start, then watch the outputs
  initial begin
    checking = 1'b0;
    core_rst_n = 1'bx;
    rrst_n = 1'bx;
    #1;
    core_rst_n = 1'b0;
    rrst_n = 1'b0;
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(RING_RESET_NS) rrst_n = 1'b1;
    join
    $display("FOUR_STATE resets released at %0.1f ns", $realtime);
    #(SETTLE_CYCLES * CORE_NS);
    checking = 1'b1;
    $display("FOUR_STATE checking from %0.1f ns for %0d core cycles", $realtime, CHECK_CYCLES);
    #(CHECK_CYCLES * CORE_NS);
    checking = 1'b0;
    if (monitor.report() == 0)
      $display("FOUR_STATE RESULT PASS");
    else
      $error("FOUR_STATE RESULT FAIL");
    $finish;
  end

endmodule

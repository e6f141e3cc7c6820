// Top four-state reset testbench

module tonopah_mrb_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_NS = 8.0;
  localparam realtime HCLK_NS = 20.0;
  localparam realtime RCLK_NS = 12.8;
  localparam realtime CORE_RESET_NS = 200.0;
  localparam realtime FABRIC_RESET_NS = 100.0;
  localparam realtime RING_RESET_NS = 200.0;
  localparam int      SETTLE_CYCLES = 16;
  localparam int      CHECK_CYCLES = 400;

  logic       clk_core;
  logic       hclk;
  logic [3:0] rclk;
  logic       core_rst_n;
  logic       hresetn;
  logic [3:0] rrst_n;
  logic       checking;

  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [3:0]  mac_rx_ready;
  wire [3:0]  mac_tx_valid;
  wire [3:0]  mac_tx_sof;
  wire [3:0]  mac_tx_eof;
  wire [3:0]  port_up;
  wire [19:0] scan_out;

  // Functional mode, every input idle
  tonopah_mrb dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .rclk0          (rclk[0]),
    .rclk1          (rclk[1]),
    .rclk2          (rclk[2]),
    .rclk3          (rclk[3]),
    .rrst0_n        (rrst_n[0]),
    .rrst1_n        (rrst_n[1]),
    .rrst2_n        (rrst_n[2]),
    .rrst3_n        (rrst_n[3]),
    .mac0_rx_valid  (1'b0),
    .mac0_rx_ready  (mac_rx_ready[0]),
    .mac0_rx_data   (32'd0),
    .mac0_rx_sof    (1'b0),
    .mac0_rx_eof    (1'b0),
    .mac0_rx_bvalid (4'd0),
    .mac0_tx_valid  (mac_tx_valid[0]),
    .mac0_tx_ready  (1'b1),
    .mac0_tx_data   (),
    .mac0_tx_sof    (mac_tx_sof[0]),
    .mac0_tx_eof    (mac_tx_eof[0]),
    .mac0_tx_bvalid (),
    .mac0_fair_rate (16'd0),
    .mac0_wrap      (1'b0),
    .mac1_rx_valid  (1'b0),
    .mac1_rx_ready  (mac_rx_ready[1]),
    .mac1_rx_data   (32'd0),
    .mac1_rx_sof    (1'b0),
    .mac1_rx_eof    (1'b0),
    .mac1_rx_bvalid (4'd0),
    .mac1_tx_valid  (mac_tx_valid[1]),
    .mac1_tx_ready  (1'b1),
    .mac1_tx_data   (),
    .mac1_tx_sof    (mac_tx_sof[1]),
    .mac1_tx_eof    (mac_tx_eof[1]),
    .mac1_tx_bvalid (),
    .mac1_fair_rate (16'd0),
    .mac1_wrap      (1'b0),
    .mac2_rx_valid  (1'b0),
    .mac2_rx_ready  (mac_rx_ready[2]),
    .mac2_rx_data   (32'd0),
    .mac2_rx_sof    (1'b0),
    .mac2_rx_eof    (1'b0),
    .mac2_rx_bvalid (4'd0),
    .mac2_tx_valid  (mac_tx_valid[2]),
    .mac2_tx_ready  (1'b1),
    .mac2_tx_data   (),
    .mac2_tx_sof    (mac_tx_sof[2]),
    .mac2_tx_eof    (mac_tx_eof[2]),
    .mac2_tx_bvalid (),
    .mac2_fair_rate (16'd0),
    .mac2_wrap      (1'b0),
    .mac3_rx_valid  (1'b0),
    .mac3_rx_ready  (mac_rx_ready[3]),
    .mac3_rx_data   (32'd0),
    .mac3_rx_sof    (1'b0),
    .mac3_rx_eof    (1'b0),
    .mac3_rx_bvalid (4'd0),
    .mac3_tx_valid  (mac_tx_valid[3]),
    .mac3_tx_ready  (1'b1),
    .mac3_tx_data   (),
    .mac3_tx_sof    (mac_tx_sof[3]),
    .mac3_tx_eof    (mac_tx_eof[3]),
    .mac3_tx_bvalid (),
    .mac3_fair_rate (16'd0),
    .mac3_wrap      (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (32'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (),
    .ahb_hresp      (ahb_hresp),
    .port_up        (port_up),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  unknown_monitor #(
    .WIDTH (22),
    .NAMES ({"ahb_hreadyout ahb_hresp mac0_rx_ready mac0_tx_valid mac0_tx_sof mac0_tx_eof ",
             "mac1_rx_ready mac1_tx_valid mac1_tx_sof mac1_tx_eof mac2_rx_ready mac2_tx_valid ",
             "mac2_tx_sof mac2_tx_eof mac3_rx_ready mac3_tx_valid mac3_tx_sof mac3_tx_eof ",
             "port_up[3] port_up[2] port_up[1] port_up[0]"})
  ) monitor (
    .values   ({ahb_hreadyout, ahb_hresp, mac_rx_ready[0], mac_tx_valid[0],
                mac_tx_sof[0], mac_tx_eof[0], mac_rx_ready[1], mac_tx_valid[1],
                mac_tx_sof[1], mac_tx_eof[1], mac_rx_ready[2], mac_tx_valid[2],
                mac_tx_sof[2], mac_tx_eof[2], mac_rx_ready[3], mac_tx_valid[3],
                mac_tx_sof[3], mac_tx_eof[3], port_up}),
    .checking (checking)
  );

  // Clocks, each ringlet clock with its own phase
  initial begin
    clk_core = 1'b0;
    forever #(CORE_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

  for (genvar port = 0; port < 4; port++) begin : g_ringlet_clock
    initial begin
      rclk[port] = 1'b0;
      #(1.0 + 1.2 * port);
      forever #(RCLK_NS / 2) rclk[port] = ~rclk[port];
    end
  end

  // Assert every reset for its minimum length from an unknown start, then watch the outputs
  initial begin
    checking = 1'b0;
    core_rst_n = 1'bx;
    hresetn = 1'bx;
    rrst_n = 'x;
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rrst_n = '0;
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(FABRIC_RESET_NS) hresetn = 1'b1;
      #(RING_RESET_NS) rrst_n = '1;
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

// Tonopah-MRB AHB reset testbench

module tonopah_mrb_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register addresses
  localparam bit [31:0] REG_FLOOD_SEL    = 32'h0008;
  localparam bit [31:0] REG_REMAP_LO     = 32'h0014;
  localparam int        BURST_PORT       = 1;
  localparam bit [31:0] REG_SHAPER_BURST = 32'h1000 + 32'h1000 * BURST_PORT + 32'h4;

  // AHB outcomes
  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_RESET   = 2;
  localparam int AHB_TIMEOUT = 3;

  // clocks and minimum reset lengths
  localparam real HCLK_NS         = 20.0;
  localparam real RCLK_NS         = 12.7987;
  localparam real CORE_RESET_NS   = 200.0;
  localparam real FABRIC_RESET_NS = 100.0;

  // hclk cycles that one phase of a transfer may wait
  localparam int WAIT_LIMIT = 400;

  localparam real WATCHDOG_US = 200.0;

  // Design ports

  logic        clk_core;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic        rclk [4];
  logic        rrst_n [4];
  logic        rx_valid [4];
  wire         rx_ready [4];
  logic [31:0] rx_data [4];
  logic        rx_sof [4];
  logic        rx_eof [4];
  logic [3:0]  rx_bvalid [4];
  wire         tx_valid [4];
  logic        tx_ready [4];
  wire  [31:0] tx_data [4];
  wire         tx_sof [4];
  wire         tx_eof [4];
  wire  [3:0]  tx_bvalid [4];
  logic [15:0] fair_rate [4];
  logic        mac_wrap [4];
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [3:0]  port_up;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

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
    .mac0_rx_valid  (rx_valid[0]),
    .mac0_rx_ready  (rx_ready[0]),
    .mac0_rx_data   (rx_data[0]),
    .mac0_rx_sof    (rx_sof[0]),
    .mac0_rx_eof    (rx_eof[0]),
    .mac0_rx_bvalid (rx_bvalid[0]),
    .mac0_tx_valid  (tx_valid[0]),
    .mac0_tx_ready  (tx_ready[0]),
    .mac0_tx_data   (tx_data[0]),
    .mac0_tx_sof    (tx_sof[0]),
    .mac0_tx_eof    (tx_eof[0]),
    .mac0_tx_bvalid (tx_bvalid[0]),
    .mac0_fair_rate (fair_rate[0]),
    .mac0_wrap      (mac_wrap[0]),
    .mac1_rx_valid  (rx_valid[1]),
    .mac1_rx_ready  (rx_ready[1]),
    .mac1_rx_data   (rx_data[1]),
    .mac1_rx_sof    (rx_sof[1]),
    .mac1_rx_eof    (rx_eof[1]),
    .mac1_rx_bvalid (rx_bvalid[1]),
    .mac1_tx_valid  (tx_valid[1]),
    .mac1_tx_ready  (tx_ready[1]),
    .mac1_tx_data   (tx_data[1]),
    .mac1_tx_sof    (tx_sof[1]),
    .mac1_tx_eof    (tx_eof[1]),
    .mac1_tx_bvalid (tx_bvalid[1]),
    .mac1_fair_rate (fair_rate[1]),
    .mac1_wrap      (mac_wrap[1]),
    .mac2_rx_valid  (rx_valid[2]),
    .mac2_rx_ready  (rx_ready[2]),
    .mac2_rx_data   (rx_data[2]),
    .mac2_rx_sof    (rx_sof[2]),
    .mac2_rx_eof    (rx_eof[2]),
    .mac2_rx_bvalid (rx_bvalid[2]),
    .mac2_tx_valid  (tx_valid[2]),
    .mac2_tx_ready  (tx_ready[2]),
    .mac2_tx_data   (tx_data[2]),
    .mac2_tx_sof    (tx_sof[2]),
    .mac2_tx_eof    (tx_eof[2]),
    .mac2_tx_bvalid (tx_bvalid[2]),
    .mac2_fair_rate (fair_rate[2]),
    .mac2_wrap      (mac_wrap[2]),
    .mac3_rx_valid  (rx_valid[3]),
    .mac3_rx_ready  (rx_ready[3]),
    .mac3_rx_data   (rx_data[3]),
    .mac3_rx_sof    (rx_sof[3]),
    .mac3_rx_eof    (rx_eof[3]),
    .mac3_rx_bvalid (rx_bvalid[3]),
    .mac3_tx_valid  (tx_valid[3]),
    .mac3_tx_ready  (tx_ready[3]),
    .mac3_tx_data   (tx_data[3]),
    .mac3_tx_sof    (tx_sof[3]),
    .mac3_tx_eof    (tx_eof[3]),
    .mac3_tx_bvalid (tx_bvalid[3]),
    .mac3_fair_rate (fair_rate[3]),
    .mac3_wrap      (mac_wrap[3]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .port_up        (port_up),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state

  string   test_name;
  real     core_period;
  bit      clocks_ready;
  bit      master_in_reset;
  realtime address_time;
  int      cases;
  int      failures;

  // registers under test
  string     target_name [3] = '{"REMAP_LO", "SHAPER_BURST", "FLOOD_SEL"};
  bit [31:0] target_address [3] = '{REG_REMAP_LO, REG_SHAPER_BURST, REG_FLOOD_SEL};

  // hresetn fall after a data-phase edge, and low lengths
  real cut_offsets [5] = '{1.0, 4.0, 8.0, 12.0, 15.0};
  real cut_lengths [2] = '{100.0, 140.0};

  // Clocks

  initial begin
    clk_core = 1'b0;
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : ringlet_clock
    initial begin
      rclk[i] = 1'b0;
      wait (clocks_ready);
      #(3.1 * i);
      forever begin
        #(RCLK_NS / 2.0);
        rclk[i] = ~rclk[i];
      end
    end
  end

  // Reporting

  function automatic void progress(string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("[%t] BENCH FAIL %s: %s", $realtime, test_name, text);
  endfunction

  // AHB-Lite master

  // Reset the outputs at once, as a master on the same hresetn does. The
  // reset values leave HWDATA at 0 while the slave may still be in its data phase.
  always @(negedge hresetn) begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = 32'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd0;
    ahb_hburst = 3'b000;
    ahb_hprot  = 4'b0000;
    ahb_hwdata = 32'h0;
  end

  // Leave reset on the first hclk edge after hresetn rises
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      master_in_reset <= 1'b1;
    else
      master_in_reset <= 1'b0;
  end

  // One single transfer. Signals change 100 ps after an edge, and a transfer
  // cut by hresetn ends at the next edge with AHB_RESET, driving nothing more.
  task automatic ahb_transfer(input bit write, input bit [31:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output int status);
    int waited;
    bit error_seen;
    read_data = 32'h0;
    status = AHB_RESET;

    // Wait for the master to leave reset
    wait (hresetn === 1'b1 && master_in_reset === 1'b0);

    // Drive the address phase
    #0.1;
    if (hresetn !== 1'b1)
      return;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'b000;
    ahb_hprot  = 4'b0011;

    // Wait for the slave to take it
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (hresetn !== 1'b1)
        return;
      if (waited > WAIT_LIMIT) begin
        status = AHB_TIMEOUT;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);
    address_time = $realtime;

    // Drive the data phase
    #0.1;
    if (hresetn !== 1'b1)
      return;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;

    // Wait for the response, ERROR taking two cycles
    error_seen = 0;
    waited = 0;
    forever begin
      @(posedge hclk);
      waited++;
      if (hresetn !== 1'b1)
        return;
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1 && !error_seen)
          fail($sformatf("ERROR from %08h lasted one cycle", address));
        read_data = ahb_hrdata;
        status = ahb_hresp === 1'b1 ? AHB_ERROR : AHB_OKAY;
        return;
      end
      if (ahb_hresp === 1'b1)
        error_seen = 1;
      if (waited > WAIT_LIMIT) begin
        status = AHB_TIMEOUT;
        return;
      end
    end
  endtask

  // Register access

  task automatic reg_write(bit [31:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    int status;
    ahb_transfer(1, address, value, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("%s: write of %08h to %08h ended with status %0d", what, value, address, status));
  endtask

  // Read a register. The first access after hresetn may end with ERROR, so
  // a read that does is made once more.
  task automatic reg_read(bit [31:0] address, output bit [31:0] data, input string what);
    int status;
    ahb_transfer(0, address, 32'h0, data, status);
    if (status == AHB_ERROR) begin
      progress($sformatf("%s: read of %08h ended with ERROR, reading again", what, address));
      ahb_transfer(0, address, 32'h0, data, status);
    end
    if (status != AHB_OKAY)
      fail($sformatf("%s: read of %08h ended with status %0d", what, address, status));
  endtask

  task automatic reg_expect(bit [31:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data, what);
    if (data != expected)
      fail($sformatf("%s: %08h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Old and new values of a case, different and not zero
  function automatic void case_values(int target, int number, output bit [31:0] previous,
                                      output bit [31:0] value);
    case (target)
      0: begin
        previous = 32'hE036_E08C ^ (number * 32'h0001_0001);
        value    = 32'h91FF_9B47 ^ (number * 32'h0100_0100);
      end
      1: begin
        previous = 32'h0C80 + number;
        value    = 32'h0320 + number;
      end
      default: begin
        previous = (number % 3) + 1;
        value    = ((number + 2) % 3) + 1;
      end
    endcase
  endfunction

  // Pulse hresetn, and check that the slave frees the bus at once
  task automatic fabric_reset(real length, string what);
    hresetn = 1'b0;
    #0.1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: HREADYOUT %b and HRESP %b just after hresetn fell", what, ahb_hreadyout,
                     ahb_hresp));
    #(length - 0.1);
    hresetn = 1'b1;
  endtask

  // Cases

  // Write without a reset, and measure the write's crossing in hclk cycles
  task automatic uncut_write(int target, output int cycles);
    bit [31:0] previous;
    bit [31:0] value;
    bit [31:0] data;
    int status;
    string what;
    cases++;
    case_values(target, cases, previous, value);
    what = $sformatf("%s uncut write", target_name[target]);

    // Write the old value
    reg_write(target_address[target], previous, what);
    reg_expect(target_address[target], previous, what);

    // Write the new value and read it back
    ahb_transfer(1, target_address[target], value, data, status);
    cycles = int'(($realtime - address_time) / HCLK_NS);
    if (status != AHB_OKAY)
      fail($sformatf("%s: write ended with status %0d", what, status));
    reg_read(target_address[target], data, what);
    if (data != value)
      fail($sformatf("%s: reads %08h, expected %08h", what, data, value));
    progress($sformatf("%s crosses in %0d hclk cycles and reads %08h", what, cycles, data));
  endtask

  // Reset with the bus idle, which must leave the register alone
  task automatic idle_reset(int target);
    bit [31:0] previous;
    bit [31:0] value;
    bit [31:0] data;
    string what;
    cases++;
    case_values(target, cases, previous, value);
    what = $sformatf("%s hresetn with the bus idle", target_name[target]);
    reg_write(target_address[target], previous, what);
    reg_expect(target_address[target], previous, what);
    repeat (2)
      @(posedge hclk);
    #(5.0);
    fabric_reset(FABRIC_RESET_NS, what);
    reg_read(target_address[target], data, what);
    if (data != previous)
      fail($sformatf("%s: reads %08h, expected %08h", what, data, previous));
    progress($sformatf("%s reads %08h", what, data));
  endtask

  // Cut a write with hresetn, which falls at the given time after the
  // data-phase edge numbered from the address phase's edge (0)
  task automatic cut_write(int target, int cycle, real offset, real length);
    bit [31:0] previous;
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] after;
    bit held;
    int status;
    int failures_before;
    realtime issued;
    string what;
    string note;
    cases++;
    failures_before = failures;
    case_values(target, cases, previous, value);
    what = $sformatf("%s hresetn %0.0f ns after edge %0d of the write, low %0.0f ns", target_name[target],
                     offset, cycle, length);

    // Write the old value
    reg_write(target_address[target], previous, what);

    // Start the new write and cut it
    held = 0;
    issued = $realtime;
    fork
      ahb_transfer(1, target_address[target], value, data, status);
      begin
        wait (address_time > issued);
        #(cycle * HCLK_NS + offset);
        held = ahb_hreadyout === 1'b0;
        fabric_reset(length, what);
      end
    join

    // Read the register in the first access after the reset
    reg_read(target_address[target], after, what);
    if (status == AHB_OKAY && after != value)
      fail($sformatf("%s: the write ended OKAY before the reset, reads %08h, expected %08h", what, after,
                     value));
    else if (after != previous && after != value)
      fail($sformatf("%s: reads %08h, expected %08h (old) or %08h (new)", what, after, previous, value));
    if (failures != failures_before)
      return;
    note = "";
    if (cycle > 0)
      note = held ? " with HREADYOUT low" : " with HREADYOUT high";
    progress($sformatf("%s%s: reads %08h, the %s value", what, note, after, after == value ? "new" : "old"));
  endtask

  // Sweep hresetn over one register's writes
  task automatic sweep_target(int target);
    int cycles;
    uncut_write(target, cycles);
    idle_reset(target);

    // Cut in the first cycle of the data phase
    foreach (cut_lengths[l])
      foreach (cut_offsets[o])
        cut_write(target, 0, cut_offsets[o], cut_lengths[l]);

    // Cut in each later cycle of the data phase
    for (int cycle = 1; cycle < cycles; cycle++)
      cut_write(target, cycle, cut_offsets[cycle % 5], FABRIC_RESET_NS);
    progress($sformatf("%s done", target_name[target]));
  endtask

  // Start the clocks and release every reset after its minimum length
  task automatic start_bench();
    int waited;
    clocks_ready = 1;
    #(FABRIC_RESET_NS);
    hresetn = 1'b1;
    #(CORE_RESET_NS - FABRIC_RESET_NS);
    core_rst_n = 1'b1;
    for (int p = 0; p < 4; p++)
      rrst_n[p] = 1'b1;

    // Wait for every port
    waited = 0;
    while (port_up !== 4'hF && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (port_up !== 4'hF)
      fail($sformatf("port_up is %b after reset", port_up));
    else
      progress("all ports up");
  endtask

  // Main

  initial begin
    $timeformat(-6, 3, " us", 0);
    clocks_ready = 0;
    cases = 0;
    failures = 0;
    address_time = 0;
    core_period = 8.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "hresetn_cut";

    // Hold every input idle with every reset asserted
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'h0;
    ahb_hsel = 1'b0;
    ahb_haddr = 32'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd0;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0000;
    ahb_hwdata = 32'h0;
    master_in_reset = 1'b1;
    for (int p = 0; p < 4; p++) begin
      rrst_n[p] = 1'b0;
      rx_valid[p] = 1'b0;
      rx_sof[p] = 1'b0;
      rx_eof[p] = 1'b0;
      rx_bvalid[p] = 4'h0;
      rx_data[p] = 32'h0;
      tx_ready[p] = 1'b1;
      fair_rate[p] = 16'hFFFF;
      mac_wrap[p] = 1'b0;
    end

    progress($sformatf("core clock %.3f ns", core_period));
    if (test_name == "hresetn_cut") begin
      start_bench();
      for (int target = 0; target < 3; target++)
        sweep_target(target);
    end else begin
      fail($sformatf("no run named %s", test_name));
    end

    // Report
    if (failures == 0) begin
      progress($sformatf("done, %0d cases", cases));
      $display("BENCH PASS");
    end else begin
      progress($sformatf("done, %0d failures in %0d cases", failures, cases));
      $display("BENCH FAIL");
      $error("%s: %0d failures in %0d cases", test_name, failures, cases);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("[%t] %s: watchdog expired", $realtime, test_name);
    $display("BENCH FAIL watchdog expired");
    $error("%s: watchdog expired", test_name);
    $finish;
  end

endmodule

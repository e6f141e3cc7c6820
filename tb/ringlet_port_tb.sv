// Ringlet port partition testbench

module ringlet_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mrb_model_pkg::*;
  import mrb_bench_pkg::*;

  // rclk at +100 ppm and -100 ppm
  localparam real RCLK_FAST_NS = 12.7987;
  localparam real RCLK_SLOW_NS = 12.8013;
  localparam realtime RESET_NS = 200.0;

  // receive path depths, in MAC words
  localparam int RX_FIFO_WORDS = 256;
  localparam int RX_READ_AHEAD_WORDS = 4;
  localparam int INGRESS_QUEUE_WORDS = 8;
  localparam int HOLD_QUEUE_WORDS = 8;
  localparam int SKID_WORDS = 2;
  localparam int FILL_WORDS = RX_FIFO_WORDS + RX_READ_AHEAD_WORDS + INGRESS_QUEUE_WORDS + HOLD_QUEUE_WORDS +
                              SKID_WORDS;

  localparam int FRAME_BYTES = 1600;

  // Design ports

  logic        clk_core;
  logic        core_rst_n;
  logic        rclk;
  logic        rrst_n;
  logic        mac_rx_valid;
  logic        mac_rx_ready;
  logic [31:0] mac_rx_data;
  logic        mac_rx_sof;
  logic        mac_rx_eof;
  logic [3:0]  mac_rx_bvalid;
  logic        mac_tx_valid;
  logic        mac_tx_ready;
  logic [31:0] mac_tx_data;
  logic        mac_tx_sof;
  logic        mac_tx_eof;
  logic [3:0]  mac_tx_bvalid;
  logic [15:0] mac_fair_rate;
  logic        mac_wrap;
  logic        port_up;
  logic        port_wrap;
  logic        ing_valid;
  logic [63:0] ing_data;
  logic        ing_sof;
  logic        ing_eof;
  logic        ing_abort;
  logic [1:0]  ing_class;
  logic [10:0] ing_len;
  logic        ing_stall;
  logic        egr_valid;
  logic        egr_lane;
  logic [63:0] egr_data;
  logic        egr_sof;
  logic        egr_eof;
  logic        egr_abort;
  logic [1:0]  egr_class;
  logic [10:0] egr_len;
  logic [7:0]  egr_ttl;
  logic        egr_ringlet;
  logic        egr_flood;
  logic [1:0]  egr_full;
  logic        cfg_valid;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        evt_rx_valid;
  logic [1:0]  evt_rx_class;
  logic [10:0] evt_rx_len;
  logic        evt_tx_valid;
  logic [1:0]  evt_tx_class;
  logic [10:0] evt_tx_len;
  logic [3:0]  evt_drop;
  logic        scan_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  ringlet_port dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .mac_rx_valid  (mac_rx_valid),
    .mac_rx_ready  (mac_rx_ready),
    .mac_rx_data   (mac_rx_data),
    .mac_rx_sof    (mac_rx_sof),
    .mac_rx_eof    (mac_rx_eof),
    .mac_rx_bvalid (mac_rx_bvalid),
    .mac_tx_valid  (mac_tx_valid),
    .mac_tx_ready  (mac_tx_ready),
    .mac_tx_data   (mac_tx_data),
    .mac_tx_sof    (mac_tx_sof),
    .mac_tx_eof    (mac_tx_eof),
    .mac_tx_bvalid (mac_tx_bvalid),
    .mac_fair_rate (mac_fair_rate),
    .mac_wrap      (mac_wrap),
    .port_up       (port_up),
    .port_wrap     (port_wrap),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_sof       (ing_sof),
    .ing_eof       (ing_eof),
    .ing_abort     (ing_abort),
    .ing_class     (ing_class),
    .ing_len       (ing_len),
    .ing_stall     (ing_stall),
    .egr_valid     (egr_valid),
    .egr_lane      (egr_lane),
    .egr_data      (egr_data),
    .egr_sof       (egr_sof),
    .egr_eof       (egr_eof),
    .egr_abort     (egr_abort),
    .egr_class     (egr_class),
    .egr_len       (egr_len),
    .egr_ttl       (egr_ttl),
    .egr_ringlet   (egr_ringlet),
    .egr_flood     (egr_flood),
    .egr_full      (egr_full),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .evt_rx_valid  (evt_rx_valid),
    .evt_rx_class  (evt_rx_class),
    .evt_rx_len    (evt_rx_len),
    .evt_tx_valid  (evt_tx_valid),
    .evt_tx_class  (evt_tx_class),
    .evt_tx_len    (evt_tx_len),
    .evt_drop      (evt_drop),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state

  string   test_name;
  real     core_period;
  real     rclk_period = RCLK_FAST_NS;
  real     rclk_phase;
  real     watchdog_us;
  int      errors = 0;
  bit      clocks_ready = 0;
  bit      checks_armed = 0;
  longint  core_cycles = 0;

  mrb_frame frame;
  int       expected_class;
  bit       rx_start = 0;
  int       rx_index = 0;
  int       words_taken = 0;
  int       taken_at_fall = 0;
  int       ing_at_fall = 0;
  bit       ready_fell = 0;
  bit       ready_rose = 0;
  bit       mac_up_meta = 0;
  bit       mac_up = 0;

  bit [1:0] stall_sampled = 2'b11;
  int       ing_words = 0;
  int       stall_after = 0;
  bit       ing_done = 0;
  int       data_faults = 0;
  int       rx_events = 0;
  bit       unknown_reported = 0;

  // Errors and progress

  function automatic void fail(string text);
    errors++;
    $display("[%t] %s: ERROR %s", $realtime, test_name, text);
  endfunction

  function automatic void progress(string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  // Clocks

  initial begin
    clk_core = 1'b0;
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Start rclk off the core clock's edges
  initial begin
    rclk = 1'b0;
    wait (clocks_ready);
    #(rclk_phase);
    forever begin
      #(rclk_period / 2.0);
      rclk = ~rclk;
    end
  end

  always @(posedge clk_core)
    core_cycles = core_cycles + 1;

  // MAC receive side

  always @(posedge rclk) begin
    mac_up_meta <= port_up === 1'b1;
    mac_up <= mac_up_meta;

    if (rx_start && mac_rx_valid === 1'b1 && mac_rx_ready === 1'b1) begin
      words_taken++;
      rx_index++;
      if (ready_fell && !ready_rose) begin
        ready_rose = 1;
        progress($sformatf("mac_rx_ready high again, word %0d taken", rx_index));
      end
    end else if (words_taken > 0 && mac_rx_valid === 1'b1 && !ready_fell) begin
      ready_fell = 1;
      taken_at_fall = words_taken;
      ing_at_fall = ing_words;
    end

    if (rx_start && rx_index < frame.words.size()) begin
      mac_rx_valid <= 1'b1;
      mac_rx_sof <= rx_index == 0;
      mac_rx_eof <= rx_index == frame.words.size() - 1;
      mac_rx_bvalid <= rx_index == frame.words.size() - 1 ? frame.last_flags() : 4'hF;
      mac_rx_data <= frame.words[rx_index];
    end else begin
      mac_rx_valid <= 1'b0;
      mac_rx_sof <= 1'b0;
      mac_rx_eof <= 1'b0;
      mac_rx_bvalid <= 4'h0;
      mac_rx_data <= 32'h0;
    end
  end

  // Switch side

  always @(posedge clk_core) begin
    if (checks_armed) begin
      if (!unknown_reported && ($isunknown(ing_valid) || $isunknown(mac_rx_ready) || $isunknown(port_up))) begin
        fail($sformatf("unknown control output after reset (ing_valid %b mac_rx_ready %b port_up %b)",
                       ing_valid, mac_rx_ready, port_up));
        unknown_reported = 1;
      end

      // Words may still come in the cycle after the partition samples a stall
      if (ing_valid === 1'b1 && stall_sampled[1])
        fail("ing word two cycles after ing_stall was sampled high");

      if (ing_valid === 1'b1) begin
        ing_word();
        if (ing_words == stall_after)
          ing_stall <= 1'b1;
      end
      if (evt_rx_valid === 1'b1) begin
        rx_events++;
        if (evt_rx_class !== expected_class[1:0] || evt_rx_len !== FRAME_BYTES)
          fail($sformatf("evt_rx class %0d LEN %0d, expected class %0d LEN %0d", evt_rx_class, evt_rx_len,
                         expected_class, FRAME_BYTES));
      end
      if (evt_drop !== 4'b0000)
        fail($sformatf("evt_drop %b", evt_drop));
    end
    stall_sampled = {stall_sampled[0], ing_stall === 1'b1};
  end

  function automatic void ing_word();
    bit [63:0] expected;
    bit        last;
    last = ing_words == frame.words.size() / 2 - 1;
    if (ing_done) begin
      fail($sformatf("ing word %016h after the frame ended", ing_data));
      return;
    end
    if (ing_sof !== (ing_words == 0))
      fail($sformatf("ing word %0d has sof %b", ing_words, ing_sof));
    if (ing_eof !== last)
      fail($sformatf("ing word %0d has eof %b", ing_words, ing_eof));
    if (ing_abort !== 1'b0)
      fail($sformatf("ing word %0d has abort %b", ing_words, ing_abort));
    if (ing_words == 0) begin
      progress("first ing word");
      if (ing_class !== expected_class[1:0])
        fail($sformatf("ing_class %0d, expected %0d", ing_class, expected_class));
      if (ing_len !== FRAME_BYTES)
        fail($sformatf("ing_len %0d, expected %0d", ing_len, FRAME_BYTES));
    end
    expected = {frame.words[2 * ing_words], frame.words[2 * ing_words + 1]};
    if (ing_data !== expected) begin
      data_faults++;
      if (data_faults <= 3)
        fail($sformatf("ing word %0d is %016h, expected %016h", ing_words, ing_data, expected));
    end
    ing_words++;
    if (ing_eof === 1'b1) begin
      ing_done = 1;
      progress($sformatf("ing eof after %0d words", ing_words));
    end
  endfunction

  // Waits with a limit

  task automatic wait_rclk_until(ref bit condition, input int limit, input string what);
    int cycles;
    cycles = 0;
    while (!condition && cycles < limit) begin
      @(posedge rclk);
      cycles++;
    end
    if (!condition)
      fail($sformatf("%s within %0d rclk cycles", what, limit));
  endtask

  // Run rx_fill

  // Expect an exact count at the fall, with every store on the receive path
  // full and two MAC words for each ing word already out.
  // A stall_at of 0 stalls the ingress before the frame arrives.
  task automatic fill_frame(int number, mrb_config config_state, mrb_meter meter, int context_number,
                            int stall_at);
    int out_at_fall;
    int expected_taken;

    frame = build_frame(48'h025E_0001_0003, 48'h025F_0000_0001, 9, 1'b0, 1'b0, 16'h0, context_number,
                        FRAME_BYTES, number);
    expected_class = meter.color(config_state, 0, context_number, FRAME_BYTES);
    if (expected_class < 0) begin
      fail($sformatf("no class known for context %0d", context_number));
      return;
    end
    rx_index = 0;
    words_taken = 0;
    taken_at_fall = 0;
    ing_at_fall = 0;
    ready_fell = 0;
    ready_rose = 0;
    ing_words = 0;
    ing_done = 0;
    data_faults = 0;
    rx_events = 0;

    // send the frame
    if (stall_at == 0)
      progress($sformatf("frame %0d, %0d words, ing_stall high", number, frame.words.size()));
    else
      progress($sformatf("frame %0d, %0d words, ing_stall after %0d ing words", number, frame.words.size(),
                         stall_at));
    if (stall_at == 0) begin
      @(posedge clk_core);
      ing_stall <= 1'b1;
      repeat (2)
        @(posedge clk_core);
    end
    stall_after = stall_at;
    rx_start = 1;
    wait_rclk_until(ready_fell, frame.words.size() + 100, "mac_rx_ready did not fall");
    if (!ready_fell)
      return;
    out_at_fall = ing_at_fall;
    expected_taken = FILL_WORDS + 2 * out_at_fall;
    if (taken_at_fall != expected_taken)
      fail($sformatf("mac_rx_ready fell after %0d words taken, %0d ing words out, %0d expected", taken_at_fall,
                     out_at_fall, expected_taken));
    else
      progress($sformatf("%0d words taken, %0d ing words out, %0d expected", taken_at_fall, out_at_fall,
                         expected_taken));

    // hold the stall a while
    repeat (64)
      @(posedge rclk);
    progress($sformatf("%0d words taken while stalled, %0d ing words", words_taken, ing_words));

    // release the ingress
    @(posedge clk_core);
    ing_stall <= 1'b0;
    progress("ing_stall released");
    wait_rclk_until(ready_rose, 200, "mac_rx_ready did not rise again");
    wait_rclk_until(ing_done, frame.words.size(), "frame did not end on ing");

    // let stray words show
    repeat (64)
      @(posedge clk_core);
    rx_start = 0;
    if (words_taken != frame.words.size())
      fail($sformatf("%0d words taken, %0d sent", words_taken, frame.words.size()));
    if (ing_words != frame.words.size() / 2)
      fail($sformatf("%0d ing words, expected %0d", ing_words, frame.words.size() / 2));
    if (rx_events != 1)
      fail($sformatf("%0d evt_rx pulses, expected 1", rx_events));
    if (mac_rx_ready !== 1'b1)
      fail($sformatf("mac_rx_ready %b after the frame", mac_rx_ready));
    progress($sformatf("frame %0d out whole, class %0d, LEN %0d, %0d data errors", number, expected_class,
                       FRAME_BYTES, data_faults));
  endtask

  task automatic test_rx_fill();
    mrb_config config_state;
    mrb_meter meter;

    config_state = new();
    meter = new(config_state);

    // wait for the port
    wait_rclk_until(mac_up, 400, "port_up did not rise");
    if (!mac_up)
      return;
    progress($sformatf("port up after %0d core cycles", core_cycles));

    // stall before the frame, then with its header gone
    fill_frame(1, config_state, meter, 3, 0);
    fill_frame(2, config_state, meter, 4, 20);

    // repeat at the other end of the rclk tolerance, which moves the phase
    rclk_period = RCLK_SLOW_NS;
    progress($sformatf("rclk %.4f ns", rclk_period));
    fill_frame(3, config_state, meter, 5, 0);
    fill_frame(4, config_state, meter, 6, 37);
  endtask

  // Main

  initial begin
    $timeformat(-6, 3, " us", 0);
    core_period = 8.0;
    void'($value$plusargs("period_ns=%f", core_period));
    rclk_phase = 3.1;
    void'($value$plusargs("rclk_phase_ns=%f", rclk_phase));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "rx_fill";

    // idle inputs, both resets asserted
    core_rst_n = 1'b0;
    rrst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    mac_rx_valid = 1'b0;
    mac_rx_sof = 1'b0;
    mac_rx_eof = 1'b0;
    mac_rx_bvalid = 4'h0;
    mac_rx_data = 32'h0;
    mac_tx_ready = 1'b1;
    mac_fair_rate = 16'h0;
    mac_wrap = 1'b0;
    ing_stall = 1'b1;
    egr_valid = 1'b0;
    egr_lane = 1'b0;
    egr_data = 64'h0;
    egr_sof = 1'b0;
    egr_eof = 1'b0;
    egr_abort = 1'b0;
    egr_class = 2'd0;
    egr_len = 11'd0;
    egr_ttl = 8'd0;
    egr_ringlet = 1'b0;
    egr_flood = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 10'h0;
    cfg_wdata = 32'h0;
    progress($sformatf("core clock %.3f ns, rclk %.4f ns, rclk phase %.3f ns", core_period, rclk_period,
                       rclk_phase));
    clocks_ready = 1;

    // release the resets at their minimum length
    #(RESET_NS);
    core_rst_n = 1'b1;
    rrst_n = 1'b1;
    @(posedge clk_core);
    checks_armed = 1;
    progress("resets released");

    case (test_name)
      "rx_fill": test_rx_fill();
      default:   fail($sformatf("no run named %s", test_name));
    endcase

    if (errors == 0) begin
      progress("done");
      $display("BENCH PASS");
    end else begin
      progress($sformatf("done with %0d errors", errors));
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog in simulated time
  initial begin
    watchdog_us = 60.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("[%t] %s: watchdog expired", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

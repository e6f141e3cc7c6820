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

  // Words of one lane taken while the other stays full, with both lanes writing one queue
  // memory. Lanes that take turns there give 3, and a lane left out waits for a whole frame.
  localparam int LANE_HOLD_WORDS = 16;

  // Port register words
  localparam bit [9:0] PORT_STATUS = 10'h000;
  localparam bit [9:0] SHAPER_BURST = 10'h001;

  // Cycles that the transmit side may spend on a frame apart from its words, such as a lane's
  // reservation of its region. A refused frame gets none, because egr_full never rises for it.
  localparam int FRAME_START_CYCLES = 3;

  // Cycles after a lane's last word in which egr_full is still watched, which covers the
  // partition's input register, the lane buffer and the flag's own register
  localparam int LANE_TAIL_CYCLES = 8;

  // Cycles of capture in which a port stopped before it has no datapath clock: the returned
  // clock's first change needs the two-flop synchronizer and the detector, and the gate opens
  // a cycle after the third change
  localparam int SCAN_GATED_CYCLES = 4;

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
  bit       rclk_held = 0;
  int       port_falls = 0;
  bit       port_up_seen = 0;

  // MAC pins driven by a run between edges, and a frame that rrst_n cuts
  bit       mac_by_run = 0;
  bit       window_watch = 0;
  int       window_words = 0;
  int       window_mixed = 0;
  int       window_ends = 0;

  // Egress stream and MAC transmit side
  typedef struct packed {
    logic [63:0] data;
    logic        sof;
    logic        eof;
    logic        aborted;
    logic [1:0]  frame_class;
    logic [10:0] length;
    logic [7:0]  ttl;
    logic        ringlet;
    logic        flood;
  } egress_word;

  egress_word lane0_words[$];
  egress_word lane1_words[$];
  bit         lane1_next = 0;
  int         lane_words_sent [2];
  mrb_frame   tx_frames[$];
  mrb_frame   tx_current;
  bit         tx_busy = 0;
  int         tx_events = 0;
  int         tx_class_events [4];
  bit         shaper_holds = 0;
  bit         refusals_expected = 0;
  int         refusals = 0;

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
      if (!rclk_held || rclk)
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

    // Leave the pins to a run that drives them between edges
    if (!mac_by_run) begin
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
        if (window_watch)
          window_word();
        else
          ing_word();
        if (ing_words == stall_after)
          ing_stall <= 1'b1;
      end
      if (evt_rx_valid === 1'b1) begin
        rx_events++;
        if (evt_rx_class !== expected_class[1:0] || evt_rx_len !== frame.length())
          fail($sformatf("evt_rx class %0d LEN %0d, expected class %0d LEN %0d", evt_rx_class, evt_rx_len,
                         expected_class, frame.length()));
      end
      if (evt_drop === 4'b1000 && refusals_expected)
        refusals++;
      else if (evt_drop !== 4'b0000)
        fail($sformatf("evt_drop %b", evt_drop));
      if (evt_tx_valid === 1'b1) begin
        tx_events++;
        if (!$isunknown(evt_tx_class))
          tx_class_events[evt_tx_class]++;
        if (shaper_holds && evt_tx_class[1] !== 1'b0)
          fail($sformatf("class %0d frame of LEN %0d started toward the MAC while the shaper must hold",
                         evt_tx_class, evt_tx_len));
      end
      if (port_up_seen && port_up !== 1'b1)
        port_falls++;
    end
    stall_sampled = {stall_sampled[0], ing_stall === 1'b1};
    port_up_seen = port_up === 1'b1;
  end

  // Switch side, transmit stream

  // Send the lanes' words in turn, one word a cycle in all, as the switch does, and hold a
  // lane for the cycle after egr_full is sampled high
  always @(posedge clk_core) begin
    bit         send0;
    bit         send1;
    egress_word word;

    send0 = lane0_words.size() != 0 && egr_full[0] === 1'b0;
    send1 = lane1_words.size() != 0 && egr_full[1] === 1'b0;
    if (send0 && send1) begin
      send0 = !lane1_next;
      send1 = lane1_next;
    end
    word = '0;
    if (send0)
      word = lane0_words.pop_front();
    if (send1)
      word = lane1_words.pop_front();
    if (send0 || send1) begin
      lane1_next <= send0;
      lane_words_sent[send1]++;
    end
    egr_valid <= send0 || send1;
    egr_lane <= send1;
    egr_data <= word.data;
    egr_sof <= word.sof;
    egr_eof <= word.eof;
    egr_abort <= word.aborted;
    egr_class <= word.frame_class;
    egr_len <= word.length;
    egr_ttl <= word.ttl;
    egr_ringlet <= word.ringlet;
    egr_flood <= word.flood;
  end

  // MAC transmit side, which abandons a frame once it sees port_up low
  always @(posedge rclk) begin
    if (!mac_up)
      tx_busy = 0;
    if (mac_tx_valid === 1'b1 && mac_tx_ready === 1'b1) begin
      if (mac_tx_sof === 1'b1) begin
        if (tx_busy)
          fail("mac_tx sof inside a frame");
        tx_current = new();
        tx_busy = 1;
      end
      if (!tx_busy) begin
        fail($sformatf("mac_tx word %08h outside a frame", mac_tx_data));
      end else begin
        tx_current.words.push_back(mac_tx_data);
        if (mac_tx_eof === 1'b1) begin
          tx_current.wire_bytes = 4 * (tx_current.words.size() - 1) + $countones(mac_tx_bvalid);
          tx_frames.push_back(tx_current);
          tx_busy = 0;
        end
      end
    end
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
      if (ing_len !== frame.length())
        fail($sformatf("ing_len %0d, expected %0d", ing_len, frame.length()));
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

  // Word of a frame that rrst_n cuts. It may leave, since the switch aborts a frame that its
  // port's stop cuts off, but it must never end the frame, with or without abort.
  function automatic void window_word();
    bit [63:0] expected;
    if (ing_sof === 1'b1)
      window_words = 0;
    expected = '0;
    if (2 * window_words + 1 < frame.words.size())
      expected = {frame.words[2 * window_words], frame.words[2 * window_words + 1]};
    if (ing_data !== expected)
      window_mixed++;
    window_words++;
    if (ing_eof !== 1'b0 || ing_abort !== 1'b0) begin
      window_ends++;
      fail($sformatf("ing frame ended after %0d words (eof %b abort %b), although rrst_n cut it", window_words,
                     ing_eof, ing_abort));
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


  // Receive one frame with the ingress free, and check that it passes whole
  task automatic receive_frame(int number, mrb_config config_state, mrb_meter meter, int context_number,
                               int length);
    frame = build_frame(48'h025E_0001_0003, 48'h025F_0000_0001, 9, 1'b0, 1'b0, 16'h0, context_number, length,
                        number);
    expected_class = meter.color(config_state, 0, context_number, length);
    rx_index = 0;
    words_taken = 0;
    ready_fell = 0;
    ready_rose = 0;
    ing_words = 0;
    ing_done = 0;
    data_faults = 0;
    rx_events = 0;
    stall_after = -1;
    rx_start = 1;
    wait_rclk_until(ing_done, frame.words.size() + 200, $sformatf("frame %0d did not end on ing", number));
    repeat (64)
      @(posedge clk_core);
    rx_start = 0;
    if (words_taken != frame.words.size())
      fail($sformatf("%0d words taken, %0d sent", words_taken, frame.words.size()));
    if (ing_words != frame.words.size() / 2)
      fail($sformatf("%0d ing words, expected %0d", ing_words, frame.words.size() / 2));
    if (rx_events != 1)
      fail($sformatf("%0d evt_rx pulses, expected 1", rx_events));
    progress($sformatf("frame %0d out whole, class %0d, LEN %0d", number, expected_class, length));
  endtask

  // Queue a frame on a lane as 64-bit words. A frame with an abort_at of 0 or more ends at that
  // word with eof and abort.
  function automatic void queue_egress(int lane, mrb_frame egress_frame, int frame_class, int ttl,
                                       bit ringlet, bit flood, int abort_at);
    egress_word word;
    int         count;
    count = (egress_frame.words.size() + 1) / 2;
    for (int i = 0; i < count; i++) begin
      word.data[63:32] = egress_frame.words[2 * i];
      word.data[31:0] = 2 * i + 1 < egress_frame.words.size() ? egress_frame.words[2 * i + 1] : 32'h0;
      word.sof = i == 0;
      word.eof = i == count - 1 || i == abort_at;
      word.aborted = i == abort_at;
      word.frame_class = frame_class[1:0];
      word.length = egress_frame.length();
      word.ttl = ttl[7:0];
      word.ringlet = ringlet;
      word.flood = flood;
      if (lane == 0)
        lane0_words.push_back(word);
      else
        lane1_words.push_back(word);
      if (i == abort_at)
        break;
    end
  endfunction

  function automatic string tx_describe(mrb_frame tx_frame);
    if (tx_frame.words.size() < 5)
      return $sformatf("%0d words", tx_frame.words.size());
    return tx_frame.describe();
  endfunction

  // Wait for the expected frames at mac_tx, then a while for any other, and compare
  task automatic check_tx(mrb_frame expected[$], string what);
    int cycles;
    cycles = 0;
    while (tx_frames.size() < expected.size() && cycles < 4000) begin
      @(posedge rclk);
      cycles++;
    end
    repeat (100)
      @(posedge rclk);
    if (tx_frames.size() != expected.size())
      fail($sformatf("%s: %0d frames at mac_tx, %0d expected", what, tx_frames.size(), expected.size()));
    for (int i = 0; i < tx_frames.size() && i < expected.size(); i++)
      if (!tx_frames[i].same_as(expected[i]))
        fail($sformatf("%s: mac_tx frame %0d is %s, expected %s", what, i, tx_describe(tx_frames[i]),
                       expected[i].describe()));
    tx_frames.delete();
  endtask

  // Wait for the expected frames at mac_tx, then a while for any other, and match them in any order
  task automatic check_tx_any(mrb_frame expected[$], string what);
    int cycles;
    bit found;
    cycles = 0;
    while (tx_frames.size() < expected.size() && cycles < 1000) begin
      @(posedge rclk);
      cycles++;
    end
    repeat (100)
      @(posedge rclk);
    foreach (tx_frames[i]) begin
      found = 0;
      foreach (expected[j]) begin
        if (tx_frames[i].same_as(expected[j])) begin
          expected.delete(j);
          found = 1;
          break;
        end
      end
      if (!found)
        fail($sformatf("%s: mac_tx frame %0d is %s, not one expected", what, i, tx_describe(tx_frames[i])));
    end
    foreach (expected[j])
      fail($sformatf("%s: no frame at mac_tx for %s", what, expected[j].describe()));
    tx_frames.delete();
  endtask

  // One request on the configuration bus, answered within 8 cycles. Drive the request 1 ns after
  // an edge and sample the answer 1 ns after each edge. Driven at the edge itself, the request
  // reached the partition's ungated registers at that edge in Verilator but its clock-gated
  // address register only at the next, so the answer came from the previous address.
  task automatic config_access(bit write, bit [9:0] address, bit [31:0] data, output bit [31:0] read_data);
    int cycles;
    @(posedge clk_core);
    #1.0;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(posedge clk_core);
    #1.0;
    cfg_valid = 1'b0;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < 8) begin
      @(posedge clk_core);
      #1.0;
      cycles++;
    end
    read_data = cfg_rdata;
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack within 8 cycles for word %03h", address));
  endtask

  // Follow the queued words of one lane on the wires. The bench sends a word in every cycle that
  // the lane rule allows, so each cycle of egr_full costs a cycle. egr_full is counted from the
  // first word until LANE_TAIL_CYCLES after the last, and both counts may exceed the words by at
  // most the allowance.
  task automatic follow_lane(int lane, int words, int allowance, string what);
    int     seen;
    int     idle;
    int     tail;
    int     span;
    int     full_cycles;
    longint first_cycle;

    seen = 0;
    idle = 0;
    tail = 0;
    span = 0;
    full_cycles = 0;
    first_cycle = 0;

    // Sample each cycle just after its edge, starting with the current one, whose word the
    // sender may have launched already
    while (seen < words || tail < LANE_TAIL_CYCLES) begin
      #1.0;
      if (egr_valid === 1'b1 && egr_lane === lane[0]) begin
        seen++;
        idle = 0;
        if (seen == 1)
          first_cycle = core_cycles;
        if (seen == words)
          span = core_cycles - first_cycle + 1;
      end else if (seen < words) begin
        idle++;
        if (idle > 1000) begin
          fail($sformatf("%s: lane %0d sent %0d of %0d words, then none for 1000 cycles", what, lane, seen,
                         words));
          return;
        end
      end
      if (seen > 0 && egr_full[lane] !== 1'b0)
        full_cycles++;
      if (seen == words)
        tail++;
      @(posedge clk_core);
    end
    progress($sformatf("%s: %0d words in %0d cycles, egr_full[%0d] high in %0d cycles", what, words, span, lane,
                       full_cycles));
    if (full_cycles > allowance)
      fail($sformatf("%s: egr_full[%0d] high in %0d cycles, at most %0d expected", what, lane, full_cycles,
                     allowance));
    if (span > words + allowance)
      fail($sformatf("%s: %0d words took %0d cycles, at most %0d expected", what, words, span,
                     words + allowance));
  endtask

  task automatic wait_port_up();
    wait_rclk_until(mac_up, 400, "port_up did not rise");
    if (mac_up)
      progress($sformatf("port up after %0d core cycles", core_cycles));
  endtask

  // Run egress_rollback

  // Each class queue on each lane takes a good frame, an aborted one and a good one. The
  // aborted region is skipped, and both good frames leave rewritten, in order.
  task automatic test_egress_rollback();
    mrb_frame expected[$];
    mrb_frame first;
    mrb_frame cut;
    mrb_frame last;
    int       number;
    int       abort_at;

    mac_fair_rate = 16'h0400;
    wait_port_up();
    if (!mac_up)
      return;
    repeat (32)
      @(posedge clk_core);

    for (int lane = 0; lane < 2; lane++) begin
      for (int frame_class = 0; frame_class < 4; frame_class++) begin
        number = 16 * lane + 4 * frame_class;
        first = build_frame(48'h025E_0002_0010 + number, 48'h025F_0000_0002, 7, 1'b0, 1'b0, 16'h0, 1,
                            96 + 8 * frame_class, number);
        cut = build_frame(48'h025E_0002_0011 + number, 48'h025F_0000_0002, 7, 1'b0, 1'b0, 16'h0, 2, 120,
                          number + 1);
        last = build_frame(48'h025E_0002_0012 + number, 48'h025F_0000_0002, 7, 1'b0, 1'b0, 16'h0, 3, 61,
                           number + 2);

        // abort early in even classes and on the last word in odd ones
        abort_at = frame_class[0] ? 14 : 3;
        progress($sformatf("lane %0d, class %0d: good, aborted at word %0d, good", lane, frame_class, abort_at));
        tx_events = 0;
        queue_egress(lane, first, frame_class, 40 + number, lane[0], 1'b1, -1);
        queue_egress(lane, cut, frame_class, 41 + number, lane[0], 1'b0, abort_at);
        queue_egress(lane, last, frame_class, 42 + number, !lane[0], 1'b0, -1);
        expected.delete();
        expected.push_back(first.rewritten(40 + number, lane[0], 1'b1));
        expected.push_back(last.rewritten(42 + number, !lane[0], 1'b0));
        check_tx(expected, $sformatf("lane %0d class %0d", lane, frame_class));
        if (tx_events != 2)
          fail($sformatf("%0d evt_tx pulses, expected 2", tx_events));
      end
    end
  endtask

  // Run lane_share

  // A long B-excess frame is read from queue memory B while both lanes write a B-committed
  // frame into it. The lanes take turns at the memory, so neither is held long while the
  // other's words are taken.
  task automatic test_lane_share();
    mrb_frame expected[$];
    mrb_frame frames [3];
    int       held [2];
    int       longest [2];
    int       sent [2];
    bit       first_lane;

    mac_fair_rate = 16'h0400;
    wait_port_up();
    if (!mac_up)
      return;
    repeat (32)
      @(posedge clk_core);
    frames[0] = build_frame(48'h025E_0003_0010, 48'h025F_0000_0003, 7, 1'b0, 1'b0, 16'h0, 1, 1600, 100);
    frames[1] = build_frame(48'h025E_0003_0011, 48'h025F_0000_0003, 7, 1'b0, 1'b0, 16'h0, 1, 800, 101);
    frames[2] = build_frame(48'h025E_0003_0012, 48'h025F_0000_0003, 7, 1'b0, 1'b0, 16'h0, 1, 800, 102);
    queue_egress(0, frames[0], 2, 50, 1'b0, 1'b0, -1);
    wait (lane0_words.size() == 0);
    repeat (8)
      @(posedge clk_core);
    // The lane whose turn it is sends its sof first and reserves first
    first_lane = lane1_next;
    queue_egress(0, frames[1], 1, 51, 1'b0, 1'b0, -1);
    queue_egress(1, frames[2], 1, 52, 1'b1, 1'b0, -1);
    held = '{0, 0};
    longest = '{0, 0};
    while (lane0_words.size() != 0 || lane1_words.size() != 0) begin
      sent = lane_words_sent;
      @(posedge clk_core);
      #1.0;
      for (int lane = 0; lane < 2; lane++) begin
        if (egr_full[lane] === 1'b1 && lane_words_sent[1 - lane] != sent[1 - lane])
          held[lane]++;
        else if (egr_full[lane] !== 1'b1)
          held[lane] = 0;
        if (held[lane] > longest[lane])
          longest[lane] = held[lane];
      end
    end
    progress($sformatf("longest hold while the other lane moved: lane 0 %0d words, lane 1 %0d", longest[0],
                       longest[1]));
    for (int lane = 0; lane < 2; lane++)
      if (longest[lane] > LANE_HOLD_WORDS)
        fail($sformatf("lane %0d held full while %0d words of the other lane were taken, at most %0d expected",
                       lane, longest[lane], LANE_HOLD_WORDS));
    expected.push_back(frames[0].rewritten(50, 1'b0, 1'b0));
    expected.push_back(frames[1 + first_lane].rewritten(51 + first_lane, first_lane, 1'b0));
    expected.push_back(frames[2 - first_lane].rewritten(52 - first_lane, !first_lane, 1'b0));
    check_tx(expected, "lane share");
  endtask

  // Run reset_cut

  // Assert rrst_n at its minimum length while a frame's word waits in the header check. The
  // header check clears at once, so the frame is neither checked nor passed, and the port
  // takes the next frame after its restart.
  task automatic cut_frame(int number, mrb_config config_state, mrb_meter meter, int length, bit bad_hec,
                           int cut_words, int cut_edges);
    frame = build_frame(48'h025E_0001_0003, 48'h025F_0000_0001, 9, 1'b0, 1'b0, 16'h0, number, length, number);
    if (bad_hec)
      frame.words[4][0] = !frame.words[4][0];
    else
      expected_class = meter.color(config_state, 0, number, length);
    rx_index = 0;
    words_taken = 0;
    ing_words = 0;
    ing_done = 0;
    rx_events = 0;
    port_falls = 0;
    stall_after = -1;
    rx_start = 1;

    // Count edges from the one that took the last word wanted, after the driver has counted it
    wait (words_taken >= cut_words);
    repeat (cut_edges)
      @(posedge rclk);
    #1.0;
    rrst_n = 1'b0;
    rx_start = 0;
    progress($sformatf("frame %0d, rrst_n low after %0d words and %0d more edges, %0d ing words out", number,
                       words_taken, cut_edges, ing_words));
    #(RESET_NS);
    rrst_n = 1'b1;
    progress($sformatf("rrst_n high, %0d ing words of frame %0d out", ing_words, number));
    if (port_falls == 0)
      fail("port_up did not fall for rrst_n");
    if (ing_done)
      fail($sformatf("frame %0d ended on ing, although its last word was in the header check at rrst_n", number));
    wait_port_up();
    meter.fill(config_state, 0);
  endtask

  task automatic test_reset_cut();
    mrb_config config_state;
    mrb_meter  meter;

    config_state = new();
    meter = new(config_state);
    ing_stall <= 1'b0;
    wait_port_up();
    if (!mac_up)
      return;
    receive_frame(1, config_state, meter, 1, 64);

    // a bad header whose fifth word is in the skid buffer, which must not count as a drop
    cut_frame(2, config_state, meter, 64, 1'b1, 5, 0);
    receive_frame(3, config_state, meter, 3, 64);

    // a good frame whose last word has entered the header queue but not the receive FIFO
    cut_frame(4, config_state, meter, 256, 1'b0, 64, 1);
    receive_frame(5, config_state, meter, 5, 64);
  endtask

  // Run mac_reset_window

  // Idle cycles that empty the header queue, so that the next word reaches the receive FIFO,
  // and its frame status the stages behind it, as early as it can
  localparam int DRAIN_CYCLES = 6;

  // Drive one MAC word for the next rclk edge, from just after the current one
  task automatic drive_word(bit [31:0] data, bit sof, bit eof);
    #1.0;
    if (mac_rx_ready !== 1'b1)
      fail($sformatf("mac_rx_ready %b for word %08h", mac_rx_ready, data));
    mac_rx_valid = 1'b1;
    mac_rx_sof = sof;
    mac_rx_eof = eof;
    mac_rx_bvalid = eof ? frame.last_flags() : 4'hF;
    mac_rx_data = data;
    @(posedge rclk);
  endtask

  task automatic drive_idle(int cycles);
    #1.0;
    mac_rx_valid = 1'b0;
    mac_rx_sof = 1'b0;
    mac_rx_eof = 1'b0;
    mac_rx_bvalid = 4'h0;
    mac_rx_data = 32'h0;
    repeat (cycles)
      @(posedge rclk);
  endtask

  // A MAC that shares rrst_n clears its outputs at once. Where the clear reaches the pins inside
  // an edge's window, that edge samples the old word with some bits cleared. Present such a
  // word at the next edge. A negative fall_ns takes rrst_n low 0.5 ns before the edge, and the
  // synchronizer takes it there. Otherwise rrst_n falls fall_ns after the edge and the
  // synchronizer takes it one edge later, as it does for a fall just before the edge that leaves
  // its first stage at 1. At 7.5 ns the reset net has used nearly all of its 8.0 ns from the pin,
  // so the stop detector's toggle also stops as late as it can.
  task automatic drive_mixed(bit [31:0] data, bit sof, bit eof, bit [2:0] keep_flags, bit [31:0] keep_data,
                             real fall_ns);
    #1.0;
    mac_rx_valid = 1'b1;
    mac_rx_sof = sof;
    mac_rx_eof = eof;
    mac_rx_bvalid = 4'hF;
    mac_rx_data = data;

    // clear part of the word just before the edge
    #(rclk_period - 1.5);
    mac_rx_valid = keep_flags[2];
    mac_rx_sof = sof & keep_flags[1];
    mac_rx_eof = eof & keep_flags[0];
    mac_rx_data = data & keep_data;
    if (fall_ns < 0.0)
      rrst_n = 1'b0;
    @(posedge rclk);

    // finish the clear after it
    #(fall_ns < 0.0 ? 0.5 : fall_ns);
    rrst_n = 1'b0;
    drive_idle(0);
  endtask

  // Cut a frame with a mixed word. A mixed_index inside the frame mixes that word after a
  // drain. A mixed_index of -1 ends the frame after a drain at the last edge before rrst_n
  // falls, so that its status is decided there, and mixes the sof word of the next frame, with
  // eof as well for a lone_word. Neither frame may end on ing or count as a drop, and the port
  // takes the next frame whole after its restart. An rclk period is 1.6 core periods, so five
  // lead edges put the mixed word at five phases of clk_core, a fifth of a period apart. The
  // phase decides whether the core side could finish the frame before the stop.
  task automatic window_case(int number, string what, mrb_config config_state, mrb_meter meter,
                             int mixed_index, bit lone_word, bit [2:0] keep_flags, bit [31:0] keep_data,
                             real fall_ns, realtime hold, int lead);
    mrb_frame next_frame;
    int       last;
    string    fall;

    frame = build_frame(48'h025E_0001_0003, 48'h025F_0000_0001, 9, 1'b0, 1'b0, 16'h0, 1, 64, 400 + number);
    next_frame = build_frame(48'h025E_0001_0004, 48'h025F_0000_0001, 9, 1'b0, 1'b0, 16'h0, 1, 64, 500 + number);
    expected_class = meter.color(config_state, 0, 1, 64);
    fall = fall_ns < 0.0 ? "0.5 ns before" : $sformatf("%.1f ns after", fall_ns);
    last = frame.words.size() - 1;
    window_words = 0;
    window_mixed = 0;
    window_ends = 0;
    port_falls = 0;
    repeat (16 + lead)
      @(posedge rclk);
    progress($sformatf("case %0d, lead %0d: %s, rrst_n low %s its edge for %0d ns", number, lead, what, fall,
                       int'(hold)));
    window_watch = 1;
    mac_by_run = 1;
    @(posedge rclk);

    // send the frame up to the mixed word, or whole
    if (mixed_index >= 0) begin
      for (int i = 0; i < mixed_index; i++)
        drive_word(frame.words[i], i == 0, 1'b0);
      drive_idle(DRAIN_CYCLES);
      drive_mixed(frame.words[mixed_index], mixed_index == 0, mixed_index == last, keep_flags, keep_data,
                  fall_ns);
    end else begin
      for (int i = 0; i < last; i++)
        drive_word(frame.words[i], i == 0, 1'b0);
      drive_idle(DRAIN_CYCLES);
      drive_word(frame.words[last], 1'b0, 1'b1);

      // leave an idle edge, which is then the last before the fall
      if (fall_ns < 0.0)
        drive_idle(1);
      drive_mixed(next_frame.words[0], 1'b1, lone_word, keep_flags, keep_data, fall_ns);
    end
    progress($sformatf("mixed word taken, rrst_n low, %0d ing words out", window_words));

    // hold rrst_n, release it and wait for the restart
    #(hold);
    rrst_n = 1'b1;
    progress($sformatf("rrst_n high, %0d ing words out", window_words));
    if (port_falls == 0)
      fail("port_up did not fall for rrst_n");
    wait_port_up();

    // watch a while longer for a late end
    repeat (64)
      @(posedge clk_core);
    window_watch = 0;
    mac_by_run = 0;
    progress($sformatf("case %0d: %0d ing words of the cut frame out, %0d of them mixed, %0d ends", number,
                       window_words, window_mixed, window_ends));

    // take the next frame whole
    meter.fill(config_state, 0);
    receive_frame(number + 20, config_state, meter, 2, 64);
  endtask

  task automatic test_mac_reset_window();
    mrb_config config_state;
    mrb_meter  meter;

    config_state = new();
    meter = new(config_state);
    ing_stall <= 1'b0;
    wait_port_up();
    if (!mac_up)
      return;
    receive_frame(20, config_state, meter, 2, 64);

    // last word with eof kept and data cleared, at every phase against clk_core
    for (int lead = 0; lead < 5; lead++)
      window_case(1, "last word, eof kept, low half cleared", config_state, meter, 15, 1'b0, 3'b111,
                  32'hFFFF_0000, 7.5, RESET_NS, lead);
    window_case(2, "last word, eof kept, odd bits cleared", config_state, meter, 15, 1'b0, 3'b111,
                32'h5555_5555, -0.5, RESET_NS, 0);

    // last word without eof
    window_case(3, "last word, eof cleared", config_state, meter, 15, 1'b0, 3'b110, 32'hFFFF_FFFF, 0.5,
                RESET_NS + 120.0, 1);

    // body word and header word with data cleared
    window_case(4, "body word, valid kept, high half cleared", config_state, meter, 9, 1'b0, 3'b111,
                32'h0000_FFFF, 7.5, RESET_NS, 2);
    window_case(5, "LEN and HEC word, low byte cleared", config_state, meter, 4, 1'b0, 3'b111, 32'hFFFF_FF00,
                0.5, RESET_NS, 3);

    // sof word after a frame whose status is decided at the last edge before the fall
    for (int lead = 0; lead < 5; lead++)
      window_case(6, "sof word between frames, data cleared", config_state, meter, -1, 1'b0, 3'b111,
                  32'h00FF_00FF, 7.5, RESET_NS, lead);
    window_case(7, "sof word between frames, sof cleared", config_state, meter, -1, 1'b0, 3'b101,
                32'hFFFF_FFFF, -0.5, RESET_NS + 120.0, 4);
    window_case(8, "word with sof and eof, data cleared", config_state, meter, -1, 1'b1, 3'b111,
                32'hF0F0_F0F0, 0.5, RESET_NS, 0);
  endtask

  // Run scan_capture

  // In capture (scan_mode high, scan_en low) the resets are held off and the ringlet side runs
  // on clk_core. A port stopped before it keeps its datapath clock gated until the controller
  // has counted three changes of the returned clock, so egr_full holds its reset value, and
  // the port then comes up.
  task automatic test_scan_capture();
    mrb_config config_state;
    mrb_meter  meter;
    mrb_frame  expected[$];
    mrb_frame  egress_frame;
    int        cycles;

    config_state = new();
    meter = new(config_state);
    ing_stall <= 1'b0;
    wait_port_up();
    if (!mac_up)
      return;

    // stop rclk and wait for the stop
    port_falls = 0;
    rclk_held = 1;
    cycles = 0;
    while (port_falls == 0 && cycles < 40) begin
      @(posedge clk_core);
      cycles++;
    end
    if (port_falls == 0)
      fail("port_up did not fall with rclk stopped");
    repeat (40)
      @(posedge clk_core);
    if (egr_full !== 2'b11)
      fail($sformatf("egr_full %b with the port down", egr_full));
    progress("port down with rclk stopped");

    // enter capture between core edges
    @(negedge clk_core);
    scan_mode = 1'b1;
    progress("scan_mode high, scan_en low");
    for (int i = 1; i <= SCAN_GATED_CYCLES; i++) begin
      @(posedge clk_core);
      #1.0;
      if (egr_full !== 2'b11)
        fail($sformatf("egr_full %b in cycle %0d of capture, before the controller can have counted the clock",
                       egr_full, i));
    end
    cycles = 0;
    while (port_up !== 1'b1 && cycles < 200) begin
      @(posedge clk_core);
      cycles++;
    end
    if (port_up !== 1'b1) begin
      fail("port_up did not rise in scan mode, with clk_core as the ringlet clock");
      return;
    end
    progress($sformatf("port up in scan mode, %0d cycles after the check", cycles));
    port_falls = 0;
    repeat (64)
      @(posedge clk_core);
    if (port_falls != 0)
      fail("port_up fell in scan mode");

    // leave capture with rclk running again, and pass a frame each way
    @(negedge clk_core);
    scan_mode = 1'b0;
    rclk_held = 0;
    progress("scan_mode low, rclk running");
    repeat (64)
      @(posedge rclk);
    if (port_falls != 0 || port_up !== 1'b1)
      fail($sformatf("port_up %b after scan mode, %0d falls", port_up, port_falls));
    receive_frame(1, config_state, meter, 1, 64);
    egress_frame = build_frame(48'h025E_0004_0010, 48'h025F_0000_0004, 7, 1'b0, 1'b0, 16'h0, 1, 72, 1);
    queue_egress(1, egress_frame, 0, 60, 1'b1, 1'b0, -1);
    expected.push_back(egress_frame.rewritten(60, 1'b1, 1'b0));
    check_tx(expected, "after scan mode");
  endtask

  // Run shaper_zero_rate

  // The MAC's fair rate is 0 from reset, with S full at the reset burst. Two frames of each class
  // come in random order on both lanes. Class A and B committed frames leave, and B-excess and C
  // frames wait until the rate is raised.
  task automatic test_shaper_zero_rate();
    bench_random random;
    mrb_frame    frames [8];
    mrb_frame    passed[$];
    mrb_frame    held[$];
    int          classes [8];
    int          pick;
    int          swap;
    int          lane;
    bit [31:0]   status;

    mac_fair_rate = 16'h0000;
    wait_port_up();
    if (!mac_up)
      return;
    shaper_holds = 1;
    repeat (40)
      @(posedge clk_core);
    config_access(1'b0, PORT_STATUS, 32'h0, status);
    progress($sformatf("PORT_STATUS %08h", status));
    if (status[31:16] !== 16'h0000 || status[0] !== 1'b1)
      fail($sformatf("PORT_STATUS %08h, expected fair rate 0000 and port_up", status));

    // shuffle the classes, and draw the lengths
    random = new(64'd5);
    classes = '{0, 0, 1, 1, 2, 2, 3, 3};
    for (int i = 7; i > 0; i--) begin
      pick = random.range(0, i);
      swap = classes[i];
      classes[i] = classes[pick];
      classes[pick] = swap;
    end
    for (int i = 0; i < 8; i++) begin
      lane = i % 2;
      frames[i] = build_frame(48'h025E_0005_0010 + i, 48'h025F_0000_0005, 7, 1'b0, 1'b0, 16'h0, 1,
                              random.range(24, 200), 200 + i);
      progress($sformatf("frame %0d: lane %0d, class %0d, LEN %0d", i, lane, classes[i], frames[i].length()));
      queue_egress(lane, frames[i], classes[i], 70 + i, lane[0], 1'b0, -1);
      if (classes[i] < 2)
        passed.push_back(frames[i].rewritten(70 + i, lane[0], 1'b0));
      else
        held.push_back(frames[i].rewritten(70 + i, lane[0], 1'b0));
    end

    // expect class A and B committed only, and give the others time to show
    check_tx_any(passed, "fair rate 0");
    repeat (256)
      @(posedge clk_core);
    progress($sformatf("%0d frames started at fair rate 0: class A %0d, B committed %0d, B excess %0d, C %0d",
                       tx_events, tx_class_events[0], tx_class_events[1], tx_class_events[2],
                       tx_class_events[3]));
    if (tx_class_events[2] + tx_class_events[3] != 0)
      fail($sformatf("%0d B-excess and C frames started toward the MAC at a fair rate of 0",
                     tx_class_events[2] + tx_class_events[3]));

    // raise the fair rate, which the shaper sees within 16 cycles, and release the held frames
    shaper_holds = 0;
    @(posedge rclk);
    mac_fair_rate <= 16'h0100;
    repeat (16)
      @(posedge clk_core);
    config_access(1'b0, PORT_STATUS, 32'h0, status);
    progress($sformatf("fair rate 0100 at the MAC, PORT_STATUS %08h", status));
    if (status[31:16] !== 16'h0100)
      fail($sformatf("PORT_STATUS %08h 16 cycles after the fair rate changed to 0100", status));
    check_tx_any(held, "fair rate 0100");
  endtask

  // Run refused_rate

  // At a fair rate of 1 a long class C frame takes S far below 0, and four short B-excess frames
  // then take the queue's descriptors. A long B-excess frame is refused, and its words must be
  // taken at one per cycle without egr_full. Ordinary frames then stream on the other lane.
  task automatic test_refused_rate();
    mrb_frame  expected[$];
    mrb_frame  long_frame;
    mrb_frame  short_frame;
    mrb_frame  refused;
    mrb_frame  ordinary [2];
    bit [31:0] value;
    int        cycles;

    mac_fair_rate = 16'h0001;
    wait_port_up();
    if (!mac_up)
      return;

    // cut the burst to 24 bytes
    config_access(1'b1, SHAPER_BURST, 32'd24, value);
    config_access(1'b0, SHAPER_BURST, 32'h0, value);
    if (value[15:0] !== 16'd24)
      fail($sformatf("SHAPER_BURST reads %08h after a write of 24", value));
    repeat (40)
      @(posedge clk_core);
    config_access(1'b0, PORT_STATUS, 32'h0, value);
    progress($sformatf("SHAPER_BURST 24, PORT_STATUS %08h", value));
    if (value[31:16] !== 16'h0001)
      fail($sformatf("PORT_STATUS %08h, expected fair rate 0001", value));

    // start a long class C frame while S is above 0
    long_frame = build_frame(48'h025E_0006_0010, 48'h025F_0000_0006, 7, 1'b0, 1'b0, 16'h0, 1, 1600, 300);
    queue_egress(0, long_frame, 3, 80, 1'b0, 1'b0, -1);
    expected.push_back(long_frame.rewritten(80, 1'b0, 1'b0));
    cycles = 0;
    while (tx_class_events[3] == 0 && cycles < 1000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (tx_class_events[3] == 0) begin
      fail("class C frame of LEN 1600 did not start with S above 0");
      return;
    end
    shaper_holds = 1;
    progress("class C frame of LEN 1600 started, S now far below 0");

    // fill the B-excess descriptors
    for (int i = 0; i < 4; i++) begin
      short_frame = build_frame(48'h025E_0006_0011 + i, 48'h025F_0000_0006, 7, 1'b0, 1'b0, 16'h0, 1, 48,
                                301 + i);
      queue_egress(0, short_frame, 2, 81 + i, 1'b0, 1'b0, -1);
    end
    wait (lane0_words.size() == 0);
    repeat (16)
      @(posedge clk_core);
    progress("four B-excess frames of LEN 48 queued");

    // refuse a long B-excess frame
    refusals = 0;
    refusals_expected = 1;
    refused = build_frame(48'h025E_0006_0015, 48'h025F_0000_0006, 7, 1'b0, 1'b0, 16'h0, 1, 1600, 305);
    queue_egress(0, refused, 2, 85, 1'b0, 1'b0, -1);
    follow_lane(0, 200, 0, "refused B-excess frame");
    repeat (8)
      @(posedge clk_core);
    refusals_expected = 0;
    progress($sformatf("%0d evt_drop bit 3 pulses", refusals));
    if (refusals != 1)
      fail($sformatf("%0d evt_drop bit 3 pulses for the refused frame, expected 1", refusals));

    // stream into the empty A and B-committed queues on lane 1 alone, whose memories nothing reads
    // meanwhile
    ordinary[0] = build_frame(48'h025E_0006_0016, 48'h025F_0000_0006, 7, 1'b0, 1'b0, 16'h0, 1, 1600, 306);
    ordinary[1] = build_frame(48'h025E_0006_0017, 48'h025F_0000_0006, 7, 1'b0, 1'b0, 16'h0, 1, 800, 307);
    queue_egress(1, ordinary[0], 0, 86, 1'b1, 1'b0, -1);
    queue_egress(1, ordinary[1], 1, 87, 1'b1, 1'b0, -1);
    follow_lane(1, 300, 2 * FRAME_START_CYCLES, "class A and B-committed stream");
    expected.push_back(ordinary[0].rewritten(86, 1'b1, 1'b0));
    expected.push_back(ordinary[1].rewritten(87, 1'b1, 1'b0));
    check_tx(expected, "refused rate");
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
      "egress_rollback": test_egress_rollback();
      "lane_share": test_lane_share();
      "reset_cut": test_reset_cut();
      "mac_reset_window": test_mac_reset_window();
      "scan_capture": test_scan_capture();
      "shaper_zero_rate": test_shaper_zero_rate();
      "refused_rate": test_refused_rate();
      default:   fail($sformatf("no run named %s", test_name));
    endcase

    if (errors == 0) begin
      progress("done");
      $display("BENCH PASS");
    end else begin
      progress($sformatf("done with %0d errors", errors));
      $display("BENCH FAIL");
      $fatal(1, "%s: %0d errors", test_name, errors);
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
    $fatal(1, "%s: watchdog expired", test_name);
  end

endmodule

// Counter unit testbench

module event_counters_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLOCK_NS = 8.0;
  localparam int ACK_LIMIT = 256;
  localparam int REPORT_CYCLES = 50000;
  localparam int MISMATCH_PRINTS = 10;

  logic        clk;
  logic        rst_n;
  logic [3:0]  evt_rx_valid;
  logic [7:0]  evt_rx_class;
  logic [43:0] evt_rx_len;
  logic [3:0]  evt_tx_valid;
  logic [7:0]  evt_tx_class;
  logic [43:0] evt_tx_len;
  logic [15:0] evt_drop;
  logic [3:0]  switch_drop_valid;
  logic [7:0]  switch_drop_cause;
  logic        count_request;
  logic        count_clear;
  logic [6:0]  count_index;
  wire         count_ack;
  wire  [47:0] count_value;

  event_counters dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .evt_rx_valid      (evt_rx_valid),
    .evt_rx_class      (evt_rx_class),
    .evt_rx_len        (evt_rx_len),
    .evt_tx_valid      (evt_tx_valid),
    .evt_tx_class      (evt_tx_class),
    .evt_tx_len        (evt_tx_len),
    .evt_drop          (evt_drop),
    .switch_drop_valid (switch_drop_valid),
    .switch_drop_cause (switch_drop_cause),
    .count_request     (count_request),
    .count_clear       (count_clear),
    .count_index       (count_index),
    .count_ack         (count_ack),
    .count_value       (count_value)
  );

  initial begin
    clk = 1'b0;
    forever #(CLOCK_NS / 2.0) clk = ~clk;
  end

  // Model of the interface's counters

  longint unsigned model [96];
  longint unsigned hits [96];
  bit wrapped_since [96];
  int seed;
  int phase_cycles;
  int mismatches;
  longint cycle;
  realtime watchdog_ns;

  function automatic bit is_bytes(int number);
    return number < 'h40 && number[4];
  endfunction

  function automatic longint unsigned wrap(int number, longint unsigned value);
    return is_bytes(number) ? value & 40'hFF_FFFF_FFFF : value & 32'hFFFF_FFFF;
  endfunction

  function automatic void add(int number, longint unsigned amount);
    if (wrap(number, model[number] + amount) < model[number])
      wrapped_since[number] = 1;
    model[number] = wrap(number, model[number] + amount);
    hits[number]++;
  endfunction

  // Count the events that the unit samples at this edge
  function automatic void apply_events();
    for (int p = 0; p < 4; p++) begin
      if (evt_rx_valid[p]) begin
        add('h00 + 4 * p + evt_rx_class[2*p +: 2], 1);
        add('h10 + 4 * p + evt_rx_class[2*p +: 2], evt_rx_len[11*p +: 11]);
      end
      if (evt_tx_valid[p]) begin
        add('h20 + 4 * p + evt_tx_class[2*p +: 2], 1);
        add('h30 + 4 * p + evt_tx_class[2*p +: 2], evt_tx_len[11*p +: 11]);
      end
      for (int b = 0; b < 4; b++)
        if (evt_drop[4*p + b])
          add('h40 + 4 * p + b, 1);
      if (switch_drop_valid[p])
        add('h50 + 4 * p + switch_drop_cause[2*p +: 2], 1);
    end
  endfunction

  // Counter presets, deposited into the rings while the unit is idle

  event preset_now;
  bit [19:0] frame_low_preset [64];
  bit [19:0] byte_low_preset [32];
  bit [11:0] frame_high_preset;
  bit [19:0] byte_high_preset;

  for (genvar position = 0; position < 64; position++) begin : frame_preset
    always @(preset_now) begin
      dut.g_frame_ring[position].low_value = frame_low_preset[position];
      dut.g_frame_ring[position].high_value = frame_high_preset;
    end
  end

  for (genvar position = 0; position < 32; position++) begin : byte_preset
    always @(preset_now) begin
      dut.g_byte_ring[position].low_value = byte_low_preset[position];
      dut.g_byte_ring[position].high_value = byte_high_preset;
    end
  end

  // Event traffic

  int run_left [12];
  int run_class [12];
  int run_length [12];
  int drop_run_left;
  int event_percent;

  function automatic int draw_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 30)
      return 2047;
    if (pick < 40)
      return $urandom_range(1, 23);
    return $urandom_range(24, 1600);
  endfunction

  // Drive one cycle of events: random ones, and runs of one class at one event a cycle
  function automatic void drive_events();
    evt_rx_class = $urandom;
    evt_tx_class = $urandom;
    evt_rx_len = {$urandom, $urandom};
    evt_tx_len = {$urandom, $urandom};
    switch_drop_cause = $urandom;
    for (int group = 0; group < 12; group++) begin
      bit fire;
      int cls;
      int length;
      if (run_left[group] == 0 && $urandom_range(0, 999) < 4) begin
        run_left[group] = $urandom_range(64, 400);
        run_class[group] = $urandom_range(0, 3);
        run_length[group] = $urandom_range(0, 1) ? 2047 : draw_length();
      end
      if (run_left[group] > 0) begin
        run_left[group]--;
        fire = 1;
        cls = run_class[group];
        length = run_length[group];
      end else begin
        fire = $urandom_range(0, 99) < event_percent;
        cls = $urandom_range(0, 3);
        length = draw_length();
      end
      case (group / 4)
        0: begin
          evt_rx_valid[group % 4] = fire;
          evt_rx_class[2 * (group % 4) +: 2] = cls;
          evt_rx_len[11 * (group % 4) +: 11] = length;
        end
        1: begin
          evt_tx_valid[group % 4] = fire;
          evt_tx_class[2 * (group % 4) +: 2] = cls;
          evt_tx_len[11 * (group % 4) +: 11] = length;
        end
        default: begin
          switch_drop_valid[group % 4] = fire;
          switch_drop_cause[2 * (group % 4) +: 2] = cls;
        end
      endcase
    end
    if (drop_run_left == 0 && $urandom_range(0, 999) < 3)
      drop_run_left = $urandom_range(64, 300);
    if (drop_run_left > 0) begin
      drop_run_left--;
      evt_drop = 16'hFFFF;
    end else begin
      for (int b = 0; b < 16; b++)
        evt_drop[b] = $urandom_range(0, 99) < event_percent;
    end
  endfunction

  function automatic void idle_events();
    evt_rx_valid = 4'd0;
    evt_tx_valid = 4'd0;
    evt_drop = 16'd0;
    switch_drop_valid = 4'd0;
  endfunction

  // Snapshot bookkeeping

  bit command_open;
  int command_number;
  bit command_clear;
  int command_wait;
  longint command_cycle;
  longint unsigned window [$];
  int snapshots;
  int cleared;
  int unmapped;
  int beside_clear;
  int above_low;
  int above_bit31;
  int wrapped;
  int longest_wait;
  bit [63:0] phases_seen;
  bit taking;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= MISMATCH_PRINTS)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  function automatic void request(int number, bit clear);
    count_request = 1'b1;
    count_clear = clear;
    count_index = number;
    command_open = 1;
    command_number = number;
    command_clear = clear;
    command_wait = 0;
    command_cycle = cycle;
    phases_seen[cycle % 64] = 1'b1;
    window.delete();
    if (number < 96)
      window.push_back(model[number]);
  endfunction

  // Check a snapshot against the counter's values between its request and its answer
  function automatic void answer();
    longint unsigned value;
    int matched;
    int first;
    value = count_value;
    command_open = 0;
    snapshots++;
    if (command_wait > longest_wait)
      longest_wait = command_wait;
    if (taking && command_number < 96) begin
      model[command_number] = value;
      return;
    end
    if (command_number >= 96) begin
      unmapped++;
      if (value != 0)
        mismatch($sformatf("number %02h read %0h, expected 0", command_number, value));
      return;
    end
    matched = 0;
    first = -1;
    foreach (window[k])
      if (window[k] == value) begin
        matched++;
        if (first < 0)
          first = k;
      end
    if (matched == 0) begin
      mismatch($sformatf("counter %02h%s read %0h, the model held %0h to %0h from its request to its answer",
                         command_number, command_clear ? " (clear)" : "", value, window[0],
                         window[window.size() - 1]));
      model[command_number] = wrap(command_number, value + (model[command_number] - window[window.size() - 1]));
      return;
    end
    if (value >= 64'h10_0000)
      above_low++;
    if (value >= 64'h1_0000_0000)
      above_bit31++;
    if (wrapped_since[command_number])
      wrapped++;
    if (command_clear) begin
      cleared++;
      model[command_number] = wrap(command_number, model[command_number] - value);
      if (matched == 1 && first + 1 < window.size() && window[first + 1] != value)
        beside_clear++;
    end
  endfunction

  // Run one cycle: answer, drive, and count what the edge samples
  task automatic step(bit traffic, int snapshot_percent, int clear_percent, int number = -1);
    #1.0;
    count_request = 1'b0;
    if (command_open && count_ack === 1'b1) begin
      answer();
    end else if (count_ack === 1'b1) begin
      mismatch("an answer came without a request");
    end else if (command_open) begin
      command_wait++;
      if (command_wait > ACK_LIMIT) begin
        mismatch($sformatf("counter %02h gave no answer within %0d cycles", command_number, ACK_LIMIT));
        command_open = 0;
      end
    end
    if (traffic)
      drive_events();
    else
      idle_events();
    if (!command_open && number >= 0) begin
      request(number, 0);
    end else if (!command_open && $urandom_range(0, 99) < snapshot_percent) begin
      number = $urandom_range(0, 99) < 3 ? $urandom_range('h60, 'h7F) : $urandom_range(0, 95);
      request(number, $urandom_range(0, 99) < clear_percent);
    end
    @(posedge clk);
    cycle++;
    apply_events();
    if (command_open && command_number < 96)
      window.push_back(model[command_number]);
  endtask

  // Read every counter with the events stopped
  task automatic read_all();
    for (int number = 0; number < 96; number++) begin
      step(0, 0, 0, number);
      while (command_open)
        step(0, 0, 0);
    end
  endtask

  // Preset every ring position near a boundary, then take the counters into the model
  task automatic preset(bit [11:0] frame_high, bit [19:0] byte_high, string name);
    for (int position = 0; position < 64; position++)
      frame_low_preset[position] = 20'hFFFFF - $urandom_range(0, 200);
    for (int position = 0; position < 32; position++)
      byte_low_preset[position] = 20'hFFFFF - $urandom_range(0, 60000);
    frame_high_preset = frame_high;
    byte_high_preset = byte_high;
    @(negedge clk);
    ->preset_now;
    #0.1;
    taking = 1;
    read_all();
    taking = 0;
    for (int number = 0; number < 96; number++) begin
      longint unsigned high;
      longint unsigned floor;
      longint unsigned ceiling;
      high = is_bytes(number) ? byte_high : frame_high;
      floor = (high << 20) + (is_bytes(number) ? 20'hFFFFF - 60000 : 20'hFFFFF - 200);
      ceiling = (high << 20) + 20'hFFFFF;
      if (model[number] < floor || model[number] > ceiling)
        mismatch($sformatf("counter %02h read %0h after the %s preset, outside %0h to %0h", number,
                           model[number], name, floor, ceiling));
    end
    $display("[cycle %0d] %s preset: frame counters from %0h, byte counters from %0h", cycle, name,
             (longint'(frame_high) << 20) + 20'hFFFFF - 200, (longint'(byte_high) << 20) + 20'hFFFFF - 60000);
  endtask

  // Reset the unit, preset it and run random traffic with snapshots
  task automatic run_phase(string name, bit [11:0] frame_high, bit [19:0] byte_high, int percent);
    rst_n = 1'b0;
    command_open = 0;
    idle_events();
    count_request = 1'b0;
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    foreach (wrapped_since[number])
      wrapped_since[number] = 0;
    preset(frame_high, byte_high, name);
    event_percent = percent;
    for (int k = 0; k < phase_cycles; k++) begin
      step(1, 8, 35);
      if ((k + 1) % REPORT_CYCLES == 0)
        $display("[cycle %0d] %s: %0d snapshots, %0d with clear, %0d mismatches", cycle, name, snapshots,
                 cleared, mismatches);
    end
    while (command_open)
      step(0, 0, 0);
    repeat (4) step(0, 0, 0);
    read_all();
    $display("[cycle %0d] %s done: %0d snapshots, %0d with clear, %0d mismatches", cycle, name, snapshots,
             cleared, mismatches);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", phase_cycles))
      phase_cycles = 200000;
    void'($urandom(seed));
    watchdog_ns = CLOCK_NS * (3.0 * phase_cycles + 100000.0);
    $display("counter unit: seed %0d, %0d cycles a phase", seed, phase_cycles);
    cycle = 0;
    mismatches = 0;
    phases_seen = 0;
    rst_n = 1'b0;
    idle_events();
    count_request = 1'b0;
    count_clear = 1'b0;
    count_index = 7'd0;

    // Run near 2^20, near bit 32 of the byte counters, and near the wrap of every counter
    run_phase("2^20", 12'h000, 20'h00000, 30);
    run_phase("byte 2^32", 12'h000, 20'h00FFF, 60);
    run_phase("wrap", 12'hFFF, 20'hFFFFF, 85);

    $display("counter unit: %0d snapshots, %0d with clear, %0d with an event in the cycle after the cut, %0d unmapped",
             snapshots, cleared, beside_clear, unmapped);
    $display("counter unit: %0d above 2^20, %0d above bit 31, %0d after a wrap, %0d of 64 request phases, longest answer %0d cycles",
             above_low, above_bit31, wrapped, $countones(phases_seen), longest_wait);
    if (beside_clear == 0 || above_bit31 == 0 || wrapped == 0 || $countones(phases_seen) != 64)
      mismatch("the run did not reach every case");
    if (mismatches > 0) begin
      $error("COUNTER_UNIT FAIL: %0d mismatches", mismatches);
      $display("COUNTER_UNIT FAIL: %0d mismatches", mismatches);
    end else begin
      $display("COUNTER_UNIT PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1.0;
    #(watchdog_ns);
    $error("COUNTER_UNIT FAIL: watchdog");
    $finish;
  end

endmodule

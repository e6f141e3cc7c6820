// Tonopah-MRB top-level testbench

module tonopah_mrb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mrb_model_pkg::*;
  import mrb_bench_pkg::*;

  // ring layout
  localparam int RING_STATIONS = 16;
  localparam int BREAK_A = 5;
  localparam int BREAK_B = 9;

  // register addresses
  localparam bit [31:0] REG_ID           = 32'h0000;
  localparam bit [31:0] REG_PORT_STATUS  = 32'h0004;
  localparam bit [31:0] REG_FLOOD_SEL    = 32'h0008;
  localparam bit [31:0] REG_REMAP_INDEX  = 32'h0010;
  localparam bit [31:0] REG_REMAP_LO     = 32'h0014;
  localparam bit [31:0] REG_REMAP_HI     = 32'h0018;
  localparam bit [31:0] REG_REMAP_CMD    = 32'h001C;
  localparam bit [31:0] REG_TOPO_INDEX   = 32'h0020;
  localparam bit [31:0] REG_TOPO_DATA    = 32'h0024;
  localparam bit [31:0] REG_TOPO_CMD     = 32'h0028;
  localparam bit [31:0] REG_CNT_INDEX    = 32'h0040;
  localparam bit [31:0] REG_CNT_CMD      = 32'h0044;
  localparam bit [31:0] REG_CNT_LO       = 32'h0048;
  localparam bit [31:0] REG_CNT_HI       = 32'h004C;
  localparam bit [31:0] ID_VALUE         = 32'h4D52_4201;

  // port register words
  localparam int WORD_STATUS       = 'h000;
  localparam int WORD_SHAPER_BURST = 'h001;
  localparam int WORD_STOP_COUNT   = 'h002;
  localparam int WORD_METER        = 'h100;

  // AHB outcomes
  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_RESET   = 2;
  localparam int AHB_TIMEOUT = 3;

  // minimum reset lengths
  localparam realtime CORE_RESET_NS   = 200.0;
  localparam realtime FABRIC_RESET_NS = 100.0;
  localparam realtime RING_RESET_NS   = 200.0;

  localparam real RCLK_NS = 12.8;
  localparam real HCLK_NS = 20.0;

  // receive path of a port, in MAC words: receive FIFO, its read side,
  // ingress queue, hold queue and skid buffer
  localparam int RECEIVE_FILL_WORDS = 256 + 4 + 8 + 8 + 2;

  // 64-bit words that the switch takes of a frame that waits for its queue
  localparam int LANE_STORE_WORDS = 5;
  localparam int SWITCH_STALL_WORDS = 8;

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

  string test_name;
  int seed;
  real core_period;
  real watchdog_us;
  bench_random random;
  bench_random traffic [4];
  bench_random ready_random [4];
  bench_random bubble_random [4];
  scoreboard board;
  mrb_meter meter;
  mrb_shaper shaper;
  ring_model rings [2];
  traffic_profile profile [4];
  bit [3:0] class_override [4][64];
  bit clocks_ready;
  bit checks_armed;
  longint core_cycles;

  // ringlet clock control
  real     rclk_period [4];
  realtime rclk_phase [4];
  bit      rclk_hold [4];
  bit      rclk_hold_level [4];
  bit      rclk_stopped [4];
  realtime rclk_resume_time [4];
  realtime rclk_last_edge [4];
  longint  rclk_last_edge_cycle [4];
  realtime rclk_return_time [4];
  longint  rclk_return_cycle [4];
  realtime rclk_rise_time [4];
  longint  rclk_rises [4];
  longint  rises_at_down [4];
  longint  rises_at_core_reset [4];
  int      edge_faults [4];
  longint  low_edges [4];
  longint  low_edges_at_rise [4];

  // receive side of each MAC
  frame_record rx_current [4];
  frame_record rx_pending [4][$];
  int          rx_index [4];
  int          rx_gap [4];
  bit          rx_abandon [4];
  bit          mac_resumes [4];
  int          rx_bubble_percent [4];
  int          rx_held [4];
  bit          mac_up_meta [4];
  bit          mac_up [4];
  longint      rx_words [4];
  longint      rx_edges [4];
  longint      rx_stalls [4];
  realtime     rx_sof_time [4];
  longint      rx_sof_cycle [4];
  realtime     meter_time [4];

  // transmit side of each MAC
  mrb_frame tx_frame [4];
  bit       tx_in_frame [4];
  bit       tx_flush [4];
  bit       tx_underrun [4];
  int       tx_ready_percent [4];
  longint   tx_words [4];
  longint   tx_edges [4];
  realtime  tx_start_time [4];

  // port state seen by the bench
  bit [3:0] port_up_seen;
  longint   port_down_cycle [4];
  bit       port_disturbed [4];
  bit       port_fell [4];
  realtime  port_rise_time [4];
  realtime  rrst_low_time [4];
  bit [3:0] wrap_state;

  // contention bookkeeping
  bit       stall_check [4];
  int       stall_egress [4];
  longint   reserved_words [4][4];
  int       unjustified_stall [4];
  bit       stall_reported [4];

  // receive fill through the switch
  bit          fill_watch [4];
  frame_record fill_frame [4];
  int          fill_taken [4];

  bit       starve_check;
  int       bytes_since [4][4];
  int       window_frames [4];

  // shaper bookkeeping
  bit       shaper_log;
  realtime  shaped_start [$];
  int       shaped_bytes [$];
  bit       turn_log;
  int       turn_classes [$];

  // AHB master state
  realtime  ahb_address_time;
  realtime  hclk_rise_time;

  int selected_run = 0;
  bit run_finished = 0;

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
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge clk_core)
    core_cycles = core_cycles + 1;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  // Each ringlet clock keeps its own phase accumulator, so an offset of
  // 100 ppm holds on average although edges fall on the 1 ps grid.
  for (genvar i = 0; i < 4; i++) begin : ringlet_clock
    initial begin
      realtime next_edge;
      rclk[i] = 1'b0;
      wait (clocks_ready);
      next_edge = rclk_phase[i];
      forever begin
        if (next_edge > $realtime)
          #(next_edge - $realtime);
        rclk[i] = ~rclk[i];
        if (rclk[i]) begin
          rclk_rise_time[i] = $realtime;
          rclk_rises[i]++;
        end
        if (rclk_stopped[i]) begin
          rclk_stopped[i] = 1'b0;
          rclk_return_time[i] = $realtime;
          rclk_return_cycle[i] = core_cycles;
          low_edges[i] = 0;
        end
        rclk_last_edge[i] = $realtime;
        rclk_last_edge_cycle[i] = core_cycles;
        next_edge = next_edge + rclk_period[i] / 2.0;
        if (rclk_hold[i] && rclk[i] == rclk_hold_level[i]) begin
          rclk_stopped[i] = 1'b1;
          wait (!rclk_hold[i]);
          next_edge = rclk_resume_time[i];
        end
      end
    end
  end

  // Errors

  function automatic void fail(string text);
    if (board != null)
      board.error(text);
    else
      $display("[%0t] ERROR %s", $realtime, text);
  endfunction

  function automatic void progress(string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  // A transfer is refused while the logic behind the port is in reset or
  // the port is down. The rclk-side reset that a stop or core_rst_n asks
  // for passes two rclk flops and acts on an rclk edge, so the MAC may still
  // move a word on the first four rising edges after the request, however
  // long the clock was stopped.
  function automatic void check_port_open(int port, string direction);
    if (!checks_armed)
      return;
    if (rrst_n[port] === 1'b0 && $realtime - rrst_low_time[port] > 1.01 * rclk_period[port])
      fail($sformatf("port %0d %s transfer during rrst%0d_n", port, direction, port));
    else if (core_rst_n === 1'b0 && rclk_rises[port] - rises_at_core_reset[port] > 4)
      fail($sformatf("port %0d %s transfer during core_rst_n", port, direction));
    else if (port_up_seen[port] == 1'b0 && rclk_rises[port] - rises_at_down[port] > 4)
      fail($sformatf("port %0d %s transfer while port_up[%0d] is low", port, direction, port));
  endfunction

  always @(negedge core_rst_n)
    for (int p = 0; p < 4; p++)
      rises_at_core_reset[p] = rclk_rises[p];

  // Every MAC-facing output moves only at a rising edge of its rclk, since
  // the MAC samples them with a 5.1 ns setup budget. Only rrst_n, which
  // the MAC shares, may change them between edges.
  function automatic void check_output_edge(int port);
    if (!checks_armed || rrst_n[port] !== 1'b1 || $realtime == rclk_rise_time[port])
      return;
    edge_faults[port]++;
    if (edge_faults[port] <= 3)
      fail($sformatf("port %0d MAC output changed %.3f ns after rclk%0d's rising edge (rx_ready %b tx_valid %b)",
                     port, $realtime - rclk_rise_time[port], port, rx_ready[port], tx_valid[port]));
  endfunction

  for (genvar i = 0; i < 4; i++) begin : mac_output_edges
    always @(rx_ready[i], tx_valid[i], tx_data[i], tx_sof[i], tx_eof[i], tx_bvalid[i])
      check_output_edge(i);
  end

  // Frame generation

  function automatic bit [47:0] station_address(int ring, int station, int variant);
    return {8'h02, 8'h5E, ring[7:0], variant[7:0], 8'h00, station[7:0]};
  endfunction

  function automatic bit remap_hit(bit [47:0] address);
    mrb_config state;
    bit [63:0] entry;
    state = board.config_now();
    entry = state.remap[0][hash0(address)];
    if (entry[57] && entry[47:0] == address)
      return 1;
    entry = state.remap[1][hash1(address)];
    return entry[57] && entry[47:0] == address;
  endfunction

  function automatic frame_record make_frame(int port, bit [47:0] destination, int context_number,
                                             int length, bit flood_flag);
    mrb_frame frame;
    bit [47:0] source;
    bit [31:0] tag;
    source = {8'h02, 8'h5F, 6'd0, port[1:0], traffic[port].next()};
    tag = {port[1:0], board.next_id[29:0]};
    frame = build_frame(destination, source, traffic[port].range(1, 255), traffic[port].next() % 2, flood_flag,
                        traffic[port].next() & 16'h7FFF, context_number, length, tag);
    return board.new_record(port, frame);
  endfunction

  function automatic bit [47:0] pick_destination(int port, traffic_profile offer, output bit flood_flag);
    int draw;
    bit [47:0] address;
    flood_flag = 0;
    draw = traffic[port].range(0, 99);
    if (draw < offer.group_percent || offer.unicast.size() == 0) begin
      address = traffic[port].address();
      address[40] = 1'b1;
      flood_flag = traffic[port].next() % 2;
      return address;
    end
    if (draw < offer.group_percent + offer.miss_percent) begin
      do begin
        address = traffic[port].address();
        address[40] = 1'b0;
      end while (remap_hit(address));
      flood_flag = traffic[port].next() % 2;
      return address;
    end
    return offer.unicast[traffic[port].range(0, offer.unicast.size() - 1)];
  endfunction

  function automatic frame_record generate_frame(int port);
    traffic_profile offer;
    int length;
    int context_number;
    bit [47:0] destination;
    bit flood_flag;
    offer = profile[port];
    if (offer.long_run_left == 0 && traffic[port].chance(offer.long_run_percent))
      offer.long_run_left = traffic[port].range(offer.long_run_min, offer.long_run_max);
    if (offer.long_run_left > 0) begin
      offer.long_run_left--;
      length = LEN_MAX;
      context_number = offer.long_run_context;
      destination = offer.unicast[traffic[port].range(0, offer.unicast.size() - 1)];
      flood_flag = 0;
    end else if (offer.unicast_contexts.size() > 0) begin
      int pick;
      length = offer.pick_length(traffic[port]);
      pick = traffic[port].range(0, offer.unicast.size() - 1);
      destination = offer.unicast[pick];
      context_number = offer.unicast_contexts[pick];
      flood_flag = 0;
    end else begin
      length = offer.pick_length(traffic[port]);
      context_number = offer.contexts[traffic[port].range(0, offer.contexts.size() - 1)];
      destination = pick_destination(port, offer, flood_flag);
    end
    return make_frame(port, destination, context_number, length, flood_flag);
  endfunction

  function automatic frame_record next_frame(int port);
    if (rx_pending[port].size() > 0)
      return rx_pending[port].pop_front();
    if (!profile[port].enabled)
      return null;
    return generate_frame(port);
  endfunction

  // Color a frame as the port's meter does
  function automatic void classify(int port, frame_record record);
    int cls;
    longint cycles;
    mrb_config state;
    if (record.rx_drop == DROP_HEC || record.rx_drop == DROP_LENGTH)
      return;
    state = board.config_now();
    cycles = longint'(($realtime - meter_time[port]) / core_period);
    meter.refill(state, port, cycles);
    meter_time[port] = $realtime;
    if (class_override[port][record.frame.context_number()] != 0) begin
      record.class_mask = class_override[port][record.frame.context_number()];
      return;
    end
    cls = meter.color(state, port, record.frame.context_number(), record.frame.length());
    if (cls < 0)
      fail($sformatf("context %0d has no known meter", record.frame.context_number()));
    else
      record.class_mask = 4'b1 << cls;
  endfunction

  // MAC receive drivers

  function automatic void receive_word(int port);
    frame_record record;
    record = rx_current[port];
    check_port_open(port, "receive");
    if (record == null)
      return;
    if (rx_index[port] == 0) begin
      record.started = 1;
      record.sof_time = $realtime;
      rx_sof_time[port] = $realtime;
      rx_sof_cycle[port] = core_cycles;
      classify(port, record);
      if (stall_check[port] && record.class_mask != 0) begin
        int cls;
        cls = record.frame_class();
        reserved_words[stall_egress[port]][cls] += (record.frame.length() + 7) / 8;
      end
    end
    rx_words[port]++;
    rx_index[port]++;
    if (rx_index[port] == record.frame.words.size()) begin
      record.complete = 1;
      record.eof_time = $realtime;
      rx_current[port] = null;
      if (profile[port].enabled && traffic[port].chance(profile[port].gap_percent))
        rx_gap[port] = traffic[port].range(1, profile[port].gap_max);
    end
  endfunction

  // The MAC sees port_up through two rclk flops. While it sees it low, it
  // sends no further word of a frame already started; a MAC that breaks
  // that rule keeps sending, and the bridge must discard the rest.
  function automatic void receive_select(int port);
    if (!mac_up[port] && checks_armed && rx_current[port] != null && rx_index[port] > 0) begin
      if (!rx_current[port].abandoned) begin
        rx_current[port].abandoned = 1;
        if (!mac_resumes[port])
          rx_current[port] = null;
      end
    end
    if (rx_abandon[port]) begin
      if (rx_current[port] != null && rx_index[port] > 0) begin
        rx_current[port].abandoned = 1;
        rx_current[port] = null;
      end
      rx_abandon[port] = 0;
    end
    if (rx_current[port] == null) begin
      if (rx_gap[port] > 0) begin
        rx_gap[port]--;
      end else begin
        rx_current[port] = next_frame(port);
        rx_index[port] = 0;
        rx_held[port] = 0;
      end
    end
  endfunction

  // A stall counts against the bridge only while every class queue that
  // the source's frames in flight use has room even for all frames that
  // any source has started toward that egress port.
  function automatic void check_stall(int port);
    bit justified;
    int egress;
    egress = stall_egress[port];
    justified = 0;
    foreach (board.by_source[port][i]) begin
      frame_record record;
      record = board.by_source[port][i];
      if (record.started && !record.delivered && record.class_mask != 0) begin
        int cls;
        int capacity;
        cls = record.frame_class();
        capacity = cls == CLASS_C ? 512 : 256;
        if (reserved_words[egress][cls] > capacity - 64)
          justified = 1;
      end
    end
    if (justified) begin
      unjustified_stall[port] = 0;
    end else begin
      unjustified_stall[port]++;
      if (unjustified_stall[port] > 16 && !stall_reported[port]) begin
        fail($sformatf("port %0d receive stalled for %0d cycles while its class queues at port %0d had room",
                       port, unjustified_stall[port], egress));
        stall_reported[port] = 1;
      end
    end
  endfunction

  for (genvar i = 0; i < 4; i++) begin : mac_port_up
    always @(posedge rclk[i]) begin
      mac_up_meta[i] <= port_up[i] === 1'b1;
      mac_up[i] <= mac_up_meta[i];
      if (port_up[i] !== 1'b1)
        low_edges[i]++;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : mac_receive
    always @(posedge rclk[i]) begin
      bit moved;
      moved = 0;
      rx_edges[i]++;
      if (rx_valid[i] === 1'b1 && rx_ready[i] === 1'b1) begin
        receive_word(i);
        unjustified_stall[i] = 0;
        moved = 1;
      end else if (rx_valid[i] === 1'b1) begin
        rx_stalls[i]++;
        if (stall_check[i] && port_up_seen[i])
          check_stall(i);
        if (fill_watch[i]) begin
          fill_watch[i] = 0;
          fill_frame[i] = rx_current[i];
          fill_taken[i] = rx_index[i];
        end
      end
      receive_select(i);

      // Leave a cycle without a word after some words of a frame, and
      // before a last word that the frame holds back
      if (rx_current[i] != null && rx_index[i] == rx_current[i].frame.words.size() - 1
          && rx_held[i] < rx_current[i].last_word_delay) begin
        rx_held[i]++;
        rx_valid[i] <= 1'b0;
        rx_sof[i] <= 1'b0;
        rx_eof[i] <= 1'b0;
        rx_bvalid[i] <= 4'h0;
        rx_data[i] <= bubble_random[i].next();
      end else if (moved && rx_current[i] != null && rx_index[i] > 0 && rx_bubble_percent[i] > 0
                   && bubble_random[i].chance(rx_bubble_percent[i])) begin
        rx_valid[i] <= 1'b0;
        rx_sof[i] <= 1'b0;
        rx_eof[i] <= 1'b0;
        rx_bvalid[i] <= 4'h0;
        rx_data[i] <= bubble_random[i].next();
      end else if (rx_current[i] == null) begin
        rx_valid[i] <= 1'b0;
        rx_sof[i] <= 1'b0;
        rx_eof[i] <= 1'b0;
        rx_bvalid[i] <= 4'h0;
        rx_data[i] <= traffic[i].next();
      end else begin
        frame_record record;
        bit last;
        record = rx_current[i];
        last = rx_index[i] == record.frame.words.size() - 1;
        rx_valid[i] <= 1'b1;
        rx_sof[i] <= rx_index[i] == 0;
        rx_eof[i] <= last && !record.omit_eof;
        rx_bvalid[i] <= last ? record.frame.last_flags() : 4'hF;
        rx_data[i] <= record.frame.words[rx_index[i]];
      end
    end
  end

  // MAC transmit monitors

  // A frame whose TTL lets it pass every station comes back to the bridge
  // with its bridged mark, and is offered again to the port of its ringlet
  int returned_count [4];

  function automatic void ring_return(int port, mrb_frame frame, frame_record record);
    int ring;
    int hops;
    ring = port / 2;
    hops = rings[ring].return_hops(frame.ringlet(), record.sof_time + board.wrap_lag);
    if (frame.ttl() >= hops) begin
      mrb_frame back;
      frame_record returned;
      int target;
      target = 2 * ring + frame.ringlet();
      returned_count[target]++;
      back = frame.copy();
      back.words[3][31:24] = frame.ttl() - hops;
      back.words[5] = {target[1:0], board.next_id[29:0]};
      back.seal();
      returned = board.new_record(target, back);
      returned.origin_ring = record.origin_ring;
      rx_pending[target].push_back(returned);
    end
  endfunction

  function automatic void transmit_end(int port);
    mrb_frame frame;
    frame_record record;
    bit [3:0] flags;
    int bytes;
    frame = tx_frame[port];
    flags = tx_bvalid[port];
    case (flags)
      4'b1000: bytes = 1;
      4'b1100: bytes = 2;
      4'b1110: bytes = 3;
      4'b1111: bytes = 4;
      default: begin
        bytes = 4;
        fail($sformatf("port %0d ended a frame with byte flags %b", port, flags));
      end
    endcase
    frame.wire_bytes = 4 * (frame.words.size() - 1) + bytes;
    if (frame.words.size() < 6 || frame.wire_bytes != frame.length()) begin
      fail($sformatf("port %0d sent %0d bytes for a frame of LEN %0d (%s)", port, frame.wire_bytes,
                     frame.words.size() >= 5 ? frame.length() : 0,
                     frame.words.size() >= 6 ? frame.describe() : "short"));
      board.frame_errors++;
      return;
    end
    if (!frame.hec_ok()) begin
      fail($sformatf("port %0d sent a header with HEC %04h, expected %04h (%s)", port, frame.hec(),
                     frame.expected_hec(), frame.describe()));
      board.frame_errors++;
      return;
    end
    board.deliver(port, frame);
    record = null;
    if (board.records.exists(frame.tag() & 32'h3FFF_FFFF))
      record = board.records[frame.tag() & 32'h3FFF_FFFF];
    if (record == null)
      return;
    if (stall_check[record.source] && record.class_mask != 0) begin
      int cls;
      cls = record.frame_class();
      reserved_words[port][cls] -= (record.frame.length() + 7) / 8;
    end

    // While one source waits, the other may deliver what arrives during one
    // long frame of each, and no more
    if (starve_check) begin
      int other;
      other = record.source ^ 1;
      bytes_since[port][record.source] = 0;
      bytes_since[port][other] += frame.wire_bytes;
      window_frames[record.source]++;
      if (bytes_since[port][other] > 3 * LEN_MAX)
        fail($sformatf("port %0d sent %0d bytes from port %0d and none from port %0d", port,
                       bytes_since[port][other], record.source, other));
    end
    if (shaper_log && (record.class_mask == 4'b0100 || record.class_mask == 4'b1000)) begin
      shaped_start.push_back(tx_start_time[port]);
      shaped_bytes.push_back(frame.wire_bytes);
    end
    if (turn_log && port == 2 && (record.class_mask == 4'b0100 || record.class_mask == 4'b1000))
      turn_classes.push_back(record.frame_class());
    ring_return(port, frame, record);
  endfunction

  function automatic void transmit_word(int port);
    check_port_open(port, "transmit");
    tx_words[port]++;
    if (tx_sof[port] === 1'b1) begin
      if (tx_in_frame[port])
        fail($sformatf("port %0d started a frame inside another", port));
      tx_frame[port] = new();
      tx_in_frame[port] = 1;
      tx_underrun[port] = 0;
      tx_start_time[port] = $realtime;
    end else if (!tx_in_frame[port]) begin
      fail($sformatf("port %0d sent a word outside a frame", port));
      return;
    end
    tx_frame[port].words.push_back(tx_data[port]);
    if (tx_eof[port] === 1'b1) begin
      tx_in_frame[port] = 0;
      transmit_end(port);
    end else if (tx_bvalid[port] !== 4'hF) begin
      fail($sformatf("port %0d sent byte flags %b inside a frame", port, tx_bvalid[port]));
    end
  endfunction

  for (genvar i = 0; i < 4; i++) begin : mac_transmit
    always @(posedge rclk[i]) begin
      tx_edges[i]++;
      if (tx_flush[i]) begin
        tx_in_frame[i] = 0;
        tx_flush[i] = 0;
      end
      if (!checks_armed)
        tx_in_frame[i] = 0;
      else if (tx_valid[i] === 1'b1 && tx_ready[i] === 1'b1)
        transmit_word(i);
      else if (tx_in_frame[i] && tx_ready[i] === 1'b1 && !port_disturbed[i] && checks_armed
               && !tx_underrun[i]) begin
        fail($sformatf("port %0d paused inside a frame while the MAC was ready", i));
        tx_underrun[i] = 1;
      end

      // drop a frame that the MAC was taking once it sees port_up low
      if (!mac_up[i])
        tx_in_frame[i] = 0;
      tx_ready[i] <= tx_ready_percent[i] >= 100 ? 1'b1 : ready_random[i].chance(tx_ready_percent[i]);
    end
  end

  // Port status

  always @(port_up) begin
    for (int i = 0; i < 4; i++) begin
      if (port_up[i] === 1'b1 && !port_up_seen[i]) begin
        port_up_seen[i] = 1'b1;
        low_edges_at_rise[i] = low_edges[i];
        port_rise_time[i] = $realtime;
      end else if (port_up[i] !== 1'b1 && port_up_seen[i]) begin
        port_up_seen[i] = 1'b0;
        port_fell[i] = 1'b1;
        rises_at_down[i] = rclk_rises[i];
        port_down_cycle[i] = core_cycles;
      end
    end
    if (board != null)
      board.port_up_changed(port_up_seen);
  end

  // AHB-Lite master

  always @(negedge hresetn) begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  end

  // One single transfer. Signals change 100 ps after a clock edge to stay
  // clear of the edge, so a caller between edges has its address phase
  // sampled at the next one.
  task automatic ahb_transfer(input bit write, input bit [31:0] address, input bit [31:0] write_data,
                              input bit [2:0] size, output bit [31:0] read_data, output int status);
    int waited;
    bit error_seen;
    read_data = 32'h0;
    status = AHB_TIMEOUT;
    if (hresetn !== 1'b1) begin
      status = AHB_RESET;
      return;
    end
    #0.1;
    if (hresetn !== 1'b1) begin
      status = AHB_RESET;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;

    // address phase
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (hresetn !== 1'b1) begin
        status = AHB_RESET;
        return;
      end
      if (waited > 2000) begin
        fail($sformatf("AHB address phase to %08h never accepted", address));
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);
    ahb_address_time = $realtime;
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'hDEAD_BEEF;

    // data phase
    error_seen = 0;
    waited = 0;
    forever begin
      @(posedge hclk);
      waited++;
      if (hresetn !== 1'b1) begin
        status = AHB_RESET;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1 && !error_seen)
          fail($sformatf("AHB ERROR to %08h lasted one cycle", address));
        if (ahb_hresp !== 1'b1 && error_seen)
          fail($sformatf("AHB ERROR to %08h did not complete", address));
        read_data = ahb_hrdata;
        status = ahb_hresp === 1'b1 ? AHB_ERROR : AHB_OKAY;
        return;
      end
      if (ahb_hresp === 1'b1) begin
        if (error_seen)
          fail($sformatf("AHB ERROR to %08h held HREADYOUT low twice", address));
        error_seen = 1;
      end else if (error_seen) begin
        fail($sformatf("AHB ERROR to %08h dropped HRESP early", address));
        error_seen = 0;
      end
      if (waited > 4000) begin
        fail($sformatf("AHB transfer to %08h never completed", address));
        return;
      end
    end
  endtask

  // Every transfer runs in one server process, in the order posted, so
  // that the transfer code exists once. Writes and expected reads are
  // posted without waiting; ahb_sync waits until all have been made.
  bus_request bus_queue[$];
  int         requests_issued;
  int         requests_served;
  bit [31:0]  response_data;
  int         response_status;

  initial begin
    requests_issued = 0;
    requests_served = 0;
    forever begin
      bus_request request;
      wait (requests_issued != requests_served);
      request = bus_queue.pop_front();
      ahb_transfer(request.write, request.address, request.data, request.size, response_data,
                   response_status);
      request.response_data = response_data;
      request.response_status = response_status;
      request.finished = $realtime;
      request.done = 1;
      if (request.checked) begin
        if (response_status != AHB_OKAY)
          fail($sformatf("%s %s %08h ended with status %0d", request.name,
                         request.write ? "write to" : "read from", request.address, response_status));
        else if (!request.write && (response_data & request.mask) != (request.data & request.mask))
          fail($sformatf("%s at %08h reads %08h, expected %08h (mask %08h)", request.name,
                         request.address, response_data, request.data, request.mask));
      end
      requests_served++;
    end
  end

  function automatic bus_request bus_post(bit write, bit [31:0] address, bit [31:0] data,
                                          bit [31:0] mask, bit [2:0] size, bit checked, string name);
    bus_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    request.mask = mask;
    request.size = size;
    request.checked = checked;
    request.name = name;
    bus_queue.push_back(request);
    requests_issued++;
    return request;
  endfunction

  task automatic ahb_sync();
    int ticket;
    ticket = requests_issued;
    while (requests_served != ticket)
      @(posedge hclk);
  endtask

  // Start one transfer after every posted one, and wait for its outcome
  function automatic bus_request ahb_start(bit write, bit [31:0] address, bit [31:0] write_data);
    return bus_post(write, address, write_data, 32'h0, 3'd2, 0, "");
  endfunction

  task automatic ahb_finish(bus_request request);
    while (!request.done)
      @(posedge hclk);
  endtask

  task automatic ahb_access(input bit write, input bit [31:0] address, input bit [31:0] write_data,
                            input bit [2:0] size, output bit [31:0] read_data, output int status);
    bus_request request;
    request = bus_post(write, address, write_data, 32'h0, size, 0, "");
    ahb_finish(request);
    read_data = request.response_data;
    status = request.response_status;
  endtask

  function automatic void reg_write(bit [31:0] address, bit [31:0] data);
    void'(bus_post(1, address, data, 32'h0, 3'd2, 1, "register"));
  endfunction

  function automatic void reg_expect(bit [31:0] address, bit [31:0] expected, bit [31:0] mask,
                                     string name);
    void'(bus_post(0, address, expected, mask, 3'd2, 1, name));
  endfunction

  task automatic reg_read(bit [31:0] address, output bit [31:0] data);
    int status;
    ahb_access(0, address, 32'h0, 3'd2, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("read of %08h ended with status %0d", address, status));
  endtask

  function automatic bit [31:0] port_register(int port, int word);
    return 32'h1000 + 32'h1000 * port + 4 * word;
  endfunction

  function automatic bit [31:0] meter_register(int port, int context_number, int field);
    return port_register(port, WORD_METER + 4 * context_number + field);
  endfunction

  task automatic counter_read(int number, bit clear, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(REG_CNT_INDEX, number);
    reg_write(REG_CNT_CMD, clear ? 3 : 1);
    reg_read(REG_CNT_LO, low);
    reg_read(REG_CNT_HI, high);
    value = {high, low};
    if ((value >> counter_width(number)) != 0)
      fail($sformatf("counter %02h reads %08h_%08h, set above its %0d bits", number, high, low,
                     counter_width(number)));
  endtask

  // Configuration, mirrored in the model

  task automatic write_remap(mrb_config state, int table_number, int index, bit [63:0] entry);
    reg_write(REG_REMAP_INDEX, {table_number[0], index[8:0]});
    reg_write(REG_REMAP_LO, entry[31:0]);
    reg_write(REG_REMAP_HI, entry[63:32]);
    reg_write(REG_REMAP_CMD, 1);
    state.remap[table_number][index] = entry;
  endtask

  // Place a station in table 0 at its fold, else in table 1
  task automatic add_station(mrb_config state, bit [47:0] address, int far_station, bit ringlet);
    bit [63:0] entry;
    int index;
    entry = remap_entry(address, far_station, ringlet, 1);
    index = hash0(address);
    if (!state.remap[0][index][57] || state.remap[0][index][47:0] == address) begin
      write_remap(state, 0, index, entry);
      return;
    end
    index = hash1(address);
    if (state.remap[1][index][57] && state.remap[1][index][47:0] != address)
      fail($sformatf("station %012h has no free remap entry", address));
    write_remap(state, 1, index, entry);
  endtask

  task automatic write_topology(mrb_config state, int ring, int station, bit [31:0] entry);
    reg_write(REG_TOPO_INDEX, {ring[0], station[7:0]});
    reg_write(REG_TOPO_DATA, entry);
    reg_write(REG_TOPO_CMD, 1);
    state.topology[ring][station] = entry;
  endtask

  task automatic write_meter(mrb_config state, int port, int context_number, bit [16:0] cir,
                             bit [15:0] pir);
    reg_write(meter_register(port, context_number, 0), cir);
    reg_write(meter_register(port, context_number, 1), pir);
    state.meter_cir[port][context_number] = cir;
    state.meter_pir[port][context_number] = pir;
  endtask

  task automatic write_bursts(mrb_config state, int port, int context_number, bit [15:0] cbs,
                              bit [15:0] pbs);
    reg_write(meter_register(port, context_number, 2), cbs);
    reg_write(meter_register(port, context_number, 3), pbs);
    state.meter_cbs[port][context_number] = cbs;
    state.meter_pbs[port][context_number] = pbs;
  endtask

  task automatic write_flood_select(bit [1:0] value);
    mrb_config changed;
    changed = board.config_change_begin();
    changed.flood_select = value;
    reg_write(REG_FLOOD_SEL, value);
    config_done();
  endtask

  // Stations that the standard traffic reaches: the ringlet 0 port of each
  // ring sends toward far stations 3 and 6, the ringlet 1 port toward 11 and 13
  function automatic int standard_station(int ringlet, int k);
    return ringlet == 0 ? (k == 0 ? 3 : 6) : (k == 0 ? 11 : 13);
  endfunction

  task automatic program_topology(mrb_config state, int stations[$]);
    for (int ring = 0; ring < 2; ring++) begin
      foreach (stations[k])
        write_topology(state, ring, stations[k], rings[ring].topology_entry(stations[k]));
      write_topology(state, ring, FLOOD_STATION, rings[ring].topology_entry(FLOOD_STATION));
    end
  endtask

  task automatic configure_network(mrb_config state);
    int stations[$];
    stations = '{3, 6, 11, 13};
    program_topology(state, stations);
    for (int port = 0; port < 4; port++) begin
      int far_ring;
      far_ring = 1 - port / 2;
      profile[port].unicast.delete();
      for (int k = 0; k < 2; k++) begin
        bit [47:0] address;
        address = station_address(far_ring, standard_station(port % 2, k), 0);
        add_station(state, address, standard_station(port % 2, k), port % 2);
        profile[port].unicast.push_back(address);
      end
    end
    for (int port = 0; port < 4; port++) begin
      write_meter(state, port, 0, 17'h0FFFF, 16'hFFFF);
      write_meter(state, port, 1, 17'h1FFFF, 16'hFFFF);
    end
    ahb_sync();
  endtask

  // Reprogram after a core reset, with the reset state possible meanwhile
  task automatic reconfigure_network();
    mrb_config changed;
    changed = board.config_change_begin();
    changed.reset();
    configure_network(changed);
    config_done();
  endtask

  // Traffic profiles

  function automatic void full_load(int port);
    traffic_profile offer;
    offer = profile[port];
    offer.short_percent = 40;
    offer.medium_percent = 30;
    offer.length_low = LEN_MIN;
    offer.length_high = LEN_MAX;
    offer.long_run_percent = 6;
    offer.long_run_min = 2;
    offer.long_run_max = 5;
    offer.long_run_context = 0;
    offer.group_percent = 5;
    offer.miss_percent = 3;
    offer.gap_percent = 0;
    offer.contexts = '{0, 1};
  endfunction

  task automatic traffic_on(bit [3:0] ports);
    ahb_sync();
    for (int p = 0; p < 4; p++)
      if (ports[p])
        profile[p].enabled = 1;
  endtask

  // Close a configuration change once its writes have been made
  task automatic config_done();
    ahb_sync();
    board.config_change_done();
  endtask

  // Test steps

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_ports(bit [3:0] expected, int limit, string why);
    int waited;
    waited = 0;
    while (port_up_seen != expected) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port_up is %b, expected %b %s", port_up_seen, expected, why));
        return;
      end
    end
  endtask

  // Start the clocks and release every reset after its minimum length
  task automatic start_bench();
    for (int p = 0; p < 4; p++)
      rclk_phase[p] = random.range(0, 12799) / 1000.0;
    clocks_ready = 1;
    for (int p = 0; p < 4; p++)
      rrst_low_time[p] = $realtime;
    #(FABRIC_RESET_NS);
    hresetn = 1'b1;
    #(CORE_RESET_NS - FABRIC_RESET_NS);
    core_rst_n = 1'b1;
    for (int p = 0; p < 4; p++)
      rrst_n[p] = 1'b1;
    checks_armed = 1;
    wait_core(2);
    if ($isunknown(port_up))
      fail($sformatf("port_up is %b after reset", port_up));
    wait_ports(4'hF, 2000, "after reset");
    progress("all ports up");
  endtask

  // Stop offering traffic and wait until every frame has left
  task automatic drain(realtime quiet_ns);
    realtime quiet_since;
    longint seen;
    longint now_words;
    int waited;
    for (int p = 0; p < 4; p++)
      profile[p].enabled = 0;
    waited = 0;
    while (rx_current[0] != null || rx_current[1] != null || rx_current[2] != null
           || rx_current[3] != null || rx_pending[0].size() + rx_pending[1].size()
           + rx_pending[2].size() + rx_pending[3].size() > 0) begin
      wait_core(16);
      waited += 16;
      if (waited > 200000) begin
        fail("receive drivers never finished their frames");
        break;
      end
    end
    seen = -1;
    quiet_since = $realtime;
    while ($realtime - quiet_since < quiet_ns) begin
      wait_core(16);
      now_words = tx_words[0] + tx_words[1] + tx_words[2] + tx_words[3];
      if (now_words != seen || tx_in_frame[0] || tx_in_frame[1] || tx_in_frame[2] || tx_in_frame[3]) begin
        seen = now_words;
        quiet_since = $realtime;
      end
    end
  endtask

  // Check the counters that a run names against the frames it sent
  task automatic check_counters(int numbers[$]);
    counter_expectation expected;
    expected = new();
    board.finish($realtime, expected, 1);
    foreach (numbers[k]) begin
      longint value;
      int number;
      number = numbers[k];
      counter_read(number, 0, value);
      // Compare modulo the counter's width, as software reads a counter that has wrapped
      if (counter_wrap(number, value - expected.low[number]) > expected.high[number] - expected.low[number])
        fail($sformatf("counter %02h reads %0d, expected %0d to %0d", number, value,
                       expected.low[number], expected.high[number]));
    end
  endtask

  function automatic void all_drop_counters(ref int numbers[$]);
    for (int p = 0; p < 4; p++)
      for (int cause = DROP_HEC; cause <= DROP_SHAPED; cause++)
        numbers.push_back(counter_drop(p, cause));
  endfunction

  function automatic void set_wrap(int port, bit value);
    mac_wrap[port] = value;
    wrap_state[port] = value;
    rings[port / 2].set_wrapped(wrap_state[2 * (port / 2)] | wrap_state[2 * (port / 2) + 1]);
    board.wrap_changed(wrap_state);
  endfunction

  // Wait until a port is mid-frame in both directions
  task automatic wait_busy(int port);
    int waited;
    waited = 0;
    while (!(rx_current[port] != null && rx_index[port] > 2
             && rx_index[port] < rx_current[port].frame.words.size() - 2 && tx_in_frame[port])) begin
      @(posedge rclk[port]);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("port %0d never busy in both directions", port));
        return;
      end
    end
  endtask

  // Stop a ringlet clock, hold it, restart it at a random phase, and
  // measure isolation and restart in core cycles
  task automatic stop_and_restart(int port, realtime hold_ns, output longint isolation,
                                  output longint restart);
    longint last_cycle;
    realtime return_time;
    int waited;
    isolation = -1;
    restart = -1;
    rclk_hold_level[port] = random.next() % 2;
    rclk_hold[port] = 1;
    wait (rclk_stopped[port]);
    last_cycle = rclk_last_edge_cycle[port];
    board.disturbance_begin(port);
    port_disturbed[port] = 1;
    if (rclk[port])
      progress($sformatf("rclk%0d stopped high mid-frame", port));
    else
      progress($sformatf("rclk%0d stopped low mid-frame", port));

    waited = 0;
    while (port_up_seen[port] && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (port_up_seen[port])
      fail($sformatf("port_up[%0d] still high 200 cycles after rclk%0d stopped", port, port));
    else
      isolation = port_down_cycle[port] - last_cycle;

    #(hold_ns);
    rclk_resume_time[port] = $realtime + random.range(1, 12799) / 1000.0;
    rclk_hold[port] = 0;
    wait (!rclk_stopped[port]);
    return_time = rclk_return_time[port];

    waited = 0;
    while (!(rx_sof_time[port] > return_time) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (rx_sof_time[port] > return_time)
      restart = rx_sof_cycle[port] - rclk_return_cycle[port];
    else
      fail($sformatf("port %0d took no frame within 5000 cycles of its clock's return", port));
    wait_ports(4'hF, 2000, "after a restart");
    check_low_edges(port);
    wait_core(20);
    board.disturbance_end(port, 400.0);
    port_disturbed[port] = 0;
    progress($sformatf("port %0d back: isolation %0d cycles, restart %0d cycles, port_up low for %0d rclk edges after the return",
                       port, isolation, restart, low_edges_at_rise[port]));
  endtask

  // The MAC must see port_up low after every detected stop, however short
  function automatic void check_low_edges(int port);
    if (low_edges_at_rise[port] < 8)
      fail($sformatf("port_up[%0d] was low for only %0d rclk rising edges after the clock returned",
                     port, low_edges_at_rise[port]));
  endfunction

  // Print a figure with four decimals, cut rather than rounded
  function automatic string four_decimals(real value);
    real cut;
    cut = $floor(value * 10000.0) / 10000.0;
    return $sformatf("%.4f", cut);
  endfunction

  // Run: workload

  // Lowest words per rclk cycle over both directions of every port since a start
  function automatic real lowest_rate(longint words_start [8], longint edges_start [8], string window);
    real lowest;
    lowest = 1.0e9;
    for (int k = 0; k < 8; k++) begin
      real ratio;
      int p;
      string direction;
      p = k % 4;
      if (k < 4) begin
        ratio = real'(rx_words[p] - words_start[k]) / real'(rx_edges[p] - edges_start[k]);
        direction = "receive";
      end else begin
        ratio = real'(tx_words[p] - words_start[k]) / real'(tx_edges[p] - edges_start[k]);
        direction = "transmit";
      end
      progress($sformatf("%sport %0d %s: %s words per rclk cycle", window, p, direction, four_decimals(ratio)));
      if (ratio < lowest)
        lowest = ratio;
    end
    return lowest;
  endfunction

  function automatic void mark_rates(ref longint words_start [8], ref longint edges_start [8]);
    for (int p = 0; p < 4; p++) begin
      words_start[p] = rx_words[p];
      edges_start[p] = rx_edges[p];
      words_start[4 + p] = tx_words[p];
      edges_start[4 + p] = tx_edges[p];
    end
  endfunction

  // Back-to-back frames of the shortest length load the switch input buffers
  // and the forwarding engine the most, with a lookup every 9.6 core cycles.
  localparam int SHORT_SETTLE_STEPS = 3;
  localparam int SHORT_WINDOW_STEPS = 4;

  task automatic test_workload();
    longint words_start [8];
    longint edges_start [8];
    real lowest;
    real shortest;
    int numbers[$];
    for (int p = 0; p < 4; p++)
      rclk_period[p] = RCLK_NS;
    start_bench();
    configure_network(board.config_now());
    progress("network configured");
    for (int p = 0; p < 4; p++) begin
      full_load(p);
      profile[p].long_run_left = 3;
    end

    // Each MAC holds off its first frame for 32 cycles. The egress backlog
    // then covers the crossing jitter between frames; with the clocks at
    // one rate the backlog would otherwise grow one cycle at a time, each
    // step a transmit gap.
    for (int p = 0; p < 4; p++)
      tx_ready_percent[p] = 0;
    traffic_on(4'hF);
    begin
      int held [4];
      held = '{0, 0, 0, 0};
      while (tx_ready_percent[0] + tx_ready_percent[1] + tx_ready_percent[2] + tx_ready_percent[3] < 400) begin
        @(posedge clk_core);
        for (int p = 0; p < 4; p++)
          if (tx_valid[p] === 1'b1 && tx_ready_percent[p] == 0) begin
            held[p]++;
            if (held[p] >= 52)
              tx_ready_percent[p] = 100;
          end
      end
    end
    for (int step = 0; step < 3; step++) begin
      #(5000.0);
      progress($sformatf("%0d frames delivered", board.delivered_count));
    end
    mark_rates(words_start, edges_start);
    for (int step = 0; step < 6; step++) begin
      #(5000.0);
      progress($sformatf("%0d frames delivered", board.delivered_count));
    end
    lowest = lowest_rate(words_start, edges_start, "");
    $display("FIGURE throughput_gbps %s", four_decimals(10.0 * lowest));
    if (10.0 * lowest < 10.0)
      fail($sformatf("throughput %s Gb/s is under 10.0", four_decimals(10.0 * lowest)));

    // switch every MAC to back-to-back unicast frames of the shortest length
    for (int p = 0; p < 4; p++) begin
      profile[p].short_percent = 100;
      profile[p].medium_percent = 0;
      profile[p].length_low = LEN_MIN;
      profile[p].length_high = LEN_MIN;
      profile[p].long_run_percent = 0;
      profile[p].long_run_left = 0;
      profile[p].group_percent = 0;
      profile[p].miss_percent = 0;
    end
    progress($sformatf("%0d-byte frames from now on", LEN_MIN));
    for (int step = 0; step < SHORT_SETTLE_STEPS; step++) begin
      #(5000.0);
      progress($sformatf("%0d frames delivered", board.delivered_count));
    end
    mark_rates(words_start, edges_start);
    for (int step = 0; step < SHORT_WINDOW_STEPS; step++) begin
      #(5000.0);
      progress($sformatf("%0d frames delivered", board.delivered_count));
    end
    shortest = lowest_rate(words_start, edges_start, $sformatf("%0d-byte frames, ", LEN_MIN));
    progress($sformatf("throughput with %0d-byte frames %s Gb/s", LEN_MIN, four_decimals(10.0 * shortest)));
    if (10.0 * shortest < 10.0)
      fail($sformatf("throughput with back-to-back %0d-byte frames %s Gb/s is under 10.0", LEN_MIN,
                     four_decimals(10.0 * shortest)));
    drain(2000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
    all_drop_counters(numbers);
    for (int p = 0; p < 4; p++)
      for (int c = CLASS_A; c <= CLASS_B; c++) begin
        numbers.push_back(counter_rx_frames(p, c));
        numbers.push_back(counter_tx_frames(p, c));
        numbers.push_back(counter_tx_bytes(p, c));
      end
    check_counters(numbers);
  endtask

  // Run: stop and restart of each ringlet clock under full load

  task automatic test_stop_restart();
    longint isolation;
    longint restart;
    longint worst_isolation;
    longint worst_restart;
    int numbers[$];
    rclk_period[0] = RCLK_NS * (1.0 - 100.0e-6);
    rclk_period[1] = RCLK_NS * (1.0 + 100.0e-6);
    rclk_period[2] = RCLK_NS * (1.0 + 100.0e-6);
    rclk_period[3] = RCLK_NS * (1.0 - 100.0e-6);
    start_bench();
    configure_network(board.config_now());
    progress("network configured");
    for (int p = 0; p < 4; p++)
      full_load(p);
    traffic_on(4'hF);
    worst_isolation = 0;
    worst_restart = 0;
    #(4000.0);
    for (int p = 0; p < 4; p++) begin
      #(random.range(1000, 3000) * 1.0);
      wait_busy(p);
      stop_and_restart(p, random.range(2000, 5000) * 1.0, isolation, restart);
      if (isolation < 0)
        isolation = 1000000;
      if (restart < 0)
        restart = 1000000;
      if (isolation > worst_isolation)
        worst_isolation = isolation;
      if (restart > worst_restart)
        worst_restart = restart;
    end
    #(3000.0);
    drain(3000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
    all_drop_counters(numbers);
    check_counters(numbers);
    for (int p = 0; p < 4; p++)
      reg_expect(port_register(p, WORD_STOP_COUNT), 1, 32'hFFFF, $sformatf("port %0d STOP_COUNT", p));
    $display("FIGURE isolation_cycles %0d", worst_isolation);
    $display("FIGURE restart_cycles %0d", worst_restart);
    $display("FIGURE frame_errors %0d", board.frame_errors);
    if (worst_isolation > 24)
      fail($sformatf("isolation took %0d core cycles, more than 24", worst_isolation));
    if (worst_restart > 300)
      fail($sformatf("restart took %0d core cycles, more than 300", worst_restart));
    if (board.frame_errors != 0)
      fail($sformatf("%0d frames lost or corrupted between running ports", board.frame_errors));
  endtask

  // Run: resets

  // Pulse one ringlet reset; the MAC resets with it and drops its frame
  task automatic ring_reset(int port);
    bit [31:0] data;
    int status;
    bit [31:0] stops;
    reg_read(port_register(port, WORD_STOP_COUNT), stops);
    ahb_sync();
    board.disturbance_begin(port);
    port_disturbed[port] = 1;
    port_fell[port] = 0;
    rrst_n[port] = 1'b0;
    rrst_low_time[port] = $realtime;
    rx_abandon[port] = 1;
    tx_flush[port] = 1;
    #(RING_RESET_NS);
    rrst_n[port] = 1'b1;
    ahb_access(0, port_register(port, WORD_SHAPER_BURST), 0, 3'd2, data, status);
    if (status != AHB_OKAY || data[15:0] != 16'h0640)
      fail($sformatf("SHAPER_BURST of port %0d read %08h with status %0d just after rrst%0d_n", port,
                     data, status, port));

    // the port may be up again already, so look for its fall since the reset
    wait_core(200);
    if (!port_fell[port])
      fail($sformatf("port_up[%0d] never fell for rrst%0d_n", port, port));
    wait_ports(4'hF, 2000, $sformatf("after rrst%0d_n", port));
    wait_core(20);
    board.disturbance_end(port, 400.0);
    port_disturbed[port] = 0;
    reg_expect(port_register(port, WORD_STOP_COUNT), stops + 1, 32'hFFFF,
               $sformatf("port %0d STOP_COUNT after rrst%0d_n", port, port));
    progress($sformatf("rrst%0d_n done", port));
  endtask

  // Registers that no reset of the fabric side may touch
  bit [31:0] marker_remap_hi;
  bit [31:0] marker_topo_data;
  bit [31:0] marker_cnt_index;

  task automatic set_markers();
    marker_remap_hi = random.next();
    marker_topo_data = random.next();
    marker_cnt_index = random.range(0, 127);
    reg_write(REG_REMAP_HI, marker_remap_hi);
    reg_write(REG_TOPO_DATA, marker_topo_data);
    reg_write(REG_CNT_INDEX, marker_cnt_index);
  endtask

  task automatic check_markers(string when);
    reg_expect(REG_REMAP_HI, marker_remap_hi, 32'h03FF_FFFF, {"REMAP_HI ", when});
    reg_expect(REG_TOPO_DATA, marker_topo_data, 32'hFFFF_FFFF, {"TOPO_DATA ", when});
    reg_expect(REG_CNT_INDEX, marker_cnt_index, 32'h7F, {"CNT_INDEX ", when});
  endtask

  // After a reset of the fabric side, an access in the first cycle either
  // completes correctly or ends with ERROR and no effect
  task automatic first_access_write(bit [31:0] address, bit [31:0] value, bit [31:0] previous,
                                    bit [31:0] mask, string when);
    bit [31:0] data;
    int status;
    ahb_access(1, address, value, 3'd2, data, status);
    if (status == AHB_OKAY)
      reg_expect(address, value, mask, {"write just after ", when});
    else if (status == AHB_ERROR)
      reg_expect(address, previous, mask, {"refused write just after ", when});
    else
      fail($sformatf("access just after %s ended with status %0d", when, status));
  endtask

  task automatic fabric_reset_alone();
    bit [31:0] previous;
    reg_read(REG_REMAP_LO, previous);
    ahb_sync();
    #(random.range(0, 19999) / 1000.0);
    hresetn = 1'b0;
    #(FABRIC_RESET_NS);
    hresetn = 1'b1;
    first_access_write(REG_REMAP_LO, 32'h5EED_0001, previous, 32'hFFFF_FFFF, "hresetn");
    check_markers("after hresetn");
    progress("hresetn alone done");
  endtask

  // Core reset in mid-traffic: every port goes down and the configuration
  // returns to its reset values
  // A reference port of -1 leaves the phase to chance; else the reset comes
  // at the given time after a rising edge of that port's rclk, mid-frame.
  // The MACs are not reset and follow port_up.
  task automatic core_reset_alone(int reference_port, realtime phase);
    bit [31:0] data;
    int status;
    mrb_config fresh;
    bus_request request;
    realtime released;
    fresh = new();
    ahb_sync();
    if (reference_port >= 0) begin
      wait_busy(reference_port);
      @(posedge rclk[reference_port]);
      #(phase);
    end
    for (int p = 0; p < 4; p++) begin
      board.disturbance_begin(p);
      port_disturbed[p] = 1;
      profile[p].enabled = 0;
    end
    board.push_state(port_up_seen, wrap_state, fresh, board.port_lag);
    core_rst_n = 1'b0;
    meter = new(fresh);
    #(10.0);
    request = ahb_start(0, REG_ID, 0);
    #(CORE_RESET_NS - 10.0);
    core_rst_n = 1'b1;
    released = $realtime;
    ahb_finish(request);
    if (request.finished <= released && request.response_status != AHB_ERROR)
      fail($sformatf("read during core_rst_n ended with status %0d", request.response_status));
    else if (!(request.response_status == AHB_ERROR
               || request.response_status == AHB_OKAY && request.response_data == ID_VALUE))
      fail($sformatf("read across the end of core_rst_n gave %08h with status %0d",
                     request.response_data, request.response_status));
    ahb_access(0, REG_ID, 0, 3'd2, data, status);
    if (!(status == AHB_ERROR || status == AHB_OKAY && data == ID_VALUE))
      fail($sformatf("ID read just after core_rst_n gave %08h with status %0d", data, status));
    wait_ports(4'hF, 3000, "after core_rst_n");
    reg_expect(REG_FLOOD_SEL, 0, 32'h3, "FLOOD_SEL after core_rst_n");
    reg_expect(meter_register(0, 0, 0), 32'h0280, 32'h1FFFF, "METER_CIR after core_rst_n");
    reg_expect(port_register(1, WORD_STOP_COUNT), 0, 32'hFFFF, "STOP_COUNT after core_rst_n");
    reconfigure_network();
    for (int p = 0; p < 4; p++) begin
      board.disturbance_end(p, 400.0);
      port_disturbed[p] = 0;
    end
    traffic_on(4'hF);
    progress("core_rst_n alone done");
  endtask

  task automatic all_resets_together();
    bit [31:0] data;
    int status;
    mrb_config fresh;
    bus_request request;
    realtime released;
    for (int p = 0; p < 4; p++) begin
      board.disturbance_begin(p);
      port_disturbed[p] = 1;
      profile[p].enabled = 0;
      rx_abandon[p] = 1;
      tx_flush[p] = 1;
    end
    fresh = new();
    board.push_state(port_up_seen, wrap_state, fresh, board.port_lag);
    ahb_sync();
    meter = new(fresh);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int p = 0; p < 4; p++) begin
      rrst_n[p] = 1'b0;
      rrst_low_time[p] = $realtime;
    end
    #(FABRIC_RESET_NS);
    hresetn = 1'b1;
    // An access in the first cycle after hresetn, while core_rst_n is still low
    request = ahb_start(0, REG_ID, 0);
    #(CORE_RESET_NS - FABRIC_RESET_NS);
    core_rst_n = 1'b1;
    for (int p = 0; p < 4; p++)
      rrst_n[p] = 1'b1;
    released = $realtime;
    ahb_finish(request);
    if (request.finished <= released && request.response_status != AHB_ERROR)
      fail($sformatf("read during core_rst_n ended with status %0d", request.response_status));
    else if (!(request.response_status == AHB_ERROR
               || request.response_status == AHB_OKAY && request.response_data == ID_VALUE))
      fail($sformatf("read across the end of core_rst_n gave %08h with status %0d",
                     request.response_data, request.response_status));
    ahb_access(0, REG_ID, 0, 3'd2, data, status);
    if (!(status == AHB_ERROR || status == AHB_OKAY && data == ID_VALUE))
      fail($sformatf("ID read just after all resets gave %08h with status %0d", data, status));
    if ($isunknown(port_up))
      fail($sformatf("port_up is %b after all resets", port_up));
    wait_ports(4'hF, 3000, "after all resets");
    reconfigure_network();
    for (int p = 0; p < 4; p++) begin
      board.disturbance_end(p, 400.0);
      port_disturbed[p] = 0;
    end
    traffic_on(4'hF);
    progress("all resets together done");
  endtask

  // Cycles from an address phase to the end of the transfer
  task automatic measure_crossing(bit [31:0] address, output int cycles);
    bit [31:0] data;
    int status;
    realtime began;
    ahb_access(1, address, 32'h0, 3'd2, data, status);
    began = ahb_address_time;
    cycles = int'(($realtime - began) / HCLK_NS);
  endtask

  // Sweep hresetn over every cycle of a write's crossing
  task automatic fabric_reset_sweep();
    int cycles;
    bit [31:0] previous;
    measure_crossing(REG_REMAP_LO, cycles);
    progress($sformatf("a write crosses in %0d hclk cycles", cycles));
    previous = 0;
    for (int k = 0; k <= cycles + 1; k++) begin
      bit [31:0] value;
      bit [31:0] data;
      bit [31:0] after;
      int status;
      realtime issued;
      bus_request request;
      value = {8'hA5, k[7:0], random.next() & 16'hFFFF};
      ahb_sync();
      issued = $realtime;
      request = ahb_start(1, REG_REMAP_LO, value);
      wait (ahb_address_time > issued);
      #(k * HCLK_NS + random.range(1, 19000) / 1000.0);
      hresetn = 1'b0;
      #(FABRIC_RESET_NS);
      hresetn = 1'b1;
      ahb_finish(request);
      status = request.response_status;
      reg_read(REG_REMAP_LO, after);
      if (after != previous && after != value)
        fail($sformatf("hresetn at cycle %0d of a write left REMAP_LO at %08h, neither %08h nor %08h",
                       k, after, previous, value));
      if (status == AHB_OKAY && after != value)
        fail($sformatf("write finished OKAY before hresetn at cycle %0d but REMAP_LO is %08h", k, after));
      previous = after;
      check_markers($sformatf("after hresetn at cycle %0d", k));
    end
    progress("hresetn sweep done");
  endtask

  // Sweep a ringlet reset over a port register write: the configuration
  // bus answers while the port is down, and the write lands
  task automatic ring_reset_sweep(int port);
    int cycles;
    measure_crossing(port_register(port, WORD_SHAPER_BURST), cycles);
    reg_write(port_register(port, WORD_SHAPER_BURST), 16'h0640);
    for (int k = 0; k <= cycles + 1; k++) begin
      bit [31:0] value;
      int status;
      realtime issued;
      bus_request request;
      value = 16'h0700 + k;
      board.disturbance_begin(port);
      port_disturbed[port] = 1;
      ahb_sync();
      issued = $realtime;
      request = ahb_start(1, port_register(port, WORD_SHAPER_BURST), value);
      wait (ahb_address_time > issued);
      #(k * HCLK_NS + random.range(1, 19000) / 1000.0);
      rrst_n[port] = 1'b0;
      rrst_low_time[port] = $realtime;
      rx_abandon[port] = 1;
      tx_flush[port] = 1;
      #(RING_RESET_NS);
      rrst_n[port] = 1'b1;
      ahb_finish(request);
      status = request.response_status;
      if (status != AHB_OKAY)
        fail($sformatf("port %0d register write with rrst%0d_n at cycle %0d ended with status %0d",
                       port, port, k, status));
      reg_expect(port_register(port, WORD_SHAPER_BURST), value, 32'hFFFF,
                 $sformatf("SHAPER_BURST with rrst%0d_n at cycle %0d", port, k));
      wait_ports(4'hF, 3000, $sformatf("after rrst%0d_n in the sweep", port));
      wait_core(20);
      board.disturbance_end(port, 400.0);
      port_disturbed[port] = 0;
    end
    reg_write(port_register(port, WORD_SHAPER_BURST), 16'h0640);
    progress($sformatf("rrst%0d_n sweep done", port));
  endtask

  // Sweep core_rst_n over every core cycle of a port register write, with
  // no traffic: the transfer ends, and the register holds its reset value
  // unless the write completed after the reset
  task automatic core_reset_sweep();
    int cycles;
    int core_steps;
    mrb_config fresh;
    measure_crossing(port_register(2, WORD_SHAPER_BURST), cycles);
    core_steps = int'(cycles * HCLK_NS / core_period) + 2;
    progress($sformatf("sweeping core_rst_n over %0d core cycles", core_steps));
    for (int p = 0; p < 4; p++) begin
      board.disturbance_begin(p);
      port_disturbed[p] = 1;
    end
    for (int k = 0; k <= core_steps; k++) begin
      bit [31:0] value;
      bit [31:0] data;
      int status;
      realtime released;
      realtime completed;
      realtime issued;
      bus_request request;
      value = 16'h0100 + k;
      ahb_sync();
      issued = $realtime;
      request = ahb_start(1, port_register(2, WORD_SHAPER_BURST), value);
      wait (ahb_address_time > issued);
      @(posedge clk_core);
      repeat (k)
        @(posedge clk_core);
      #(random.range(1, 7000) / 1000.0);
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      released = $realtime;
      ahb_finish(request);
      status = request.response_status;
      completed = request.finished;
      if (status != AHB_OKAY && status != AHB_ERROR)
        fail($sformatf("write with core_rst_n at cycle %0d ended with status %0d", k, status));
      wait_ports(4'hF, 3000, "after core_rst_n in the sweep");
      reg_read(port_register(2, WORD_SHAPER_BURST), data);
      if (status == AHB_OKAY && completed > released) begin
        if (data[15:0] != 16'h0640 && data[15:0] != value[15:0])
          fail($sformatf("core_rst_n at cycle %0d left SHAPER_BURST at %04h", k, data[15:0]));
      end else if (data[15:0] != 16'h0640) begin
        fail($sformatf("core_rst_n at cycle %0d left SHAPER_BURST at %04h, not its reset value",
                       k, data[15:0]));
      end
    end
    fresh = new();
    board.push_state(port_up_seen, wrap_state, fresh, board.port_lag);
    meter = new(fresh);
    progress("core_rst_n sweep done");
  endtask

  task automatic test_resets();
    int numbers[$];
    for (int p = 0; p < 4; p++)
      rclk_period[p] = RCLK_NS;
    start_bench();
    configure_network(board.config_now());
    progress("network configured");
    for (int p = 0; p < 4; p++)
      full_load(p);
    traffic_on(4'hF);
    set_markers();
    for (int p = 0; p < 4; p++) begin
      #(random.range(1500, 3000) * 1.0);
      ring_reset(p);
    end
    #(1000.0);
    fabric_reset_alone();
    fabric_reset_sweep();
    ring_reset_sweep(1);
    #(1000.0);
    core_reset_alone(-1, 0.0);
    #(random.range(1500, 3000) * 1.0);
    all_resets_together();
    #(2000.0);
    drain(2000.0);
    core_reset_sweep();
    reconfigure_network();
    for (int p = 0; p < 4; p++) begin
      board.disturbance_end(p, 0.0);
      port_disturbed[p] = 0;
    end
    board.counter_epoch = $realtime;
    traffic_on(4'hF);
    #(6000.0);
    drain(2000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
    all_drop_counters(numbers);
    for (int p = 0; p < 4; p++)
      numbers.push_back(counter_rx_frames(p, CLASS_A));
    check_counters(numbers);
  endtask

  // Run: meters

  task automatic test_meters();
    int numbers[$];
    mrb_config state;
    for (int p = 0; p < 4; p++)
      rclk_period[p] = RCLK_NS;
    start_bench();
    state = board.config_now();
    configure_network(state);

    // Zero rates, so the buckets only drain: context 2 runs green, yellow,
    // then red; context 3 runs green, then red. The committed class of each
    // differs between the ports.
    for (int p = 0; p < 4; p++) begin
      write_meter(state, p, 2, {p[0], 16'h0000}, 16'h0000);
      write_bursts(state, p, 2, 16'd300 + 16'd150 * p, 16'd1600 + 16'd200 * p);
      write_meter(state, p, 3, {~p[0], 16'h0000}, 16'h0000);
      write_bursts(state, p, 3, 16'd900, 16'd900);
    end
    ahb_sync();
    wait_core(4);
    for (int p = 0; p < 4; p++)
      meter.refill(state, p, 1);
    progress("meters configured");

    // A burst of frames per port, with context 63 frames mixed in, which
    // touch no bucket. Some frames take exactly what a bucket holds, or one
    // byte more, which puts them on the boundary of their color.
    for (int p = 0; p < 4; p++) begin
      longint committed [4];
      longint peak [4];
      for (int c = 2; c < 4; c++) begin
        committed[c] = meter.committed[p][c];
        peak[c] = meter.peak[p][c];
      end
      for (int k = 0; k < 36; k++) begin
        int context_number;
        int draw;
        int length;
        draw = random.range(0, 9);
        context_number = draw < 6 ? 2 : (draw < 8 ? 3 : 63);
        length = random.range(LEN_MIN, 260);
        if (context_number < 63 && random.chance(45)) begin
          longint level;
          int over;
          over = random.range(0, 1);
          level = committed[context_number];
          if (level < 256 * LEN_MIN || random.chance(40))
            level = peak[context_number];
          if (level >= 256 * LEN_MIN && level + 256 * over <= 256 * LEN_MAX)
            length = level / 256 + over;
        end
        if (context_number < 63 && peak[context_number] >= 256 * length) begin
          peak[context_number] -= 256 * length;
          if (committed[context_number] >= 256 * length)
            committed[context_number] -= 256 * length;
        end
        rx_pending[p].push_back(make_frame(p, profile[p].unicast[random.range(0, 1)], context_number,
                                           length, 0));
      end
      tx_ready_percent[p] = 85;
    end
    drain(2000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
    for (int p = 0; p < 4; p++)
      for (int c = CLASS_A; c <= CLASS_C; c++) begin
        numbers.push_back(counter_rx_frames(p, c));
        numbers.push_back(counter_rx_bytes(p, c));
        numbers.push_back(counter_tx_frames(p, c));
        numbers.push_back(counter_tx_bytes(p, c));
      end
    all_drop_counters(numbers);

    // Check the class counters of the bursts before the sweeps, whose frames
    // take either class as the write lands and so leave the counters a range
    check_counters(numbers);
    progress("class counters of the bursts checked");
    burst_cut_sweep(state);
    rate_write_sweep(state);
    check_counters(numbers);
  endtask

  // Cut a peak burst to 50 bytes just as a 100-byte frame is colored against a
  // full bucket of 100 bytes with no refill. The frame is red if the cut came
  // first, else yellow, and its charge then leaves the bucket at zero even when
  // the cut lands in the frame's cycle. A 24-byte probe after a slow refill
  // finds credit only in a bucket left above zero, so it must be red. The cut
  // moves through the coloring in 1.6 ns steps, by the phase of rclk0 to hclk.
  localparam int SWEEP_TRIALS = 14;
  localparam real SWEEP_FIRST_NS = 96.0;
  localparam real SWEEP_STEP_NS = 1.6;
  // The probe is colored about 80 cycles into the refill, when a bucket that
  // started from zero holds about 20 bytes
  localparam bit [15:0] SWEEP_RATE = 16'd64;
  localparam real SWEEP_WAIT_NS = 340.0;

  // Read port 0's B-excess receive count, which CNT_INDEX already selects
  task automatic read_yellow(output longint value);
    bit [31:0] low;
    reg_write(REG_CNT_CMD, 1);
    reg_read(REG_CNT_LO, low);
    value = low;
  endtask

  // Offer a frame on the rclk0 edge whose sof, two edges later, has an hclk
  // edge between gap and gap + 1.6 ns after it, and return that hclk edge
  task automatic start_before_hclk(frame_record record, real gap, output realtime hclk_edge);
    realtime sof;
    int edges;
    edges = 0;
    do begin
      @(posedge rclk[0]);
      #1.0;
      edges++;
      sof = rclk_rise_time[0] + 2.0 * rclk_period[0];
      hclk_edge = hclk_rise_time + HCLK_NS * $ceil((sof + gap - hclk_rise_time) / HCLK_NS);
    end while (hclk_edge - sof >= gap + 1.6 && edges < 100);
    if (edges >= 100)
      fail($sformatf("no rclk0 edge in 100 puts an hclk edge %.1f ns after the sof", gap));
    rx_pending[0].push_back(record);
  endtask

  task automatic burst_cut_sweep(mrb_config state);
    longint yellow_start;
    longint yellow_now;
    int yellow_frames;
    int red_frames;
    class_override[0][4] = 4'b1100;
    write_meter(state, 0, 4, 17'h00000, 16'h0000);
    reg_write(REG_CNT_INDEX, counter_rx_frames(0, CLASS_BX));
    read_yellow(yellow_now);
    yellow_frames = 0;
    red_frames = 0;
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      frame_record first;
      frame_record probe;
      bus_request cut;
      realtime hclk_edge;
      realtime lead;
      realtime offset;
      bit [1:0] yellow;
      string outcome;

      // fill the peak bucket to its burst, then stop the refill
      write_bursts(state, 0, 4, 16'd0, 16'd100);
      write_meter(state, 0, 4, 17'h00000, 16'hFFFF);
      write_meter(state, 0, 4, 17'h00000, 16'h0000);
      ahb_sync();
      yellow_start = yellow_now;

      // cut the burst with an address phase on the chosen hclk edge
      first = make_frame(0, profile[0].unicast[0], 4, 100, 0);
      start_before_hclk(first, SWEEP_FIRST_NS + SWEEP_STEP_NS * trial, hclk_edge);
      wait (first.started);
      lead = hclk_edge - $realtime - 0.5;
      if (lead > 0.0)
        #(lead);
      cut = ahb_start(1, meter_register(0, 4, 3), 32'd50);
      ahb_finish(cut);
      offset = ahb_address_time - first.sof_time;
      #(200.0);
      read_yellow(yellow_now);
      yellow[0] = yellow_now != yellow_start;

      // refill slowly and send the probe after a yellow frame
      yellow[1] = 0;
      outcome = "red";
      if (yellow[0]) begin
        write_meter(state, 0, 4, 17'h00000, SWEEP_RATE);
        ahb_sync();
        #(SWEEP_WAIT_NS);
        probe = make_frame(0, profile[0].unicast[0], 4, LEN_MIN, 0);
        rx_pending[0].push_back(probe);
        wait (probe.started);
        #(200.0);
        read_yellow(yellow_now);
        yellow[1] = yellow_now - yellow_start > 1;
        outcome = yellow[1] ? "yellow, probe yellow" : "yellow, probe red";
        yellow_frames++;
      end else begin
        red_frames++;
      end
      progress($sformatf("cut %.1f ns after the sof: frame %s", offset, outcome));
      if (yellow[1])
        fail($sformatf("the peak bucket kept credit after a frame that a cut %.1f ns after its sof took below zero",
                       offset));
    end
    if (yellow_frames == 0 || red_frames == 0)
      fail($sformatf("the cuts did not pass the coloring: %0d frames yellow and %0d red", yellow_frames,
                     red_frames));
    class_override[0][4] = 4'b0000;
    drain(2000.0);
    progress($sformatf("burst cuts done, %0d frames delivered", board.delivered_count));
  endtask

  // Write CIR from class A at 8 bytes a cycle to class B at rate 0 while a 100-byte
  // frame is colored against a full committed bucket of 400 bytes. The frame's class
  // tells whether the write came before its compare, and with the rate at 0 the bucket
  // then keeps what the refills at 8 bytes left it, which descending probes of 324, 316,
  // 308 and 300 bytes read, the first that fits being green. The write moves through
  // the coloring in 1.6 ns steps, as the burst cut does.
  localparam int RATE_TRIALS = 20;
  localparam real RATE_FIRST_NS = 100.0;
  localparam int RATE_CONTEXT = 5;
  localparam int RATE_FRAME = 100;
  localparam int RATE_BURST = 400;
  localparam int RATE_STEP = 8;
  localparam int RATE_PROBES = 4;

  task automatic read_class_bytes(output longint value [4]);
    for (int c = CLASS_A; c <= CLASS_BX; c++)
      counter_read(counter_rx_bytes(0, c), 0, value[c]);
  endtask

  task automatic rate_write_sweep(mrb_config state);
    longint earlier [4];
    longint later [4];
    bit [2:0] seen;
    class_override[0][RATE_CONTEXT] = 4'b0111;
    read_class_bytes(later);
    seen = 0;
    for (int trial = 0; trial < RATE_TRIALS; trial++) begin
      frame_record first;
      frame_record probe;
      bus_request write;
      realtime hclk_edge;
      realtime lead;
      realtime offset;
      bit late;
      int green;
      int steps;
      string cycles;

      // fill the committed bucket at the old rate
      write_bursts(state, 0, RATE_CONTEXT, RATE_BURST, 16'hFFFF);
      write_meter(state, 0, RATE_CONTEXT, {1'b0, 16'(256 * RATE_STEP)}, 16'hFFFF);
      ahb_sync();
      #(600.0);
      earlier = later;

      // write the new rate and class with an address phase on the chosen hclk edge
      first = make_frame(0, profile[0].unicast[0], RATE_CONTEXT, RATE_FRAME, 0);
      start_before_hclk(first, RATE_FIRST_NS + SWEEP_STEP_NS * trial, hclk_edge);
      wait (first.started);
      lead = hclk_edge - $realtime - 0.5;
      if (lead > 0.0)
        #(lead);
      write = ahb_start(1, meter_register(0, RATE_CONTEXT, 0), 32'h0001_0000);
      ahb_finish(write);
      offset = ahb_address_time - first.sof_time;
      #(200.0);

      // read the bucket with probes that the new rate no longer refills
      for (int j = RATE_PROBES - 1; j >= 0; j--) begin
        probe = make_frame(0, profile[0].unicast[0], RATE_CONTEXT, RATE_BURST - RATE_FRAME + RATE_STEP * j, 0);
        rx_pending[0].push_back(probe);
      end
      wait (probe.started);
      #(400.0);
      read_class_bytes(later);
      late = later[CLASS_A] - earlier[CLASS_A] == RATE_FRAME;
      green = later[CLASS_B] - earlier[CLASS_B] - (late ? 0 : RATE_FRAME);
      steps = (green - (RATE_BURST - RATE_FRAME)) / RATE_STEP;
      if (later[CLASS_A] - earlier[CLASS_A] != (late ? RATE_FRAME : 0) || steps < 0 || steps >= RATE_PROBES
          || green != RATE_BURST - RATE_FRAME + RATE_STEP * steps) begin
        fail($sformatf("rate write %.1f ns after the sof: %0d bytes class A and %0d class B, not one frame and one probe",
                       offset, later[CLASS_A] - earlier[CLASS_A], later[CLASS_B] - earlier[CLASS_B]));
        continue;
      end

      // find the cycles of the write, counted from the compare, that the model agrees with
      cycles = "";
      for (int write_cycle = -4; write_cycle <= 8; write_cycle++) begin
        longint level;
        int expected;
        level = meter.charged_level(256 * RATE_BURST, 256 * RATE_FRAME, 1, 256 * RATE_STEP, 0, RATE_BURST,
                                    write_cycle, 16);
        expected = (level / 256 - (RATE_BURST - RATE_FRAME)) / RATE_STEP;
        if (expected >= RATE_PROBES)
          expected = RATE_PROBES - 1;
        if (late == (write_cycle >= 0) && expected == steps) begin
          cycles = {cycles, $sformatf(" %0d", write_cycle)};
          if (write_cycle < 0)
            seen[0] = 1'b1;
          else if (write_cycle == 0)
            seen[1] = 1'b1;
          else if (write_cycle >= 2)
            seen[2] = 1'b1;
        end
      end
      progress($sformatf("rate write %.1f ns after the sof: frame class %s, bucket %0d bytes after the charge, write in cycle%s of the compare",
                         offset, late ? "A" : "B", green, cycles == "" ? " none" : cycles));
      if (cycles == "")
        fail($sformatf("a rate write %.1f ns after the sof left class %s and %0d bytes, which no write cycle gives",
                       offset, late ? "A" : "B", green));
    end
    if (seen != 3'b111)
      fail($sformatf("the rate writes did not land before, in and two cycles after the compare: cases seen %b", seen));
    class_override[0][RATE_CONTEXT] = 4'b0000;
    write_meter(state, 0, RATE_CONTEXT, 17'h00280, 16'h0280);
    write_bursts(state, 0, RATE_CONTEXT, 16'h0640, 16'h0640);
    drain(2000.0);
    progress($sformatf("rate writes done, %0d frames delivered", board.delivered_count));
  endtask

  // Run: shaper

  // Send every port a burst of class C frames that its full bucket covers.
  // The fair rates are low, so a bucket that started empty would hold the
  // burst for about 32 core cycles per byte. The interface sets no gap between
  // frames at the MAC, so each frame may take 16 ringlet cycles more than its
  // words at line rate.
  localparam int BURST_GAP_CYCLES = 16;

  function automatic realtime sent_start(frame_record record);
    return record.delivered_time - (record.frame.words.size() - 1) * RCLK_NS;
  endfunction

  task automatic starting_bursts(mrb_config state, string when);
    frame_record burst [4][$];
    int total [4];
    realtime line_time [4];
    realtime limit;
    realtime waited;
    bit done;

    // plan each burst against the model's bucket
    limit = 0;
    for (int egress = 0; egress < 4; egress++) begin
      int source;
      source = 2 * (1 - egress / 2) + egress % 2;
      shaper.fill(state, egress);
      total[egress] = 0;
      line_time[egress] = 0;
      forever begin
        int length;
        frame_record record;
        length = random.range(LEN_MIN, 400);
        if (total[egress] + length > state.shaper_burst[egress])
          length = state.shaper_burst[egress] - total[egress];
        if (length < LEN_MIN)
          break;
        if (!shaper.may_start(egress))
          fail($sformatf("the model holds frame %0d of port %0d's burst", burst[egress].size(), egress));
        shaper.start(egress, length);
        record = make_frame(source, profile[source].unicast[0], 63, length, 0);
        burst[egress].push_back(record);
        rx_pending[source].push_back(record);
        total[egress] += length;
        line_time[egress] += (record.frame.words.size() + BURST_GAP_CYCLES) * RCLK_NS;
      end
      if (line_time[egress] > limit)
        limit = line_time[egress];
    end

    // wait until every burst has left, or for twice its time at line rate
    limit = 2.0 * limit + 2000.0;
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      #(200.0);
      waited += 200.0;
      done = 1;
      for (int egress = 0; egress < 4; egress++)
        foreach (burst[egress][k])
          if (!burst[egress][k].delivered)
            done = 0;
    end

    // check that each burst left at line rate
    for (int egress = 0; egress < 4; egress++) begin
      frame_record first;
      frame_record last;
      int held;
      realtime lag;
      realtime span;
      real fair_us;
      first = burst[egress][0];
      last = burst[egress][burst[egress].size() - 1];
      held = 0;
      lag = 0;
      foreach (burst[egress][k]) begin
        frame_record record;
        record = burst[egress][k];
        if (!record.delivered || record.delivered_port != egress)
          held++;
        else if (sent_start(record) - record.eof_time > lag)
          lag = sent_start(record) - record.eof_time;
      end
      fair_us = total[egress] * 256.0 / fair_rate[egress] * core_period / 1000.0;
      if (held > 0) begin
        fail($sformatf("port %0d sent %0d of the %0d frames of its %0d-byte burst within %.1f us %s (%.1f us at its fair rate)",
                       egress, burst[egress].size() - held, burst[egress].size(), total[egress],
                       limit / 1000.0, when, fair_us));
        continue;
      end
      span = last.delivered_time - sent_start(first);
      progress($sformatf("port %0d sent %0d frames, %0d bytes, in %.0f ns %s (bound %.0f ns, %.1f us at the fair rate), each starting at most %.0f ns after its arrival",
                         egress, burst[egress].size(), total[egress], span, when, line_time[egress],
                         fair_us, lag));
      if (span > line_time[egress])
        fail($sformatf("port %0d took %.0f ns %s for a burst that needs %.0f ns at line rate", egress,
                       span, when, line_time[egress]));
    end
  endtask

  task automatic test_shaper();
    int numbers[$];
    mrb_config state;
    longint stalls_start;
    longint edges_start;
    longint total;
    real rate;
    real expected_rate;
    for (int p = 0; p < 4; p++) begin
      rclk_period[p] = RCLK_NS;
      fair_rate[p] = 16'h0008;
    end
    start_bench();
    board.shaping_begin(2);
    state = board.config_now();
    configure_network(state);

    // Check the starting bucket after the reset and after a restart of every port
    starting_bursts(state, "after reset");
    for (int p = 0; p < 4; p++) begin
      ring_reset(p);
      meter.fill(state, p);
    end
    starting_bursts(state, "after a restart");
    for (int p = 0; p < 4; p++)
      fair_rate[p] = p == 2 ? 16'h0080 : 16'hFFFF;

    // context 2 always yellow, context 3 always red
    for (int p = 0; p < 2; p++) begin
      write_meter(state, p, 2, 17'h10000, 16'hFFFF);
      write_bursts(state, p, 2, 16'd0, 16'd1600);
      write_meter(state, p, 3, 17'h10000, 16'h0000);
      write_bursts(state, p, 3, 16'd1600, 16'd0);
    end
    write_bursts(state, 0, 1, 16'd1600, 16'd1600);
    reg_write(port_register(2, WORD_SHAPER_BURST), 16'd256);
    state.shaper_burst[2] = 16'd256;

    // port 1 sends committed class B toward port 2 as well
    begin
      bit [47:0] address;
      address = station_address(1, 6, 1);
      add_station(state, address, 6, 0);
      profile[1].unicast.delete();
      profile[1].unicast.push_back(address);
    end
    ahb_sync();
    wait_core(4);
    for (int p = 0; p < 2; p++)
      meter.refill(state, p, 1);
    progress("meters and shaper configured");

    full_load(0);
    profile[0].short_percent = 100;
    profile[0].length_high = 160;
    profile[0].long_run_percent = 0;
    profile[0].group_percent = 0;
    profile[0].miss_percent = 0;
    profile[0].unicast = '{profile[0].unicast[0]};
    profile[0].contexts = '{1, 2, 2, 3, 3};
    full_load(1);
    profile[1].short_percent = 0;
    profile[1].medium_percent = 100;
    profile[1].length_high = 400;
    profile[1].long_run_percent = 0;
    profile[1].group_percent = 0;
    profile[1].miss_percent = 0;
    profile[1].contexts = '{1};
    profile[1].gap_percent = 100;
    profile[1].gap_max = 120;
    full_load(2);
    full_load(3);
    profile[2].gap_percent = 50;
    profile[2].gap_max = 60;
    profile[3].gap_percent = 50;
    profile[3].gap_max = 60;
    shaper_log = 1;
    traffic_on(4'hF);
    #(10000.0);
    stalls_start = rx_stalls[1];
    edges_start = rx_edges[1];

    // Mix a class C frame of 256 bytes or more into each step, since port 0's
    // own frames are all shorter
    for (int step = 0; step < 8; step++) begin
      rx_pending[0].push_back(make_frame(0, profile[0].unicast[0], 3, random.range(256, 400), 0));
      #(10000.0);
      progress($sformatf("%0d frames delivered, %0d shaped", board.delivered_count,
                         shaped_start.size()));
    end
    shaper_log = 0;

    // Fit the bytes sent so far against each shaped frame's start after
    // 12 us, so that the transmit jitter of single starts averages out
    begin
      real sum_x;
      real sum_y;
      real sum_xx;
      real sum_xy;
      real count;
      real x;
      real y;
      sum_x = 0;
      sum_y = 0;
      sum_xx = 0;
      sum_xy = 0;
      count = 0;
      total = 0;
      foreach (shaped_start[k])
        if (shaped_start[k] >= 12000.0) begin
          x = shaped_start[k] / core_period;
          y = real'(total);
          sum_x += x;
          sum_y += y;
          sum_xx += x * x;
          sum_xy += x * y;
          count += 1.0;
          total += shaped_bytes[k];
        end
      expected_rate = fair_rate[2] / 256.0;
      if (count < 20) begin
        fail($sformatf("only %0d shaped frames left port 2", int'(count)));
      end else begin
        rate = (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
        progress($sformatf("B excess and C left at %.4f bytes per core cycle over %0d frames, fair rate %.4f",
                           rate, int'(count), expected_rate));
        if (rate > expected_rate * 1.04 || rate < expected_rate * 0.96)
          fail($sformatf("shaped rate %.4f is not within 4%% of the fair rate %.4f", rate,
                         expected_rate));
      end
    end
    if (rx_stalls[1] - stalls_start > (rx_edges[1] - edges_start) / 100)
      fail($sformatf("committed class B source stalled %0d of %0d cycles", rx_stalls[1] - stalls_start,
                     rx_edges[1] - edges_start));

    // open the shaper to drain the held frames
    fair_rate[2] = 16'hFFFF;
    board.shaping_end(2, 400.0);
    drain(3000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
    shaped_classes_in_turn();
    all_drop_counters(numbers);
    for (int c = CLASS_A; c <= CLASS_C; c++)
      numbers.push_back(counter_tx_frames(2, c));
    check_counters(numbers);
  endtask

  // Port 0 sends B excess and port 1 class C to port 2, whose shaper stays
  // open. Once both queues hold frames, port 2 must send the two classes in turn.
  task automatic shaped_classes_in_turn();
    int repeats;
    for (int p = 0; p < 2; p++) begin
      full_load(p);
      profile[p].short_percent = 0;
      profile[p].medium_percent = 100;
      profile[p].length_high = 200;
      profile[p].long_run_percent = 0;
      profile[p].group_percent = 0;
      profile[p].miss_percent = 0;
      profile[p].contexts = p == 0 ? '{2} : '{3};
    end
    tx_ready_percent[2] = 0;
    traffic_on(4'b0011);
    #(6000.0);

    // Log the classes in the order port 2 sends them, once the frames that
    // the transmit FIFO took before the C queue held any have left
    tx_ready_percent[2] = 100;
    #(4000.0);
    turn_classes.delete();
    turn_log = 1;
    #(12000.0);
    turn_log = 0;
    drain(2000.0);
    repeats = 0;
    for (int k = 1; k < turn_classes.size(); k++)
      if (turn_classes[k] == turn_classes[k - 1]) begin
        repeats++;
        if (repeats <= 3)
          fail($sformatf("port 2 sent two %s frames in a row, %0d and %0d of %0d, while both shaped queues held frames",
                         class_name(turn_classes[k]), k - 1, k, turn_classes.size()));
      end
    if (turn_classes.size() < 20)
      fail($sformatf("port 2 sent only %0d shaped frames while both shaped queues held frames",
                     turn_classes.size()));
    progress($sformatf("port 2 sent %0d B excess and C frames with %0d repeats of a class, drained, %0d frames delivered",
                       turn_classes.size(), repeats, board.delivered_count));
  endtask

  // Run: remap, flood and wrap

  task automatic test_remap_flood_wrap();
    int numbers[$];
    mrb_config state;
    bit [47:0] first_station;
    bit [47:0] second_station;
    bit [47:0] unreachable;
    bit [47:0] one_way;
    bit [47:0] crossing;
    bit [47:0] swap_x;
    bit [47:0] swap_y;
    bit [63:0] entry_x;
    bit [63:0] entry_y;
    int swap_index;
    bit [31:0] status_word;
    for (int p = 0; p < 4; p++)
      rclk_period[p] = RCLK_NS;
    start_bench();
    state = board.config_now();
    configure_network(state);

    // Two stations with one fold and the same low bits, one per table
    first_station = station_address(1, 3, 7);
    second_station = first_station ^ (48'h0A5 << 9) ^ (48'h0A5 << 18);
    if (hash0(first_station) != hash0(second_station))
      fail("the pair of stations does not share a set index");
    write_remap(state, 0, hash0(first_station), remap_entry(first_station, 3, 0, 1));
    write_remap(state, 1, hash1(second_station), remap_entry(second_station, 13, 1, 1));

    // a station with no topology, and one reached on ringlet 0 only
    unreachable = station_address(1, 200, 2);
    add_station(state, unreachable, 200, 0);
    one_way = station_address(1, 7, 2);
    add_station(state, one_way, 7, 1);
    write_topology(state, 1, 7, {8'd0, 8'd7, 8'd0, 8'd7});
    write_topology(state, 1, 200, 32'h0);

    // a ring A station that port 2 reaches on ringlet 1, through port 1's lane 0
    crossing = station_address(0, 13, 2);
    add_station(state, crossing, 13, 1);

    for (int p = 0; p < 4; p++) begin
      full_load(p);
      profile[p].gap_percent = 30;
      profile[p].gap_max = 40;
      profile[p].group_percent = 10;
      profile[p].miss_percent = 10;
      profile[p].long_run_percent = 2;
    end
    profile[0].unicast.push_back(first_station);
    profile[0].unicast.push_back(second_station);
    profile[0].unicast.push_back(unreachable);
    profile[1].unicast.push_back(one_way);
    profile[1].unicast.push_back(first_station);
    profile[2].unicast.push_back(crossing);
    progress("tables configured");
    traffic_on(4'hF);
    #(8000.0);
    progress($sformatf("unwrapped: %0d frames delivered", board.delivered_count));

    // Far ring B wraps, reported by one of its ports only
    @(posedge rclk[2]);
    set_wrap(2, 1);
    #(8000.0);
    reg_read(REG_PORT_STATUS, status_word);
    if (status_word[9:4] != 6'b10_0100)
      fail($sformatf("PORT_STATUS reads %08h with ring B wrapped at port 2", status_word));
    reg_expect(port_register(2, WORD_STATUS), 32'h3, 32'h3, "port 2 PORT_STATUS with its wrap");
    reg_expect(port_register(3, WORD_STATUS), 32'h1, 32'h3, "port 3 PORT_STATUS without wrap");
    ahb_sync();
    progress($sformatf("ring B wrapped: %0d frames delivered", board.delivered_count));
    @(posedge rclk[2]);
    set_wrap(2, 0);

    // Source ring A wraps: floods only from ringlet 1, then from ringlet 0
    // while port 1 is down
    write_flood_select(2'b01);
    @(posedge rclk[0]);
    set_wrap(0, 1);
    @(posedge rclk[1]);
    set_wrap(1, 1);
    #(8000.0);
    progress($sformatf("ring A wrapped: %0d frames delivered", board.delivered_count));
    begin
      longint isolation;
      longint restart;
      wait_busy(1);
      stop_and_restart(1, 5000.0, isolation, restart);
    end
    #(3000.0);
    @(posedge rclk[0]);
    set_wrap(0, 0);
    @(posedge rclk[1]);
    set_wrap(1, 0);
    write_flood_select(2'b00);

    // Rewrite one entry between two stations under traffic: both halves
    // differ, so a torn entry sends a frame to the wrong far station
    swap_x = station_address(1, 0, 9);
    swap_y = swap_x ^ (48'h133 << 0) ^ (48'h133 << 9);
    swap_index = hash0(swap_x);
    if (hash0(swap_y) != swap_index || swap_x[47:32] != swap_y[47:32])
      fail("the rewritten pair does not share an entry");
    entry_x = remap_entry(swap_x, 6, 0, 1);
    entry_y = remap_entry(swap_y, 11, 1, 1);
    begin
      mrb_config changed;
      changed = board.config_change_begin();
      write_remap(changed, 0, swap_index, entry_x);
      config_done();
    end
    profile[1].unicast.push_back(swap_x);
    profile[1].unicast.push_back(swap_y);
    profile[1].unicast.push_back(swap_x);
    profile[1].unicast.push_back(swap_y);
    profile[1].gap_percent = 0;
    for (int k = 0; k < 16; k++) begin
      mrb_config changed;
      bit [63:0] entry;
      entry = k % 2 == 0 ? entry_y : entry_x;
      changed = board.config_change_begin();
      reg_write(REG_REMAP_LO, entry[31:0]);
      reg_write(REG_REMAP_HI, entry[63:32]);
      reg_write(REG_REMAP_CMD, 1);
      changed.remap[0][swap_index] = entry;
      config_done();
      #(random.range(300, 900) * 1.0);
    end
    progress($sformatf("entry rewritten 16 times: %0d frames delivered", board.delivered_count));
    drain(2000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));

    // Word 1 of these frames carries 3 in bits 26:16, where word 4 carries
    // LEN, so a start rule that read the wrong word would start them early
    transmit_start(station_address(0, 3, 0));
    all_drop_counters(numbers);
    check_counters(numbers);
  endtask

  // Port 2 sends a 1,600-byte and a 64-byte frame in turn, each alone, to
  // idle port 0. The long frame waits for 32 words in the transmit FIFO and
  // the short one for all 16 of its words, and the rewrite writes one word
  // per core cycle, so the long frame starts 128 ns later after its eof.
  // Each delay carries up to one core cycle of receive crossing and one
  // rclk cycle of transmit crossing, so the difference is 107 ns or more
  // under the rule, and 21 ns or less for a start that waits for the same
  // words in both frames. The bound sits halfway, at 64 ns.
  task automatic transmit_start(bit [47:0] destination);
    realtime delay [2];
    realtime difference;
    for (int pair = 0; pair < 3; pair++) begin
      for (int k = 0; k < 2; k++) begin
        frame_record record;
        int waited;
        record = make_frame(2, destination, 0, k == 0 ? LEN_MAX : 64, 0);

        // Hold the last word back for 40 rclk cycles, so that it finds the
        // hold queue, the lookup and the switch caught up and passes the
        // receive path as fast whatever the frame's length
        record.last_word_delay = 40;
        rx_pending[2].push_back(record);

        // wait for the frame at port 0
        waited = 0;
        while (!record.delivered && waited < 4000) begin
          @(posedge clk_core);
          waited++;
        end
        if (!record.delivered || record.delivered_port != 0) begin
          fail($sformatf("frame %0d of %0d bytes from port 2 did not leave port 0", record.id,
                         record.frame.length()));
          return;
        end
        delay[k] = tx_start_time[0] - record.eof_time;

        // leave both ports idle before the next frame
        #(300.0);
      end
      difference = delay[0] - delay[1];
      progress($sformatf("sof at port 0 %.1f ns after eof at port 2 for 1,600 bytes, %.1f ns for 64 bytes, %.1f ns apart",
                         delay[0], delay[1], difference));
      if (difference < 64.0)
        fail($sformatf("a 1,600-byte frame left idle port 0 only %.1f ns later after its eof than a 64-byte frame, expected 64 ns or more",
                       difference));
    end
  endtask

  // Run: header errors

  task automatic push_good(int port, int count);
    repeat (count)
      rx_pending[port].push_back(generate_frame(port));
  endtask

  task automatic push_error(int port, int kind);
    frame_record record;
    int length;
    bit [47:0] destination;
    destination = profile[port].unicast[random.range(0, 1)];
    case (kind)
      0: begin
        record = make_frame(port, destination, 0, random.range(LEN_MIN, 400), 0);
        record.frame.words[4][15:0] ^= 16'h1 << random.range(0, 15);
        record.rx_drop = DROP_HEC;
      end
      1: begin
        record = make_frame(port, destination, 0, random.range(20, LEN_MIN - 1), 0);
        record.rx_drop = DROP_LENGTH;
      end
      2: begin
        length = random.chance(50) ? random.range(LEN_MAX + 1, LEN_MAX + 80) : random.range(2000, 65535);
        record = make_frame(port, destination, 0, length, 0);
        if (length > LEN_MAX + 80) begin
          record.frame.words = record.frame.words[0:15];
          record.frame.wire_bytes = 64;
        end
        record.rx_drop = DROP_LENGTH;
      end
      3: begin
        // early eof: fewer words than LEN
        length = random.range(100, 800);
        record = make_frame(port, destination, 0, length, 0);
        record.frame.wire_bytes = random.range(24, 4 * ((length + 3) / 4 - 1));
        record.frame.words = record.frame.words[0:(record.frame.wire_bytes + 3) / 4 - 1];
        record.rx_drop = DROP_CUT;
      end
      4: begin
        // late eof: words beyond LEN
        length = random.range(LEN_MIN, 600);
        record = make_frame(port, destination, 0, length, 0);
        repeat (random.range(1, 40))
          record.frame.words.push_back(random.next());
        record.frame.wire_bytes = 4 * record.frame.words.size() - random.range(0, 3);
        record.rx_drop = DROP_CUT;
      end
      default: begin
        // a new sof in mid-frame ends this one without eof
        length = random.range(200, 800);
        record = make_frame(port, destination, 0, length, 0);
        record.frame.words = record.frame.words[0:random.range(6, (length + 3) / 4 - 2)];
        record.frame.wire_bytes = 4 * record.frame.words.size();
        record.omit_eof = 1;
        record.rx_drop = DROP_CUT;
      end
    endcase
    rx_pending[port].push_back(record);
  endtask

  task automatic test_header_errors();
    int numbers[$];
    for (int p = 0; p < 4; p++)
      rclk_period[p] = RCLK_NS;
    start_bench();
    configure_network(board.config_now());
    progress("network configured");

    // Let every MAC pause between the words of its frames, headers included
    for (int p = 0; p < 4; p++) begin
      full_load(p);
      tx_ready_percent[p] = 80;
      rx_bubble_percent[p] = 20;
      push_good(p, 2);
      for (int round = 0; round < 3; round++)
        for (int kind = 0; kind < 6; kind++) begin
          push_error(p, (kind + p + round) % 6);
          push_good(p, random.range(1, 2));
        end
    end
    drain(2000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
    all_drop_counters(numbers);
    check_counters(numbers);
  endtask

  // Run: AHB register map

  task automatic expect_error(bit write, bit [31:0] address, bit [2:0] size);
    bit [31:0] data;
    int status;
    ahb_access(write, address, 32'hFFFF_FFFF, size, data, status);
    if (status != AHB_ERROR)
      fail($sformatf("%s of size %0d at %08h ended with status %0d, expected ERROR",
                     write ? "write" : "read ", size, address, status));
  endtask

  // A distinct value for each meter word, so a decode fault shows as a wrong read
  function automatic bit [31:0] meter_pattern(int port, int context_number, int field);
    bit [31:0] value;
    value = 32'h1000 * port + 32'h0100 * context_number + 32'h0010 * field + 32'h0005;
    if (field == 0)
      value[16] = context_number[0] ^ port[0];
    return value ^ 32'h0000_A000;
  endfunction

  bit [1:0] idle_kinds [2] = '{2'b00, 2'b01};

  task automatic check_read_write(bit [31:0] address, bit [31:0] mask, string name);
    bit [31:0] patterns [4];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[k]) begin
      reg_write(address, patterns[k]);
      reg_expect(address, patterns[k], mask, name);
    end
  endtask

  task automatic test_ahb_regs();
    int numbers[$];
    mrb_config state;
    bit [31:0] data;
    longint value;
    longint sum_frames;
    longint sum_bytes;
    bit [31:0] unmapped [8];
    for (int p = 0; p < 4; p++) begin
      rclk_period[p] = RCLK_NS;
      fair_rate[p] = 16'h1230 + p;
    end
    start_bench();
    state = board.config_now();
    wait_core(40);

    // reset values
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_PORT_STATUS, 32'h0000_000F, 32'h0000_03FF, "PORT_STATUS");
    reg_expect(REG_FLOOD_SEL, 0, 32'h3, "FLOOD_SEL");
    reg_expect(REG_REMAP_INDEX, 0, 32'h3FF, "REMAP_INDEX");
    reg_expect(REG_REMAP_LO, 0, 32'hFFFF_FFFF, "REMAP_LO");
    reg_expect(REG_REMAP_HI, 0, 32'hFFFF_FFFF, "REMAP_HI");
    reg_expect(REG_TOPO_INDEX, 0, 32'h1FF, "TOPO_INDEX");
    reg_expect(REG_TOPO_DATA, 0, 32'hFFFF_FFFF, "TOPO_DATA");
    reg_expect(REG_CNT_INDEX, 0, 32'h7F, "CNT_INDEX");
    reg_expect(REG_CNT_LO, 0, 32'hFFFF_FFFF, "CNT_LO");
    reg_expect(REG_CNT_HI, 0, 32'hFFFF_FFFF, "CNT_HI");
    for (int p = 0; p < 4; p++) begin
      int context_number;
      reg_expect(port_register(p, WORD_STATUS), {fair_rate[p], 16'h0001}, 32'hFFFF_0003,
                 $sformatf("port %0d PORT_STATUS", p));
      reg_expect(port_register(p, WORD_SHAPER_BURST), 16'h0640, 32'hFFFF,
                 $sformatf("port %0d SHAPER_BURST", p));
      reg_expect(port_register(p, WORD_STOP_COUNT), 0, 32'hFFFF, $sformatf("port %0d STOP_COUNT", p));
      context_number = random.range(0, CONTEXTS_PRESENT - 1);
      reg_expect(meter_register(p, context_number, 0), 32'h0280, 32'h1FFFF, "METER_CIR");
      reg_expect(meter_register(p, context_number, 1), 32'h0280, 32'hFFFF, "METER_PIR");
      reg_expect(meter_register(p, context_number, 2), 32'h0640, 32'hFFFF, "METER_CBS");
      reg_expect(meter_register(p, context_number, 3), 32'h0640, 32'hFFFF, "METER_PBS");
      // context 63 is above every accepted METER_CONTEXTS
      for (int field = 0; field < 4; field++)
        reg_expect(meter_register(p, 63, field), 0, 32'hFFFF_FFFF, "context 63 word");
    end
    progress("reset values checked");

    // read and write
    check_read_write(REG_FLOOD_SEL, 32'h3, "FLOOD_SEL");
    check_read_write(REG_REMAP_INDEX, 32'h3FF, "REMAP_INDEX");
    check_read_write(REG_REMAP_LO, 32'hFFFF_FFFF, "REMAP_LO");
    check_read_write(REG_REMAP_HI, 32'h03FF_FFFF, "REMAP_HI");
    check_read_write(REG_TOPO_INDEX, 32'h1FF, "TOPO_INDEX");
    check_read_write(REG_TOPO_DATA, 32'hFFFF_FFFF, "TOPO_DATA");
    check_read_write(REG_CNT_INDEX, 32'h7F, "CNT_INDEX");
    reg_write(REG_FLOOD_SEL, 0);
    for (int p = 0; p < 4; p++) begin
      int context_number;
      context_number = random.range(0, CONTEXTS_PRESENT - 1);
      check_read_write(port_register(p, WORD_SHAPER_BURST), 32'hFFFF, "SHAPER_BURST");
      check_read_write(meter_register(p, context_number, 0), 32'h1FFFF, "METER_CIR");
      check_read_write(meter_register(p, context_number, 1), 32'hFFFF, "METER_PIR");
      check_read_write(meter_register(p, context_number, 2), 32'hFFFF, "METER_CBS");
      check_read_write(meter_register(p, context_number, 3), 32'hFFFF, "METER_PBS");
      reg_write(port_register(p, WORD_SHAPER_BURST), 16'h0640);
      write_meter(state, p, context_number, 17'h0280, 16'h0280);
      write_bursts(state, p, context_number, 16'h0640, 16'h0640);
      reg_write(meter_register(p, 63, 0), 32'h1FFFF);
      reg_expect(meter_register(p, 63, 0), 0, 32'hFFFF_FFFF, "context 63 after a write");
    end

    // table entries through the staging registers
    begin
      bit [63:0] entry;
      entry = remap_entry(random.address() & ~(48'h1 << 40), random.range(0, 255), 1, 1);
      write_remap(state, 1, 300, entry);
      reg_write(REG_REMAP_LO, 0);
      reg_write(REG_REMAP_HI, 0);
      reg_write(REG_REMAP_INDEX, {1'b1, 9'd300});
      reg_write(REG_REMAP_CMD, 2);
      reg_expect(REG_REMAP_LO, entry[31:0], 32'hFFFF_FFFF, "remap entry read back, low");
      reg_expect(REG_REMAP_HI, entry[63:32], 32'h03FF_FFFF, "remap entry read back, high");
      write_remap(state, 1, 300, 64'h0);
      write_topology(state, 1, 77, 32'h1122_3344);
      reg_write(REG_TOPO_DATA, 0);
      reg_write(REG_TOPO_INDEX, {1'b1, 8'd77});
      reg_write(REG_TOPO_CMD, 2);
      reg_expect(REG_TOPO_DATA, 32'h1122_3344, 32'hFFFF_FFFF, "topology entry read back");
      write_topology(state, 1, 77, 32'h0);
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_PORT_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_PORT_STATUS, 32'h0000_000F, 32'h0000_03FF, "PORT_STATUS after a write");
    reg_write(REG_CNT_LO, 32'hFFFF_FFFF);
    reg_expect(REG_CNT_LO, 0, 32'hFFFF_FFFF, "CNT_LO after a write");
    reg_write(port_register(3, WORD_STOP_COUNT), 32'hFFFF);
    reg_expect(port_register(3, WORD_STOP_COUNT), 0, 32'hFFFF, "STOP_COUNT after a write");

    // unmapped addresses read 0 and ignore writes; higher bits are ignored
    unmapped = '{32'h000C, 32'h0030, 32'h0050, 32'h0FFC, 32'h5000, 32'h9F00, 32'h0, 32'h0};
    unmapped[6] = port_register(0, 3);
    unmapped[7] = port_register(2, 'h3FF);
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_expect(unmapped[k], 0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_expect(32'hABCD_0000, ID_VALUE, 32'hFFFF_FFFF, "ID through high address bits");
    reg_expect(REG_FLOOD_SEL, 0, 32'h3, "FLOOD_SEL after unmapped writes");

    // sizes other than a word
    expect_error(1, REG_FLOOD_SEL, 3'd0);
    expect_error(1, REG_FLOOD_SEL, 3'd1);
    expect_error(0, REG_ID, 3'd0);
    expect_error(0, REG_ID, 3'd1);
    expect_error(0, REG_ID, 3'd3);
    expect_error(1, port_register(1, WORD_SHAPER_BURST), 3'd1);
    reg_expect(REG_FLOOD_SEL, 0, 32'h3, "FLOOD_SEL after refused writes");
    reg_expect(port_register(1, WORD_SHAPER_BURST), 16'h0640, 32'hFFFF,
               "SHAPER_BURST after a refused write");
    progress("register map checked");

    // every meter word of every present context, all written before any is read back
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < CONTEXTS_PRESENT; c++)
        for (int field = 0; field < 4; field++)
          reg_write(meter_register(p, c, field), meter_pattern(p, c, field));
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < CONTEXTS_PRESENT; c++)
        for (int field = 0; field < 4; field++)
          reg_expect(meter_register(p, c, field), meter_pattern(p, c, field), field == 0 ? 32'h1FFFF : 32'hFFFF,
                     $sformatf("port %0d context %0d meter word %0d", p, c, field));
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < CONTEXTS_PRESENT; c++) begin
        write_meter(state, p, c, 17'h0280, 16'h0280);
        write_bursts(state, p, c, 16'h0640, 16'h0640);
      end
    progress("every meter word checked");

    // IDLE and BUSY transfers with hsel high take no action and get no wait state
    ahb_sync();
    foreach (idle_kinds[k]) begin
      @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b1;
      ahb_haddr = REG_FLOOD_SEL;
      ahb_htrans = idle_kinds[k];
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'h3;
      repeat (2) begin
        @(posedge hclk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("htrans %b with hsel gave hreadyout %b hresp %b", idle_kinds[k], ahb_hreadyout,
                         ahb_hresp));
      end
    end
    reg_expect(REG_FLOOD_SEL, 0, 32'h3, "FLOOD_SEL after IDLE and BUSY writes");
    progress("IDLE and BUSY transfers checked");

    // Counter snapshot-and-clear while the counters increment
    configure_network(state);
    for (int p = 0; p < 4; p++) begin
      full_load(p);
      profile[p].contexts = '{0};
      profile[p].long_run_percent = 0;
    end
    traffic_on(4'hF);
    sum_frames = 0;
    sum_bytes = 0;
    for (int k = 0; k < 12; k++) begin
      #(random.range(200, 1500) * 1.0);
      counter_read(counter_rx_frames(0, CLASS_A), 1, value);
      sum_frames += value;
      counter_read(counter_rx_bytes(0, CLASS_A), 1, value);
      sum_bytes += value;
    end
    progress("snapshots taken under traffic");

    // Meter write during traffic: port 2 context 0 flips its committed class
    class_override[2][0] = 4'b0011;
    for (int k = 0; k < 10; k++) begin
      mrb_config changed;
      bit [16:0] cir;
      cir = k % 2 == 0 ? 17'h1FFFF : 17'h0FFFF;
      changed = board.config_change_begin();
      changed.meter_cir[2][0] = cir;
      reg_write(meter_register(2, 0, 0), cir);
      config_done();
      #(random.range(300, 800) * 1.0);
    end
    drain(2000.0);
    counter_read(counter_rx_frames(0, CLASS_A), 1, value);
    sum_frames += value;
    counter_read(counter_rx_bytes(0, CLASS_A), 1, value);
    sum_bytes += value;
    begin
      longint frames;
      longint bytes;
      longint class_a;
      longint class_b;
      frames = 0;
      bytes = 0;
      foreach (board.by_source[0][i])
        if (board.by_source[0][i].complete) begin
          frames++;
          bytes += board.by_source[0][i].frame.length();
        end
      if (sum_frames != frames || sum_bytes != bytes)
        fail($sformatf("snapshots of port 0 sum to %0d frames and %0d bytes, %0d and %0d were received",
                       sum_frames, sum_bytes, frames, bytes));
      frames = 0;
      foreach (board.by_source[2][i])
        if (board.by_source[2][i].complete)
          frames++;
      counter_read(counter_rx_frames(2, CLASS_A), 0, class_a);
      counter_read(counter_rx_frames(2, CLASS_B), 0, class_b);
      if (class_a + class_b != frames)
        fail($sformatf("port 2 counted %0d class A and %0d class B frames of %0d", class_a, class_b,
                       frames));
      progress($sformatf("port 2 counted %0d class A and %0d class B frames while its meter changed",
                         class_a, class_b));
    end

    // counter numbers that count nothing
    begin
      int unused [4];
      unused = '{'h60, 'h6D, 'h72, 'h7F};
      foreach (unused[k]) begin
        counter_read(unused[k], 0, value);
        if (value != 0)
          fail($sformatf("counter %02h reads %0d, expected 0", unused[k], value));
      end
    end
    all_drop_counters(numbers);
    check_counters(numbers);
  endtask

  // Run: contention of two sources for one egress port

  task automatic test_contention();
    int numbers[$];
    mrb_config state;
    longint words_start [4];
    longint edges_start [4];
    real share [4];
    real egress_rate [4];
    for (int p = 0; p < 4; p++)
      rclk_period[p] = RCLK_NS;
    start_bench();
    state = board.config_now();
    program_topology(state, '{3, 6, 11});

    // Every source of ring A sends class A to port 2, every source of ring
    // B class B to port 0. One class per egress port, because strict
    // priority between classes may rightly hold one source back.
    for (int p = 0; p < 4; p++) begin
      bit [47:0] address;
      int station;
      station = p % 2 == 0 ? 3 : 11;
      address = station_address(1 - p / 2, station, 4);
      add_station(state, address, station, 0);
      full_load(p);
      profile[p].unicast = '{address};
      profile[p].group_percent = 0;
      profile[p].miss_percent = 0;
      profile[p].long_run_percent = 4;
      profile[p].contexts = p < 2 ? '{0} : '{1};
      profile[p].long_run_context = p < 2 ? 0 : 1;
      stall_check[p] = 1;
      stall_egress[p] = p < 2 ? 2 : 0;
      write_meter(state, p, 0, 17'h0FFFF, 16'hFFFF);
      write_meter(state, p, 1, 17'h1FFFF, 16'hFFFF);
    end
    progress("all sources aimed at ports 0 and 2");
    traffic_on(4'hF);
    #(8000.0);
    starve_check = 1;
    for (int p = 0; p < 4; p++) begin
      words_start[p] = rx_words[p];
      edges_start[p] = tx_edges[p];
      egress_rate[p] = tx_words[p];
    end
    for (int step = 0; step < 4; step++) begin
      #(6000.0);
      progress($sformatf("%0d frames delivered", board.delivered_count));
    end
    starve_check = 0;
    for (int p = 0; p < 4; p++) begin
      share[p] = real'(rx_words[p] - words_start[p]);
      egress_rate[p] = real'(tx_words[p] - egress_rate[p]) / real'(tx_edges[p] - edges_start[p]);
    end
    for (int e = 0; e < 4; e += 2) begin
      int first_source;
      real total;
      first_source = e == 2 ? 0 : 2;
      total = share[first_source] + share[first_source + 1];
      // The shares are printed only: a window holds a few frames of random
      // length each, so they say little. The check that both sources
      // progress is the bound on bytes from one while the other waits.
      progress($sformatf("port %0d sends %.4f words per cycle, ports %0d and %0d took %.3f and %.3f of it in %0d and %0d frames",
                         e, egress_rate[e], first_source, first_source + 1,
                         share[first_source] / total, share[first_source + 1] / total,
                         window_frames[first_source], window_frames[first_source + 1]));
      if (egress_rate[e] < 0.95)
        fail($sformatf("port %0d sent only %.4f words per cycle under contention", e, egress_rate[e]));
    end
    drain(2000.0);
    for (int p = 0; p < 4; p++)
      stall_check[p] = 0;
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
    short_against_long(state);
    wait_beside_full_queue(state);
    all_drop_counters(numbers);
    check_counters(numbers);
  endtask

  // Port 1 sends minimum frames back to back and port 0 sends 1,600-byte
  // frames, both class A into port 2's queue, and every fourth long frame
  // to idle port 3. Both sources must keep delivering.
  task automatic short_against_long(mrb_config state);
    bit [47:0] to_port2;
    bit [47:0] to_port3;
    realtime window_start;
    realtime window_end;
    longint cycles;
    int frames [2][4];
    longint bytes [2][4];
    int floor_long;
    int floor_short;
    to_port2 = profile[0].unicast[0];
    to_port3 = station_address(1, 11, 6);
    add_station(state, to_port3, 11, 1);
    ahb_sync();
    for (int k = 0; k < 32; k++)
      rx_pending[0].push_back(make_frame(0, k % 4 == 3 ? to_port3 : to_port2, 0, LEN_MAX, 0));
    full_load(1);
    profile[1].short_percent = 100;
    profile[1].length_low = LEN_MIN;
    profile[1].length_high = LEN_MIN;
    profile[1].long_run_percent = 0;
    profile[1].gap_percent = 0;
    profile[1].contexts = '{0};
    profile[1].enabled = 1;
    progress("port 0 sends 1,600-byte frames and port 1 24-byte frames to port 2");
    #(10000.0);
    window_start = $realtime;
    for (int step = 0; step < 4; step++) begin
      #(20000.0);
      progress($sformatf("%0d frames delivered", board.delivered_count));
    end
    window_end = $realtime;
    profile[1].enabled = 0;
    rx_pending[0].delete();

    // count what each source delivered in the window
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < 4; e++) begin
        frames[s][e] = 0;
        bytes[s][e] = 0;
      end
    for (int s = 0; s < 2; s++)
      foreach (board.by_source[s][i]) begin
        frame_record record;
        record = board.by_source[s][i];
        if (record.delivered && record.delivered_time >= window_start && record.delivered_time < window_end) begin
          frames[s][record.delivered_port]++;
          bytes[s][record.delivered_port] += record.frame.length();
        end
      end
    cycles = longint'((window_end - window_start) / RCLK_NS);
    floor_long = admission_floor(256, LEN_MAX, cycles);
    floor_short = admission_floor(256, LEN_MIN, cycles);
    progress($sformatf("in %0d rclk cycles port 2 sent %0d frames (%0d bytes) from port 0 and %0d frames (%0d bytes) from port 1, port 3 sent %0d from port 0; floors %0d and %0d frames",
                       cycles, frames[0][2], bytes[0][2], frames[1][2], bytes[1][2], frames[0][3],
                       floor_long, floor_short));
    if (frames[0][2] < floor_long)
      fail($sformatf("port 0 delivered %0d frames (%0d bytes) to port 2 against a floor of %0d (%0d bytes)",
                     frames[0][2], bytes[0][2], floor_long, floor_long * LEN_MAX));
    if (frames[1][2] < floor_short)
      fail($sformatf("port 1 delivered %0d frames (%0d bytes) to port 2 against a floor of %0d (%0d bytes)",
                     frames[1][2], bytes[1][2], floor_short, floor_short * LEN_MIN));
    if (frames[0][3] < 1)
      fail("port 0 delivered no frame to idle port 3 while its frames for port 2 waited");
    drain(2000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
  endtask

  // Port 2's MAC takes nothing while port 1 fills queue A there, so that
  // port 1's next frame waits for a region. Port 0's class B frame for port 2
  // must still take its region in queue B, and port 0 goes on sending to
  // port 3. Port 0's receive path then fills through the switch.
  task automatic wait_beside_full_queue(mrb_config state);
    bit [47:0] to_port2;
    bit [47:0] to_port3;
    longint held_start;
    longint stalls_start;
    longint edges_start;
    real stalled;
    to_port2 = profile[0].unicast[0];
    to_port3 = station_address(1, 11, 7);
    add_station(state, to_port3, 11, 1);
    ahb_sync();
    tx_ready_percent[2] = 0;

    // fill port 2's transmit FIFO and queue A with minimum frames
    full_load(1);
    profile[1].short_percent = 100;
    profile[1].length_low = LEN_MIN;
    profile[1].length_high = LEN_MIN;
    profile[1].long_run_percent = 0;
    profile[1].group_percent = 0;
    profile[1].miss_percent = 0;
    profile[1].contexts = '{0};
    traffic_on(4'b0010);
    #(10000.0);
    held_start = rx_stalls[1];
    #(1000.0);
    if (rx_stalls[1] - held_start < 60)
      fail($sformatf("port 1 stalled for only %0d cycles of 1 us while port 2's MAC took nothing",
                     rx_stalls[1] - held_start));
    progress("queue A at port 2 is full and port 1 is held back");

    // one class B frame to port 2, then class B to port 3
    rx_pending[0].push_back(make_frame(0, to_port2, 1, 64, 0));
    full_load(0);
    profile[0].unicast = '{to_port3};
    profile[0].contexts = '{1};
    profile[0].long_run_percent = 0;
    profile[0].group_percent = 0;
    profile[0].miss_percent = 0;
    traffic_on(4'b0001);
    #(2000.0);
    stalls_start = rx_stalls[0];
    edges_start = rx_edges[0];
    #(8000.0);
    stalled = real'(rx_stalls[0] - stalls_start) / real'(rx_edges[0] - edges_start);
    progress($sformatf("port 0 stalled in %.4f of its cycles while port 1 waited for queue A", stalled));
    if (stalled > 0.02)
      fail($sformatf("port 0 stalled in %.4f of its cycles behind port 1's wait for another queue", stalled));
    fill_through_switch(to_port2);
    tx_ready_percent[2] = 100;
    drain(2000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
  endtask

  // Port 0's class A frames for port 2 now wait at the switch. The first
  // frame fills the lane store and the switch buffer up to ing_stall, so the
  // second meets a held ingress and is taken to exactly its receive fill.
  task automatic fill_through_switch(bit [47:0] to_port2);
    frame_record first;
    frame_record second;
    int first_bytes;
    int waited;

    // let port 0's frames for port 3 leave
    profile[0].enabled = 0;
    while (rx_current[0] != null || rx_pending[0].size() > 0)
      wait_core(16);
    #(2000.0);

    // send both frames to port 2, back to back
    first_bytes = 8 * (LANE_STORE_WORDS + SWITCH_STALL_WORDS);
    first = make_frame(0, to_port2, 0, first_bytes, 0);
    second = make_frame(0, to_port2, 0, LEN_MAX, 0);
    fill_watch[0] = 1;
    rx_pending[0].push_back(first);
    rx_pending[0].push_back(second);
    progress($sformatf("port 0 sends %0d and %0d bytes of class A to port 2, whose queue A is full", first_bytes,
                       LEN_MAX));
    waited = 0;
    while (fill_watch[0] && waited < 4000) begin
      @(posedge rclk[0]);
      waited++;
    end

    // judge the count at the fall
    if (fill_watch[0]) begin
      fill_watch[0] = 0;
      fail($sformatf("mac0_rx_ready did not fall within %0d rclk cycles", waited));
    end else if (fill_frame[0] != second) begin
      fail($sformatf("mac0_rx_ready fell before the %0d-byte frame", LEN_MAX));
    end else if (first.frame_class() != CLASS_A || second.frame_class() != CLASS_A) begin
      fail($sformatf("the fill frames took classes %0d and %0d, not class A", first.frame_class(),
                     second.frame_class()));
    end else if (fill_taken[0] != RECEIVE_FILL_WORDS) begin
      fail($sformatf("mac0_rx_ready fell after %0d words of the %0d-byte frame, %0d expected", fill_taken[0],
                     LEN_MAX, RECEIVE_FILL_WORDS));
    end else begin
      progress($sformatf("mac0_rx_ready fell after %0d words of the %0d-byte frame, %0d expected", fill_taken[0],
                         LEN_MAX, RECEIVE_FILL_WORDS));
    end
  endtask

  // Run: frames that come back to the bridge

  // Queue frames with the bridged mark at a port, each to a remapped
  // station, a missed address or a group address, between plain frames
  task automatic push_returned(int port, int count, ref int pushed [4]);
    repeat (count) begin
      frame_record record;
      bit [47:0] destination;
      int kind;
      kind = random.range(0, 2);
      if (kind == 0) begin
        destination = profile[port].unicast[random.range(0, profile[port].unicast.size() - 1)];
      end else begin
        do begin
          destination = random.address();
          destination[40] = kind == 2;
        end while (kind == 1 && remap_hit(destination));
      end
      record = make_frame(port, destination, random.range(0, 1), random.range(LEN_MIN, 400), kind != 0);
      record.frame.mark_bridged();
      rx_pending[port].push_back(record);
      pushed[port]++;
      push_good(port, random.range(1, 2));
    end
  endtask

  task automatic test_returned_frames();
    int numbers[$];
    int pushed [4];
    for (int p = 0; p < 4; p++) begin
      rclk_period[p] = RCLK_NS;
      pushed[p] = 0;
      returned_count[p] = 0;
    end
    start_bench();
    configure_network(board.config_now());
    for (int p = 0; p < 4; p++) begin
      full_load(p);
      profile[p].gap_percent = 20;
      profile[p].gap_max = 30;
    end
    progress("network configured");

    // no ring wrapped
    for (int p = 0; p < 4; p++)
      push_returned(p, 6, pushed);
    drain(1500.0);
    progress($sformatf("marked frames with no wrap sent, %0d frames delivered", board.delivered_count));

    // ring B wrapped, then ring A wrapped
    @(posedge rclk[3]);
    set_wrap(3, 1);
    #(500.0);
    for (int p = 0; p < 4; p++)
      push_returned(p, 6, pushed);
    drain(1500.0);
    progress($sformatf("marked frames with ring B wrapped sent, %0d frames delivered", board.delivered_count));
    @(posedge rclk[3]);
    set_wrap(3, 0);
    @(posedge rclk[0]);
    set_wrap(0, 1);
    #(500.0);
    for (int p = 0; p < 4; p++)
      push_returned(p, 6, pushed);
    drain(1500.0);
    progress($sformatf("marked frames with ring A wrapped sent, %0d frames delivered", board.delivered_count));

    // Floods with a whole-loop TTL into the wrapped far ring: every copy
    // comes back to that ring's port of its ringlet. Ring A stays wrapped
    // while ring B sends, then ring B is wrapped while ring A sends.
    for (int p = 0; p < 4; p++) begin
      profile[p].group_percent = 60;
      profile[p].miss_percent = 40;
      profile[p].long_run_percent = 0;
      profile[p].long_run_left = 0;
      profile[p].length_high = 600;
    end
    traffic_on(4'b1100);
    #(10000.0);
    drain(1500.0);
    @(posedge rclk[0]);
    set_wrap(0, 0);
    @(posedge rclk[3]);
    set_wrap(3, 1);
    #(500.0);
    traffic_on(4'b0011);
    #(10000.0);
    drain(1500.0);
    @(posedge rclk[3]);
    set_wrap(3, 0);
    progress($sformatf("drained, %0d frames delivered, %0d, %0d, %0d and %0d came back to ports 0 to 3",
                       board.delivered_count, returned_count[0], returned_count[1], returned_count[2],
                       returned_count[3]));
    for (int p = 0; p < 4; p++)
      if (returned_count[p] == 0)
        fail($sformatf("no flood came back to the bridge at port %0d", p));

    // every marked frame is counted as returned at the port that took it
    for (int p = 0; p < 4; p++) begin
      longint value;
      counter_read(counter_drop(p, DROP_RETURNED), 0, value);
      progress($sformatf("port %0d counted %0d returned frames, %0d sent marked and %0d came back",
                         p, value, pushed[p], returned_count[p]));
      if (value != pushed[p] + returned_count[p])
        fail($sformatf("port %0d counted %0d returned frames, expected %0d", p, value,
                       pushed[p] + returned_count[p]));
    end
    all_drop_counters(numbers);
    for (int p = 0; p < 4; p++)
      for (int c = CLASS_A; c <= CLASS_B; c++) begin
        numbers.push_back(counter_rx_frames(p, c));
        numbers.push_back(counter_tx_frames(p, c));
      end
    check_counters(numbers);
  endtask

  // Run: drops at a shaped queue

  // Words per rclk cycle that a port's MAC moved into the bridge meanwhile
  function automatic real receive_rate(int port, longint words_start, longint edges_start);
    return real'(rx_words[port] - words_start) / real'(rx_edges[port] - edges_start);
  endfunction

  task automatic test_shaped_drop();
    int numbers[$];
    mrb_config state;
    bit [47:0] to_port2;
    bit [47:0] to_port3;
    bit [15:0] rates [2];
    longint dropped;
    longint later;
    int lost;
    for (int p = 0; p < 4; p++)
      rclk_period[p] = RCLK_NS;
    fair_rate[2] = 16'h0000;
    start_bench();
    board.shaping_begin(2);
    state = board.config_now();
    configure_network(state);

    // context 3 always red at ports 0 and 1
    for (int p = 0; p < 2; p++) begin
      write_meter(state, p, 3, 17'h10000, 16'h0000);
      write_bursts(state, p, 3, 16'd1600, 16'd0);
    end
    to_port2 = station_address(1, 3, 5);
    add_station(state, to_port2, 3, 0);
    to_port3 = station_address(1, 11, 5);
    add_station(state, to_port3, 11, 1);
    ahb_sync();
    wait_core(4);
    for (int p = 0; p < 2; p++)
      meter.refill(state, p, 1);

    // Port 0 sends class C to port 2 and class A to port 3, which nothing
    // else feeds
    full_load(0);
    profile[0].long_run_percent = 0;
    profile[0].unicast = '{to_port2, to_port3};
    profile[0].unicast_contexts = '{3, 0};
    progress("port 0 sends class C to port 2 and class A to port 3");
    traffic_on(4'b0001);

    // Send enough class C to fill port 2's queue and its shaper's burst
    // twice over before measuring
    begin
      longint bytes;
      int waited;
      bytes = 0;
      waited = 0;
      while (bytes < 2 * (4096 + 1600) && waited < 100) begin
        #(1000.0);
        waited++;
        bytes = 0;
        foreach (board.by_source[0][i])
          if (board.by_source[0][i].complete && board.by_source[0][i].frame_class() == CLASS_C)
            bytes += board.by_source[0][i].frame.length();
      end
      progress($sformatf("port 0 sent %0d bytes of class C", bytes));
      if (bytes < 2 * (4096 + 1600))
        fail($sformatf("port 0 sent only %0d bytes of class C in 100 us with port 2's fair rate at 0", bytes));
    end

    // fair rate 0, then about 25 Mb/s
    rates = '{16'h0000, 16'h0006};
    foreach (rates[k]) begin
      longint words_start;
      longint edges_start;
      real rate;
      fair_rate[2] = rates[k];
      #(2000.0);
      words_start = rx_words[0];
      edges_start = rx_edges[0];
      #(15000.0);
      rate = receive_rate(0, words_start, edges_start);
      progress($sformatf("fair rate %04h at port 2: port 0 receives %.4f words per cycle, %0d frames delivered",
                         rates[k], rate, board.delivered_count));
      if (rate < 0.98)
        fail($sformatf("port 0 received only %.4f words per cycle with port 2's fair rate at %04h",
                       rate, rates[k]));
    end
    profile[0].enabled = 0;
    fair_rate[2] = 16'hFFFF;
    board.shaping_end(2, 400.0);
    drain(2000.0);

    // every class C frame that did not leave is counted at port 2
    lost = 0;
    foreach (board.by_source[0][i])
      if (board.by_source[0][i].complete && !board.by_source[0][i].delivered) begin
        lost++;
        if (board.by_source[0][i].frame_class() != CLASS_C)
          fail($sformatf("frame %0d of class %s was lost", board.by_source[0][i].id,
                         class_name(board.by_source[0][i].frame_class())));
      end
    counter_read(counter_drop(2, DROP_SHAPED), 0, dropped);
    progress($sformatf("%0d class C frames were dropped at port 2, %0d counted", lost, dropped));
    if (lost == 0)
      fail("no class C frame was dropped while port 2's fair rate was 0");
    if (dropped != lost)
      fail($sformatf("port 2 counted %0d drops at its shaped queue, %0d frames were lost", dropped, lost));

    // At the full fair rate both ports of ring A overload port 2's C
    // queue, whose MAC takes 40% of the cycles: the sources are held back
    // and nothing is dropped. Runs of 1,600-byte frames take the shaper's
    // bucket of the same size to 0.
    tx_ready_percent[2] = 40;
    for (int p = 0; p < 2; p++) begin
      full_load(p);
      profile[p].long_run_percent = 25;
      profile[p].long_run_context = 3;
      profile[p].unicast = '{to_port2};
      profile[p].unicast_contexts = '{3};
    end
    traffic_on(4'b0011);
    begin
      longint words_start [2];
      longint edges_start [2];
      longint sent_start;
      longint sent_edges;
      #(20000.0);
      for (int p = 0; p < 2; p++) begin
        words_start[p] = rx_words[p];
        edges_start[p] = rx_edges[p];
      end
      sent_start = tx_words[2];
      sent_edges = tx_edges[2];
      #(24000.0);
      progress($sformatf("full fair rate: ports 0 and 1 receive %.4f and %.4f words per cycle, port 2 sends %.4f",
                         receive_rate(0, words_start[0], edges_start[0]),
                         receive_rate(1, words_start[1], edges_start[1]),
                         real'(tx_words[2] - sent_start) / real'(tx_edges[2] - sent_edges)));
      if (receive_rate(0, words_start[0], edges_start[0]) + receive_rate(1, words_start[1], edges_start[1]) > 0.9)
        fail("port 2's C queue never held back its sources at the full fair rate");
    end
    tx_ready_percent[2] = 100;
    drain(3000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
    counter_read(counter_drop(2, DROP_SHAPED), 0, later);
    if (later != dropped)
      fail($sformatf("port 2 dropped %0d frames at its shaped queue at the full fair rate", later - dropped));
    all_drop_counters(numbers);
    for (int c = CLASS_A; c <= CLASS_C; c++) begin
      numbers.push_back(counter_tx_frames(2, c));
      numbers.push_back(counter_tx_frames(3, c));
    end
    check_counters(numbers);
  endtask

  // Run: MAC-facing outputs and the MAC's frame after a clock stop

  // Hold rclk so that its rising edges are the given time apart, which is
  // below the stop threshold
  task automatic short_stop(int port, realtime rising_gap);
    rclk_hold_level[port] = random.next() % 2;
    rclk_hold[port] = 1;
    wait (rclk_stopped[port]);
    rclk_resume_time[port] = rclk_last_edge[port] + rising_gap - rclk_period[port] / 2.0;
    rclk_hold[port] = 0;
    wait (!rclk_stopped[port]);
  endtask

  // Stop rclk mid-frame and bring it back a given number of core cycles
  // after its last edge, near the moment the stop is declared
  task automatic stop_near_declaration(int port, real offset_cycles, output longint restart,
                                       output bit declared);
    realtime return_time;
    int waited;
    restart = -1;
    wait_busy(port);
    port_fell[port] = 0;
    rclk_hold_level[port] = random.next() % 2;
    rclk_hold[port] = 1;
    wait (rclk_stopped[port]);
    board.disturbance_begin(port);
    port_disturbed[port] = 1;
    rclk_resume_time[port] = rclk_last_edge[port] + offset_cycles * core_period;
    rclk_hold[port] = 0;
    wait (!rclk_stopped[port]);
    return_time = rclk_return_time[port];
    wait_core(60);
    declared = port_fell[port];
    if (declared) begin
      wait_ports(4'hF, 2000, "after a stop near its declaration");
      waited = 0;
      while (!(rx_sof_time[port] > port_rise_time[port]) && waited < 5000) begin
        @(posedge clk_core);
        waited++;
      end
      if (rx_sof_time[port] > port_rise_time[port])
        restart = rx_sof_cycle[port] - rclk_return_cycle[port];
      else
        fail($sformatf("port %0d took no frame within 5000 cycles of its clock's return", port));
      check_low_edges(port);
    end
    wait_core(20);
    board.disturbance_end(port, 400.0);
    port_disturbed[port] = 0;
    if (declared)
      progress($sformatf("rclk%0d back %.1f cycles after its last edge: stop declared, restart %0d cycles, port_up low for %0d rclk edges",
                         port, offset_cycles, restart, low_edges_at_rise[port]));
    else
      progress($sformatf("rclk%0d back %.1f cycles after its last edge: no stop", port, offset_cycles));
  endtask

  // A MAC that resumes its frame after a detected stop: the bridge discards
  // the rest of the frame and takes the next one whole
  task automatic resuming_mac(int port);
    frame_record long_frame;
    int waited;
    long_frame = make_frame(port, profile[port].unicast[0], 0, LEN_MAX, 0);
    rx_pending[port].push_back(long_frame);
    waited = 0;
    while (!(rx_current[port] == long_frame && rx_index[port] >= 10) && waited < 20000) begin
      @(posedge rclk[port]);
      waited++;
    end
    if (rx_current[port] != long_frame) begin
      fail($sformatf("port %0d never started its long frame", port));
      return;
    end
    mac_resumes[port] = 1;
    board.disturbance_begin(port);
    port_disturbed[port] = 1;
    rclk_hold_level[port] = random.next() % 2;
    rclk_hold[port] = 1;
    wait (rclk_stopped[port]);
    #(2000.0);
    rclk_resume_time[port] = $realtime + random.range(1, 12799) / 1000.0;
    rclk_hold[port] = 0;
    wait_ports(4'hF, 2000, "after a stop with a resuming MAC");
    waited = 0;
    while (rx_current[port] == long_frame && waited < 5000) begin
      @(posedge rclk[port]);
      waited++;
    end
    mac_resumes[port] = 0;
    if (!long_frame.abandoned)
      fail($sformatf("the MAC of port %0d never saw port_up low", port));
    wait_core(20);
    board.disturbance_end(port, 400.0);
    port_disturbed[port] = 0;
    progress($sformatf("port %0d discarded the resumed rest of frame %0d", port, long_frame.id));
  endtask

  task automatic test_mac_edges();
    int numbers[$];
    longint isolation;
    longint restart;
    longint worst_restart;
    longint reference [4];
    bit declared;
    int declared_count;
    rclk_period[0] = RCLK_NS * (1.0 + 100.0e-6);
    rclk_period[1] = RCLK_NS * (1.0 - 100.0e-6);
    rclk_period[2] = RCLK_NS;
    rclk_period[3] = RCLK_NS * (1.0 + 100.0e-6);
    start_bench();
    configure_network(board.config_now());
    for (int p = 0; p < 4; p++)
      full_load(p);
    traffic_on(4'hF);
    #(3000.0);

    // stops below the threshold: the frames go on
    for (int p = 0; p < 4; p++)
      port_fell[p] = 0;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++) begin
        wait_busy(p);
        short_stop(p, 20.0 + 10.0 * k);
        #(random.range(200, 600) * 1.0);
      end

    // Rising edges 7.5 core cycles apart, just under the 8-cycle threshold
    for (int p = 0; p < 4; p++) begin
      wait_busy(p);
      short_stop(p, 7.5 * core_period);
      #(random.range(200, 600) * 1.0);
    end
    for (int p = 0; p < 4; p++) begin
      if (port_fell[p])
        fail($sformatf("port_up[%0d] fell for a stop under the threshold", p));
      reg_expect(port_register(p, WORD_STOP_COUNT), 0, 32'hFFFF,
                 $sformatf("port %0d STOP_COUNT after short stops", p));
    end
    ahb_sync();
    progress("short stops passed");

    // core_rst_n alone at eight phases of the ringlet clocks
    for (int k = 0; k < 8; k++) begin
      core_reset_alone(k % 4, k * RCLK_NS / 8.0 + random.range(0, 1500) / 1000.0);
      #(1500.0);
    end

    // detected stops, then clocks that return near the declaration
    worst_restart = 0;
    for (int p = 0; p < 4; p++) begin
      #(random.range(500, 1500) * 1.0);
      wait_busy(p);
      stop_and_restart(p, random.range(1000, 2000) * 1.0, isolation, restart);
      reference[p] = isolation;
      if (restart < 0 || restart > worst_restart)
        worst_restart = restart < 0 ? 1000000 : restart;
    end
    declared_count = 0;
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 6; j++) begin
        #(random.range(300, 900) * 1.0);
        stop_near_declaration(p, reference[p] - 5.0 + 1.1 * j + random.range(0, 100) / 200.0, restart, declared);
        if (declared) begin
          declared_count++;
          if (restart < 0 || restart > worst_restart)
            worst_restart = restart < 0 ? 1000000 : restart;
        end
      end
    progress($sformatf("%0d of 24 stops near their declaration were declared, worst restart %0d cycles",
                       declared_count, worst_restart));
    if (worst_restart > 300)
      fail($sformatf("restart took %0d core cycles, more than 300", worst_restart));

    #(1000.0);
    resuming_mac(1);
    #(2000.0);
    drain(2000.0);
    progress($sformatf("drained, %0d frames delivered", board.delivered_count));
    all_drop_counters(numbers);
    check_counters(numbers);
  endtask

  // Main

  initial begin
    $timeformat(-6, 3, " us", 0);
    clocks_ready = 0;
    checks_armed = 0;
    core_cycles = 0;
    core_period = 8.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 64'd1000003 + test_name.len() * 64'd7919 + test_name[0]);
    for (int p = 0; p < 4; p++) begin
      traffic[p] = new(random.next() + p);
      ready_random[p] = new(random.next() + 16 + p);
      bubble_random[p] = new(seed * 64'd7919 + 32 + p);
    end
    for (int r = 0; r < 2; r++)
      rings[r] = new(r, RING_STATIONS, r == 0 ? BREAK_A : BREAK_B);
    begin
      mrb_config first;
      first = new();
      board = new(first, core_period);
      meter = new(first);
      shaper = new(first);
    end

    // idle inputs, every reset asserted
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
    ahb_hsize = 3'd2;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'h0;
    ahb_address_time = 0;
    shaper_log = 0;
    turn_log = 0;
    starve_check = 0;
    port_up_seen = 4'b0000;
    wrap_state = 4'b0000;
    for (int p = 0; p < 4; p++) begin
      rrst_n[p] = 1'b0;
      rx_valid[p] = 1'b0;
      rx_sof[p] = 1'b0;
      rx_eof[p] = 1'b0;
      rx_bvalid[p] = 4'h0;
      rx_data[p] = 32'h0;
      tx_ready[p] = 1'b1;
      tx_ready_percent[p] = 100;
      fair_rate[p] = 16'hFFFF;
      mac_wrap[p] = 1'b0;
      rclk_period[p] = RCLK_NS;
      rclk_hold[p] = 0;
      rclk_stopped[p] = 0;
      rx_current[p] = null;
      rx_index[p] = 0;
      rx_gap[p] = 0;
      rx_abandon[p] = 0;
      mac_resumes[p] = 0;
      rx_bubble_percent[p] = 0;
      rx_held[p] = 0;
      mac_up_meta[p] = 0;
      mac_up[p] = 0;
      edge_faults[p] = 0;
      low_edges[p] = 0;
      low_edges_at_rise[p] = 0;
      rclk_rise_time[p] = 0;
      rclk_rises[p] = 0;
      rises_at_down[p] = 0;
      rises_at_core_reset[p] = 0;
      returned_count[p] = 0;
      port_rise_time[p] = 0;
      rx_words[p] = 0;
      rx_edges[p] = 0;
      rx_stalls[p] = 0;
      rx_sof_time[p] = 0;
      meter_time[p] = 0;
      tx_in_frame[p] = 0;
      tx_flush[p] = 0;
      tx_words[p] = 0;
      tx_edges[p] = 0;
      port_disturbed[p] = 0;
      port_fell[p] = 0;
      stall_check[p] = 0;
      stall_reported[p] = 0;
      fill_watch[p] = 0;
      fill_frame[p] = null;
      fill_taken[p] = 0;
      unjustified_stall[p] = 0;
      for (int e = 0; e < 4; e++) begin
        reserved_words[p][e] = 0;
        bytes_since[p][e] = 0;
      end
      window_frames[p] = 0;
      for (int c = 0; c < 64; c++)
        class_override[p][c] = 4'b0000;
      profile[p] = new();
    end

    progress($sformatf("seed %0d, core clock %.3f ns", seed, core_period));
    case (test_name)
      "workload":         selected_run = 1;
      "stop_restart":     selected_run = 2;
      "resets":           selected_run = 3;
      "meters":           selected_run = 4;
      "shaper":           selected_run = 5;
      "remap_flood_wrap": selected_run = 6;
      "header_errors":    selected_run = 7;
      "ahb_regs":         selected_run = 8;
      "contention":       selected_run = 9;
      "returned_frames":  selected_run = 10;
      "shaped_drop":      selected_run = 11;
      "mac_edges":        selected_run = 12;
      default: begin
        fail($sformatf("no run named %s", test_name));
        run_finished = 1;
      end
    endcase
    wait (run_finished);
    for (int p = 0; p < 4; p++)
      if (edge_faults[p] > 0)
        progress($sformatf("port %0d MAC outputs changed %0d times between rclk edges", p, edge_faults[p]));
    if (board.errors == 0) begin
      progress("done");
      $display("BENCH PASS");
    end else begin
      progress($sformatf("done with %0d errors", board.errors));
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Each run in a process of its own keeps every process small to compile
  initial begin
    wait (selected_run == 1);
    test_workload();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 2);
    test_stop_restart();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 3);
    test_resets();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 4);
    test_meters();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 5);
    test_shaper();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 6);
    test_remap_flood_wrap();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 7);
    test_header_errors();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 8);
    test_ahb_regs();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 9);
    test_contention();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 10);
    test_returned_frames();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 11);
    test_shaped_drop();
    ahb_sync();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 12);
    test_mac_edges();
    ahb_sync();
    run_finished = 1;
  end

  // Watchdog in simulated time
  initial begin
    watchdog_us = 1000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("[%t] %s: watchdog expired", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// Tonopah-MRB switch path testbench

module tonopah_mrb_paths_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mrb_model_pkg::*;
  import mrb_bench_pkg::*;

  // register addresses
  localparam bit [31:0] REG_PORT_STATUS = 32'h0004;
  localparam bit [31:0] REG_REMAP_INDEX = 32'h0010;
  localparam bit [31:0] REG_REMAP_LO    = 32'h0014;
  localparam bit [31:0] REG_REMAP_HI    = 32'h0018;
  localparam bit [31:0] REG_REMAP_CMD   = 32'h001C;
  localparam bit [31:0] REG_TOPO_INDEX  = 32'h0020;
  localparam bit [31:0] REG_TOPO_DATA   = 32'h0024;
  localparam bit [31:0] REG_TOPO_CMD    = 32'h0028;

  // port register words
  localparam int WORD_STATUS = 'h000;
  localparam int WORD_METER  = 'h100;

  // AHB outcomes
  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_TIMEOUT = 3;

  // clocks and minimum reset lengths
  localparam real HCLK_NS         = 20.0;
  localparam real RCLK_NS         = 12.7987;
  localparam real CORE_RESET_NS   = 200.0;
  localparam real FABRIC_RESET_NS = 100.0;

  // hclk cycles that one phase of a transfer may wait
  localparam int WAIT_LIMIT = 2000;

  localparam real WATCHDOG_US = 60.0;

  // Send class C in context 40, which lies above every accepted METER_CONTEXTS and so has no meter.
  localparam int CONTEXT_UNMETERED = 40;

  // hit target station
  localparam int HIT_STATION = 7;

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

  // bus ready from the only slave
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

  string       test_name;
  int          seed;
  real         core_period;
  bit          clocks_ready = 0;
  int          failures;
  longint      core_cycles;
  longint      release_cycle;
  bench_random random;
  mrb_config   state;
  int          next_id;
  int          selected_run = 0;
  bit          run_finished = 0;

  // ringlet clock control
  realtime rclk_phase [4];
  bit      rclk_hold [4] = '{4{1'b0}};
  real     rclk_pause [4] = '{4{0.0}};
  bit      rclk_stopped [4];
  longint  rclk_last_edge_cycle [4];
  longint  rclk_return_cycle [4];

  // receive side of each MAC
  mrb_frame rx_queue [4][$];
  mrb_frame rx_frame [4];
  int       rx_index [4];
  bit       mac_up_meta [4];
  bit       mac_up [4];
  longint   rx_taken [4];
  longint   rx_held [4];
  longint   rx_first_cycle [4];

  // transmit side of each MAC
  mrb_frame tx_frame [4];
  bit       tx_in_frame [4];
  bit       tx_block [4];

  // frames offered, what each must become, and what left
  int       sent_source [int];
  mrb_frame expect_frame [int];
  int       expect_port [int];
  bit       expect_either [int];
  bit       delivered [int];
  int       delivered_port [int];
  longint   delivered_cycle [int];

  // port state seen by the bench
  longint   port_down_cycle [4];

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

  always @(posedge clk_core)
    core_cycles = core_cycles + 1;

  // Stop a held clock low, so that it returns with a rising edge. A pause
  // stretches every low phase, each a stop far below the threshold.
  for (genvar i = 0; i < 4; i++) begin : ringlet_clock
    initial begin
      rclk[i] = 1'b0;
      wait (clocks_ready);
      #(rclk_phase[i]);
      forever begin
        #(RCLK_NS / 2.0);
        if (!rclk[i] && rclk_pause[i] > 0.0)
          #(rclk_pause[i]);
        if (rclk_hold[i] && !rclk[i]) begin
          rclk_stopped[i] = 1'b1;
          wait (!rclk_hold[i]);
          rclk_stopped[i] = 1'b0;
          rclk_return_cycle[i] = core_cycles;
        end
        rclk[i] = ~rclk[i];
        rclk_last_edge_cycle[i] = core_cycles;
      end
    end
  end

  // Reporting

  function automatic void progress(string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 30)
      $display("[%t] BENCH FAIL %s: %s", $realtime, test_name, text);
  endfunction

  always @(port_up)
    for (int p = 0; p < 4; p++)
      if (port_up[p] !== 1'b1)
        port_down_cycle[p] = core_cycles;

  // MAC receive drivers

  // Abandon a started frame once port_up, taken through two rclk flops, is
  // seen low, and start frames only while it is seen high, as a MAC must.
  for (genvar i = 0; i < 4; i++) begin : mac_receive
    always @(posedge rclk[i]) begin
      mac_up_meta[i] <= port_up[i] === 1'b1;
      mac_up[i] <= mac_up_meta[i];

      // Count the word taken at this edge
      if (rx_valid[i] === 1'b1 && rx_ready[i] === 1'b1 && rx_frame[i] != null) begin
        if (rx_index[i] == 0)
          rx_first_cycle[i] = core_cycles;
        rx_taken[i]++;
        rx_index[i]++;
        if (rx_index[i] == rx_frame[i].words.size())
          rx_frame[i] = null;
      end else if (rx_valid[i] === 1'b1) begin
        rx_held[i]++;
      end

      if (!mac_up[i] && rx_frame[i] != null && rx_index[i] > 0)
        rx_frame[i] = null;
      if (rx_frame[i] == null && mac_up[i] && rx_queue[i].size() > 0) begin
        rx_frame[i] = rx_queue[i].pop_front();
        rx_index[i] = 0;
      end

      // Drive the next word
      if (rx_frame[i] == null) begin
        rx_valid[i] <= 1'b0;
        rx_sof[i] <= 1'b0;
        rx_eof[i] <= 1'b0;
        rx_bvalid[i] <= 4'h0;
        rx_data[i] <= 32'h0;
      end else begin
        bit last;
        last = rx_index[i] == rx_frame[i].words.size() - 1;
        rx_valid[i] <= 1'b1;
        rx_sof[i] <= rx_index[i] == 0;
        rx_eof[i] <= last;
        rx_bvalid[i] <= last ? rx_frame[i].last_flags() : 4'hF;
        rx_data[i] <= rx_frame[i].words[rx_index[i]];
      end
    end
  end

  // Hold each MAC status change for 3 rclk cycles, since a shorter one may be missed.
  bit [15:0] status_rate [4][$];
  bit        status_wrap [4][$];
  int        status_gap [4];
  longint    status_cycle [4];

  for (genvar i = 0; i < 4; i++) begin : mac_status
    always @(posedge rclk[i]) begin
      if (status_gap[i] > 0) begin
        status_gap[i]--;
      end else if (status_rate[i].size() > 0) begin
        fair_rate[i] <= status_rate[i].pop_front();
        mac_wrap[i] <= status_wrap[i].pop_front();
        status_cycle[i] = core_cycles;
        status_gap[i] = 2;
      end
    end
  end

  // MAC transmit monitors

  function automatic void deliver(int port, mrb_frame frame);
    bit [31:0] tag;
    int id;
    tag = frame.tag();
    id = tag[29:0];
    if (frame.words.size() < 6 || !sent_source.exists(id) || sent_source[id] != tag[31:30]) begin
      fail($sformatf("port %0d sent an unknown frame: %s", port, frame.describe()));
      return;
    end
    if (delivered[id]) begin
      fail($sformatf("port %0d sent frame %0d again, first sent on port %0d", port, id, delivered_port[id]));
      return;
    end
    delivered[id] = 1;
    delivered_port[id] = port;
    delivered_cycle[id] = core_cycles;
    if (expect_frame[id] == null) begin
      if (!expect_either[id])
        fail($sformatf("port %0d sent frame %0d from port %0d, which must be dropped", port, id,
                       sent_source[id]));
      return;
    end
    if (expect_port[id] != port) begin
      fail($sformatf("frame %0d from port %0d left on port %0d, expected port %0d", id, sent_source[id], port,
                     expect_port[id]));
      return;
    end
    if (!frame.same_as(expect_frame[id]))
      fail($sformatf("port %0d sent frame %0d from port %0d as %s, expected %s", port, id, sent_source[id],
                     frame.describe(), expect_frame[id].describe()));
  endfunction

  function automatic void transmit_end(int port);
    mrb_frame frame;
    int bytes;
    frame = tx_frame[port];
    case (tx_bvalid[port])
      4'b1000: bytes = 1;
      4'b1100: bytes = 2;
      4'b1110: bytes = 3;
      4'b1111: bytes = 4;
      default: begin
        bytes = 4;
        fail($sformatf("port %0d ended a frame with byte flags %b", port, tx_bvalid[port]));
      end
    endcase
    frame.wire_bytes = 4 * (frame.words.size() - 1) + bytes;
    if (frame.words.size() < 6 || frame.wire_bytes != frame.length()) begin
      fail($sformatf("port %0d sent %0d bytes for a frame of LEN %0d", port, frame.wire_bytes,
                     frame.words.size() >= 5 ? frame.length() : 0));
      return;
    end
    if (!frame.hec_ok()) begin
      fail($sformatf("port %0d sent HEC %04h, expected %04h (%s)", port, frame.hec(), frame.expected_hec(),
                     frame.describe()));
      return;
    end
    deliver(port, frame);
  endfunction

  // Drop a frame in progress once port_up is seen low
  for (genvar i = 0; i < 4; i++) begin : mac_transmit
    always @(posedge rclk[i]) begin
      if (tx_valid[i] === 1'b1 && tx_ready[i] === 1'b1) begin
        if (tx_sof[i] === 1'b1) begin
          if (tx_in_frame[i])
            fail($sformatf("port %0d started a frame inside another", i));
          tx_frame[i] = new();
          tx_in_frame[i] = 1;
        end
        if (!tx_in_frame[i]) begin
          fail($sformatf("port %0d sent a word outside a frame", i));
        end else begin
          tx_frame[i].words.push_back(tx_data[i]);
          if (tx_eof[i] === 1'b1) begin
            tx_in_frame[i] = 0;
            transmit_end(i);
          end
        end
      end
      if (!mac_up[i])
        tx_in_frame[i] = 0;
      tx_ready[i] <= !tx_block[i];
    end
  end

  // Frames

  function automatic bit [47:0] station_address(int ring, int number);
    return {8'h02, 8'h5E, ring[7:0], 8'h00, 8'h00, number[7:0]};
  endfunction

  function automatic bit [47:0] group_address();
    bit [47:0] address;
    address = random.address();
    address[40] = 1'b1;
    return address;
  endfunction

  // Unicast address that misses
  function automatic bit [47:0] missed_address();
    bit [47:0] address;
    bit [63:0] entry0;
    bit [63:0] entry1;
    do begin
      address = random.address();
      address[40] = 1'b0;
      entry0 = state.remap[0][hash0(address)];
      entry1 = state.remap[1][hash1(address)];
    end while ((entry0[57] && entry0[47:0] == address) || (entry1[57] && entry1[47:0] == address));
    return address;
  endfunction

  // Decide here with every port up and no ring wrapped, rather than with the
  // model's forward(), which takes a flood count of 0 as a TTL where the
  // interface makes that ringlet unusable.
  function automatic bit decide(int source, bit [47:0] destination, bit bridged, output int port,
                                output int ttl, output bit ringlet, output bit flood);
    int far_ring;
    bit hit;
    bit [63:0] entry;
    bit [31:0] counts;
    bit preferred;
    port = -1;
    ttl = 0;
    ringlet = 0;
    flood = 0;
    if (bridged)
      return 0;

    // Look up table 0, then table 1
    far_ring = 1 - source / 2;
    hit = 0;
    if (!destination[40]) begin
      entry = state.remap[0][hash0(destination)];
      hit = entry[57] && entry[47:0] == destination;
      if (!hit) begin
        entry = state.remap[1][hash1(destination)];
        hit = entry[57] && entry[47:0] == destination;
      end
    end

    // Take the preferred ringlet, else the other
    if (hit) begin
      counts = state.topology[far_ring][entry[55:48]];
      preferred = entry[56];
    end else begin
      counts = state.topology[far_ring][FLOOD_STATION];
      preferred = source % 2;
    end
    if (counts[8 * preferred +: 8] != 0)
      ringlet = preferred;
    else if (counts[8 * !preferred +: 8] != 0)
      ringlet = !preferred;
    else
      return 0;
    port = 2 * far_ring + ringlet;
    ttl = counts[8 * ringlet +: 8];
    flood = !hit;
    return 1;
  endfunction

  // Queue a frame at a MAC and record what it must become
  function automatic int send(int source, bit [47:0] destination, int length, int context_number,
                              bit bridged);
    mrb_frame frame;
    bit [47:0] origin;
    int id;
    int port;
    int ttl;
    bit ringlet;
    bit flood;
    id = next_id;
    next_id++;
    origin = {8'h02, 8'h5F, 6'd0, source[1:0], random.next()};
    frame = build_frame(destination, origin, random.range(1, 255), random.next() % 2, random.next() % 2,
                        random.next() & 16'h7FFF, context_number, length, {source[1:0], id[29:0]});
    if (bridged)
      frame.mark_bridged();
    sent_source[id] = source;
    delivered[id] = 0;
    expect_either[id] = 0;
    if (decide(source, destination, bridged, port, ttl, ringlet, flood)) begin
      expect_frame[id] = frame.rewritten(ttl, ringlet, flood);
      expect_port[id] = port;
    end else begin
      expect_frame[id] = null;
      expect_port[id] = -1;
    end
    rx_queue[source].push_back(frame);
    return id;
  endfunction

  // Wait until every frame in a list has left, or report those that did not
  task automatic await_frames(int ids[$], realtime limit_ns, string what);
    realtime start;
    bit waiting;
    start = $realtime;
    do begin
      waiting = 0;
      foreach (ids[k])
        if (!delivered[ids[k]])
          waiting = 1;
      if (waiting)
        @(posedge clk_core);
    end while (waiting && $realtime - start < limit_ns);
    foreach (ids[k])
      if (!delivered[ids[k]])
        fail($sformatf("%s: frame %0d from port %0d did not leave port %0d within %.0f ns", what, ids[k],
                       sent_source[ids[k]], expect_port[ids[k]], limit_ns));
  endtask

  // AHB-Lite master

  task automatic ahb_transfer(input bit write, input bit [31:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output int status);
    int waited;
    bit error_seen;
    read_data = 32'h0;
    status = AHB_TIMEOUT;

    // Drive the address phase
    #0.1;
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
      if (waited > WAIT_LIMIT) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);

    // Drive the data phase
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;

    // Wait for the response, ERROR taking two cycles
    error_seen = 0;
    waited = 0;
    forever begin
      @(posedge hclk);
      waited++;
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1 && !error_seen)
          fail($sformatf("ERROR from %08h lasted one cycle", address));
        read_data = ahb_hrdata;
        status = ahb_hresp === 1'b1 ? AHB_ERROR : AHB_OKAY;
        return;
      end
      if (ahb_hresp === 1'b1)
        error_seen = 1;
      if (waited > WAIT_LIMIT)
        return;
    end
  endtask

  task automatic reg_write(bit [31:0] address, bit [31:0] value);
    bit [31:0] data;
    int status;
    ahb_transfer(1, address, value, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("write of %08h to %08h ended with status %0d", value, address, status));
  endtask

  task automatic reg_read(bit [31:0] address, output bit [31:0] data);
    int status;
    ahb_transfer(0, address, 32'h0, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("read of %08h ended with status %0d", address, status));
  endtask

  function automatic bit [31:0] port_register(int port, int word);
    return 32'h1000 + 32'h1000 * port + 4 * word;
  endfunction

  // Configuration mirrored for the checks

  task automatic write_topology(int ring, int station, bit [31:0] entry);
    reg_write(REG_TOPO_INDEX, {ring[0], station[7:0]});
    reg_write(REG_TOPO_DATA, entry);
    reg_write(REG_TOPO_CMD, 1);
    state.topology[ring][station] = entry;
  endtask

  // Write a ring's flood counts, doubled for the wrapped loop
  task automatic write_flood_counts(int ring, int ringlet0, int ringlet1);
    write_topology(ring, FLOOD_STATION, {ringlet1[6:0], 1'b0, ringlet0[6:0], 1'b0, ringlet1[7:0],
                                         ringlet0[7:0]});
  endtask

  // Place a station in table 0 at its fold, else in table 1
  task automatic add_station(bit [47:0] address, int far_station, bit ringlet);
    bit [63:0] entry;
    int table_number;
    int index;
    entry = remap_entry(address, far_station, ringlet, 1);
    table_number = 0;
    index = hash0(address);
    if (state.remap[0][index][57] && state.remap[0][index][47:0] != address) begin
      table_number = 1;
      index = hash1(address);
    end
    reg_write(REG_REMAP_INDEX, {table_number[0], index[8:0]});
    reg_write(REG_REMAP_LO, entry[31:0]);
    reg_write(REG_REMAP_HI, entry[63:32]);
    reg_write(REG_REMAP_CMD, 1);
    state.remap[table_number][index] = entry;
  endtask

  // Write one meter word of a context: 0 CIR, 1 PIR, 2 CBS, 3 PBS
  task automatic write_meter(int port, int context_number, int field, bit [16:0] value);
    reg_write(port_register(port, WORD_METER + 4 * context_number + field), value);
    case (field)
      0: state.meter_cir[port][context_number] = value;
      1: state.meter_pir[port][context_number] = value[15:0];
      2: state.meter_cbs[port][context_number] = value[15:0];
      default: state.meter_pbs[port][context_number] = value[15:0];
    endcase
  endtask

  // Test steps

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_ports(bit [3:0] expected, int limit, string why);
    int waited;
    waited = 0;
    while (port_up !== expected && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (port_up !== expected)
      fail($sformatf("port_up is %b, expected %b %s", port_up, expected, why));
  endtask

  // Start the clocks and release every reset after its minimum length
  task automatic start_bench();
    for (int p = 0; p < 4; p++)
      rclk_phase[p] = random.range(0, 12799) / 1000.0;
    clocks_ready = 1;
    #(FABRIC_RESET_NS);
    hresetn = 1'b1;
    #(CORE_RESET_NS - FABRIC_RESET_NS);
    core_rst_n = 1'b1;
    release_cycle = core_cycles;
    for (int p = 0; p < 4; p++)
      rrst_n[p] = 1'b1;
    wait_ports(4'hF, 2000, "after reset");
    progress("all ports up");
  endtask

  // Run: flood flag on every egress lane

  // Make one ringlet of each ring unusable for floods, so that the floods
  // from both ports of the other ring share one egress port, one on each lane.
  task automatic flood_phase(int usable [2], inout int floods [4][2]);
    int ids[$];
    for (int ring = 0; ring < 2; ring++)
      write_flood_counts(ring, usable[ring] == 0 ? 12 + ring : 0, usable[ring] == 1 ? 14 - ring : 0);
    for (int s = 0; s < 4; s++) begin
      int far_ring;
      far_ring = 1 - s / 2;
      ids.push_back(send(s, group_address(), random.range(24, 96), 0, 0));
      ids.push_back(send(s, missed_address(), random.range(24, 96), 0, 0));
      for (int l = 0; l < 2; l++)
        ids.push_back(send(s, station_address(far_ring, 16 * l + HIT_STATION), random.range(24, 96), 0, 0));
    end
    await_frames(ids, 6000.0, "flood phase");
    foreach (ids[k])
      if (delivered[ids[k]] && expect_frame[ids[k]] != null && expect_frame[ids[k]].flood())
        floods[expect_port[ids[k]]][sent_source[ids[k]] % 2]++;
    progress($sformatf("floods of ring A to ringlet %0d and of ring B to ringlet %0d checked, %0d frames",
                       usable[1], usable[0], ids.size()));
  endtask

  task automatic test_flood_lanes();
    int floods [4][2];
    int usable [2];
    start_bench();

    // Hit stations on each ring, each remapped with one preferred ringlet
    for (int ring = 0; ring < 2; ring++)
      write_topology(ring, HIT_STATION, {8'd6, 8'd9, 8'd5, 8'd3});
    for (int ring = 0; ring < 2; ring++)
      for (int l = 0; l < 2; l++)
        add_station(station_address(ring, 16 * l + HIT_STATION), HIT_STATION, l);
    progress("hit stations and remap entries written");

    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        floods[p][l] = 0;
    usable = '{1, 0};
    flood_phase(usable, floods);
    usable = '{0, 1};
    flood_phase(usable, floods);
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        if (floods[p][l] == 0)
          fail($sformatf("no flood was checked on port %0d lane %0d", p, l));
    progress("floods and hits checked on all eight egress lanes");
  endtask

  // Run: fair rate and wrap state as the core sees them

  // Play each port's queued status changes, and wait 16 core cycles after the last
  task automatic settle_status();
    longint last;
    while (status_rate[0].size() + status_rate[1].size() + status_rate[2].size() + status_rate[3].size() > 0)
      @(posedge clk_core);
    wait_core(1);
    last = 0;
    for (int p = 0; p < 4; p++)
      if (status_cycle[p] > last)
        last = status_cycle[p];
    while (core_cycles < last + 16)
      @(posedge clk_core);
  endtask

  task automatic check_status(bit [15:0] rate [4], bit wrap [4], string when);
    bit [31:0] data;
    bit [31:0] expected;
    bit [1:0] ring_wrapped;
    for (int p = 0; p < 4; p++) begin
      reg_read(port_register(p, WORD_STATUS), data);
      expected = {rate[p], 14'd0, wrap[p], 1'b1};
      if (data != expected)
        fail($sformatf("%s: port %0d PORT_STATUS reads %08h, expected %08h", when, p, data, expected));
    end
    ring_wrapped = {wrap[2] | wrap[3], wrap[0] | wrap[1]};
    reg_read(REG_PORT_STATUS, data);
    expected = {22'd0, ring_wrapped, wrap[3], wrap[2], wrap[1], wrap[0], 4'hF};
    if (data != expected)
      fail($sformatf("%s: PORT_STATUS reads %08h, expected %08h", when, data, expected));
  endtask

  // A pause after each rising edge that outlasts the status capture, and
  // stays far below the stop threshold of 8 core cycles
  localparam real STATUS_PAUSE_NS = 25.0;

  function automatic void check_held(int ids[$], string when);
    foreach (ids[k])
      if (delivered[ids[k]])
        fail($sformatf("port %0d sent class C frame %0d at %s", delivered_port[ids[k]], ids[k], when));
  endfunction

  task automatic test_status();
    bit [15:0] values [6] = '{16'h0001, 16'hA5A5, 16'h5A5A, 16'h8000, 16'hFFFE, 16'h7FFF};
    bit [15:0] rate [4];
    bit wrap [4];
    int ids[$];
    longint changed;
    start_bench();

    // Settle each value, then read it 16 core cycles after the change
    for (int step = 0; step < 6; step++) begin
      for (int p = 0; p < 4; p++) begin
        rate[p] = values[(step + p) % 6] ^ (16'h0101 * p);
        wrap[p] = ((step + p) % 3) == 0;
        status_rate[p].push_back(rate[p]);
        status_wrap[p].push_back(wrap[p]);
      end
      settle_status();
      check_status(rate, wrap, $sformatf("step %0d", step));
    end
    progress("fair rate and wrap checked on every port, 16 core cycles after each change");

    // Change again while the previous change is still crossing
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        status_rate[p].push_back((16'h1111 * (k + 1)) ^ (16'h0F0F * p) ^ 16'h0001);
        status_wrap[p].push_back((k + p) % 2);
      end
      rate[p] = 16'h3C3D + p;
      wrap[p] = p % 2;
      status_rate[p].push_back(rate[p]);
      status_wrap[p].push_back(wrap[p]);
    end
    settle_status();
    check_status(rate, wrap, "after changes 3 rclk cycles apart");
    progress("the last of a run of changes checked on every port");

    // Pause each ringlet clock after every rising edge, so that no edge
    // follows the status capture closely, and read the status again
    for (int p = 0; p < 4; p++) begin
      rclk_pause[p] = STATUS_PAUSE_NS;
      rate[p] = 16'h0001 + (16'h4000 * p);
      wrap[p] = p == 2;
      status_rate[p].push_back(rate[p]);
      status_wrap[p].push_back(wrap[p]);
    end
    settle_status();
    wait_core(16);
    check_status(rate, wrap, "with short ringlet clock stops");
    progress("fair rate and wrap checked with short ringlet clock stops");

    // Hold class C at a fair rate of 0, with and without the stops
    for (int ring = 0; ring < 2; ring++)
      write_flood_counts(ring, 15, 15);
    for (int p = 0; p < 4; p++) begin
      status_rate[p].push_back(16'h0000);
      status_wrap[p].push_back(1'b0);
    end
    settle_status();
    wait_core(16);
    for (int s = 0; s < 4; s++)
      ids.push_back(send(s, group_address(), 64, CONTEXT_UNMETERED, 0));
    #(1500.0);
    check_held(ids, "a fair rate of 0 with short ringlet clock stops");
    for (int p = 0; p < 4; p++)
      rclk_pause[p] = 0.0;
    #(1500.0);
    check_held(ids, "a fair rate of 0");
    progress("class C hold at a fair rate of 0 checked on every port");

    // Release it at the smallest rate
    for (int p = 0; p < 4; p++) begin
      status_rate[p].push_back(16'h0001);
      status_wrap[p].push_back(1'b0);
    end
    settle_status();
    changed = core_cycles;
    await_frames(ids, 1000.0, "fair rate 1");
    foreach (ids[k])
      if (delivered[ids[k]])
        progress($sformatf("port %0d sent class C %0d core cycles after a fair rate of 1 reached the bridge",
                           delivered_port[ids[k]], delivered_cycle[ids[k]] - changed + 16));
  endtask

  // Run: a dropped frame cut by its source's stop

  // Lookups wait while the tables clear after the core reset, so each
  // switch buffer holds the start of a returned frame when its source stops
  // in it. The flood sent after the restart then lands right behind the cut
  // frame, which the switch drops without ever seeing its end.
  localparam int CUT_WORDS = 14;

  // Take each flood within this many core cycles of the reset, so that it
  // reaches the switch well before the 512-cycle table clear ends
  localparam int CLEAR_DEADLINE = 400;

  task automatic stop_in_frame(int port);
    longint last_cycle;
    int waited;
    waited = 0;
    while (!(rx_frame[port] != null && rx_index[port] >= CUT_WORDS) && waited < 1000) begin
      @(posedge rclk[port]);
      waited++;
    end
    if (waited >= 1000) begin
      fail($sformatf("port %0d took no %0d words of its first frame", port, CUT_WORDS));
      return;
    end
    rclk_hold[port] = 1;
    wait (rclk_stopped[port]);
    last_cycle = rclk_last_edge_cycle[port];
    wait_core(1);
    waited = 0;
    while (port_up[port] === 1'b1 && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (port_up[port] === 1'b1)
      fail($sformatf("port_up[%0d] still high 200 cycles after rclk%0d stopped", port, port));
    else if (port_down_cycle[port] - last_cycle > 24)
      fail($sformatf("port_up[%0d] fell %0d core cycles after the last edge", port, port_down_cycle[port] - last_cycle));
    #(40.0 + 10.0 * port);
    rclk_hold[port] = 0;
    wait (!rclk_stopped[port]);

    // Take the next frame within 300 core cycles of the return
    waited = 0;
    while (rx_first_cycle[port] <= rclk_return_cycle[port] && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (rx_first_cycle[port] <= rclk_return_cycle[port] || rx_first_cycle[port] - rclk_return_cycle[port] > 300)
      fail($sformatf("port %0d took no frame within 300 core cycles of rclk%0d's return", port, port));
  endtask

  bit stop_request [4] = '{4{1'b0}};

  for (genvar i = 0; i < 4; i++) begin : port_stop
    initial begin
      forever begin
        wait (stop_request[i]);
        stop_in_frame(i);
        stop_request[i] = 0;
      end
    end
  end

  task automatic test_restart_drain();
    int cut [4];
    int follow [4];
    int later[$];
    bit [47:0] destination;

    // Queue the returned frames before the ports come up
    for (int s = 0; s < 4; s++) begin
      destination = missed_address();
      cut[s] = send(s, destination, LEN_MAX, 0, 1);
      follow[s] = send(s, group_address(), 64, 0, 0);
    end
    start_bench();
    for (int s = 0; s < 4; s++)
      stop_request[s] = 1;
    wait (!stop_request[0] && !stop_request[1] && !stop_request[2] && !stop_request[3]);
    wait_ports(4'hF, 400, "after the restarts");
    for (int s = 0; s < 4; s++)
      if (rx_first_cycle[s] - release_cycle > CLEAR_DEADLINE)
        fail($sformatf("port %0d took its flood %0d core cycles after the core reset, too late for the table clear",
                       s, rx_first_cycle[s] - release_cycle));
    progress($sformatf("every port stopped in its returned frame and restarted, core cycle %0d of the table clear",
                       core_cycles - release_cycle));

    // The flood counts are written once the tables have cleared, so the
    // floods that wait meanwhile may be dropped as unreachable
    for (int ring = 0; ring < 2; ring++)
      write_flood_counts(ring, 15, 15);
    for (int s = 0; s < 4; s++) begin
      expect_either[follow[s]] = 1;
      later.push_back(send(s, group_address(), 64, 0, 0));
      later.push_back(send(s, station_address(1 - s / 2, 99), 200, 0, 0));
    end
    progress("flood counts written, later frames queued");
    await_frames(later, 4000.0, "after the restart");
    for (int s = 0; s < 4; s++)
      if (delivered[cut[s]])
        fail($sformatf("port %0d's returned frame left on port %0d", s, delivered_port[cut[s]]));
    progress("frames behind the dropped, cut ones checked");
  endtask

  // Run: two backlogged sources into one class queue memory

  // Class B committed and B excess share one memory at each egress port.
  // Block the port's MAC until both of its sources are held, one sending B
  // committed and the other B excess, then free it. While the port reads B
  // out, each lane must still take its source's words at the ringlet rate,
  // since the committed queue is read first and the excess one fills only
  // after the window.
  localparam int FILL_BYTES   = 560;
  localparam int LONG_BYTES   = 512;
  localparam int LONG_FRAMES  = 8;
  localparam int CONTEXT_B    = 1;
  localparam int CONTEXT_BX   = 2;
  localparam int SHARE_START  = 150;
  localparam int SHARE_CYCLES = 300;

  // Cycles in the window in which a source may be held, for the receive
  // FIFO's pointer crossing
  localparam int SHARE_HELD_LIMIT = 8;

  task automatic wait_held(int port, int cycles);
    int held;
    int waited;
    held = 0;
    waited = 0;
    while (held < cycles && waited < 4000) begin
      @(posedge rclk[port]);
      waited++;
      held = (rx_valid[port] === 1'b1 && rx_ready[port] !== 1'b1) ? held + 1 : 0;
    end
    if (held < cycles)
      fail($sformatf("port %0d was never held back behind its blocked egress port", port));
  endtask

  task automatic test_lane_share(int ringlet);
    int egress [2];
    int committed_lane;
    longint taken [4];
    longint held [4];
    start_bench();

    // Route every flood to the ringlet under test, green class B from one lane, yellow from the other
    committed_lane = ringlet;
    for (int ring = 0; ring < 2; ring++) begin
      write_flood_counts(ring, ringlet == 0 ? 15 : 0, ringlet == 1 ? 15 : 0);
      egress[ring] = 2 * ring + ringlet;
    end
    for (int s = 0; s < 4; s++)
      if (s % 2 == committed_lane) begin
        write_meter(s, CONTEXT_B, 0, 17'h1FFFF);
        write_meter(s, CONTEXT_B, 1, 17'h0FFFF);
      end else begin
        write_meter(s, CONTEXT_BX, 0, 17'h00000);
        write_meter(s, CONTEXT_BX, 1, 17'h0FFFF);
        write_meter(s, CONTEXT_BX, 2, 17'h00000);
      end
    progress($sformatf("floods routed to ports %0d and %0d, lane %0d sends class B committed, lane %0d B excess",
                       egress[0], egress[1], committed_lane, 1 - committed_lane));

    // Fill the transmit FIFO with class A and the four descriptors of each B queue with short frames
    for (int ring = 0; ring < 2; ring++)
      tx_block[egress[ring]] = 1;
    for (int s = 0; s < 4; s++) begin
      int context_number;
      context_number = s % 2 == committed_lane ? CONTEXT_B : CONTEXT_BX;
      void'(send(s, group_address(), FILL_BYTES, 0, 0));
      repeat (4)
        void'(send(s, group_address(), LEN_MIN, context_number, 0));
      repeat (LONG_FRAMES)
        void'(send(s, group_address(), LONG_BYTES, context_number, 0));
    end
    for (int s = 0; s < 4; s++)
      wait_held(s, 12);
    progress($sformatf("MACs of ports %0d and %0d blocked, every source held back", egress[0], egress[1]));

    // Free the MACs and count each source's words in the window
    for (int ring = 0; ring < 2; ring++)
      tx_block[egress[ring]] = 0;
    wait_core(SHARE_START);
    for (int s = 0; s < 4; s++) begin
      taken[s] = rx_taken[s];
      held[s] = rx_held[s];
    end
    wait_core(SHARE_CYCLES);
    for (int s = 0; s < 4; s++) begin
      string what;
      taken[s] = rx_taken[s] - taken[s];
      held[s] = rx_held[s] - held[s];
      what = $sformatf("port %0d, lane %0d of port %0d, class %s", s, s % 2, egress[1 - s / 2],
                       class_name(s % 2 == committed_lane ? CLASS_B : CLASS_BX));
      if (held[s] > SHARE_HELD_LIMIT)
        fail($sformatf("%s: held in %0d cycles of %0d core cycles, %0d words taken", what, held[s],
                       SHARE_CYCLES, taken[s]));
      else
        progress($sformatf("%s: %0d words taken, held in %0d cycles", what, taken[s], held[s]));
    end
  endtask

  // Main

  initial begin
    $timeformat(-6, 3, " us", 0);
    failures = 0;
    core_cycles = 0;
    release_cycle = 0;
    next_id = 1;
    core_period = 8.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "flood_lanes";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'd1000003 * seed + 64'd7919 * test_name.len() + test_name[0]);
    state = new();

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
    ahb_hsize = 3'd2;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'h0;
    for (int p = 0; p < 4; p++) begin
      rrst_n[p] = 1'b0;
      rx_valid[p] = 1'b0;
      rx_sof[p] = 1'b0;
      rx_eof[p] = 1'b0;
      rx_bvalid[p] = 4'h0;
      rx_data[p] = 32'h0;
      tx_ready[p] = 1'b1;
      tx_block[p] = 1'b0;
      fair_rate[p] = 16'hFFFF;
      mac_wrap[p] = 1'b0;
      rclk_stopped[p] = 1'b0;
      rclk_last_edge_cycle[p] = 0;
      rclk_return_cycle[p] = 0;
      rx_frame[p] = null;
      rx_index[p] = 0;
      mac_up_meta[p] = 1'b0;
      mac_up[p] = 1'b0;
      rx_taken[p] = 0;
      rx_held[p] = 0;
      rx_first_cycle[p] = 0;
      tx_in_frame[p] = 0;
      port_down_cycle[p] = 0;
      status_gap[p] = 0;
      status_cycle[p] = 0;
    end

    progress($sformatf("seed %0d, core clock %.3f ns", seed, core_period));
    case (test_name)
      "flood_lanes":   selected_run = 1;
      "status":        selected_run = 2;
      "restart_drain": selected_run = 3;
      "lane_share_ringlet0": selected_run = 4;
      "lane_share_ringlet1": selected_run = 5;
      default: begin
        fail($sformatf("no run named %s", test_name));
        run_finished = 1;
      end
    endcase
    wait (run_finished);

    // Report
    if (failures == 0) begin
      progress("done");
      $display("BENCH PASS");
    end else begin
      progress($sformatf("done, %0d failures", failures));
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  end

  // Run each test in its own process, which keeps each process small to compile
  initial begin
    wait (selected_run == 1);
    test_flood_lanes();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 2);
    test_status();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 3);
    test_restart_drain();
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 4);
    test_lane_share(0);
    run_finished = 1;
  end

  initial begin
    wait (selected_run == 5);
    test_lane_share(1);
    run_finished = 1;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("[%t] %s: watchdog expired", $realtime, test_name);
    $display("BENCH FAIL %s: watchdog expired", test_name);
    $finish;
  end

endmodule

// Tonopah-MRB reference model

package mrb_model_pkg;

  // frame classes
  localparam int CLASS_A  = 0;
  localparam int CLASS_B  = 1;
  localparam int CLASS_BX = 2;
  localparam int CLASS_C  = 3;

  // drop causes
  localparam int DROP_NONE        = 0;
  localparam int DROP_HEC         = 1;
  localparam int DROP_LENGTH      = 2;
  localparam int DROP_CUT         = 3;
  localparam int DROP_PORT_DOWN   = 4;
  localparam int DROP_UNREACHABLE = 5;
  localparam int DROP_FLOOD_WRAP  = 6;
  localparam int DROP_RETURNED    = 7;
  localparam int DROP_SHAPED      = 8;

  localparam int LEN_MIN = 24;
  localparam int LEN_MAX = 1600;

  // Contexts below 8 exist at every legal METER_CONTEXTS and 36 is the
  // largest accepted value, so the model only answers for those two ranges.
  localparam int CONTEXTS_PRESENT = 8;
  localparam int CONTEXTS_LIMIT   = 36;

  localparam int FLOOD_STATION = 255;

  function automatic string class_name(int cls);
    case (cls)
      CLASS_A:  return "A";
      CLASS_B:  return "B";
      CLASS_BX: return "B excess";
      default:  return "C";
    endcase
  endfunction

  function automatic string drop_name(int cause);
    case (cause)
      DROP_NONE:        return "none";
      DROP_HEC:         return "header CRC";
      DROP_LENGTH:      return "length";
      DROP_CUT:         return "cut or padded";
      DROP_PORT_DOWN:   return "egress port down";
      DROP_UNREACHABLE: return "unreachable";
      DROP_FLOOD_WRAP:  return "flood not taken";
      DROP_RETURNED:    return "returned";
      default:          return "shaped queue full";
    endcase
  endfunction

  // counter numbers
  function automatic int counter_rx_frames(int port, int cls);
    return 'h00 + 4 * port + cls;
  endfunction

  function automatic int counter_rx_bytes(int port, int cls);
    return 'h10 + 4 * port + cls;
  endfunction

  function automatic int counter_tx_frames(int port, int cls);
    return 'h20 + 4 * port + cls;
  endfunction

  function automatic int counter_tx_bytes(int port, int cls);
    return 'h30 + 4 * port + cls;
  endfunction

  // Byte counters are 40 bits, frame and drop counters 32 bits, and each wraps to 0
  function automatic int counter_width(int number);
    return (number / 16 == 1 || number / 16 == 3) ? 40 : 32;
  endfunction

  function automatic longint counter_wrap(int number, longint value);
    return value & ((longint'(1) << counter_width(number)) - 1);
  endfunction

  // Drops at a shaped queue count at the egress port, every other drop at
  // the port that received the frame
  function automatic int counter_drop(int port, int cause);
    case (cause)
      DROP_HEC:         return 'h40 + 4 * port + 0;
      DROP_LENGTH:      return 'h40 + 4 * port + 1;
      DROP_CUT:         return 'h40 + 4 * port + 2;
      DROP_SHAPED:      return 'h40 + 4 * port + 3;
      DROP_PORT_DOWN:   return 'h50 + 4 * port + 0;
      DROP_UNREACHABLE: return 'h50 + 4 * port + 1;
      DROP_FLOOD_WRAP:  return 'h50 + 4 * port + 2;
      default:          return 'h50 + 4 * port + 3;
    endcase
  endfunction

  // CRC-16, x^16 + x^12 + x^5 + 1, most significant bit first
  function automatic bit [15:0] crc16_byte(bit [15:0] crc, bit [7:0] data);
    bit [15:0] value;
    bit feedback;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0};
      if (feedback)
        value = value ^ 16'h1021;
    end
    return value;
  endfunction

  function automatic bit [15:0] header_crc(bit [31:0] word0, bit [31:0] word1, bit [31:0] word2,
                                           bit [31:0] word3, bit [15:0] length);
    bit [15:0] crc;
    bit [31:0] words [4];
    words[0] = word0;
    words[1] = word1;
    words[2] = word2;
    words[3] = word3;
    crc = 16'hFFFF;
    for (int w = 0; w < 4; w++)
      for (int b = 3; b >= 0; b--)
        crc = crc16_byte(crc, words[w][8*b +: 8]);
    crc = crc16_byte(crc, length[15:8]);
    crc = crc16_byte(crc, length[7:0]);
    return crc;
  endfunction

  // remap folds
  function automatic bit [8:0] hash0(bit [47:0] address);
    return address[8:0] ^ address[17:9] ^ address[26:18] ^ address[35:27] ^ address[44:36]
           ^ {6'b0, address[47:45]};
  endfunction

  function automatic bit [8:0] hash1(bit [47:0] address);
    return address[47:39] ^ address[38:30] ^ address[29:21] ^ address[20:12] ^ address[11:3]
           ^ {address[2:0], 6'b0};
  endfunction

  function automatic bit [63:0] remap_entry(bit [47:0] station, bit [7:0] far_station, bit ringlet,
                                            bit valid);
    return {6'b0, valid, ringlet, far_station, station};
  endfunction

  // byte-valid flags of a word carrying the given number of bytes
  function automatic bit [3:0] byte_flags(int bytes);
    case (bytes)
      1:       return 4'b1000;
      2:       return 4'b1100;
      3:       return 4'b1110;
      default: return 4'b1111;
    endcase
  endfunction

  // Frame as 32-bit MAC words

  class mrb_frame;
    bit [31:0] words[$];
    int wire_bytes;

    function bit [47:0] destination();
      return {words[0], words[1][31:16]};
    endfunction

    function bit [47:0] source();
      return {words[1][15:0], words[2]};
    endfunction

    function int ttl();
      return words[3][31:24];
    endfunction

    function bit ringlet();
      return words[3][23];
    endfunction

    function bit flood();
      return words[3][22];
    endfunction

    function bit bridged();
      return words[3][21];
    endfunction

    function int context_number();
      return words[3][5:0];
    endfunction

    function int length();
      return words[4][31:16];
    endfunction

    function bit [15:0] hec();
      return words[4][15:0];
    endfunction

    function bit [31:0] tag();
      return words.size() > 5 ? words[5] : 32'h0;
    endfunction

    function bit [15:0] expected_hec();
      return header_crc(words[0], words[1], words[2], words[3], words[4][31:16]);
    endfunction

    function bit hec_ok();
      return words.size() >= 5 && hec() == expected_hec();
    endfunction

    function void seal();
      words[4][15:0] = expected_hec();
    endfunction

    function int word_count();
      return (wire_bytes + 3) / 4;
    endfunction

    function bit [3:0] last_flags();
      int rest;
      rest = wire_bytes % 4;
      return byte_flags(rest == 0 ? 4 : rest);
    endfunction

    function mrb_frame copy();
      mrb_frame other;
      other = new();
      other.words = words;
      other.wire_bytes = wire_bytes;
      return other;
    endfunction

    // Rewrite TTL, RI and FL, set the bridged mark and seal the header again
    function mrb_frame rewritten(int new_ttl, bit new_ringlet, bit new_flood);
      mrb_frame other;
      other = copy();
      other.words[3][31:24] = new_ttl[7:0];
      other.words[3][23] = new_ringlet;
      other.words[3][22] = new_flood;
      other.words[3][21] = 1'b1;
      other.seal();
      return other;
    endfunction

    function void mark_bridged();
      words[3][21] = 1'b1;
      seal();
    endfunction

    // Compare the valid bytes of two frames
    function bit same_as(mrb_frame other);
      int rest;
      bit [31:0] mask;
      if (other.wire_bytes != wire_bytes || other.words.size() != words.size())
        return 0;
      for (int i = 0; i < words.size() - 1; i++)
        if (words[i] != other.words[i])
          return 0;
      rest = wire_bytes % 4;
      mask = rest == 0 ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF >> (8 * rest));
      return ((words[words.size() - 1] ^ other.words[words.size() - 1]) & mask) == 0;
    endfunction

    function string describe();
      return $sformatf("tag %08h LEN %0d DA %012h TTL %0d RI %0d FL %0d BR %0d SC %0d", tag(), length(),
                       destination(), ttl(), ringlet(), flood(), bridged(), context_number());
    endfunction
  endclass

  // Build a legal frame with a tag in its first payload word
  function automatic mrb_frame build_frame(bit [47:0] destination, bit [47:0] source, int ttl,
                                           bit ringlet, bit flood, bit [15:0] reserved,
                                           int context_number, int length, bit [31:0] tag);
    mrb_frame frame;
    bit [31:0] fill;
    frame = new();
    frame.wire_bytes = length;
    frame.words.push_back(destination[47:16]);
    frame.words.push_back({destination[15:0], source[47:32]});
    frame.words.push_back(source[31:0]);
    frame.words.push_back({ttl[7:0], ringlet, flood, reserved, context_number[5:0]});
    frame.words.push_back({length[15:0], 16'h0});
    fill = tag ^ 32'h9E37_79B9;
    for (int i = 5; i < (length + 3) / 4; i++) begin
      if (i == 5) begin
        frame.words.push_back(tag);
      end else begin
        fill = fill ^ (fill << 13);
        fill = fill ^ (fill >> 17);
        fill = fill ^ (fill << 5);
        frame.words.push_back(fill);
      end
    end
    frame.seal();
    return frame;
  endfunction

  // Register state that the model needs

  class mrb_config;
    bit [63:0] remap [2][512];
    bit [31:0] topology [2][256];
    bit [1:0] flood_select;
    bit [16:0] meter_cir [4][64];
    bit [15:0] meter_pir [4][64];
    bit [15:0] meter_cbs [4][64];
    bit [15:0] meter_pbs [4][64];
    bit [15:0] shaper_burst [4];

    function new();
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < 2; t++)
        for (int i = 0; i < 512; i++)
          remap[t][i] = 64'h0;
      for (int r = 0; r < 2; r++)
        for (int i = 0; i < 256; i++)
          topology[r][i] = 32'h0;
      flood_select = 2'b00;
      for (int p = 0; p < 4; p++) begin
        shaper_burst[p] = 16'h0640;
        for (int c = 0; c < 64; c++) begin
          meter_cir[p][c] = 17'h0280;
          meter_pir[p][c] = 16'h0280;
          meter_cbs[p][c] = 16'h0640;
          meter_pbs[p][c] = 16'h0640;
        end
      end
    endfunction

    function mrb_config copy();
      mrb_config other;
      other = new();
      other.remap = remap;
      other.topology = topology;
      other.flood_select = flood_select;
      other.meter_cir = meter_cir;
      other.meter_pir = meter_pir;
      other.meter_cbs = meter_cbs;
      other.meter_pbs = meter_pbs;
      other.shaper_burst = shaper_burst;
      return other;
    endfunction
  endclass

  // Forwarding decision for one frame

  class mrb_decision;
    int cause;
    int port;
    int ttl;
    bit ringlet;
    bit flood;

    function bit dropped();
      return cause != DROP_NONE;
    endfunction

    function string describe();
      if (dropped())
        return $sformatf("drop (%s)", drop_name(cause));
      return $sformatf("port %0d TTL %0d RI %0d FL %0d", port, ttl, ringlet, flood);
    endfunction
  endclass

  function automatic mrb_decision forward(mrb_config config_state, int source_port,
                                          bit [47:0] destination, bit bridged, bit [3:0] port_up,
                                          bit [3:0] wrap);
    mrb_decision decision;
    int source_ring;
    int source_ringlet;
    int far_ring;
    bit far_wrapped;
    bit source_wrapped;
    bit hit;
    bit [63:0] entry;
    bit [31:0] station;
    int preferred;
    int hops [2];
    int chosen;

    decision = new();
    decision.cause = DROP_NONE;
    source_ring = source_port / 2;
    source_ringlet = source_port % 2;
    far_ring = 1 - source_ring;
    far_wrapped = wrap[2 * far_ring] | wrap[2 * far_ring + 1];
    source_wrapped = wrap[2 * source_ring] | wrap[2 * source_ring + 1];

    // A frame that the bridge sent once never passes it again, whatever its
    // address, so the mark is tested ahead of every other rule
    if (bridged) begin
      decision.cause = DROP_RETURNED;
      return decision;
    end

    // look up both tables, table 0 first
    hit = 0;
    if (!destination[40]) begin
      entry = config_state.remap[0][hash0(destination)];
      if (entry[57] && entry[47:0] == destination) begin
        hit = 1;
      end else begin
        entry = config_state.remap[1][hash1(destination)];
        hit = entry[57] && entry[47:0] == destination;
      end
    end

    if (!hit) begin
      // take floods from one ringlet while the source ring is wrapped
      if (source_wrapped) begin
        int selected;
        selected = config_state.flood_select[source_ring];
        if (source_ringlet != selected && port_up[2 * source_ring + selected]) begin
          decision.cause = DROP_FLOOD_WRAP;
          return decision;
        end
      end
      chosen = source_ringlet;
      if (!port_up[2 * far_ring + chosen])
        chosen = 1 - chosen;
      if (!port_up[2 * far_ring + chosen]) begin
        decision.cause = DROP_PORT_DOWN;
        return decision;
      end
      station = config_state.topology[far_ring][FLOOD_STATION];
      decision.port = 2 * far_ring + chosen;
      decision.ttl = far_wrapped ? station[16 + 8 * chosen +: 8] : station[8 * chosen +: 8];
      decision.ringlet = chosen;
      decision.flood = 1;
      return decision;
    end

    // unicast to the far station of the entry
    station = config_state.topology[far_ring][entry[55:48]];
    preferred = entry[56];
    for (int r = 0; r < 2; r++)
      hops[r] = far_wrapped ? station[16 + 8 * r +: 8] : station[8 * r +: 8];
    if (hops[preferred] != 0 && port_up[2 * far_ring + preferred]) begin
      chosen = preferred;
    end else if (hops[1 - preferred] != 0 && port_up[2 * far_ring + 1 - preferred]) begin
      chosen = 1 - preferred;
    end else begin
      decision.cause = (hops[0] == 0 && hops[1] == 0) ? DROP_UNREACHABLE : DROP_PORT_DOWN;
      return decision;
    end
    decision.port = 2 * far_ring + chosen;
    decision.ttl = hops[chosen];
    decision.ringlet = chosen;
    decision.flood = 0;
    return decision;
  endfunction

  // Two-rate three-color meters of all four ports

  class mrb_meter;
    longint committed [4][64];
    longint peak [4][64];

    function new(mrb_config config_state);
      for (int p = 0; p < 4; p++)
        fill(config_state, p);
    endfunction

    // Fill every bucket of a port, as after a reset or a restart
    function void fill(mrb_config config_state, int port);
      for (int c = 0; c < 64; c++) begin
        committed[port][c] = longint'(config_state.meter_cbs[port][c]) * 256;
        peak[port][c] = longint'(config_state.meter_pbs[port][c]) * 256;
      end
    endfunction

    // Refill over a number of core cycles, cutting to a reduced burst
    function void refill(mrb_config config_state, int port, longint cycles);
      longint limit;
      if (cycles <= 0)
        return;
      for (int c = 0; c < CONTEXTS_PRESENT; c++) begin
        limit = longint'(config_state.meter_cbs[port][c]) * 256;
        committed[port][c] = committed[port][c] + cycles * config_state.meter_cir[port][c][15:0];
        if (committed[port][c] > limit)
          committed[port][c] = limit;
        limit = longint'(config_state.meter_pbs[port][c]) * 256;
        peak[port][c] = peak[port][c] + cycles * config_state.meter_pir[port][c];
        if (peak[port][c] > limit)
          peak[port][c] = limit;
      end
    endfunction

    // One bucket, cycle by cycle from a frame's compare in cycle 0 to cycle last, with a rate
    // write made in cycle write_cycle that takes effect in the refill of the next cycle. The
    // refill of cycle 1 takes the charge, and it adds the rate that stood at the compare.
    function longint charged_level(longint level, longint need, bit charge, longint old_rate,
                                   longint new_rate, longint burst, int write_cycle, int last);
      longint compare_rate;
      compare_rate = write_cycle < 0 ? new_rate : old_rate;
      for (int cycle = 0; cycle <= last; cycle++) begin
        longint rate;
        rate = cycle > write_cycle ? new_rate : old_rate;
        if (cycle == 1 && charge)
          level = level + compare_rate - need;
        else
          level = level + rate;
        if (level < 0)
          level = 0;
        if (level > burst * 256)
          level = burst * 256;
      end
      return level;
    endfunction

    // Color a frame and return its class, or -1 for a context that the model cannot know
    function int color(mrb_config config_state, int port, int context_number, int length);
      longint need;
      if (context_number >= CONTEXTS_LIMIT)
        return CLASS_C;
      if (context_number >= CONTEXTS_PRESENT)
        return -1;
      need = longint'(length) * 256;
      if (peak[port][context_number] < need)
        return CLASS_C;
      if (committed[port][context_number] < need) begin
        peak[port][context_number] -= need;
        return CLASS_BX;
      end
      committed[port][context_number] -= need;
      peak[port][context_number] -= need;
      return config_state.meter_cir[port][context_number][16] ? CLASS_B : CLASS_A;
    endfunction
  endclass

  // Fair-rate shaper buckets of all four ports

  class mrb_shaper;
    longint bucket [4];

    function new(mrb_config config_state);
      for (int p = 0; p < 4; p++)
        fill(config_state, p);
    endfunction

    // Fill a port's bucket, as after a reset or a restart
    function void fill(mrb_config config_state, int port);
      bucket[port] = longint'(config_state.shaper_burst[port]) * 256;
    endfunction

    // A B-excess or class C frame may start only while the bucket holds credit
    function bit may_start(int port);
      return bucket[port] > 0;
    endfunction

    function void start(int port, int length);
      bucket[port] -= longint'(length) * 256;
    endfunction
  endclass

  // Class queue admission

  // Frames enter a class queue in the order in which they begin to wait,
  // and lane 0 goes first in a tie. With both lanes backlogged, a waiting
  // frame is therefore passed by at most one frame of the other lane, and
  // waits at most until the queue has drained that frame and everything
  // admitted before it. The bound below is in 64-bit queue words sent by
  // the egress port, which moves half a queue word per ringlet cycle.
  function automatic int admission_wait_words(int queue_words, int length);
    return queue_words + (LEN_MAX + 7) / 8 + (length + 7) / 8;
  endfunction

  // Fewest frames of one length that a backlogged lane must deliver from a
  // queue in a window of ringlet cycles while the other lane is backlogged
  // too: each frame waits at most the bound above and then moves at the
  // lane's own rate of one 32-bit word per cycle.
  function automatic int admission_floor(int queue_words, int length, longint cycles);
    longint turn;
    turn = 2 * admission_wait_words(queue_words, length) + (length + 3) / 4;
    return int'(cycles / turn);
  endfunction

endpackage

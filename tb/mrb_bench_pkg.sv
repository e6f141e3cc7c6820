// Tonopah-MRB testbench classes

package mrb_bench_pkg;

  import mrb_model_pkg::*;

  localparam realtime FOREVER = 1.0e18;

  // Seeded generator, so that every simulator draws the same traffic
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [47:0] address();
      return {next(), next()};
    endfunction
  endclass

  // Ring of stations around the bridge, which stands at position 0.
  // Ringlet 0 runs 0, 1, 2 and so on, ringlet 1 the other way. A wrap
  // breaks the span between stations break_at and break_at + 1. The MAC
  // hands the bridge a passing frame only on the ringlet that its RI names.
  class ring_model;
    int number;
    int stations;
    int break_at;
    bit wrapped;
    realtime unwrapped_at;

    function new(int ring_number, int station_count, int break_position);
      number = ring_number;
      stations = station_count;
      break_at = break_position;
      wrapped = 0;
      unwrapped_at = -1.0;
    endfunction

    function void set_wrapped(bit value);
      if (wrapped && !value)
        unwrapped_at = $realtime;
      wrapped = value;
    endfunction

    function int hops(int station, int ringlet, bit wrap);
      if (!wrap)
        return ringlet == 0 ? station : stations - station;
      if (ringlet == 0)
        return station <= break_at ? station : 2 * break_at + stations - station;
      return station > break_at ? stations - station : 2 * stations - 2 - 2 * break_at + station;
    endfunction

    // A wrapped flood runs the whole wrapped loop and so comes back to the
    // bridge, which drops it by its bridged mark
    function int flood_hops(int ringlet, bit wrap);
      if (!wrap)
        return stations - 1;
      return 2 * stations - 2;
    endfunction

    function bit [31:0] topology_entry(int station);
      bit [31:0] entry;
      for (int wrap = 0; wrap < 2; wrap++)
        for (int ringlet = 0; ringlet < 2; ringlet++) begin
          int count;
          count = station == FLOOD_STATION ? flood_hops(ringlet, wrap) : hops(station, ringlet, wrap);
          entry[16 * wrap + 8 * ringlet +: 8] = count[7:0];
        end
      return entry;
    endfunction

    // Hops after which a frame sent on a ringlet is offered back to the
    // bridge. A frame that the bridge may have forwarded while the ring was
    // wrapped keeps the wrapped loop, since a later unwrap does not touch it.
    function int return_hops(int ringlet, realtime looked_up_from);
      if (wrapped || looked_up_from <= unwrapped_at)
        return 2 * stations - 2;
      return stations;
    endfunction
  endclass

  // One frame offered to a MAC receive interface

  class frame_record;
    int id;
    int source;
    mrb_frame frame;
    bit omit_eof;
    int last_word_delay;
    int rx_drop;
    bit [3:0] class_mask;
    int origin_ring;
    realtime sof_time;
    realtime eof_time;
    bit started;
    bit complete;
    bit abandoned;
    bit delivered;
    int delivered_port;
    realtime delivered_time;

    function int frame_class();
      for (int c = 0; c < 4; c++)
        if (class_mask == (4'b1 << c))
          return c;
      return -1;
    endfunction
  endclass

  // Traffic that one MAC offers
  class traffic_profile;
    bit enabled;
    int short_percent;
    int medium_percent;
    int length_low;
    int length_high;
    int long_run_percent;
    int long_run_min;
    int long_run_max;
    int long_run_context;
    int long_run_left;
    int gap_percent;
    int gap_max;
    int group_percent;
    int miss_percent;
    bit [47:0] unicast[$];
    int contexts[$];
    int unicast_contexts[$];

    function new();
      enabled = 0;
      short_percent = 40;
      medium_percent = 30;
      length_low = LEN_MIN;
      length_high = LEN_MAX;
      long_run_percent = 0;
      long_run_min = 2;
      long_run_max = 5;
      long_run_context = 0;
      long_run_left = 0;
      gap_percent = 0;
      gap_max = 0;
      group_percent = 0;
      miss_percent = 0;
      contexts.push_back(0);
    endfunction

    // Short frames up to 128 bytes, medium up to 800, long up to the limit
    function int pick_length(bench_random random);
      int bucket;
      bucket = random.range(0, 99);
      if (bucket < short_percent)
        return random.range(length_low, length_high < 128 ? length_high : 128);
      if (bucket < short_percent + medium_percent)
        return random.range(length_low, length_high < 800 ? length_high : 800);
      return random.range(length_low, length_high);
    endfunction
  endclass

  // One register access for the bus server
  class bus_request;
    bit write;
    bit [31:0] address;
    bit [31:0] data;
    bit [31:0] mask;
    bit [2:0] size;
    bit checked;
    string name;
    bit [31:0] response_data;
    int response_status;
    realtime finished;
    bit done;
  endclass

  // Port, wrap and configuration state as the bridge may see it
  class net_state;
    realtime start_time;
    realtime end_time;
    bit [3:0] port_up;
    bit [3:0] wrap;
    mrb_config config_state;
  endclass

  // Counter range expected from the frames of a run
  class counter_expectation;
    longint low [128];
    longint high [128];

    function new();
      for (int i = 0; i < 128; i++) begin
        low[i] = 0;
        high[i] = 0;
      end
    endfunction

    function void add(int number, longint amount, bit certain);
      high[number] += amount;
      if (certain)
        low[number] += amount;
    endfunction
  endclass

  class scoreboard;
    frame_record records[int];
    frame_record by_source[4][$];
    net_state history[$];
    realtime disturbed_from[4][$];
    realtime disturbed_to[4][$];
    realtime shaped_from[4][$];
    realtime shaped_to[4][$];
    int next_id;
    int errors;
    int frame_errors;
    int delivered_count;
    longint delivered_bytes[4];
    int last_id[4][4][4];
    realtime counter_epoch;
    realtime core_period;
    int max_errors_printed;
    int printed;

    // Lag after which a change at a port is certain to govern the bridge
    realtime wrap_lag;
    realtime port_lag;

    function new(mrb_config config_state, realtime core_period_ns);
      net_state first;
      first = new();
      first.start_time = 0;
      first.end_time = FOREVER;
      first.port_up = 4'b0000;
      first.wrap = 4'b0000;
      first.config_state = config_state;
      history.push_back(first);
      next_id = 1;
      errors = 0;
      frame_errors = 0;
      delivered_count = 0;
      counter_epoch = 0;
      core_period = core_period_ns;
      wrap_lag = 20 * core_period_ns;
      port_lag = 8 * core_period_ns;
      max_errors_printed = 40;
      printed = 0;
      for (int s = 0; s < 4; s++) begin
        delivered_bytes[s] = 0;
        for (int d = 0; d < 4; d++)
          for (int c = 0; c < 4; c++)
            last_id[s][d][c] = 0;
      end
    endfunction

    function void error(string text);
      errors++;
      if (printed < max_errors_printed) begin
        $display("[%t] ERROR %s", $realtime, text);
        printed++;
      end else if (printed == max_errors_printed) begin
        $display("[%t] ERROR further errors are counted but not printed", $realtime);
        printed++;
      end
    endfunction

    function net_state current();
      return history[history.size() - 1];
    endfunction

    function mrb_config config_now();
      return current().config_state;
    endfunction

    // Record a new state; the previous one stays possible for lag
    function void push_state(bit [3:0] port_up, bit [3:0] wrap, mrb_config config_state,
                             realtime lag);
      net_state previous;
      net_state next;
      previous = current();
      next = new();
      next.start_time = $realtime;
      next.end_time = FOREVER;
      next.port_up = port_up;
      next.wrap = wrap;
      next.config_state = config_state;
      previous.end_time = $realtime + lag;
      history.push_back(next);
    endfunction

    function void port_up_changed(bit [3:0] port_up);
      push_state(port_up, current().wrap, current().config_state, port_lag);
    endfunction

    function void wrap_changed(bit [3:0] wrap);
      push_state(current().port_up, wrap, current().config_state, wrap_lag);
    endfunction

    // Start a configuration change that the bridge may apply any time until
    // config_change_done; the caller edits the returned copy
    function mrb_config config_change_begin();
      mrb_config changed;
      changed = current().config_state.copy();
      push_state(current().port_up, current().wrap, changed, FOREVER);
      return changed;
    endfunction

    function void config_change_done();
      history[history.size() - 2].end_time = $realtime + port_lag;
    endfunction

    function void disturbance_begin(int port);
      disturbed_from[port].push_back($realtime);
      disturbed_to[port].push_back(FOREVER);
    endfunction

    function void disturbance_end(int port, realtime margin);
      int last;
      last = disturbed_to[port].size() - 1;
      if (last >= 0 && disturbed_to[port][last] == FOREVER)
        disturbed_to[port][last] = $realtime + margin;
    endfunction

    function bit disturbed(int port, realtime from_time, realtime to_time);
      for (int i = 0; i < disturbed_from[port].size(); i++)
        if (disturbed_from[port][i] <= to_time && disturbed_to[port][i] >= from_time)
          return 1;
      return 0;
    endfunction

    // Periods in which a port's fair rate is low enough that its B-excess
    // and C queues may drop arriving frames
    function void shaping_begin(int port);
      shaped_from[port].push_back($realtime);
      shaped_to[port].push_back(FOREVER);
    endfunction

    function void shaping_end(int port, realtime margin);
      int last;
      last = shaped_to[port].size() - 1;
      if (last >= 0 && shaped_to[port][last] == FOREVER)
        shaped_to[port][last] = $realtime + margin;
    endfunction

    function bit shaped(int port, realtime from_time, realtime to_time);
      for (int i = 0; i < shaped_from[port].size(); i++)
        if (shaped_from[port][i] <= to_time && shaped_to[port][i] >= from_time)
          return 1;
      return 0;
    endfunction

    // Decisions of every state that may have applied in a window
    function void decisions(frame_record record, realtime from_time, realtime to_time,
                            ref mrb_decision result[$]);
      result.delete();
      for (int i = history.size() - 1; i >= 0; i--) begin
        net_state state;
        state = history[i];
        if (state.end_time < from_time)
          break;
        if (state.start_time <= to_time) begin
          mrb_decision decision;
          bit seen;
          decision = forward(state.config_state, record.source, record.frame.destination(),
                             record.frame.bridged(), state.port_up, state.wrap);
          seen = 0;
          foreach (result[k])
            if (result[k].cause == decision.cause && result[k].port == decision.port
                && result[k].ttl == decision.ttl && result[k].ringlet == decision.ringlet
                && result[k].flood == decision.flood)
              seen = 1;
          if (!seen)
            result.push_back(decision);
        end
      end
    endfunction

    function frame_record new_record(int source, mrb_frame frame);
      frame_record record;
      record = new();
      record.id = next_id;
      next_id++;
      record.source = source;
      record.frame = frame;
      record.origin_ring = source / 2;
      record.rx_drop = DROP_NONE;
      record.class_mask = 4'b0000;
      records[record.id] = record;
      by_source[source].push_back(record);
      return record;
    endfunction

    // Match a frame seen on a MAC transmit interface
    function void deliver(int port, mrb_frame frame);
      frame_record record;
      mrb_decision options[$];
      bit [31:0] tag;
      int id;
      bit matched;
      int cls;

      tag = frame.tag();
      id = tag[29:0];
      if (frame.words.size() < 6 || !records.exists(id) || records[id].source != tag[31:30]) begin
        error($sformatf("port %0d sent an unknown frame: %s", port, frame.describe()));
        frame_errors++;
        return;
      end
      record = records[id];
      if (record.delivered) begin
        error($sformatf("port %0d sent frame %0d again (first on port %0d)", port, id,
                        record.delivered_port));
        frame_errors++;
        return;
      end
      record.delivered = 1;
      record.delivered_port = port;
      record.delivered_time = $realtime;
      delivered_count++;
      delivered_bytes[port] += frame.wire_bytes;

      if (port / 2 == record.origin_ring)
        error($sformatf("frame %0d from ring %s left on ring %s at port %0d", id,
                        record.origin_ring ? "B" : "A", record.origin_ring ? "B" : "A", port));
      if (!record.complete || record.abandoned || record.rx_drop != DROP_NONE) begin
        error($sformatf("port %0d sent frame %0d, which must be dropped (%s%s)", port, id,
                        record.complete && !record.abandoned ? "whole, " : "partial, ",
                        drop_name(record.rx_drop)));
        frame_errors++;
        return;
      end
      if (record.frame.bridged()) begin
        error($sformatf("port %0d forwarded frame %0d from port %0d, which came in with the bridged mark",
                        port, id, record.source));
        frame_errors++;
        return;
      end
      if (!frame.bridged()) begin
        error($sformatf("port %0d sent frame %0d without the bridged mark: %s", port, id,
                        frame.describe()));
        frame_errors++;
        return;
      end

      decisions(record, record.sof_time, $realtime, options);
      matched = 0;
      foreach (options[i])
        if (!options[i].dropped() && options[i].port == port)
          if (frame.same_as(record.frame.rewritten(options[i].ttl, options[i].ringlet,
                                                   options[i].flood)))
            matched = 1;
      if (!matched) begin
        string expected;
        expected = "";
        foreach (options[i])
          expected = {expected, " | ", options[i].describe()};
        error($sformatf("port %0d sent frame %0d from port %0d that matches no outcome: got %s, expected%s",
                        port, id, record.source, frame.describe(), expected));
        for (int w = 0; w < frame.words.size() && w < record.frame.words.size(); w++)
          if (w >= 5 && frame.words[w] != record.frame.words[w]) begin
            error($sformatf("  first payload difference at word %0d: %08h, sent %08h", w,
                            frame.words[w], record.frame.words[w]));
            break;
          end
        frame_errors++;
        return;
      end

      // keep each class of a source in order
      cls = record.frame_class();
      if (cls >= 0) begin
        if (record.id < last_id[record.source][port][cls])
          error($sformatf("port %0d sent frame %0d of class %s after frame %0d from port %0d",
                          port, record.id, class_name(cls), last_id[record.source][port][cls],
                          record.source));
        else
          last_id[record.source][port][cls] = record.id;
      end
    endfunction

    // Time by which a frame's lookup has certainly been made
    function realtime settled_time(frame_record record, realtime end_time);
      realtime result;
      bit found;
      int cls;
      result = end_time;
      found = 0;
      cls = record.frame_class();
      foreach (by_source[record.source][i]) begin
        frame_record other;
        other = by_source[record.source][i];
        if (other.id > record.id && other.delivered && (cls < 0 || other.frame_class() == cls))
          if (!found || other.delivered_time < result) begin
            result = other.delivered_time;
            found = 1;
          end
      end
      return result;
    endfunction

    // Check every complete frame that did not arrive, and tally the counters
    function void finish(realtime end_time, counter_expectation counters, bit report_losses);
      mrb_decision options[$];
      for (int s = 0; s < 4; s++)
        foreach (by_source[s][i]) begin
          frame_record record;
          realtime settled;
          bit allowed;
          bit source_disturbed;
          bit certain;
          bit [3:0] shaped_ports;
          int cls;
          record = by_source[s][i];
          if (!record.started)
            continue;
          cls = record.frame_class();
          settled = record.complete ? settled_time(record, end_time) : record.sof_time;
          source_disturbed = disturbed(s, record.sof_time, settled);
          certain = record.sof_time >= counter_epoch && !source_disturbed;

          // frames dropped by the header check
          if (!record.complete || record.abandoned) begin
            if (record.sof_time >= counter_epoch)
              for (int c = 0; c < 4; c++)
                if (record.class_mask[c]) begin
                  counters.add(counter_rx_frames(s, c), 1, 0);
                  counters.add(counter_rx_bytes(s, c), record.frame.length(), 0);
                end
            continue;
          end
          if (record.rx_drop != DROP_NONE) begin
            if (record.sof_time >= counter_epoch) begin
              counters.add(counter_drop(s, record.rx_drop), 1, certain);
              if (record.rx_drop == DROP_CUT)
                for (int c = 0; c < 4; c++)
                  if (record.class_mask[c]) begin
                    counters.add(counter_rx_frames(s, c), 1, 0);
                    counters.add(counter_rx_bytes(s, c), record.frame.length(), 0);
                  end
            end
            continue;
          end

          if (record.sof_time >= counter_epoch)
            for (int c = 0; c < 4; c++)
              if (record.class_mask[c]) begin
                counters.add(counter_rx_frames(s, c), 1, certain && cls == c);
                counters.add(counter_rx_bytes(s, c), record.frame.length(), certain && cls == c);
              end

          if (record.delivered) begin
            if (record.sof_time >= counter_epoch)
              for (int c = 0; c < 4; c++)
                if (record.class_mask[c]) begin
                  counters.add(counter_tx_frames(record.delivered_port, c), 1, cls == c);
                  counters.add(counter_tx_bytes(record.delivered_port, c), record.frame.length(),
                               cls == c);
                end
            continue;
          end

          // a frame that did not arrive must have had a reason to be lost
          decisions(record, record.sof_time, settled, options);
          allowed = source_disturbed;
          shaped_ports = 0;
          foreach (options[k]) begin
            if (options[k].dropped())
              allowed = 1;
            else if (disturbed(options[k].port, record.sof_time, settled))
              allowed = 1;
            else if ((cls == CLASS_BX || cls == CLASS_C)
                     && shaped(options[k].port, record.sof_time, settled)) begin
              allowed = 1;
              shaped_ports[options[k].port] = 1;
            end
          end
          if (!allowed && report_losses) begin
            string outcomes;
            outcomes = "";
            foreach (options[k])
              outcomes = {outcomes, " | ", options[k].describe()};
            error($sformatf("frame %0d from port %0d (sent at %0t) was lost: %s, expected%s",
                            record.id, s, record.sof_time, record.frame.describe(), outcomes));
            frame_errors++;
          end
          if (allowed && record.sof_time >= counter_epoch) begin
            bit [7:0] causes;
            bit [3:0] ports;
            causes = 0;
            ports = 0;
            foreach (options[k]) begin
              if (options[k].dropped())
                causes[options[k].cause] = 1;
              else if (!shaped_ports[options[k].port])
                ports[options[k].port] = 1;
            end
            if (ports != 0)
              causes[DROP_PORT_DOWN] = 1;
            for (int cause = DROP_HEC; cause <= DROP_RETURNED; cause++)
              if (causes[cause])
                counters.add(counter_drop(s, cause), 1,
                             certain && ports == 0 && shaped_ports == 0 && $countones(causes) == 1);
            for (int p = 0; p < 4; p++)
              if (shaped_ports[p])
                counters.add(counter_drop(p, DROP_SHAPED), 1,
                             certain && ports == 0 && causes == 0 && $countones(shaped_ports) == 1);
            for (int p = 0; p < 4; p++)
              if (ports[p])
                for (int c = 0; c < 4; c++)
                  if (record.class_mask[c]) begin
                    counters.add(counter_tx_frames(p, c), 1, 0);
                    counters.add(counter_tx_bytes(p, c), record.frame.length(), 0);
                  end
          end
        end
    endfunction
  endclass

endpackage

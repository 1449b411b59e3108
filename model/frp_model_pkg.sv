// Bungalow-FRP reference model
package frp_model_pkg;
  import frp_spec_pkg::*;

  localparam int VENUES = frp_pkg::VENUES_DEFAULT;
  localparam int RING = ring_words(VENUES);
  localparam int MODEL_PORTS = 8;
  localparam int TARGETS = 9;

  // Bounds on what the specification leaves to the implementation. A
  // packet's first beat is offered by S + due + FIRST_BEAT_SLACK when nothing
  // holds it. A landed record takes part in the tree within TREE_SLACK
  // cycles of landing or of its predecessor's release.
  localparam int FIRST_BEAT_SLACK = 40;
  localparam int TREE_SLACK = 64;
  localparam int READ_AHEAD_WORDS = 32;
  localparam int FREE_DELAY = 64;
  localparam int COUNTER_DELAY = 32;
  localparam int RESET_SETTLE = 8;
  localparam int REQUEST_STARVE = 3000;

  // Release queue and read-ahead of the payload streamer. RELEASED is
  // judged exactly once every packet of the count has been due for
  // STALL_SETTLE cycles.
  localparam int RELEASE_QUEUE = 3;
  localparam int READ_AHEAD_BEATS = 19;
  localparam int STALL_SETTLE = 200;

  // A TB_CONTROL write reaches the time base within this many cycles of its
  // lane being accepted, so a replay_start edge inside the window may meet it.
  localparam int CONTROL_REACH = 24;

  localparam int NONE = -1;
  localparam longint FOREVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // run status
  int unsigned errors = 0;
  int unsigned cycle = 0;
  bit trace = 0;
  int unsigned print_limit = 60;

  function automatic void fail(string message);
    errors++;
    if (errors <= print_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == print_limit)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // due time rule
  function automatic logic [47:0] due_time(logic [47:0] timestamp, logic [47:0] origin, logic [15:0] ratio);
    logic [47:0] difference;
    logic [79:0] product;
    difference = (timestamp > origin) ? timestamp - origin : 48'd0;
    product = 80'(difference) * 80'(ratio);
    if (product[79:56] != 0)
      return '1;
    return product[55:8];
  endfunction

  function automatic int lanes_of(int length);
    return 1 + (length + 15) / 16;
  endfunction

  function automatic int beats_of(int length);
    return (length + 15) / 16;
  endfunction

  function automatic logic [15:0] last_keep(int length);
    int bytes;
    bytes = length % 16;
    if (bytes == 0)
      bytes = 16;
    return 16'((32'h1 << bytes) - 1);
  endfunction

  // deterministic random numbers, independent of the simulator's seeding
  class frp_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int span(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // value of a counter as it changed over time
  class frp_history;
    int unsigned value;
    int unsigned stamps[$];
    int unsigned values[$];

    function void reset_to(int unsigned start);
      value = start;
      stamps.delete();
      values.delete();
      stamps.push_back(cycle);
      values.push_back(start);
    endfunction

    function new();
      reset_to(0);
    endfunction

    function void add(int unsigned amount = 1);
      value += amount;
      if (stamps.size() > 0 && stamps[$] == cycle) begin
        values[$] = value;
      end else begin
        stamps.push_back(cycle);
        values.push_back(value);
      end
      // keep the recent past only
      if (stamps.size() > 4096) begin
        void'(stamps.pop_front());
        void'(values.pop_front());
      end
    endfunction

    function int unsigned at(longint when);
      for (int i = stamps.size() - 1; i >= 0; i--)
        if (longint'(stamps[i]) <= when)
          return values[i];
      return values.size() > 0 ? values[0] : 0;
    endfunction
  endclass

  // replay time base as seen from the pins, with uncertain edges
  class frp_time_base;
    longint start_low[$];
    longint start_high[$];
    longint end_low[$];
    longint end_high[$];
    int state;
    longint first_start_low;
    longint first_start_high;
    bit started;
    bit steady;
    bit uncertain;

    function new();
      clear();
    endfunction

    function void clear();
      start_low.delete();
      start_high.delete();
      end_low.delete();
      end_high.delete();
      state = TB_STOPPED;
      started = 0;
      steady = 1;
      uncertain = 0;
    endfunction

    // start from stopped, resume from paused
    function void run(longint low, longint high, bit from_zero);
      if (from_zero) begin
        start_low.delete();
        start_high.delete();
        end_low.delete();
        end_high.delete();
        first_start_low = low;
        first_start_high = high;
        steady = 1;
      end else begin
        steady = 0;
      end
      start_low.push_back(low);
      start_high.push_back(high);
      end_low.push_back(FOREVER);
      end_high.push_back(FOREVER);
      started = 1;
      state = TB_RUNNING;
    endfunction

    // pause or stop
    function void halt(longint low, longint high, bit to_zero);
      if (state == TB_RUNNING && end_low.size() > 0) begin
        end_low[$] = low;
        end_high[$] = high;
      end
      steady = 0;
      state = to_zero ? TB_STOPPED : TB_PAUSED;
      if (to_zero)
        uncertain = 0;
    endfunction

    function longint upper(longint when);
      longint total = 0;
      longint stop;
      foreach (start_low[i]) begin
        stop = (when < end_high[i]) ? when : end_high[i];
        if (stop > start_low[i])
          total += stop - start_low[i];
      end
      return total;
    endfunction

    function longint lower(longint when);
      longint total = 0;
      longint stop;
      foreach (start_high[i]) begin
        stop = (when < end_low[i]) ? when : end_low[i];
        if (stop > start_high[i])
          total += stop - start_high[i];
      end
      return total - FIRST_BEAT_SLACK;
    endfunction

    // first cycle at which the upper bound reaches a replay time
    function longint reach_upper(longint time_value);
      longint total = 0;
      longint length;
      if (time_value <= 0)
        return (start_low.size() > 0) ? start_low[0] : FOREVER;
      foreach (start_low[i]) begin
        length = end_high[i] - start_low[i];
        if (total + length >= time_value)
          return start_low[i] + (time_value - total);
        total += length;
      end
      return FOREVER;
    endfunction
  endclass

  // data record as written into a venue's ring
  class frp_packet;
    int port;
    int venue;
    int length;
    int lines;
    logic [47:0] timestamp;
    logic [127:0] words[$];
    longint landed;
    longint offered;
    int address;
    bit on_time;
    bit late;
    logic [47:0] due;
    longint release_low;
  endclass

  // open grant at an ingest unit
  class frp_grant;
    int port;
    int venue;
    int lines;
    int remaining;
    int written;
  endclass

  // expected config read response
  class frp_expect;
    int target;
    int address;
    logic [31:0] value;
    logic [31:0] mask;
    bit is_range;
    int unsigned low;
    frp_history counter;
    int unsigned extra;
    longint taken;
    string name;
  endclass

  // A queue inside a multi-dimensional class member array keeps only one
  // entry in Verilator 5.046, so such queues are wrapped in a class.
  class frp_expect_list;
    frp_expect items[$];
  endclass

  // one venue of one port
  class frp_venue_state;
    frp_packet pending[$];
    bit open;
    bit empty_wait;
    int write_pointer;
    int written_total;
    frp_history completed;
    longint last_offered;
    frp_packet last_packet;
    longint idle_since;

    function new();
      completed = new();
      clear();
    endfunction

    function void clear();
      pending.delete();
      open = 0;
      empty_wait = 0;
      write_pointer = 0;
      written_total = 0;
      completed.reset_to(0);
      last_offered = 0;
      last_packet = null;
      idle_since = cycle;
    endfunction

    function int unread_lines();
      int total = 0;
      foreach (pending[i])
        if (pending[i].offered < 0)
          total += pending[i].lines;
      return total;
    endfunction
  endclass

  // one port: rings, requests, registers, release checks
  class frp_port_model;
    int index;
    frp_venue_state venues[VENUES];

    logic [15:0] ratio;
    logic [15:0] min_gap;
    logic [15:0] burst_window;
    logic [15:0] bucket_rate;
    logic [19:0] bucket_depth;
    logic [31:0] control;
    bit refused;
    bit refill_known;
    logic [47:0] origin[VENUES];
    longint last_protected_write;
    longint last_pacing_write;

    frp_history released;
    frp_history late;
    frp_history beats;
    frp_history requests;
    frp_history empty_grants;
    int on_time_total;
    int late_total;
    int open_count;

    // packet being streamed on the MAC port
    frp_packet current;
    int beat_index;
    frp_packet previous;
    longint tready_low_last;
    longint tready_high_last;
    int lost;
    int delivered;
    longint bytes_delivered;
    longint last_beat_cycle;
    int back_to_back;

    frp_time_base time_base;

    // first beats in order, for the bench's own pacing checks
    int log_venue[$];
    longint log_offered[$];
    int log_length[$];
    longint log_due[$];
    logic [47:0] log_timestamp[$];
    bit log_on_time[$];
    longint counted_start;
    int releases_since_start;

    // MAC outputs of the last cycle, held while tvalid is low
    logic [144:0] quiet_outputs;
    bit quiet_known;
    int exact_released;

    function new(int port_index, frp_time_base shared_time);
      index = port_index;
      time_base = shared_time;
      foreach (venues[v])
        venues[v] = new();
      released = new();
      late = new();
      beats = new();
      requests = new();
      empty_grants = new();
      lost = 0;
      delivered = 0;
      bytes_delivered = 0;
      back_to_back = 0;
      exact_released = 0;
      reset();
    endfunction

    function void reset();
      foreach (venues[v]) begin
        lost += venues[v].pending.size();
        venues[v].clear();
      end
      ratio = RATIO_RESET;
      min_gap = 0;
      burst_window = 0;
      bucket_rate = BUCKET_RATE_RESET;
      bucket_depth = BUCKET_DEPTH_RESET;
      control = 0;
      refused = 0;
      refill_known = 1;
      foreach (origin[v])
        origin[v] = 0;
      last_protected_write = -100000;
      last_pacing_write = -100000;
      last_beat_cycle = -100000;
      released.reset_to(0);
      late.reset_to(0);
      beats.reset_to(0);
      requests.reset_to(0);
      empty_grants.reset_to(0);
      on_time_total = 0;
      late_total = 0;
      open_count = 0;
      current = null;
      beat_index = 0;
      previous = null;
      counted_start = -1;
      releases_since_start = 0;
      tready_low_last = cycle;
      tready_high_last = cycle;
      quiet_known = 0;
    endfunction

    // record written into a ring
    function frp_packet land(int venue, int length, logic [47:0] timestamp, int lines);
      frp_packet packet = new();
      frp_venue_state state = venues[venue];
      packet.port = index;
      packet.venue = venue;
      packet.length = length;
      packet.lines = lines;
      packet.timestamp = timestamp;
      packet.landed = NONE;
      packet.offered = NONE;
      packet.address = venue * RING + state.write_pointer;
      state.write_pointer = (state.write_pointer + lines) % RING;
      state.written_total += lines;
      state.pending.push_back(packet);
      return packet;
    endfunction

    // grant of a venue ended at the ingest unit
    function void grant_end(int venue, int written);
      frp_venue_state state = venues[venue];
      if (!state.open)
        fail($sformatf("port %0d venue %0d: grant ended with no open request", index, venue));
      state.open = 0;
      state.idle_since = cycle;
      open_count--;
      if (trace)
        $display("[%0d] grant end port %0d venue %0d written %0d", cycle, index, venue, written);
      if (written == 0) begin
        state.empty_wait = 1;
        empty_grants.add();
      end else begin
        state.empty_wait = 0;
      end
    endfunction

    // data request seen on prefetch_tdata
    function void request(int venue, int lines, bit stalled);
      frp_venue_state state;
      int unread;
      int upper_free;
      int lower_free;
      requests.add();
      if (venue >= VENUES) begin
        fail($sformatf("port %0d: request for venue %0d of %0d", index, venue, VENUES));
        return;
      end
      state = venues[venue];
      if (state.open)
        fail($sformatf("port %0d venue %0d: second open request", index, venue));
      if (open_count >= MAX_OPEN_REQUESTS)
        fail($sformatf("port %0d: more than %0d open requests", index, MAX_OPEN_REQUESTS));
      if (lines < MIN_REQUEST_LINES)
        fail($sformatf("port %0d venue %0d: request for %0d lines", index, venue, lines));
      if (state.empty_wait && lines < MAX_RECORD_LINES)
        fail($sformatf("port %0d venue %0d: request for %0d lines after an empty grant", index, venue, lines));

      // free space bounds
      unread = state.unread_lines() - READ_AHEAD_WORDS;
      if (unread < 0)
        unread = 0;
      upper_free = RING - unread;
      if (lines > upper_free)
        fail($sformatf("port %0d venue %0d: request for %0d lines, at most %0d free", index, venue, lines, upper_free));
      lower_free = RING - state.written_total + int'(state.completed.at(longint'(cycle) - FREE_DELAY));
      if (!stalled && lines < lower_free)
        fail($sformatf("port %0d venue %0d: request for %0d lines, at least %0d free", index, venue, lines, lower_free));

      state.open = 1;
      open_count++;
    endfunction

    // venues that are certainly able to request must do so in time
    function void check_starvation();
      foreach (venues[v]) begin
        frp_venue_state state = venues[v];
        if (!state.open && state.pending.size() == 0 && open_count < MAX_OPEN_REQUESTS
            && longint'(cycle) - state.idle_since > REQUEST_STARVE) begin
          fail($sformatf("port %0d venue %0d: empty ring and no request for %0d cycles", index, v, REQUEST_STARVE));
          state.idle_since = cycle;
        end
      end
    endfunction

    function logic [47:0] due_of(frp_packet packet);
      return due_time(packet.timestamp, origin[packet.venue], ratio);
    endfunction

    // release ordering key
    function bit earlier(frp_packet first, frp_packet second);
      logic [47:0] first_due = due_of(first);
      logic [47:0] second_due = due_of(second);
      if (first_due != second_due)
        return first_due < second_due;
      return first.venue < second.venue;
    endfunction

    function bit same_start(frp_packet packet, logic [127:0] data, logic [15:0] keep);
      logic [127:0] word = packet.words[0];
      for (int b = 0; b < 16; b++)
        if (keep[b] && (b < packet.length) && data[8*b +: 8] !== word[8*b +: 8])
          return 0;
      return 1;
    endfunction

    // MAC beat accepted; offered is the cycle the beat was first offered
    function void mac_beat(logic [127:0] data, logic [15:0] keep, logic last, longint offered);
      int beat_count;
      logic [15:0] want_keep;
      logic [127:0] word;
      beats.add();
      if (current == null) begin
        current = identify(data, keep, offered);
        beat_index = 0;
        if (current == null)
          return;
      end
      beat_count = beats_of(current.length);
      want_keep = (beat_index == beat_count - 1) ? last_keep(current.length) : 16'hFFFF;
      if (keep !== want_keep)
        fail($sformatf("port %0d venue %0d: beat %0d of %0d has tkeep %04h, expected %04h",
                       index, current.venue, beat_index, beat_count, keep, want_keep));
      if (last !== (beat_index == beat_count - 1))
        fail($sformatf("port %0d venue %0d: beat %0d of %0d has tlast %0b",
                       index, current.venue, beat_index, beat_count, last));
      word = current.words[beat_index];
      for (int b = 0; b < 16; b++)
        if (want_keep[b] && data[8*b +: 8] !== word[8*b +: 8]) begin
          fail($sformatf("port %0d venue %0d: beat %0d byte %0d is %02h, expected %02h",
                         index, current.venue, beat_index, b, data[8*b +: 8], word[8*b +: 8]));
          break;
        end
      beat_index++;
      if (last || beat_index == beat_count) begin
        frp_venue_state state = venues[current.venue];
        if (state.pending.size() > 0 && state.pending[0] == current)
          void'(state.pending.pop_front());
        state.completed.add(current.lines);
        if (state.pending.size() == 0)
          state.idle_since = cycle;
        delivered++;
        bytes_delivered += current.length;
        last_beat_cycle = cycle;
        current = null;
      end
    endfunction

    // first beat: find the venue head it belongs to and check release rules
    function frp_packet identify(logic [127:0] data, logic [15:0] keep, longint offered);
      frp_packet packet = null;
      frp_packet other;
      logic [47:0] due;
      longint release_low;
      longint gap_needed;
      longint venue_previous;
      bit on_time;
      foreach (venues[v])
        if (packet == null && venues[v].pending.size() > 0 && venues[v].pending[0].offered < 0
            && same_start(venues[v].pending[0], data, keep))
          packet = venues[v].pending[0];
      if (packet == null) begin
        foreach (venues[v])
          foreach (venues[v].pending[i])
            if (packet == null && i > 0 && same_start(venues[v].pending[i], data, keep))
              packet = venues[v].pending[i];
        if (packet != null)
          fail($sformatf("port %0d venue %0d: packet %0d of the venue released ahead of its older records",
                         index, packet.venue, venues[packet.venue].pending.size()));
        else
          fail($sformatf("port %0d: packet with first word %032h matches no written record", index, data));
        return null;
      end

      packet.offered = offered;
      due = due_of(packet);
      packet.due = due;
      released.add();
      log_venue.push_back(packet.venue);
      log_offered.push_back(offered);
      log_length.push_back(packet.length);
      log_due.push_back(longint'(due));
      log_timestamp.push_back(packet.timestamp);

      // replay must have run and reached the due time
      if (!time_base.started)
        fail($sformatf("port %0d venue %0d: packet released while replay never ran", index, packet.venue));
      else if (time_base.upper(offered) + longint'(burst_window) < longint'(due))
        fail($sformatf("port %0d venue %0d: first beat at %0d, replay time at most %0d, due %0d",
                       index, packet.venue, offered, time_base.upper(offered), due));

      // heads with an earlier due time that were in the tree go first
      release_low = time_base.reach_upper(longint'(due) - longint'(burst_window));
      if (packet.landed > release_low)
        release_low = packet.landed;
      foreach (venues[v]) begin
        if (v != packet.venue && venues[v].pending.size() > 0) begin
          longint available;
          other = venues[v].pending[0];
          if (other.offered >= 0 || other.landed < 0)
            continue;
          available = (other.landed > venues[v].last_offered) ? other.landed : venues[v].last_offered;
          available += TREE_SLACK;
          if (longint'(last_protected_write) + 400 > available)
            available = last_protected_write + 400;
          if (earlier(other, packet) && available <= release_low)
            fail($sformatf("port %0d: venue %0d (due %0d) released before venue %0d (due %0d, landed %0d)",
                           index, packet.venue, due, v, due_of(other), other.landed));
          // The winner's next head takes part in the decision after its
          // predecessor's release. A head that had landed TREE_SLACK cycles
          // before that release could be made was in the tree from then on,
          // and this packet was released by a later decision.
          else if (earlier(other, packet) && venues[v].last_packet != null
                   && other.landed + TREE_SLACK <= venues[v].last_packet.release_low
                   && longint'(last_protected_write) + 400 <= venues[v].last_packet.release_low)
            fail($sformatf("port %0d: venue %0d (due %0d) released before venue %0d (due %0d), whose head had landed at %0d, at least 64 cycles before its previous record (due %0d) could be released (cycle %0d)",
                           index, packet.venue, due, v, due_of(other), other.landed, venues[v].last_packet.due,
                           venues[v].last_packet.release_low));
        end
      end
      packet.release_low = release_low;
      venue_previous = venues[packet.venue].last_offered;
      venues[packet.venue].last_offered = offered;
      venues[packet.venue].last_packet = packet;

      // lateness and the upper bound of the first beat
      // one release to the next takes four cycles, so the n-th release after a
      // steady start sees a replay time of at least 4 n
      if (time_base.first_start_low != counted_start) begin
        counted_start = time_base.first_start_low;
        releases_since_start = 0;
      end
      packet.late = time_base.lower(packet.landed) > longint'(due)
                    || (time_base.steady && 4 * longint'(releases_since_start) > longint'(due));
      releases_since_start++;
      on_time = time_base.started && time_base.steady && (control[0] == 0) && (burst_window == 0)
                && packet.landed + TREE_SLACK <= time_base.first_start_low + longint'(due)
                && last_protected_write + 400 <= time_base.first_start_low + longint'(due)
                && tready_low_last < time_base.first_start_low + longint'(due) - 64;
      if (previous != null && on_time) begin
        // the MAC port is free and the minimum gap has passed by the due time
        gap_needed = beats_of(previous.length) + 8;
        if (longint'(min_gap) + 4 > gap_needed)
          gap_needed = longint'(min_gap) + 4;
        if (previous.offered + gap_needed > time_base.first_start_low + longint'(due))
          on_time = 0;
        if (tready_low_last >= previous.offered - 64)
          on_time = 0;
      end
      packet.on_time = on_time;
      log_on_time.push_back(on_time);
      if (packet.late)
        late_total++;
      if (on_time) begin
        on_time_total++;
        if (offered > time_base.first_start_high + longint'(due) + FIRST_BEAT_SLACK)
          fail($sformatf("port %0d venue %0d: first beat at %0d, due %0d from start %0d, more than %0d late",
                         index, packet.venue, offered, due, time_base.first_start_high, FIRST_BEAT_SLACK));
      end
      // A packet that was due and in the tree well before the previous packet
      // of its port started follows that packet with no idle beat, unless a
      // pacing limit or a low tready holds it. The same venue is left out,
      // because its next head may take part only after the previous first beat.
      if (previous != null && previous.venue != packet.venue && previous.offered >= 0
          && min_gap == 0 && burst_window == 0 && control[0] == 0
          && last_pacing_write + 64 <= previous.offered
          && last_protected_write + 400 <= previous.offered
          && tready_low_last < previous.offered
          && packet.landed >= 0 && packet.landed + TREE_SLACK + 32 <= previous.offered
          && venue_previous + TREE_SLACK <= previous.offered
          && time_base.state == TB_RUNNING && !time_base.uncertain
          && longint'(due) <= time_base.lower(previous.offered)) begin
        back_to_back++;
        if (offered != last_beat_cycle + 1)
          fail($sformatf("port %0d venue %0d: first beat at %0d, %0d idle cycles after the last beat of venue %0d with tready high",
                         index, packet.venue, offered, offered - last_beat_cycle - 1, previous.venue));
      end
      previous = packet;
      return packet;
    endfunction

    // MAC outputs between beats and in reset
    function void mac_outputs(logic valid, logic [127:0] data, logic [15:0] keep, logic last, bit in_reset);
      if (in_reset && (keep !== 16'h0000 || last !== 1'b0))
        fail($sformatf("mac%0d: tkeep %04h and tlast %b in reset, expected 0", index, keep, last));
      else if (valid !== 1'b1 && quiet_known && {last, keep, data} !== quiet_outputs)
        fail($sformatf("mac%0d: tdata, tkeep or tlast changed while tvalid was low (tkeep %04h, tlast %b, was %04h and %b)",
                       index, keep, last, quiet_outputs[143:128], quiet_outputs[144]));
      quiet_outputs = {last, keep, data};
      quiet_known = 1;
    endfunction

    // RELEASED behind a MAC port stalled since the start, NONE until settled
    function int stalled_releases(longint now);
      frp_packet order[$];
      int next_index[VENUES];
      int beats = 0;
      int whole = 0;
      int count;
      if (time_base.state != TB_RUNNING || !time_base.steady || time_base.uncertain)
        return NONE;
      if (tready_high_last >= time_base.first_start_low || current != null)
        return NONE;
      if (min_gap != 0 || burst_window != 0 || control[0] != 0)
        return NONE;
      if (last_pacing_write + 64 > time_base.first_start_low || last_protected_write + 400 > time_base.first_start_low)
        return NONE;

      // merge the venues' records in release order
      foreach (next_index[v])
        next_index[v] = 0;
      forever begin
        frp_packet best = null;
        foreach (venues[v])
          if (next_index[v] < venues[v].pending.size()) begin
            frp_packet candidate = venues[v].pending[next_index[v]];
            if (candidate.landed < 0 || candidate.landed + TREE_SLACK > time_base.first_start_low)
              return NONE;
            if (best == null || earlier(candidate, best))
              best = candidate;
          end
        if (best == null)
          break;
        order.push_back(best);
        next_index[best.venue]++;
      end

      // count the packets read to their last word, then the held ones
      foreach (order[i]) begin
        beats += beats_of(order[i].length);
        if (beats > READ_AHEAD_BEATS)
          break;
        whole++;
      end
      count = whole + RELEASE_QUEUE;
      if (count > order.size())
        count = order.size();
      for (int i = 0; i < count; i++)
        if (longint'(due_of(order[i])) + STALL_SETTLE > time_base.lower(now))
          return NONE;
      return count;
    endfunction

    // MAC stream cut by a reset
    function void mac_reset();
      current = null;
      beat_index = 0;
    endfunction

    function int pending_total();
      int total = 0;
      foreach (venues[v])
        total += venues[v].pending.size();
      return total;
    endfunction

  endclass

  // ingest unit of one half
  class frp_half_model;
    int half;
    bit flushed;
    frp_grant grants[$];
    frp_port_model ports[MODEL_PORTS];

    // record being parsed
    bit in_record;
    int lanes_left;
    logic [3:0] kind;
    int port;
    int venue;
    int length;
    logic [47:0] timestamp;
    bit end_of_grant;
    bit writing;
    frp_packet packet;
    int lane_index;

    frp_history drops;
    frp_history grants_ended;
    frp_history spine_low;
    frp_history spine_high;
    frp_history split_low;
    frp_history split_high;

    // config accesses parsed in this cycle, handed to the top model
    logic [127:0] accesses[$];

    function new(int half_index);
      half = half_index;
      drops = new();
      grants_ended = new();
      spine_low = new();
      spine_high = new();
      split_low = new();
      split_high = new();
      reset();
    endfunction

    function void reset();
      flushed = 0;
      grants.delete();
      in_record = 0;
      drops.reset_to(0);
      grants_ended.reset_to(0);
      spine_low.reset_to(0);
      spine_high.reset_to(0);
      split_low.reset_to(0);
      split_high.reset_to(0);
    endfunction

    function void add_grant(int grant_port, int grant_venue, int lines);
      frp_grant grant = new();
      grant.port = grant_port;
      grant.venue = grant_venue;
      grant.lines = lines;
      grant.remaining = lines;
      grant.written = 0;
      grants.push_back(grant);
    endfunction

    // beat accepted on the ingest stream
    function void beat(logic [511:0] data, logic [63:0] keep, logic last);
      int lanes = 0;
      int segments = 0;
      int records_touched = 0;
      logic [7:0] banks[MODEL_PORTS];
      bit segment_grant_end = 0;
      bit segment_open = 0;

      if (!flushed) begin
        if (last) begin
          flushed = 1;
          note($sformatf("ingest %s: flush marker taken", half ? "east" : "west"));
        end
        return;
      end

      // whole lanes from lane 0
      for (int j = 0; j < LANES; j++)
        if (keep[16*j +: 16] == 16'hFFFF && j == lanes)
          lanes++;
      if (lanes == 0)
        return;

      foreach (banks[p])
        banks[p] = 0;
      for (int j = 0; j < lanes; j++) begin
        bit is_write;
        int bank;
        bit ends;
        if (!in_record || j == 0)
          records_touched++;
        take_lane(data[128*j +: 128], is_write, bank, ends);

        // greedy split: one write per bank and port, one grant end per spine beat
        if (is_write) begin
          if (!segment_open || banks[port][bank]) begin
            segments++;
            foreach (banks[p])
              banks[p] = 0;
            segment_grant_end = 0;
            segment_open = 1;
          end
          banks[port][bank] = 1;
        end
        if (ends) begin
          if (!segment_open || segment_grant_end) begin
            segments++;
            foreach (banks[p])
              banks[p] = 0;
            segment_open = 1;
          end
          segment_grant_end = 1;
        end
      end
      // A beat is split only where it would carry two writes to one bank of
      // one port or two grant ends, so a beat that the greedy split keeps
      // whole is one spine beat (none without a write or a grant end). A
      // split beat may take up to one spine beat per record.
      spine_low.add(segments);
      spine_high.add(segments > 1 && records_touched > segments ? records_touched : segments);
      if (segments > 1) begin
        split_low.add();
        split_high.add();
      end
    endfunction

    // data record at its header: written under the head grant, or null
    function frp_packet write_record();
      frp_grant head;
      if (grants.size() == 0)
        return null;
      head = grants[0];
      if (head.port != port || head.venue != venue || length < MIN_DATA_BYTES || length > MAX_DATA_BYTES
          || lanes_of(length) > head.remaining)
        return null;
      head.remaining -= lanes_of(length);
      head.written += lanes_of(length);
      return ports[port].land(venue, length, timestamp, lanes_of(length));
    endfunction

    // one lane in stream order
    function void take_lane(logic [127:0] lane, output bit is_write, output int bank, output bit ends);
      is_write = 0;
      bank = 0;
      ends = 0;
      if (!in_record) begin
        kind = lane[HDR_TYPE_LSB +: 4];
        port = int'(lane[HDR_PORT_LSB +: 3]);
        venue = int'(lane[HDR_VENUE_LSB +: 5]);
        length = int'(lane[HDR_LENGTH_LSB +: 16]);
        timestamp = lane[HDR_TIMESTAMP_LSB +: 48];
        end_of_grant = lane[HDR_END_OF_GRANT];
        // a grant marker and a flush marker have no payload lanes, whatever their length field says
        lanes_left = (kind == TYPE_MARKER || kind == TYPE_FLUSH) ? 0 : (length + 15) / 16;
        lane_index = 0;
        in_record = 1;
        // The decision is a function of its own: with a class handle declared
        // and set inside this branch, the simulator (version 5.046) lost the
        // write of the member writing, and a written header never counted
        // its bank in the split.
        packet = (kind == TYPE_DATA) ? write_record() : null;
        writing = packet != null;
        if (packet != null) begin
          is_write = 1;
          bank = packet.address % BANKS;
        end else if (kind != TYPE_CONFIG && kind != TYPE_MARKER)
          drops.add();
      end else begin
        lane_index++;
        lanes_left--;
        if (kind == TYPE_CONFIG)
          accesses.push_back(lane);
        if (writing) begin
          if ($isunknown(lane))
            fail($sformatf("ingest %0d: unknown bits in a payload lane of port %0d venue %0d: %032h", half, port, venue, lane));
          packet.words.push_back(lane);
          is_write = 1;
          bank = (packet.address + lane_index) % BANKS;
        end
      end

      // record complete
      if (lanes_left == 0) begin
        in_record = 0;
        if (writing)
          packet.landed = cycle;
        if (end_of_grant && kind != TYPE_CONFIG && grants.size() > 0
            && grants[0].port == port && grants[0].venue == venue) begin
          ends = 1;
          grants_ended.add();
          ports[port].grant_end(venue, grants[0].written);
          void'(grants.pop_front());
        end
      end
    endfunction
  endclass

  // the whole block seen from its pins
  class frp_model;
    frp_port_model ports[MODEL_PORTS];
    frp_half_model halves[2];
    frp_time_base time_base;
    frp_expect_list expected[TARGETS][2];
    frp_history config_errors;
    frp_history late_sure[MODEL_PORTS];
    frp_history on_time_sure[MODEL_PORTS];

    bit in_reset;
    bit flush_requested;
    longint reset_rose;
    longint control_written;

    function new();
      time_base = new();
      foreach (ports[p]) begin
        ports[p] = new(p, time_base);
        late_sure[p] = new();
        on_time_sure[p] = new();
      end
      foreach (halves[h]) begin
        halves[h] = new(h);
        foreach (ports[p])
          halves[h].ports[p] = ports[p];
      end
      config_errors = new();
      foreach (expected[t, h])
        expected[t][h] = new();
      reset();
    endfunction

    // rst_n sampled low
    function void reset();
      foreach (ports[p]) begin
        ports[p].reset();
        late_sure[p].reset_to(0);
        on_time_sure[p].reset_to(0);
      end
      foreach (halves[h])
        halves[h].reset();
      time_base.clear();
      foreach (expected[t, h]) begin
        frp_expect_list list = expected[t][h];
        list.items.delete();
      end
      config_errors.reset_to(0);
      in_reset = 1;
      flush_requested = 0;
      control_written = -100000;
    endfunction

    // rst_n sampled high again
    function void reset_end();
      in_reset = 0;
      reset_rose = cycle;
    endfunction

    function bit flushed();
      return halves[0].flushed && halves[1].flushed;
    endfunction

    // replay_start rising at the pin
    // An edge in the first cycle after reset is not taken, and one that may
    // meet a TB_CONTROL write leaves the state open until the next stop.
    function void replay_start();
      if (in_reset)
        return;
      if (longint'(cycle) == reset_rose) begin
        note("replay_start edge in the first cycle after reset, not taken");
        return;
      end
      if (longint'(cycle) - control_written <= CONTROL_REACH) begin
        time_base.uncertain = 1;
        if (trace)
          $display("[%0d] replay_start edge %0d cycles after a TB_CONTROL write", cycle, longint'(cycle) - control_written);
      end
      if (time_base.state == TB_STOPPED)
        time_base.run(cycle, cycle, 1);
    endfunction

    // message accepted on prefetch_tdata; returns the kind
    function int prefetch(logic [63:0] data);
      logic [3:0] kind = data[63:60];
      if (in_reset)
        return 0;
      if (!flush_requested) begin
        if (kind != KIND_FLUSH)
          fail($sformatf("first prefetch message after reset is %016h, not a flush request", data));
        else
          note("flush request");
        if (data[59:0] != 0)
          fail($sformatf("flush request %016h has bits set", data));
        flush_requested = 1;
        return int'(kind);
      end
      case (kind)
        KIND_REQUEST: begin
          int port = int'(data[58:56]);
          int venue = int'(data[52:48]);
          int lines = int'(data[11:0]);
          if (data[59] || data[55:53] != 0 || data[47:12] != 0)
            fail($sformatf("request %016h has unused bits set", data));
          if (!flushed())
            fail($sformatf("request %016h before both flush markers arrived", data));
          if (trace)
            $display("[%0d] request port %0d venue %0d lines %0d", cycle, port, venue, lines);
          ports[port].request(venue, lines, stalled_recently());
          halves[port / 4].add_grant(port, venue, lines);
        end
        KIND_RESPONSE: response(int'(data[59:56]), int'(data[47:40]), data[31:0], data);
        KIND_FLUSH: fail("second flush request without a reset");
        default: fail($sformatf("prefetch message %016h of kind %0d", data, kind));
      endcase
      return int'(kind);
    endfunction

    // prefetch_tready history, set by the bench
    longint prefetch_stall_last = -100000;
    function bit stalled_recently();
      return longint'(cycle) - prefetch_stall_last < 2 * FREE_DELAY;
    endfunction

    // beat accepted on one ingest stream
    function void ingest(int half, logic [511:0] data, logic [63:0] keep, logic last);
      frp_half_model unit = halves[half];
      if (in_reset)
        return;
      unit.accesses.delete();
      unit.beat(data, keep, last);
      foreach (unit.accesses[i])
        access(unit.accesses[i], half);
    endfunction

    function frp_expect exact(int target, int address, logic [31:0] value, logic [31:0] mask, string name);
      frp_expect item = new();
      item.target = target;
      item.address = address;
      item.value = value & mask;
      item.mask = mask;
      item.is_range = 0;
      item.name = name;
      item.taken = cycle;
      return item;
    endfunction

    function frp_expect counted(int target, int address, frp_history low, frp_history high, int unsigned extra, string name,
                                longint low_delay = COUNTER_DELAY);
      frp_expect item = new();
      item.target = target;
      item.address = address;
      item.is_range = 1;
      item.low = low.at(longint'(cycle) - low_delay);
      item.counter = high;
      item.extra = extra;
      item.name = name;
      item.taken = cycle;
      return item;
    endfunction

    // config access taken by the decoder in stream order
    function void access(logic [127:0] lane, int half);
      logic [31:0] data = lane[CFG_DATA_LSB +: 32];
      int address = int'(lane[CFG_ADDRESS_LSB +: 8]);
      bit write = lane[CFG_WRITE];
      int target = int'(lane[CFG_TARGET_LSB +: 4]);
      if (target > 8) begin
        config_errors.add();
        return;
      end
      if (target == 8) begin
        if (write)
          top_write(address, data);
        else begin
          frp_expect item = top_read(address);
          frp_expect_list list = expected[8][half];
          list.items.push_back(item);
        end
      end else begin
        if (write)
          port_write(target, address, data);
        else begin
          frp_expect item = port_read(target, address);
          frp_expect_list list = expected[target][half];
          list.items.push_back(item);
        end
      end
    endfunction

    function void top_write(int address, logic [31:0] data);
      longint high = longint'(cycle) + 48;
      if (address != TREG_TB_CONTROL)
        return;
      control_written = cycle;
      if (trace)
        $display("[%0d] TB_CONTROL write %0h", cycle, data);
      if (data[0] && time_base.state == TB_STOPPED) begin
        time_base.run(cycle, high, 1);
        note("replay start by TB_CONTROL");
      end else if (data[1] && time_base.state == TB_RUNNING) begin
        time_base.halt(cycle, high, 0);
        note("replay pause");
      end else if (data[2] && time_base.state == TB_PAUSED) begin
        time_base.run(cycle, high, 0);
        note("replay resume");
      end else if (data[3]) begin
        time_base.halt(cycle, high, 1);
        note("replay stop");
      end
    endfunction

    function frp_expect top_read(int address);
      frp_half_model west = halves[0];
      frp_half_model east = halves[1];
      frp_expect result;
      case (address)
        TREG_INFO: result = exact(8, address, 32'(VENUES) | (32'(MODEL_PORTS) << 8), 32'hFFFF_FFFF, "INFO");
        TREG_TB_CONTROL: result = exact(8, address, 0, 32'hFFFF_FFFF, "TB_CONTROL");
        TREG_TB_STATUS: begin
          logic [31:0] value = {29'd0, flushed(), 2'(time_base.state)};
          logic [31:0] mask = 32'hFFFF_FFFF;
          if (longint'(cycle) - control_written < 64 || time_base.uncertain)
            mask = 32'hFFFF_FFFC;
          result = exact(8, address, value, mask, "TB_STATUS");
        end
        TREG_TIME_LO, TREG_TIME_HI: begin
          frp_expect item = exact(8, address, 0, 32'hFFFF_FFFF, address == TREG_TIME_LO ? "TIME_LO" : "TIME_HI");
          item.is_range = 1;
          item.counter = null;
          item.low = 0;
          result = item;
        end
        TREG_DROP_WEST: result = counted(8, address, west.drops, west.drops, 0, "DROP_WEST");
        TREG_DROP_EAST: result = counted(8, address, east.drops, east.drops, 0, "DROP_EAST");
        TREG_CONFIG_ERRORS: result = counted(8, address, config_errors, config_errors, 0, "CONFIG_ERRORS");
        TREG_GRANTS_WEST: result = counted(8, address, west.grants_ended, west.grants_ended, 0, "GRANTS_WEST");
        TREG_GRANTS_EAST: result = counted(8, address, east.grants_ended, east.grants_ended, 0, "GRANTS_EAST");
        TREG_SPINE_BEATS_WEST: result = counted(8, address, west.spine_low, west.spine_high, 0, "SPINE_BEATS_WEST");
        TREG_SPINE_BEATS_EAST: result = counted(8, address, east.spine_low, east.spine_high, 0, "SPINE_BEATS_EAST");
        TREG_SPLIT_BEATS_WEST: result = counted(8, address, west.split_low, west.split_high, 0, "SPLIT_BEATS_WEST");
        TREG_SPLIT_BEATS_EAST: result = counted(8, address, east.split_low, east.split_high, 0, "SPLIT_BEATS_EAST");
        default: result = exact(8, address, 0, 32'hFFFF_FFFF, "unused");
      endcase
      return result;
    endfunction

    function bit protected_address(int address);
      return address == PREG_RATIO || (address >= PREG_ORIGIN_LO && address < PREG_ORIGIN_LO + VENUES)
             || (address >= PREG_ORIGIN_HI && address < PREG_ORIGIN_HI + VENUES);
    endfunction

    function void port_write(int target, int address, logic [31:0] data);
      frp_port_model port = ports[target];
      if (protected_address(address)) begin
        if (time_base.state == TB_RUNNING) begin
          port.refused = 1;
          return;
        end
        port.refill_known = 0;
        port.last_protected_write = cycle;
      end
      if (address >= PREG_MIN_GAP && address <= PREG_CONTROL)
        port.last_pacing_write = cycle;
      if (address == PREG_RATIO)
        port.ratio = data[15:0];
      else if (address == PREG_MIN_GAP)
        port.min_gap = data[15:0];
      else if (address == PREG_BURST_WINDOW)
        port.burst_window = data[15:0];
      else if (address == PREG_BUCKET_RATE)
        port.bucket_rate = data[15:0];
      else if (address == PREG_BUCKET_DEPTH)
        port.bucket_depth = data[19:0];
      else if (address == PREG_CONTROL)
        port.control = data;
      else if (address == PREG_STATUS) begin
        if (data[1])
          port.refused = 0;
      end else if (address >= PREG_ORIGIN_LO && address < PREG_ORIGIN_LO + VENUES)
        port.origin[address - PREG_ORIGIN_LO][31:0] = data;
      else if (address >= PREG_ORIGIN_HI && address < PREG_ORIGIN_HI + VENUES)
        port.origin[address - PREG_ORIGIN_HI][47:32] = data[15:0];
    endfunction

    function frp_expect port_read(int target, int address);
      frp_port_model port = ports[target];
      frp_expect item;
      case (address)
        PREG_INFO: item = exact(target, address, 32'(VENUES) | (32'(RING) << 8), 32'hFFFF_FFFF, "INFO");
        PREG_RATIO: item = exact(target, address, 32'(port.ratio), 32'hFFFF_FFFF, "RATIO");
        PREG_MIN_GAP: item = exact(target, address, 32'(port.min_gap), 32'hFFFF_FFFF, "MIN_GAP");
        PREG_BURST_WINDOW: item = exact(target, address, 32'(port.burst_window), 32'hFFFF_FFFF, "BURST_WINDOW");
        PREG_BUCKET_RATE: item = exact(target, address, 32'(port.bucket_rate), 32'hFFFF_FFFF, "BUCKET_RATE");
        PREG_BUCKET_DEPTH: item = exact(target, address, 32'(port.bucket_depth), 32'hFFFF_FFFF, "BUCKET_DEPTH");
        PREG_CONTROL: item = exact(target, address, {31'd0, port.control[0]}, 32'hFFFF_FFFF, "CONTROL");
        PREG_STATUS: item = exact(target, address, {30'd0, port.refused, 1'b1},
                                  port.refill_known ? 32'hFFFF_FFFF : 32'hFFFF_FFFE, "STATUS");
        PREG_RELEASED: begin
          int settled = port.stalled_releases(cycle);
          if (settled != NONE) begin
            item = exact(target, address, port.released.value + 32'(settled), 32'hFFFF_FFFF, "RELEASED");
            port.exact_released++;
          end else begin
            item = counted(target, address, port.released, port.released, 0, "RELEASED", 0);
            item.extra = 1000;
          end
        end
        PREG_LATE: begin
          item = counted(target, address, late_sure[target], port.released, 0, "LATE", 0);
          item.extra = 1000;
        end
        PREG_BEATS: item = counted(target, address, port.beats, port.beats, 0, "BEATS", 0);
        PREG_REQUESTS: item = counted(target, address, port.requests, port.requests, MAX_OPEN_REQUESTS, "REQUESTS");
        PREG_EMPTY_GRANTS: item = counted(target, address, port.empty_grants, port.empty_grants, 0, "EMPTY_GRANTS");
        default: begin
          if (address >= PREG_ORIGIN_LO && address < PREG_ORIGIN_LO + VENUES)
            item = exact(target, address, port.origin[address - PREG_ORIGIN_LO][31:0], 32'hFFFF_FFFF, "ORIGIN_LO");
          else if (address >= PREG_ORIGIN_HI && address < PREG_ORIGIN_HI + VENUES)
            item = exact(target, address, 32'(port.origin[address - PREG_ORIGIN_HI][47:32]), 32'hFFFF_FFFF, "ORIGIN_HI");
          else
            item = exact(target, address, 0, 32'hFFFF_FFFF, "unused");
        end
      endcase
      return item;
    endfunction

    // read response on prefetch_tdata; every response is logged in order
    logic [31:0] last_response[TARGETS][256];
    int response_target[$];
    int response_address[$];
    logic [31:0] response_data[$];
    function void response(int target, int address, logic [31:0] data, logic [63:0] message);
      frp_expect item;
      frp_expect_list west_reads;
      frp_expect_list east_reads;
      int unsigned high;
      int unsigned low;
      if (trace)
        $display("[%0d] response target %0d address %02h data %08h", cycle, target, address, data);
      if (message[55:48] != 0 || message[39:32] != 0)
        fail($sformatf("response %016h has unused bits set", message));
      if (target >= TARGETS) begin
        fail($sformatf("response %016h for target %0d", message, target));
        return;
      end
      // reads of one target from the two streams may interleave either way
      west_reads = expected[target][0];
      east_reads = expected[target][1];
      if (west_reads.items.size() > 0 && west_reads.items[0].address == address)
        item = west_reads.items.pop_front();
      else if (east_reads.items.size() > 0 && east_reads.items[0].address == address)
        item = east_reads.items.pop_front();
      else if (west_reads.items.size() > 0)
        item = west_reads.items.pop_front();
      else if (east_reads.items.size() > 0)
        item = east_reads.items.pop_front();
      else begin
        fail($sformatf("response %016h with no read of target %0d waiting", message, target));
        return;
      end
      last_response[target][address] = data;
      response_target.push_back(target);
      response_address.push_back(address);
      response_data.push_back(data);
      if (item == null) begin
        fail($sformatf("bench: empty expectation for response %016h", message));
        return;
      end
      if (item.address != address) begin
        fail($sformatf("target %0d: response for address %02h, expected %02h (%s) next", target, address, item.address, item.name));
        return;
      end
      if (item.is_range) begin
        if (item.counter == null) begin
          // replay time
          longint time_high = time_base.upper(cycle);
          longint time_low = time_base.lower(item.taken) - 16;
          if (time_base.state != TB_RUNNING && longint'(cycle) - control_written > 64) begin
            time_low = time_base.lower(cycle) - 16;
          end
          if (time_base.state == TB_STOPPED && longint'(cycle) - control_written > 64 && time_base.started == 0) begin
            time_high = 0;
            time_low = 0;
          end
          if (time_low < 0)
            time_low = 0;
          if (time_base.uncertain) begin
            time_low = 0;
            time_high = 64'hFFFF_FFFF_FFFF;
          end
          if (address == TREG_TIME_HI) begin
            time_high = time_high >> 32;
            time_low = time_low >> 32;
          end else if ((time_high >> 32) != (time_low >> 32)) begin
            time_low = 0;
            time_high = 32'hFFFF_FFFF;
          end else begin
            time_high = time_high & 64'hFFFF_FFFF;
            time_low = time_low & 64'hFFFF_FFFF;
          end
          if (time_base.state == TB_STOPPED) begin
            time_low = 0;
            if (longint'(cycle) - control_written > 64)
              time_high = 0;
          end
          high = int'(time_high);
          low = int'(time_low);
        end else begin
          low = item.low;
          high = item.counter.at(cycle) + item.extra;
          if (item.extra == 1000)
            high = item.counter.at(cycle) + ports[target].pending_total();
          if (item.name == "LATE")
            high = high - on_time_sure[target].at(item.taken);
        end
        if (data < low || data > high)
          fail($sformatf("target %0d %s: read %0d, expected %0d to %0d", target, item.name, data, low, high));
      end else begin
        if ((data & item.mask) !== item.value)
          fail($sformatf("target %0d %s (%02h): read %08h, expected %08h under mask %08h",
                         target, item.name, address, data, item.value, item.mask));
        if (item.name == "STATUS" && data[0] && ports[target].last_protected_write < item.taken)
          ports[target].refill_known = 1;
      end
    endfunction

    // MAC beat accepted on port p
    function void mac_beat(int p, logic [127:0] data, logic [15:0] keep, logic last, longint offered);
      frp_port_model port = ports[p];
      frp_packet was = port.current;
      if (in_reset)
        return;
      port.mac_beat(data, keep, last, offered);
      if (was == null && port.previous != null && port.previous.offered == offered) begin
        if (port.previous.late)
          late_sure[p].add();
        if (port.previous.on_time)
          on_time_sure[p].add();
      end
    endfunction

    function int waiting_reads();
      int total = 0;
      foreach (expected[t, h])
        total += expected[t][h].items.size();
      return total;
    endfunction

    function int pending_packets();
      int total = 0;
      foreach (ports[p])
        total += ports[p].pending_total();
      return total;
    endfunction

    // every written record delivered and no read outstanding
    function void check_drained(string where);
      foreach (ports[p]) begin
        if (ports[p].pending_total() != 0)
          fail($sformatf("%s: port %0d still holds %0d written packets", where, p, ports[p].pending_total()));
        if (ports[p].current != null)
          fail($sformatf("%s: port %0d is in the middle of a packet", where, p));
      end
      foreach (expected[t, h])
        if (expected[t][h].items.size() != 0)
          fail($sformatf("%s: %0d reads of target %0d got no response", where, expected[t][h].items.size(), t));
    endfunction
  endclass

endpackage

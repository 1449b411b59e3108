// DMA engine model for one ingest stream
package frp_dma_pkg;
  import frp_spec_pkg::*;
  import frp_model_pkg::*;
  import frp_record_pkg::*;

  localparam int TAG_DATA = -1;
  localparam int TAG_FLUSH = -2;
  localparam int TAG_HEADER = -3;

  class frp_record_list;
    frp_record items[$];
  endclass

  class frp_dma_model;
    int half;
    frp_record_list queues[4][32];
    frp_record_list injected[4][32];
    frp_record_list leading[4][32];
    frp_record_list markers[4][32];
    frp_record_list trailing[4][32];
    frp_record configs[$];

    // grants of these venues wait at the head until the bench answers them
    bit hold[4][32];
    // lanes of the next beats, before lanes_low and lanes_high
    int beat_plan[$];

    int grant_port[$];
    int grant_venue[$];
    int grant_lines[$];
    longint grant_ready[$];
    longint grant_asked[$];

    logic [127:0] lane_data[$];
    int lane_tag[$];
    bit lane_config_end[$];
    // first lane of a grant's answer: the grant and the cycle its request left
    int lane_grant[$];
    longint lane_asked[$];
    int beat_grant[$];
    longint beat_asked[$];
    int configs_in_flight;
    bit freeze;

    // beat on the pins
    bit valid;
    logic [511:0] data;
    logic [63:0] keep;
    bit last;
    bit mid_record;
    int beat_config_ends;

    // behaviour
    int latency;
    int lanes_low;
    int lanes_high;
    int bubble_percent;
    int empty_beat_percent;
    int config_inside_percent;
    int extra_after_flush;
    // records a grant, drawn from this span; 0 takes every record that fits
    int records_low;
    int records_high;
    frp_random random;

    // statistics
    int records_sent;
    int markers_sent;
    int adjacent_markers;
    int beats_sent;
    int lanes_sent;
    int lanes_cut;
    // answers by the cycles from the request to their first lane's handshake
    int answer_gap[$];
    int answer_grant[$];
    int answers_next_cycle;

    function new(int half_index, longint unsigned seed);
      half = half_index;
      foreach (queues[p, v]) begin
        queues[p][v] = new();
        injected[p][v] = new();
        leading[p][v] = new();
        markers[p][v] = new();
        trailing[p][v] = new();
        hold[p][v] = 0;
      end
      valid = 0;
      data = '0;
      keep = '0;
      last = 0;
      mid_record = 0;
      beat_config_ends = 0;
      configs_in_flight = 0;
      freeze = 0;
      latency = 4;
      lanes_low = 4;
      lanes_high = 4;
      bubble_percent = 0;
      empty_beat_percent = 0;
      config_inside_percent = 0;
      extra_after_flush = 0;
      records_low = 0;
      records_high = 0;
      random = new(seed);
      records_sent = 0;
      markers_sent = 0;
      adjacent_markers = 0;
      beats_sent = 0;
      lanes_sent = 0;
      lanes_cut = 0;
      answers_next_cycle = 0;
    endfunction

    // bench settings back to their defaults, and nothing left to send
    function void defaults();
      latency = 4;
      lanes_low = 4;
      lanes_high = 4;
      bubble_percent = 0;
      empty_beat_percent = 0;
      config_inside_percent = 0;
      extra_after_flush = 0;
      records_low = 0;
      records_high = 0;
      freeze = 0;
      beat_plan.delete();
      foreach (queues[p, v]) begin
        queues[p][v].items.delete();
        injected[p][v].items.delete();
        leading[p][v].items.delete();
        markers[p][v].items.delete();
        trailing[p][v].items.delete();
        hold[p][v] = 0;
      end
      configs.delete();
    endfunction

    // capture data of one venue
    function void add(frp_record record);
      frp_record_list list = queues[record.port % 4][record.venue];
      list.items.push_back(record);
    endfunction

    // record put into the next grant of its venue, whether it fits or not
    function void inject(frp_record record, int grant_port_index, int grant_venue_index);
      frp_record_list list = injected[grant_port_index % 4][grant_venue_index];
      list.items.push_back(record);
    endfunction

    // record put first into the next grant of its venue
    function void inject_lead(frp_record record, int grant_port_index, int grant_venue_index);
      frp_record_list list = leading[grant_port_index % 4][grant_venue_index];
      list.items.push_back(record);
    endfunction

    function int injections_waiting();
      int total = 0;
      foreach (injected[p, v])
        total += injected[p][v].items.size() + leading[p][v].items.size();
      return total;
    endfunction

    function void add_config(frp_record record);
      configs.push_back(record);
    endfunction

    // marker that answers the next empty grant of a venue, with its own
    // length field, and records sent straight after the grant's last lane
    function void marker_instead(frp_record marker, int grant_port_index, int grant_venue_index);
      frp_record_list list = markers[grant_port_index % 4][grant_venue_index];
      list.items.push_back(marker);
    endfunction

    function void trail(frp_record record, int grant_port_index, int grant_venue_index);
      frp_record_list list = trailing[grant_port_index % 4][grant_venue_index];
      list.items.push_back(record);
    endfunction

    // grants waiting for an answer, as port * 32 + venue in request order
    function int waiting_grant(int index);
      return (index < grant_port.size()) ? grant_port[index] * 32 + grant_venue[index] : -1;
    endfunction

    function int grants_waiting();
      return grant_port.size();
    endfunction

    // take the grant at the head, to be answered by the bench with emit()
    function void take_grant(output int port, output int venue, output int lines);
      port = grant_port.pop_front();
      venue = grant_venue.pop_front();
      lines = grant_lines.pop_front();
      void'(grant_ready.pop_front());
      mark_answer(port, venue, grant_asked.pop_front());
    endfunction

    // the next lane emitted starts the answer of a grant
    int answer_port = -1;
    int answer_venue = -1;
    longint answer_asked = -1;
    function void mark_answer(int port, int venue, longint asked);
      answer_port = port;
      answer_venue = venue;
      answer_asked = asked;
    endfunction

    function int queued();
      int total = 0;
      foreach (queues[p, v])
        total += queues[p][v].items.size();
      return total;
    endfunction

    function int queued_venue(int port, int venue);
      return queues[port % 4][venue].items.size();
    endfunction

    function bit idle();
      return !valid && lane_data.size() == 0 && configs.size() == 0;
    endfunction

    function bit config_pending();
      return configs.size() > 0 || configs_in_flight > 0;
    endfunction

    // request forwarded to this half
    function void request(int port, int venue, int lines);
      grant_port.push_back(port);
      grant_venue.push_back(venue);
      grant_lines.push_back(lines);
      grant_ready.push_back(longint'(cycle) + latency);
      grant_asked.push_back(longint'(cycle));
    endfunction

    // flush request: forget every grant, then the marker alone in a beat
    function void flush();
      int keep_lanes = extra_after_flush;
      grant_port.delete();
      grant_venue.delete();
      grant_lines.delete();
      grant_ready.delete();
      grant_asked.delete();
      answer_port = -1;
      while (lane_data.size() > keep_lanes) begin
        void'(lane_data.pop_back());
        void'(lane_tag.pop_back());
        void'(lane_grant.pop_back());
        void'(lane_asked.pop_back());
        if (lane_config_end.pop_back())
          configs_in_flight--;
        lanes_cut++;
      end
      lane_data.push_back('0);
      lane_tag.push_back(TAG_FLUSH);
      lane_config_end.push_back(0);
      lane_grant.push_back(-1);
      lane_asked.push_back(-1);
    endfunction

    function void emit(frp_record record);
      int tag = (record.kind == TYPE_MARKER) ? record.port : TAG_HEADER;
      for (int j = 0; j < record.lanes(); j++) begin
        lane_data.push_back(record.lane(j));
        lane_tag.push_back(j == 0 ? tag : TAG_DATA);
        lane_config_end.push_back(record.kind == TYPE_CONFIG && j == record.lanes() - 1);
        lane_grant.push_back(answer_port >= 0 ? answer_port * 32 + answer_venue : -1);
        lane_asked.push_back(answer_port >= 0 ? answer_asked : -1);
        answer_port = -1;
      end
      if (record.kind == TYPE_CONFIG)
        configs_in_flight++;
      if (record.kind == TYPE_MARKER)
        markers_sent++;
      else
        records_sent++;
    endfunction

    function void emit_configs();
      while (configs.size() > 0)
        emit(configs.pop_front());
    endfunction

    // answer the grant at the head with the whole records that fit
    function void answer();
      int port = grant_port.pop_front();
      int venue = grant_venue.pop_front();
      int remaining = grant_lines.pop_front();
      frp_record chosen[$];
      frp_record extra[$];
      frp_record_list list = queues[port % 4][venue];
      frp_record_list extra_list;
      frp_record_list lead_list = leading[port % 4][venue];
      frp_record_list marker_list = markers[port % 4][venue];
      frp_record_list trail_list = trailing[port % 4][venue];
      int limit = (records_high > 0) ? random.span(records_low, records_high) : 0;
      void'(grant_ready.pop_front());
      mark_answer(port, venue, grant_asked.pop_front());
      foreach (lead_list.items[i])
        emit(lead_list.items[i]);
      lead_list.items.delete();
      while (list.items.size() > 0 && list.items[0].lanes() <= remaining && (limit == 0 || chosen.size() < limit)) begin
        remaining -= list.items[0].lanes();
        chosen.push_back(list.items.pop_front());
      end
      extra_list = injected[port % 4][venue];
      extra = extra_list.items;
      extra_list.items.delete();
      if (chosen.size() == 0) begin
        frp_record marker;
        if (marker_list.items.size() > 0)
          marker = marker_list.items.pop_front();
        else begin
          marker = new(TYPE_MARKER, port, venue, 0, '0);
          marker.end_of_grant = 1;
        end
        foreach (extra[i])
          emit(extra[i]);
        emit(marker);
        foreach (trail_list.items[i])
          emit(trail_list.items[i]);
        trail_list.items.delete();
        return;
      end
      foreach (chosen[i])
        chosen[i].end_of_grant = (i == chosen.size() - 1);
      foreach (chosen[i]) begin
        emit(chosen[i]);
        if (i == 0)
          foreach (extra[k])
            emit(extra[k]);
        if (configs.size() > 0 && random.chance(config_inside_percent))
          emit(configs.pop_front());
      end
      foreach (trail_list.items[i])
        emit(trail_list.items[i]);
      trail_list.items.delete();
    endfunction

    function bit head_ready();
      return grant_ready.size() > 0 && grant_ready[0] <= longint'(cycle) && !hold[grant_port[0] % 4][grant_venue[0]];
    endfunction

    // one clock edge; accepted tells whether the beat on the pins was taken
    function void step(bit accepted);
      if (accepted) begin
        valid = 0;
        beats_sent++;
        configs_in_flight -= beat_config_ends;
        beat_config_ends = 0;
        foreach (beat_asked[i]) begin
          answer_gap.push_back(int'(longint'(cycle) - beat_asked[i]));
          answer_grant.push_back(beat_grant[i]);
          if (longint'(cycle) - beat_asked[i] == 1)
            answers_next_cycle++;
        end
        beat_asked.delete();
        beat_grant.delete();
      end

      // keep the lane stream topped up
      while (lane_data.size() < 16 && (configs.size() > 0 || head_ready())) begin
        emit_configs();
        if (head_ready())
          answer();
      end

      if (valid || freeze)
        return;
      if (random.chance(bubble_percent))
        return;
      if (lane_data.size() == 0)
        return;
      if (random.chance(empty_beat_percent)) begin
        valid = 1;
        data = {16{32'hDEAD_BEEF}};
        keep = '0;
        last = 0;
        return;
      end

      // flush marker alone, lane 0, with tlast
      data = '0;
      keep = '0;
      last = 0;
      valid = 1;
      mid_record = 0;
      if (lane_tag[0] == TAG_FLUSH) begin
        void'(lane_data.pop_front());
        void'(lane_tag.pop_front());
        void'(lane_config_end.pop_front());
        void'(lane_grant.pop_front());
        void'(lane_asked.pop_front());
        data[HDR_TYPE_LSB +: 4] = TYPE_FLUSH;
        keep[15:0] = 16'hFFFF;
        last = 1;
        return;
      end
      mid_record = (lane_tag[0] == TAG_DATA);
      begin
        int count = (beat_plan.size() > 0) ? beat_plan.pop_front() : random.span(lanes_low, lanes_high);
        int previous_marker = TAG_DATA;
        for (int j = 0; j < count; j++) begin
          if (lane_data.size() == 0 || lane_tag[0] == TAG_FLUSH)
            break;
          if (lane_tag[0] >= 0 && lane_tag[0] == previous_marker)
            adjacent_markers++;
          previous_marker = lane_tag[0];
          data[128*j +: 128] = lane_data.pop_front();
          void'(lane_tag.pop_front());
          if (lane_config_end.pop_front())
            beat_config_ends++;
          if (lane_asked[0] >= 0) begin
            beat_asked.push_back(lane_asked[0]);
            beat_grant.push_back(lane_grant[0]);
          end
          void'(lane_asked.pop_front());
          void'(lane_grant.pop_front());
          keep[16*j +: 16] = 16'hFFFF;
          lanes_sent++;
        end
        // junk in the unused lanes, which the block must ignore
        for (int j = 0; j < LANES; j++)
          if (keep[16*j +: 16] == 0) begin
            logic [63:0] junk = random.next();
            data[128*j +: 128] = {junk, ~junk};
          end
      end
    endfunction
  endclass

endpackage

// Ingest unit of one half
module frp_ingest
  import frp_pkg::*;
#(
  parameter int VENUES = 16,
  parameter logic HALF = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,

  // record stream
  input  logic [511:0]      tdata,
  input  logic [63:0]       tkeep,
  input  logic              tlast,
  input  logic              tvalid,
  output logic              tready,

  // flush handshake
  input  logic              flush_sent,
  output logic              flush_done,

  // data requests that have left, of this half
  input  logic              grant_push,
  input  logic [1:0]        grant_row,
  input  logic [4:0]        grant_venue,
  input  logic [11:0]       grant_lines,

  // spine beat
  output logic [3:0]        spine_valid,
  output logic [7:0]        spine_row,
  output logic [19:0]       spine_venue,
  output logic [43:0]       spine_addr,
  output logic [3:0]        spine_start,
  output logic [3:0]        spine_end,
  output logic [511:0]      spine_data,
  output logic              spine_grant_valid,
  output logic [1:0]        spine_grant_row,
  output logic [4:0]        spine_grant_venue,
  output logic [11:0]       spine_grant_lines,

  // config accesses
  output logic              config_valid,
  output logic [44:0]       config_access,
  input  logic              config_ready,

  // counters
  output logic [31:0]       drop_count,
  output logic [31:0]       grant_count,
  output logic [31:0]       spine_beat_count,
  output logic [31:0]       split_beat_count
);

  localparam int RING_WORDS = ring_words(VENUES);
  localparam int OFFSET_BITS = $clog2(RING_WORDS);
  localparam int RECORD_BITS = 13;
  localparam int GRANT_DEPTH = 4 * MAX_OPEN_REQUESTS - 2;
  localparam int GRANT_BITS = $clog2(GRANT_DEPTH);
  localparam int ROWS = 4;

  // ring offset of a word k words on
  function automatic logic [OFFSET_BITS-1:0] ring_step(input logic [OFFSET_BITS-1:0] offset, input logic [2:0] step);
    logic [OFFSET_BITS:0] sum;
    sum = {1'b0, offset} + (OFFSET_BITS + 1)'(step);
    if (sum >= (OFFSET_BITS + 1)'(RING_WORDS)) begin
      sum = sum - (OFFSET_BITS + 1)'(RING_WORDS);
    end
    return sum[OFFSET_BITS-1:0];
  endfunction

  // ---------------------------------------------------------------
  // input buffer at the pins

  // Three entries, because the lane decode of an entry is registered the
  // cycle after it is written, and the beat in work stays in its entry.
  localparam int BUFFER_DEPTH = 3;

  logic [511:0] buffer_data [BUFFER_DEPTH];
  logic [63:0] buffer_keep [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_last;
  logic [1:0] buffer_write;
  logic [BUFFER_DEPTH-1:0] control_select;
  logic [BUFFER_DEPTH-1:0] data_select;
  logic [1:0] buffer_count;
  logic buffer_push;
  logic buffer_pop;
  logic buffer_room;

  // The entry at the write pointer is free whenever tready is high.
  always_ff @(posedge clk) begin
    if (tready) begin
      buffer_data[buffer_write] <= tdata;
      buffer_keep[buffer_write] <= tkeep;
      buffer_last[buffer_write] <= tlast;
    end
  end

  assign buffer_push = tvalid & tready;

  // The pop is the loop's last decision, so it only picks between values made early.
  assign buffer_room = buffer_pop || !(buffer_count == 2'd3 || (buffer_count == 2'd2 && buffer_push));

  function automatic logic [1:0] buffer_step(input logic [1:0] entry);
    return entry == 2'(BUFFER_DEPTH - 1) ? 2'd0 : entry + 2'd1;
  endfunction

  // The read pointer is kept twice as one-hot selects, so the wide data mux
  // does not load the select of the decoded fields that start the loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_write <= '0;
      control_select <= BUFFER_DEPTH'(1);
      data_select <= BUFFER_DEPTH'(1);
      tready <= 1'b0;
    end else begin
      if (buffer_pop) begin
        buffer_count <= buffer_count + 2'(buffer_push) - 2'd1;
        control_select <= {control_select[BUFFER_DEPTH-2:0], control_select[BUFFER_DEPTH-1]};
        data_select <= {data_select[BUFFER_DEPTH-2:0], data_select[BUFFER_DEPTH-1]};
      end else begin
        buffer_count <= buffer_count + 2'(buffer_push);
      end
      if (buffer_push) begin
        buffer_write <= buffer_step(buffer_write);
      end
      tready <= flush_sent && buffer_room;
    end
  end

  // ---------------------------------------------------------------
  // lane decode of the entry written last cycle

  logic decode_valid;
  logic [1:0] decode_entry;
  logic [BUFFER_DEPTH-1:0] decode_select;
  logic [511:0] decode_source;
  logic [63:0] decode_keep;
  logic [3:0] decode_lane_keep;
  logic [2:0] decode_lanes;

  logic [3:0] decode_data;
  logic [3:0] decode_config;
  logic [3:0] decode_marker;
  logic [3:0] decode_length_ok;
  logic [3:0] decode_eog;
  logic [2:0] decode_port [4];
  logic [4:0] decode_venue [4];
  logic [RECORD_BITS-1:0] decode_lines [4];
  logic [3:0] decode_ends;
  logic [3:0] decode_more;
  logic [RECORD_BITS-1:0] decode_rest [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= buffer_push;
    end
  end

  always_ff @(posedge clk) begin
    decode_entry <= buffer_write;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      decode_select[entry] <= buffer_write == 2'(entry);
    end
  end

  // select the header fields and keep of the new entry
  always_comb begin
    decode_source = '0;
    decode_keep = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      decode_source |= {512{decode_select[entry]}} & buffer_data[entry];
      decode_keep |= {64{decode_select[entry]}} & buffer_keep[entry];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      decode_lane_keep[lane] = |decode_keep[16*lane +: 16];
    end
    if (decode_lane_keep[3]) begin
      decode_lanes = 3'd4;
    end else if (decode_lane_keep[2]) begin
      decode_lanes = 3'd3;
    end else if (decode_lane_keep[1]) begin
      decode_lanes = 3'd2;
    end else if (decode_lane_keep[0]) begin
      decode_lanes = 3'd1;
    end else begin
      decode_lanes = 3'd0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] length;
      logic [3:0] kind;
      logic [RECORD_BITS-1:0] room;
      length = decode_source[128*lane + HDR_LENGTH_LSB +: 16];
      kind = decode_source[128*lane + HDR_TYPE_LSB +: 4];
      room = RECORD_BITS'(decode_lanes) - RECORD_BITS'(lane);
      decode_data[lane] = kind == TYPE_DATA;
      decode_config[lane] = kind == TYPE_CONFIG;
      decode_marker[lane] = kind == TYPE_MARKER;
      decode_length_ok[lane] = length >= 16'(MIN_DATA_BYTES) && length <= 16'(MAX_DATA_BYTES);
      decode_eog[lane] = decode_source[128*lane + HDR_END_OF_GRANT];
      decode_port[lane] = decode_source[128*lane + HDR_PORT_LSB +: 3];
      decode_venue[lane] = decode_source[128*lane + HDR_VENUE_LSB +: 5];
      // Markers carry no payload lanes, whatever their length field says
      if (kind == TYPE_MARKER || kind == TYPE_FLUSH) begin
        decode_lines[lane] = RECORD_BITS'(1);
      end else begin
        decode_lines[lane] = RECORD_BITS'((17'(length) + 17'd31) >> 4);
      end
      decode_ends[lane] = decode_lines[lane] <= room;
      decode_more[lane] = decode_lines[lane] < room;
      decode_rest[lane] = decode_lines[lane] - room;
    end
  end

  // ---------------------------------------------------------------
  // decoded entries

  logic [BUFFER_DEPTH-1:0] entry_decoded;
  logic [2:0] entry_lanes [BUFFER_DEPTH];
  logic [3:0] entry_data [BUFFER_DEPTH];
  logic [3:0] entry_config [BUFFER_DEPTH];
  logic [3:0] entry_marker [BUFFER_DEPTH];
  logic [3:0] entry_length_ok [BUFFER_DEPTH];
  logic [3:0] entry_eog [BUFFER_DEPTH];
  logic [2:0] entry_port [BUFFER_DEPTH][4];
  logic [4:0] entry_venue [BUFFER_DEPTH][4];
  logic [RECORD_BITS-1:0] entry_lines [BUFFER_DEPTH][4];
  logic [3:0] entry_ends [BUFFER_DEPTH];
  logic [3:0] entry_more [BUFFER_DEPTH];
  logic [RECORD_BITS-1:0] entry_rest [BUFFER_DEPTH][4];

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      entry_lanes[decode_entry] <= decode_lanes;
      entry_data[decode_entry] <= decode_data;
      entry_config[decode_entry] <= decode_config;
      entry_marker[decode_entry] <= decode_marker;
      entry_length_ok[decode_entry] <= decode_length_ok;
      entry_eog[decode_entry] <= decode_eog;
      entry_port[decode_entry] <= decode_port;
      entry_venue[decode_entry] <= decode_venue;
      entry_lines[decode_entry] <= decode_lines;
      entry_ends[decode_entry] <= decode_ends;
      entry_more[decode_entry] <= decode_more;
      entry_rest[decode_entry] <= decode_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_decoded <= '0;
    end else begin
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (decode_valid && decode_entry == 2'(entry)) begin
          entry_decoded[entry] <= 1'b1;
        end else if (buffer_pop && control_select[entry]) begin
          entry_decoded[entry] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // beat in work, the entry at the read pointer

  logic beat_valid;
  logic [511:0] beat_data;
  logic [2:0] beat_lanes;
  logic beat_last;
  logic [3:0] lane_data;
  logic [3:0] lane_config;
  logic [3:0] lane_marker;
  logic [3:0] lane_length_ok;
  logic [3:0] lane_eog;
  logic [2:0] lane_port [4];
  logic [4:0] lane_venue [4];
  logic [RECORD_BITS-1:0] lane_lines [4];
  logic [3:0] lane_ends;
  logic [3:0] lane_more;
  logic [RECORD_BITS-1:0] lane_rest [4];

  always_comb begin
    beat_valid = 1'b0;
    beat_data = '0;
    beat_last = 1'b0;
    beat_lanes = '0;
    lane_data = '0;
    lane_config = '0;
    lane_marker = '0;
    lane_length_ok = '0;
    lane_eog = '0;
    lane_ends = '0;
    lane_more = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_port[lane] = '0;
      lane_venue[lane] = '0;
      lane_lines[lane] = '0;
      lane_rest[lane] = '0;
    end
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      beat_data |= {512{data_select[entry]}} & buffer_data[entry];
      beat_last |= data_select[entry] & buffer_last[entry];
      beat_valid |= control_select[entry] & entry_decoded[entry];
      beat_lanes |= {3{control_select[entry]}} & entry_lanes[entry];
      lane_data |= {4{control_select[entry]}} & entry_data[entry];
      lane_config |= {4{control_select[entry]}} & entry_config[entry];
      lane_marker |= {4{control_select[entry]}} & entry_marker[entry];
      lane_length_ok |= {4{control_select[entry]}} & entry_length_ok[entry];
      lane_eog |= {4{control_select[entry]}} & entry_eog[entry];
      lane_ends |= {4{control_select[entry]}} & entry_ends[entry];
      lane_more |= {4{control_select[entry]}} & entry_more[entry];
      for (int lane = 0; lane < 4; lane++) begin
        lane_port[lane] |= {3{control_select[entry]}} & entry_port[entry][lane];
        lane_venue[lane] |= {5{control_select[entry]}} & entry_venue[entry][lane];
        lane_lines[lane] |= {RECORD_BITS{control_select[entry]}} & entry_lines[entry][lane];
        lane_rest[lane] |= {RECORD_BITS{control_select[entry]}} & entry_rest[entry][lane];
      end
    end
  end

  // ---------------------------------------------------------------
  // parse state

  logic flushed;
  logic [1:0] start;
  logic [RECORD_BITS-1:0] remaining;
  logic record_write;
  logic record_config;
  logic record_end;
  logic beat_counted;

  // open grant at the head and the one behind it
  logic head_valid;
  logic [1:0] head_row;
  logic [4:0] head_venue;
  logic [LINE_BITS-1:0] head_remaining;
  logic [LINE_BITS-1:0] head_written;
  logic [OFFSET_BITS-1:0] head_offset;
  logic [ADDR_BITS-1:0] head_base;
  logic next_valid;
  logic [1:0] next_row;
  logic [4:0] next_venue;
  logic [LINE_BITS-1:0] next_lines;
  logic [OFFSET_BITS-1:0] next_offset;
  logic [ADDR_BITS-1:0] next_base;

  // grant queue and ring write pointers
  logic [1:0] queue_row [GRANT_DEPTH];
  logic [4:0] queue_venue [GRANT_DEPTH];
  logic [LINE_BITS-1:0] queue_lines [GRANT_DEPTH];
  logic [GRANT_BITS-1:0] queue_write;
  logic [GRANT_BITS-1:0] queue_read;
  logic [GRANT_BITS:0] queue_count;
  logic [OFFSET_BITS-1:0] ring_pointer [ROWS * VENUES];

  // ---------------------------------------------------------------
  // segment of the beat sent this cycle

  logic [2:0] start_lane;
  logic [2:0] room;
  logic has_tail;
  logic config_tail;
  logic stall;
  logic hold_full;
  logic tail_ends;
  logic [2:0] tail_count;
  logic has_header;
  logic [1:0] header;
  logic [2:0] header_lane;
  logic tail_grant_end;

  logic next_match;
  logic head_match;
  logic header_data;
  logic header_config;
  logic header_other;
  logic header_match;
  logic header_fit;
  logic header_accept;
  logic header_eog_match;
  logic header_ends;
  logic header_grant_end;
  logic [RECORD_BITS-1:0] header_lines;
  logic bank_overlap;
  logic bank_conflict;
  logic split_header;
  logic header_taken;
  logic [2:0] stop;
  logic segment_done;
  logic beat_done;
  logic grant_end;
  logic [2:0] tail_written;
  logic [2:0] header_written;
  logic [RECORD_BITS-1:0] remaining_next;
  logic [2:0] bank_tail_gap;
  logic [2:0] bank_header_gap;

  logic [ADDR_BITS-1:0] head_address [4];
  logic [ADDR_BITS-1:0] next_address [4];
  logic [OFFSET_BITS-1:0] head_step [5];
  logic [OFFSET_BITS-1:0] next_step [5];

  logic [3:0] lane_write;
  logic [3:0] lane_start;
  logic [3:0] lane_end;
  logic [ADDR_BITS-1:0] lane_address [4];
  logic [1:0] lane_row [4];
  logic [4:0] lane_ring [4];

  // offsets and addresses a few words on, for every grant
  always_comb begin
    for (int step = 0; step < 5; step++) begin
      head_step[step] = ring_step(head_offset, 3'(step));
      next_step[step] = ring_step(next_offset, 3'(step));
    end
    for (int step = 0; step < 4; step++) begin
      head_address[step] = head_base + ADDR_BITS'(head_step[step]);
      next_address[step] = next_base + ADDR_BITS'(next_step[step]);
    end
  end

  // find the tail of the record in progress and the next header
  always_comb begin
    start_lane = {1'b0, start};
    room = beat_lanes - start_lane;
    has_tail = remaining != '0;
    config_tail = has_tail && record_config;
    stall = (config_tail && !config_ready) || hold_full;
    if (config_tail) begin
      tail_ends = remaining == RECORD_BITS'(1);
      tail_count = 3'd1;
      has_header = 1'b0;
    end else begin
      tail_ends = has_tail && remaining <= RECORD_BITS'(room);
      tail_count = remaining < RECORD_BITS'(room) ? 3'(remaining) : room;
      has_header = remaining < RECORD_BITS'(room);
    end
    header_lane = start_lane + 3'(remaining);
    header = header_lane[1:0];
    tail_grant_end = tail_ends && record_end;
  end

  // check the header against the grant that is open after the tail
  always_comb begin
    head_match = head_valid && lane_port[header] == {HALF, head_row} && lane_venue[header] == head_venue;
    next_match = next_valid && lane_port[header] == {HALF, next_row} && lane_venue[header] == next_venue;
    header_lines = lane_lines[header];
    header_data = lane_data[header];
    header_config = lane_config[header];
    header_other = !lane_data[header] && !lane_config[header] && !lane_marker[header];
    header_ends = lane_ends[header];
    if (tail_grant_end) begin
      header_match = next_match;
      header_fit = header_lines <= RECORD_BITS'(next_lines);
    end else begin
      header_match = head_match;
      header_fit = header_lines <= RECORD_BITS'(head_remaining);
    end
    header_accept = header_data && lane_length_ok[header] && header_match && header_fit;
    header_eog_match = lane_eog[header] && header_match && !header_config;
    header_grant_end = header_ends && header_eog_match;
  end

  // Two grants of one port in one beat may meet in a bank. Both runs are
  // consecutive words, so a gap test on the low three bits finds it.
  always_comb begin
    bank_tail_gap = 3'(next_offset) - 3'(head_offset);
    bank_header_gap = 3'(head_offset) - 3'(next_offset);
    bank_overlap = bank_tail_gap < tail_count || bank_header_gap < beat_lanes - header_lane;
    bank_conflict = tail_grant_end && record_write && header_accept && next_row == head_row && bank_overlap;
    split_header = has_header && ((tail_grant_end && header_grant_end) || bank_conflict);
    header_taken = has_header && !split_header;
  end

  // end the segment and update the record
  always_comb begin
    stop = beat_lanes;
    remaining_next = remaining;
    if (stall) begin
      stop = start_lane;
    end else if (config_tail) begin
      stop = start_lane + 3'd1;
      remaining_next = remaining - RECORD_BITS'(1);
    end else if (split_header) begin
      stop = header_lane;
      remaining_next = '0;
    end else if (header_taken) begin
      if (header_config && header_lines > RECORD_BITS'(1)) begin
        stop = header_lane + 3'd1;
        remaining_next = header_lines - RECORD_BITS'(1);
      end else if (lane_more[header]) begin
        stop = header_lane + 3'(header_lines);
        remaining_next = '0;
      end else if (header_ends) begin
        remaining_next = '0;
      end else begin
        remaining_next = lane_rest[header];
      end
    end else begin
      remaining_next = remaining - RECORD_BITS'(tail_count);
    end
    segment_done = stop == beat_lanes;
  end

  always_comb begin
    if (!flushed || beat_lanes == '0) begin
      beat_done = beat_valid;
    end else begin
      beat_done = beat_valid && segment_done && !merge_closed;
    end
  end

  assign buffer_pop = beat_done;

  // count the lines written in this segment
  always_comb begin
    grant_end = tail_grant_end || (header_taken && header_grant_end);
    tail_written = has_tail && record_write ? tail_count : 3'd0;
    header_written = header_taken && header_accept ? beat_lanes - header_lane : 3'd0;
  end

  // tag each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic in_tail;
      logic in_header;
      logic [1:0] tail_index;
      logic [2:0] header_index;
      in_tail = 3'(lane) >= start_lane && 3'(lane) < start_lane + tail_count;
      in_header = 3'(lane) >= header_lane && 3'(lane) < beat_lanes;
      tail_index = 2'(lane) - start;
      header_index = 3'(lane) - header_lane;
      lane_write[lane] = 1'b0;
      lane_start[lane] = 1'b0;
      lane_end[lane] = 1'b0;
      lane_address[lane] = head_address[tail_index];
      lane_row[lane] = head_row;
      lane_ring[lane] = head_venue;
      if (in_tail && record_write) begin
        lane_write[lane] = 1'b1;
        lane_end[lane] = tail_ends && 3'(lane) == start_lane + tail_count - 3'd1;
      end
      // A written header starts a data record of at least five lanes, so its end is never in this beat.
      if (in_header && header_written != '0) begin
        lane_write[lane] = 1'b1;
        lane_start[lane] = 3'(lane) == header_lane;
        if (tail_grant_end) begin
          lane_address[lane] = next_address[header_index[1:0]];
          lane_row[lane] = next_row;
          lane_ring[lane] = next_venue;
        end else begin
          lane_address[lane] = head_address[2'(header_index + tail_written)];
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // state update

  logic active;
  logic segment_sent;
  logic next_take;
  logic next_load;
  logic [1:0] load_row;
  logic [4:0] load_venue;

  logic merge_closed;

  assign active = beat_valid && flushed && beat_lanes != '0 && !stall && !merge_closed;
  assign segment_sent = lane_write != '0 || grant_end;
  // A grant that finds the queue empty loads straight from the request
  // that left, so a record taken in the next cycle already meets it. The
  // queue still writes its entry, and the read pointer steps over it.
  logic queue_empty;
  logic [LINE_BITS-1:0] load_lines;

  assign queue_empty = queue_count == '0;
  assign next_take = (active && grant_end) || (!head_valid && next_valid);
  assign next_load = (!next_valid || next_take) && (!queue_empty || grant_push);
  assign load_row = queue_empty ? grant_row : queue_row[queue_read];
  assign load_venue = queue_empty ? grant_venue : queue_venue[queue_read];
  assign load_lines = queue_empty ? grant_lines : queue_lines[queue_read];

  // Keep venue numbers of VENUES and up off the pointer array. They name no
  // entry, and a wider index would otherwise alias into the next row.
  logic load_known;
  assign load_known = 32'(load_venue) < VENUES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= 1'b0;
      start <= '0;
      remaining <= '0;
      record_write <= 1'b0;
      record_config <= 1'b0;
      record_end <= 1'b0;
    end else begin
      if (beat_valid && !flushed && beat_last) begin
        flushed <= 1'b1;
      end
      if (active) begin
        start <= segment_done ? 2'd0 : stop[1:0];
        remaining <= remaining_next;
        if (header_taken) begin
          record_write <= header_accept;
          record_config <= header_config;
          record_end <= header_eog_match;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (next_take) begin
        head_valid <= next_valid;
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (next_take) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      head_row <= next_row;
      head_venue <= next_venue;
      head_base <= next_base;
      if (active && tail_grant_end && header_written != '0) begin
        head_remaining <= next_lines - LINE_BITS'(header_lines);
        head_written <= LINE_BITS'(header_lines);
        head_offset <= next_step[header_written];
      end else begin
        head_remaining <= next_lines;
        head_written <= '0;
        head_offset <= next_offset;
      end
    end else if (active) begin
      if (header_written != '0) begin
        head_remaining <= head_remaining - LINE_BITS'(header_lines);
        head_written <= head_written + LINE_BITS'(header_lines);
      end
      head_offset <= head_step[tail_written + header_written];
    end
    if (next_load) begin
      next_row <= load_row;
      next_venue <= load_venue;
      next_lines <= load_lines;
      next_offset <= load_known ? ring_pointer[32'(load_row) * VENUES + 32'(load_venue)] : '0;
      next_base <= ADDR_BITS'(load_venue) * ADDR_BITS'(RING_WORDS);
    end
  end

  // store the pointer of an ended grant
  // The write lands a cycle later to keep the grant end off the array's
  // enables. No queued grant can name that venue, so nothing reads it early.
  logic store_valid;
  logic [1:0] store_row;
  logic [4:0] store_venue;
  logic [OFFSET_BITS-1:0] store_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= active && grant_end;
    end
  end

  always_ff @(posedge clk) begin
    store_row <= head_row;
    store_venue <= head_venue;
    store_offset <= head_step[tail_written];
  end

  logic store_known;
  assign store_known = 32'(store_venue) < VENUES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < ROWS * VENUES; index++) begin
        ring_pointer[index] <= '0;
      end
    end else if (store_valid && store_known) begin
      ring_pointer[32'(store_row) * VENUES + 32'(store_venue)] <= store_offset;
    end
  end

  // A port never asks twice for a venue with a grant open.
  always_ff @(posedge clk) begin
    if (rst_n && next_load && store_valid) begin
      assert (!(load_row == store_row && load_venue == store_venue))
        else $error("grant loaded for a venue whose grant is ending");
    end
    if (rst_n && next_load && active && grant_end) begin
      assert (!(load_row == head_row && load_venue == head_venue))
        else $error("grant loaded for a venue whose grant is ending");
    end
  end

  // queue the grants of this half
  always_ff @(posedge clk) begin
    if (grant_push) begin
      queue_row[queue_write] <= grant_row;
      queue_venue[queue_write] <= grant_venue;
      queue_lines[queue_write] <= grant_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (grant_push) begin
        queue_write <= queue_write == GRANT_BITS'(GRANT_DEPTH - 1) ? '0 : queue_write + GRANT_BITS'(1);
      end
      if (next_load) begin
        queue_read <= queue_read == GRANT_BITS'(GRANT_DEPTH - 1) ? '0 : queue_read + GRANT_BITS'(1);
      end
      queue_count <= queue_count + (GRANT_BITS + 1)'(grant_push) - (GRANT_BITS + 1)'(next_load);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_push && queue_count == (GRANT_BITS + 1)'(GRANT_DEPTH) && !next_load))
        else $error("grant queue overflowed");
    end
  end

  // ---------------------------------------------------------------
  // spine beat of the ingest beat

  // The segments of one beat gather into one spine beat, which leaves when
  // the beat is parsed. A segment that would add a second write to a bank
  // of one port, or a second grant end, sends what has gathered first. When
  // that happens on the beat's last segment, the segment goes out in the
  // next cycle and the next beat waits for it.
  logic merge_valid;
  logic [3:0] merge_write;
  logic [3:0] merge_start;
  logic [3:0] merge_end;
  logic [ADDR_BITS-1:0] merge_address [4];
  logic [1:0] merge_row [4];
  logic [4:0] merge_ring [4];
  logic merge_grant;
  logic [1:0] merge_grant_row;
  logic [4:0] merge_grant_venue;
  logic [LINE_BITS-1:0] merge_grant_lines;

  logic segment_new;
  logic beat_close;
  logic bank_clash;
  logic merge_conflict;
  logic send_merged;
  logic send_joined;
  logic keep_segment;
  logic join_segment;

  always_comb begin
    bank_clash = 1'b0;
    for (int old_lane = 0; old_lane < 4; old_lane++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bank_clash |= merge_write[old_lane] && lane_write[lane] && merge_row[old_lane] == lane_row[lane]
                      && merge_address[old_lane][2:0] == lane_address[lane][2:0];
      end
    end
  end

  assign segment_new = active && segment_sent;
  assign beat_close = active && segment_done;
  assign merge_conflict = merge_valid && (bank_clash || (merge_grant && grant_end));
  assign send_merged = (merge_closed && !hold_full) || (segment_new && merge_conflict);
  assign send_joined = beat_close && !send_merged && (merge_valid || segment_sent);
  assign keep_segment = segment_new && merge_conflict;
  assign join_segment = segment_new && !merge_conflict && !beat_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_closed <= 1'b0;
      beat_counted <= 1'b0;
    end else begin
      if (send_merged) begin
        merge_valid <= keep_segment;
        merge_closed <= keep_segment && beat_close;
      end else if (beat_close) begin
        merge_valid <= 1'b0;
        merge_closed <= 1'b0;
      end else if (join_segment) begin
        merge_valid <= 1'b1;
      end
      if (beat_close) begin
        beat_counted <= 1'b0;
      end else if (keep_segment) begin
        beat_counted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep_segment || (join_segment && !merge_valid)) begin
      merge_write <= lane_write;
      merge_start <= lane_start;
      merge_end <= lane_end;
      merge_grant <= grant_end;
    end else if (join_segment) begin
      merge_write <= merge_write | lane_write;
      merge_start <= merge_start | lane_start;
      merge_end <= merge_end | lane_end;
      merge_grant <= merge_grant | grant_end;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if ((keep_segment || join_segment) && (lane_write[lane] || (join_segment && !merge_valid))) begin
        merge_address[lane] <= lane_address[lane];
        merge_row[lane] <= lane_row[lane];
        merge_ring[lane] <= lane_ring[lane];
      end
    end
    if ((keep_segment || join_segment) && grant_end) begin
      merge_grant_row <= head_row;
      merge_grant_venue <= head_venue;
      merge_grant_lines <= head_written;
    end
  end

  // ---------------------------------------------------------------
  // outputs

  logic [3:0] form_valid;
  logic form_grant_valid;
  logic [511:0] form_data;
  logic [3:0] form_start;
  logic [3:0] form_end;
  logic [7:0] form_row;
  logic [19:0] form_venue;
  logic [4*ADDR_BITS-1:0] form_addr;
  logic [1:0] form_grant_row;
  logic [4:0] form_grant_venue;
  logic [LINE_BITS-1:0] form_grant_lines;
  logic spacing_conflict;

  // gather the spine beat
  always_comb begin
    if (send_merged) begin
      form_valid = merge_write;
      form_grant_valid = merge_grant;
    end else if (send_joined) begin
      form_valid = (merge_valid ? merge_write : 4'd0) | lane_write;
      form_grant_valid = (merge_valid && merge_grant) || grant_end;
    end else begin
      form_valid = '0;
      form_grant_valid = 1'b0;
    end
    // The data of a segment sent a cycle late is still in the register
    form_data = merge_closed ? spine_data : beat_data;
    for (int lane = 0; lane < 4; lane++) begin
      logic from_merge;
      from_merge = send_merged || (merge_valid && merge_write[lane]);
      form_start[lane] = from_merge ? merge_start[lane] : lane_start[lane];
      form_end[lane] = from_merge ? merge_end[lane] : lane_end[lane];
      form_row[2*lane +: 2] = from_merge ? merge_row[lane] : lane_row[lane];
      form_venue[5*lane +: 5] = from_merge ? merge_ring[lane] : lane_ring[lane];
      form_addr[ADDR_BITS*lane +: ADDR_BITS] = from_merge ? merge_address[lane] : lane_address[lane];
    end
    if (send_merged || (merge_valid && merge_grant)) begin
      form_grant_row = merge_grant_row;
      form_grant_venue = merge_grant_venue;
      form_grant_lines = merge_grant_lines;
    end else begin
      form_grant_row = head_row;
      form_grant_venue = head_venue;
      form_grant_lines = head_written;
    end
  end

  // A beat that would write a bank of a port that the last spine beat wrote
  // goes into the output registers with its lanes marked empty, and they are
  // marked valid a cycle later while parsing stops. Each bank then takes a
  // write in at most every other cycle, which bounds the wait of every read
  // in the ports.
  // The merged lanes and the segment's lanes are compared apart, so the
  // late segment fields skip the gather multiplexer
  logic merge_meets;
  logic lane_meets;

  always_comb begin
    merge_meets = 1'b0;
    lane_meets = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int last = 0; last < 4; last++) begin
        merge_meets |= merge_write[lane] && spine_valid[last] && merge_row[lane] == spine_row[2*last +: 2]
                       && merge_address[lane][2:0] == spine_addr[ADDR_BITS*last +: 3];
        lane_meets |= lane_write[lane] && spine_valid[last] && lane_row[lane] == spine_row[2*last +: 2]
                      && lane_address[lane][2:0] == spine_addr[ADDR_BITS*last +: 3];
      end
    end
    spacing_conflict = (send_merged && merge_meets) || (send_joined && ((merge_valid && merge_meets) || lane_meets));
  end

  logic [3:0] hold_valid;
  logic hold_grant_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
      spine_grant_valid <= 1'b0;
      hold_full <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      hold_full <= !hold_full && spacing_conflict;
      if (hold_full) begin
        spine_valid <= hold_valid;
        spine_grant_valid <= hold_grant_valid;
      end else if (spacing_conflict) begin
        spine_valid <= '0;
        spine_grant_valid <= 1'b0;
      end else begin
        spine_valid <= form_valid;
        spine_grant_valid <= form_grant_valid;
      end
      config_valid <= active && config_tail;
    end
  end

  always_ff @(posedge clk) begin
    hold_valid <= form_valid;
    hold_grant_valid <= form_grant_valid;
  end

  always_ff @(posedge clk) begin
    if (!hold_full) begin
      spine_data <= form_data;
      spine_start <= form_start;
      spine_end <= form_end;
      spine_row <= form_row;
      spine_venue <= form_venue;
      spine_addr <= form_addr;
      spine_grant_row <= form_grant_row;
      spine_grant_venue <= form_grant_venue;
      spine_grant_lines <= form_grant_lines;
    end
    config_access <= beat_data[128*start +: 45];
  end

  assign flush_done = flushed;

  // ---------------------------------------------------------------
  // counters

  logic drop_event;
  logic grant_event;
  logic spine_event;
  logic split_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      grant_event <= 1'b0;
      spine_event <= 1'b0;
      split_event <= 1'b0;
      drop_count <= '0;
      grant_count <= '0;
      spine_beat_count <= '0;
      split_beat_count <= '0;
    end else begin
      drop_event <= active && header_taken && ((header_data && !header_accept) || header_other);
      grant_event <= active && grant_end;
      spine_event <= send_merged || send_joined;
      split_event <= keep_segment && !beat_counted;
      drop_count <= drop_count + 32'(drop_event);
      grant_count <= grant_count + 32'(grant_event);
      spine_beat_count <= spine_beat_count + 32'(spine_event);
      split_beat_count <= split_beat_count + 32'(split_event);
    end
  end

endmodule

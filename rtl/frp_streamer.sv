// Payload streamer
module frp_streamer
  import frp_pkg::*;
#(
  parameter int VENUES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // releases
  input  logic                   release_valid,
  input  logic [4:0]             release_venue,
  input  logic [10:0]            release_addr,
  input  logic [LENGTH_BITS-1:0] release_length,
  output logic                   release_ready,

  // payload reads, only to banks that no write or header read takes this cycle
  input  logic [BANKS-1:0]       bank_taken,
  output logic                   read_valid0,
  output logic [10:0]            read_address0,
  output logic                   read_valid1,
  output logic [10:0]            read_address1,
  output logic [BANKS-1:0]       read_select0,
  output logic [BANKS-1:0]       read_select1,
  input  logic [127:0]           read_word0,
  input  logic [127:0]           read_word1,

  // ring space of a packet once read
  output logic                   free_valid,
  output logic [4:0]             free_venue,
  output logic [11:0]            free_lines,

  // MAC beats
  output logic                   beat_valid,
  output logic [127:0]           beat_data,
  output logic [15:0]            beat_keep,
  output logic                   beat_last,
  input  logic                   beat_ready
);

  localparam int RING_ROWS = ring_words(VENUES) / BANKS;
  localparam int QUEUE = 3;
  localparam int DEPTH = 16;
  localparam int HOLD = 8;

  // arrival
  logic        arrive_valid;
  logic [4:0]  arrive_venue;
  logic [10:0] arrive_addr;
  logic [LENGTH_BITS-1:0] arrive_length;
  logic [7:0]  arrive_base_row;
  logic [7:0]  arrive_last_row;
  logic [7:0]  arrive_row;
  logic [2:0]  arrive_lo;
  logic [6:0]  arrive_words;
  logic [6:0]  arrive_lines;

  // release queue, head first
  logic        queue_valid [QUEUE];
  logic [4:0]  queue_venue [QUEUE];
  logic [7:0]  queue_row [QUEUE];
  logic [2:0]  queue_lo [QUEUE];
  logic [6:0]  queue_words [QUEUE];
  logic [3:0]  queue_keep [QUEUE];
  logic [6:0]  queue_lines [QUEUE];
  logic        next_valid [QUEUE];
  logic [4:0]  next_venue [QUEUE];
  logic [7:0]  next_row [QUEUE];
  logic [2:0]  next_lo [QUEUE];
  logic [6:0]  next_words [QUEUE];
  logic [3:0]  next_keep [QUEUE];
  logic [6:0]  next_lines [QUEUE];
  logic        slot [QUEUE];

  // read window of the head packet, the next word in each bank
  logic [7:0]  head_base_row;
  logic [7:0]  head_last_row;
  logic [7:0]  wrap_row;
  logic [4:0]  space;
  logic [2:0]  offset [BANKS];
  logic [BANKS-1:0] upper;
  logic [BANKS-1:0] packet_word;
  logic [BANKS-1:0] candidate;
  logic [BANKS-1:0] rest;
  logic [BANKS-1:0] window_done;
  logic [BANKS-1:0] done_next;
  logic [BANKS-1:0] waiting;
  logic [BANKS-1:0] slid;
  logic [2:0]  first;
  logic [2:0]  second;
  logic [2:0]  stop;
  logic        has_first;
  logic        has_second;
  logic [3:0]  shift;
  logic [3:0]  step_next;
  logic        head_done;
  logic [3:0]  base_slot;
  logic [4:0]  allocated;

  // reads in flight
  logic        pending_valid0 [READ_LATENCY];
  logic        pending_valid1 [READ_LATENCY];
  logic [3:0]  pending_slot0 [READ_LATENCY];
  logic [3:0]  pending_slot1 [READ_LATENCY];
  logic [2:0]  pending_bank0 [READ_LATENCY-1];
  logic [2:0]  pending_bank1 [READ_LATENCY-1];
  logic        pending_last0 [READ_LATENCY];
  logic        pending_last1 [READ_LATENCY];
  logic [3:0]  pending_keep [READ_LATENCY];

  // beat FIFO, written by slot
  logic [127:0] fifo_data [DEPTH];
  logic         fifo_last [DEPTH];
  logic [3:0]   fifo_keep [DEPTH];
  logic         fifo_filled [DEPTH];
  logic [3:0]   read_pointer;
  logic         returned0;
  logic         returned1;
  logic [3:0]   returned_slot0;
  logic [3:0]   returned_slot1;
  logic [127:0] returned_word0;
  logic [127:0] returned_word1;
  logic         pop;
  logic [3:0]   pop_keep;
  logic         in_packet;
  logic         start_ready;
  logic [HOLD-1:0] filled_prefix;
  logic         settled;
  logic [DEPTH-1:0] filled_soon;
  logic [DEPTH-1:0] last_soon;
  logic [DEPTH-1:0] ahead_filled;
  logic [DEPTH-1:0] ahead_last;
  logic [1:0]   run_full;
  logic [1:0]   run_ends;
  logic [1:0]   start_full;
  logic [1:0]   start_ends;
  logic         popped;

  // Take a release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_venue <= release_venue;
    arrive_addr <= release_addr;
    arrive_length <= release_length;
  end

  // Find the first payload word, wrapping in the venue's ring
  always_comb begin
    arrive_base_row = 8'(int'(arrive_venue) * RING_ROWS);
    arrive_last_row = 8'((int'(arrive_venue) + 1) * RING_ROWS - 1);
    arrive_lo = arrive_addr[2:0] + 3'd1;
    arrive_row = arrive_addr[10:3];
    if (arrive_addr[2:0] == 3'd7) begin
      if (arrive_addr[10:3] == arrive_last_row) begin
        arrive_row = arrive_base_row;
      end else begin
        arrive_row = arrive_addr[10:3] + 8'd1;
      end
    end
    arrive_words = arrive_length[10:4] + 7'(|arrive_length[3:0]);
    arrive_lines = 7'(record_lines(16'(arrive_length)));
  end

  assign release_ready = !queue_valid[QUEUE-2] || (!queue_valid[QUEUE-1] && !arrive_valid);

  // lowest set bit
  function automatic logic [2:0] lowest(input logic [BANKS-1:0] bits);
    logic [2:0] index;
    index = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bits[b]) begin
        index = 3'(b);
      end
    end
    return index;
  endfunction

  // Pick the two oldest words of the window whose banks are free.
  // The window holds the head packet's next word in each bank, so the banks
  // from the first word's bank up hold the older words of a row and the
  // banks below it the words of the next row.
  always_comb begin
    head_base_row = 8'(int'(queue_venue[0]) * RING_ROWS);
    head_last_row = 8'((int'(queue_venue[0]) + 1) * RING_ROWS - 1);
    if (queue_row[0] == head_last_row) begin
      wrap_row = head_base_row;
    end else begin
      wrap_row = queue_row[0] + 8'd1;
    end
    space = 5'(DEPTH) - allocated;
    for (int b = 0; b < BANKS; b++) begin
      offset[b] = 3'(b) - queue_lo[0];
      upper[b] = 3'(b) >= queue_lo[0];
      packet_word[b] = queue_words[0] > 7'(offset[b]);
      candidate[b] = queue_valid[0] && packet_word[b] && !window_done[b] && !bank_taken[b] && (space > 5'(offset[b]));
    end
    has_first = |candidate;
    first = (|(candidate & upper)) ? lowest(candidate & upper) : lowest(candidate);
    rest = candidate & ~(BANKS'(1) << first);
    has_second = |rest;
    second = (|(rest & upper)) ? lowest(rest & upper) : lowest(rest);
    read_valid0 = has_first;
    read_address0 = {upper[first] ? queue_row[0] : wrap_row, first};
    read_valid1 = has_second;
    read_address1 = {upper[second] ? queue_row[0] : wrap_row, second};

    // The window slides past the words read in order a cycle after their
    // reads, so the slide and the queue's advance start from registers
    waiting = ~window_done;
    stop = (|(waiting & upper)) ? lowest(waiting & upper) : lowest(waiting);
    shift = (|waiting) ? 4'(offset[stop]) : 4'(BANKS);
    for (int b = 0; b < BANKS; b++) begin
      slid[b] = 4'(offset[b]) < shift;
    end
    head_done = queue_valid[0] && (queue_words[0] <= 7'(BANKS)) && ((window_done | ~packet_word) == '1);
    done_next = (window_done & ~slid) | (BANKS'(has_first) << first) | (BANKS'(has_second) << second);
  end

  // Slide the window past the words already read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_done <= '0;
      base_slot <= '0;
      allocated <= '0;
    end else begin
      window_done <= done_next;
      base_slot <= base_slot + 4'(shift);
      allocated <= allocated + 5'(shift) - 5'(pop);
    end
  end

  // Advance the head, retire it and append the arrival
  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      next_valid[i] = queue_valid[i];
      next_venue[i] = queue_venue[i];
      next_row[i] = queue_row[i];
      next_lo[i] = queue_lo[i];
      next_words[i] = queue_words[i];
      next_keep[i] = queue_keep[i];
      next_lines[i] = queue_lines[i];
    end
    step_next = {1'b0, queue_lo[0]} + shift;
    if (step_next[3]) begin
      next_row[0] = wrap_row;
    end
    next_lo[0] = step_next[2:0];
    next_words[0] = queue_words[0] - 7'(shift);
    if (head_done) begin
      for (int i = 0; i < QUEUE - 1; i++) begin
        next_valid[i] = queue_valid[i+1];
        next_venue[i] = queue_venue[i+1];
        next_row[i] = queue_row[i+1];
        next_lo[i] = queue_lo[i+1];
        next_words[i] = queue_words[i+1];
        next_keep[i] = queue_keep[i+1];
        next_lines[i] = queue_lines[i+1];
      end
      next_valid[QUEUE-1] = 1'b0;
    end
    for (int i = 0; i < QUEUE; i++) begin
      slot[i] = arrive_valid && !next_valid[i];
      if (i > 0) begin
        slot[i] = slot[i] && next_valid[i-1];
      end
    end
    for (int i = 0; i < QUEUE; i++) begin
      if (slot[i]) begin
        next_valid[i] = 1'b1;
        next_venue[i] = arrive_venue;
        next_row[i] = arrive_row;
        next_lo[i] = arrive_lo;
        next_words[i] = arrive_words;
        next_keep[i] = arrive_length[3:0];
        next_lines[i] = arrive_lines;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_valid[i] <= next_valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      queue_venue[i] <= next_venue[i];
      queue_row[i] <= next_row[i];
      queue_lo[i] <= next_lo[i];
      queue_words[i] <= next_words[i];
      queue_keep[i] <= next_keep[i];
      queue_lines[i] <= next_lines[i];
    end
  end

  // Free the packet's lines once its last word is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    free_venue <= queue_venue[0];
    free_lines <= 12'(queue_lines[0]);
  end

  // Follow each read to its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < READ_LATENCY; t++) begin
        pending_valid0[t] <= 1'b0;
        pending_valid1[t] <= 1'b0;
      end
    end else begin
      pending_valid0[0] <= has_first;
      pending_valid1[0] <= has_second;
      for (int t = 1; t < READ_LATENCY; t++) begin
        pending_valid0[t] <= pending_valid0[t-1];
        pending_valid1[t] <= pending_valid1[t-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_slot0[0] <= base_slot + 4'(offset[first]);
    pending_slot1[0] <= base_slot + 4'(offset[second]);
    pending_bank0[0] <= first;
    pending_bank1[0] <= second;
    pending_last0[0] <= queue_words[0] == 7'(offset[first]) + 7'd1;
    pending_last1[0] <= queue_words[0] == 7'(offset[second]) + 7'd1;
    pending_keep[0] <= queue_keep[0];
    for (int t = 1; t < READ_LATENCY; t++) begin
      pending_slot0[t] <= pending_slot0[t-1];
      pending_slot1[t] <= pending_slot1[t-1];
      pending_last0[t] <= pending_last0[t-1];
      pending_last1[t] <= pending_last1[t-1];
      pending_keep[t] <= pending_keep[t-1];
    end
    for (int t = 1; t < READ_LATENCY-1; t++) begin
      pending_bank0[t] <= pending_bank0[t-1];
      pending_bank1[t] <= pending_bank1[t-1];
    end
  end

  // Decode the banks of the returning words a cycle ahead. Each select bit
  // is placed beside the banks that it selects.
  always_ff @(posedge clk) begin
    read_select0 <= BANKS'(1) << pending_bank0[READ_LATENCY-2];
    read_select1 <= BANKS'(1) << pending_bank1[READ_LATENCY-2];
  end

  // Pick the returned words from their banks
  assign returned0 = pending_valid0[READ_LATENCY-1];
  assign returned1 = pending_valid1[READ_LATENCY-1];
  assign returned_slot0 = pending_slot0[READ_LATENCY-1];
  assign returned_slot1 = pending_slot1[READ_LATENCY-1];
  assign returned_word0 = read_word0;
  assign returned_word1 = read_word1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (returned0 && (returned_slot0 == 4'(i))) begin
        fifo_data[i] <= returned_word0;
        fifo_last[i] <= pending_last0[READ_LATENCY-1];
        fifo_keep[i] <= pending_keep[READ_LATENCY-1];
      end
      if (returned1 && (returned_slot1 == 4'(i))) begin
        fifo_data[i] <= returned_word1;
        fifo_last[i] <= pending_last1[READ_LATENCY-1];
        fifo_keep[i] <= pending_keep[READ_LATENCY-1];
      end
    end
  end

  // Offer a packet's first beat only once the packet is in the FIFO, or its
  // first HOLD words for a longer one. A bank waits a few cycles at most for
  // spine writes and leading header reads, so the reads then stay ahead of
  // the beats and no packet pauses once it has started. After an idle beat
  // a short packet also waits for the next one while more words are on their
  // way, so that the FIFO runs ahead of the MAC port again.
  // Judge the next cycle's FIFO both at the read pointer and one slot on,
  // and pick by whether a beat left, so the test is off the pop path
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      filled_soon[i] = fifo_filled[i] || (returned0 && (returned_slot0 == 4'(i))) || (returned1 && (returned_slot1 == 4'(i)));
      last_soon[i] = fifo_last[i];
      if (returned0 && (returned_slot0 == 4'(i))) begin
        last_soon[i] = pending_last0[READ_LATENCY-1];
      end
      if (returned1 && (returned_slot1 == 4'(i))) begin
        last_soon[i] = pending_last1[READ_LATENCY-1];
      end
    end
    ahead_filled = DEPTH'({filled_soon, filled_soon} >> read_pointer);
    ahead_last = DEPTH'({last_soon, last_soon} >> read_pointer);
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < HOLD; j++) begin
        filled_prefix[j] = &(ahead_filled[k +: HOLD] | ~HOLD'((2 << j) - 1));
      end
      run_full[k] = filled_prefix[HOLD-1];
      run_ends[k] = |(filled_prefix & ahead_last[k +: HOLD]);
    end
  end

  always_ff @(posedge clk) begin
    start_full <= run_full;
    start_ends <= run_ends;
    popped <= pop;
  end

  always_comb begin
    settled = !arrive_valid && !queue_valid[0];
    for (int t = 0; t < READ_LATENCY; t++) begin
      settled = settled && !pending_valid0[t] && !pending_valid1[t];
    end
    start_ready = start_full[popped] || (start_ends[popped] && (beat_valid || settled));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (pop) begin
      in_packet <= !fifo_last[read_pointer];
    end
  end

  // Form a beat whenever the MAC stage has room
  assign pop = fifo_filled[read_pointer] && (in_packet || start_ready) && (!beat_valid || beat_ready);
  assign pop_keep = fifo_keep[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        fifo_filled[i] <= 1'b0;
      end
      read_pointer <= '0;
      beat_valid <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((returned0 && (returned_slot0 == 4'(i))) || (returned1 && (returned_slot1 == 4'(i)))) begin
          fifo_filled[i] <= 1'b1;
        end else if (pop && (read_pointer == 4'(i))) begin
          fifo_filled[i] <= 1'b0;
        end
      end
      read_pointer <= read_pointer + 4'(pop);
      beat_valid <= pop || (beat_valid && !beat_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      beat_data <= fifo_data[read_pointer];
      beat_last <= fifo_last[read_pointer];
      beat_keep <= 16'hFFFF;
      if (fifo_last[read_pointer] && (pop_keep != 4'd0)) begin
        beat_keep <= (16'd1 << pop_keep) - 16'd1;
      end
    end
  end

endmodule

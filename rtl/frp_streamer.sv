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
  output logic                   words_ahead,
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
  localparam logic [2:0] START_HOLD = 3'd3;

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
  logic [7:0]  queue_base_row [QUEUE];
  logic [7:0]  queue_last_row [QUEUE];
  logic [6:0]  queue_words [QUEUE];
  logic [3:0]  queue_keep [QUEUE];
  logic [6:0]  queue_lines [QUEUE];
  logic        next_valid [QUEUE];
  logic [4:0]  next_venue [QUEUE];
  logic [7:0]  next_row [QUEUE];
  logic [2:0]  next_lo [QUEUE];
  logic [7:0]  next_base_row [QUEUE];
  logic [7:0]  next_last_row [QUEUE];
  logic [6:0]  next_words [QUEUE];
  logic [3:0]  next_keep [QUEUE];
  logic [6:0]  next_lines [QUEUE];
  logic        slot [QUEUE];

  // read window of the head packet
  localparam int WINDOW = 4;
  logic [7:0]  wrap_row;
  logic [7:0]  word_row [WINDOW];
  logic [2:0]  word_lo [WINDOW];
  logic [WINDOW-1:0] candidate;
  logic [WINDOW-1:0] window_done;
  logic [WINDOW-1:0] done_next;
  logic [1:0]  first;
  logic [1:0]  second;
  logic        has_first;
  logic        has_second;
  logic [2:0]  shift;
  logic [3:0]  step;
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
  logic [2:0]   start_hold;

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

  // Let a winning venue's header read take a bank while six or more words
  // are buffered or on their way
  assign words_ahead = (allocated >= 5'd6);

  assign release_ready = !queue_valid[QUEUE-2] || (!queue_valid[QUEUE-1] && !arrive_valid);

  // Pick the first two words of the window whose banks are free
  always_comb begin
    if (queue_row[0] == queue_last_row[0]) begin
      wrap_row = queue_base_row[0];
    end else begin
      wrap_row = queue_row[0] + 8'd1;
    end
    for (int i = 0; i < WINDOW; i++) begin
      step = {1'b0, queue_lo[0]} + 4'(i);
      word_row[i] = step[3] ? wrap_row : queue_row[0];
      word_lo[i] = step[2:0];
      candidate[i] = queue_valid[0] && (queue_words[0] > 7'(i)) && !window_done[i] && !bank_taken[word_lo[i]] && (allocated < 5'(DEPTH - i));
    end
    has_first = |candidate;
    first = 2'd0;
    second = 2'd0;
    has_second = 1'b0;
    casez (candidate)
      4'b???1: first = 2'd0;
      4'b??10: first = 2'd1;
      4'b?100: first = 2'd2;
      default: first = 2'd3;
    endcase
    casez (candidate)
      4'b??11: begin
        second = 2'd1;
        has_second = 1'b1;
      end
      4'b?1?1,
      4'b?110: begin
        second = 2'd2;
        has_second = 1'b1;
      end
      4'b1??1,
      4'b1?10,
      4'b1100: begin
        second = 2'd3;
        has_second = 1'b1;
      end
      default: has_second = 1'b0;
    endcase
    read_valid0 = has_first;
    read_address0 = {word_row[first], word_lo[first]};
    read_valid1 = has_second;
    read_address1 = {word_row[second], word_lo[second]};
    done_next = window_done;
    done_next[first] = done_next[first] | has_first;
    done_next[second] = done_next[second] | has_second;
    casez (done_next)
      4'b???0: shift = 3'd0;
      4'b??01: shift = 3'd1;
      4'b?011: shift = 3'd2;
      4'b0111: shift = 3'd3;
      default: shift = 3'd4;
    endcase
    head_done = queue_valid[0] && (queue_words[0] == 7'(shift));
  end

  // Slide the window past the words already read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_done <= '0;
      base_slot <= '0;
      allocated <= '0;
    end else begin
      window_done <= done_next >> shift;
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
      next_base_row[i] = queue_base_row[i];
      next_last_row[i] = queue_last_row[i];
      next_words[i] = queue_words[i];
      next_keep[i] = queue_keep[i];
      next_lines[i] = queue_lines[i];
    end
    step_next = {1'b0, queue_lo[0]} + {1'b0, shift};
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
        next_base_row[i] = queue_base_row[i+1];
        next_last_row[i] = queue_last_row[i+1];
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
        next_base_row[i] = arrive_base_row;
        next_last_row[i] = arrive_last_row;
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
      queue_base_row[i] <= next_base_row[i];
      queue_last_row[i] <= next_last_row[i];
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
    pending_slot0[0] <= base_slot + 4'(first);
    pending_slot1[0] <= base_slot + 4'(second);
    pending_bank0[0] <= word_lo[first];
    pending_bank1[0] <= word_lo[second];
    pending_last0[0] <= queue_words[0] == 7'(first) + 7'd1;
    pending_last1[0] <= queue_words[0] == 7'(second) + 7'd1;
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

  // Hold the first beat after idle for a few cycles. Releases of short
  // packets arrive only as fast as they leave, so this start-up margin is
  // what absorbs later reads delayed by spine writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_hold <= START_HOLD;
    end else if ((allocated == 5'd0) && (window_done == '0) && !beat_valid) begin
      start_hold <= START_HOLD;
    end else if ((start_hold != 3'd0) && fifo_filled[read_pointer]) begin
      start_hold <= start_hold - 3'd1;
    end
  end

  // Form a beat whenever the MAC stage has room
  assign pop = fifo_filled[read_pointer] && (start_hold == 3'd0) && (!beat_valid || beat_ready);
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

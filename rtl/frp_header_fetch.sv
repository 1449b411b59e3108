// Header fetch
module frp_header_fetch
  import frp_pkg::*;
#(
  parameter int VENUES = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         flush,

  // records landed
  input  logic                         record_valid,
  input  logic [VENUE_BITS-1:0]        record_venue,

  // header reads, the leading request first
  output logic [1:0]                   header_read_valid,
  output logic [1:0][ADDR_BITS-1:0]    header_read_addr,
  input  logic [1:0]                   header_read_grant,
  input  logic [7:0]                   header_words_early,

  // returning header, to the rescale pipeline
  output logic                         return_valid,
  output logic [VENUE_BITS-1:0]        return_venue,
  output logic [VENUE_BITS-1:0]        upcoming_venue,

  // lookahead, and the oldest unreleased record of each venue
  input  logic [VENUES-1:0][2:0]       held,
  output logic [VENUES-1:0][ADDR_BITS-1:0] head_addr,
  output logic                         refill_done,

  // pacer
  input  logic                         decision,
  input  logic [VENUE_BITS-1:0]        decision_venue,
  input  logic                         release_valid,
  input  logic [VENUE_BITS-1:0]        release_venue,
  input  logic [ADDR_BITS-1:0]         release_addr,
  input  logic [LENGTH_BITS-1:0]       release_length
);

  localparam int RING_WORDS = ring_words(VENUES);
  localparam int MAX_RECORDS = RING_WORDS / int'(record_lines(16'(MIN_DATA_BYTES)));
  localparam int COUNT_BITS = $clog2(MAX_RECORDS + 1);
  localparam int LOOKAHEAD = 4;

  // ring end of a venue
  function automatic logic [ADDR_BITS:0] ring_end(input logic [VENUE_BITS-1:0] venue);
    logic [ADDR_BITS:0] limit;
    limit = '0;
    for (int v = 0; v < VENUES; v++) begin
      limit = limit | ({(ADDR_BITS+1){venue == VENUE_BITS'(v)}} & (ADDR_BITS+1)'((v + 1) * RING_WORDS));
    end
    return limit;
  endfunction

  // header after a record, wrapped within its ring
  function automatic logic [ADDR_BITS-1:0] advance(
    input logic [ADDR_BITS-1:0]  addr,
    input logic [15:0]           length,
    input logic [VENUE_BITS-1:0] venue
  );
    logic [ADDR_BITS:0] sum;
    sum = {1'b0, addr} + (ADDR_BITS+1)'(record_lines(length));
    if (sum >= ring_end(venue)) begin
      sum = sum - (ADDR_BITS+1)'(RING_WORDS);
    end
    return ADDR_BITS'(sum);
  endfunction

  // bit i set when a lower bit of x is set, in log depth
  function automatic logic [VENUES-1:0] below_set(input logic [VENUES-1:0] x);
    logic [VENUES-1:0] spread;
    spread = x << 1;
    for (int shift = 1; shift < VENUES; shift = shift * 2) begin
      spread = spread | (spread << shift);
    end
    return spread;
  endfunction

  // per venue state
  logic [VENUES-1:0][COUNT_BITS-1:0] unfetched;
  logic [VENUES-1:0][2:0]            claimed;
  logic [VENUES-1:0]                 urgent;
  logic [VENUES-1:0]                 leading;
  logic [VENUES-1:0]                 busy;
  logic [VENUES-1:0]                 eligible;
  logic [VENUES-1:0][ADDR_BITS-1:0]  fetch_ptr;
  logic [VENUES-1:0][ADDR_BITS-1:0]  release_ptr;

  // requests and reads in flight
  logic [1:0]                            request_valid;
  logic [1:0][VENUE_BITS-1:0]            request_venue;
  logic [1:0][ADDR_BITS-1:0]             request_addr;
  logic                                  read_taken;
  logic [VENUE_BITS-1:0]                 read_venue;
  logic [ADDR_BITS-1:0]                  read_addr;
  logic [READ_LATENCY-1:0]               flight_valid;
  logic [READ_LATENCY-1:0][VENUE_BITS-1:0] flight_venue;
  logic [ADDR_BITS-1:0]                  flight_addr;
  logic [VENUES-1:0]                     rotate_mask;

  // The payload words of a header are taken from the bank a cycle before
  // its word returns, so a venue can start its next read three cycles after
  // the last. The address after the header and its distance to the ring end
  // are prepared in the cycle before, which leaves two short adds and a
  // compare behind the bank's output.
  logic                  early_valid;
  logic [VENUE_BITS-1:0] early_venue;
  logic [ADDR_BITS-1:0]  early_base;
  logic [ADDR_BITS-1:0]  early_base_wrapped;
  logic [7:0]            early_room;
  logic [7:0]            early_room_less;
  logic [6:0]            early_words;
  logic                  early_part;
  logic                  early_wrap;
  logic [ADDR_BITS-1:0]  early_next;
  logic [ADDR_BITS-1:0]  return_next;

  assign early_valid = flight_valid[READ_LATENCY-2];
  assign early_venue = flight_venue[READ_LATENCY-2];

  // Prepare the next header's address terms. The room is the number of
  // ring words after the header, so the record wraps where its lines less
  // one reach it.
  logic [ADDR_BITS:0] prepared_room;

  assign prepared_room = ring_end(flight_venue[0]) - {1'b0, flight_addr} - (ADDR_BITS+1)'(1);

  always_ff @(posedge clk) begin
    early_base <= flight_addr + ADDR_BITS'(1);
    early_base_wrapped <= flight_addr + ADDR_BITS'(1) - ADDR_BITS'(RING_WORDS);
    early_room <= 8'(prepared_room);
    early_room_less <= (prepared_room == '0) ? 8'd0 : 8'(prepared_room - (ADDR_BITS+1)'(1));
  end

  // Add the record's lines, header included, and wrap within the ring
  assign early_words = header_words_early[7:1];
  assign early_part = header_words_early[0];
  assign early_wrap = early_part ? ({1'b0, early_words} >= early_room_less) : ({1'b0, early_words} >= early_room);
  assign early_next = early_wrap ? early_base_wrapped + ADDR_BITS'(early_words) + ADDR_BITS'(early_part)
                                 : early_base + ADDR_BITS'(early_words) + ADDR_BITS'(early_part);

  always_ff @(posedge clk) begin
    return_next <= early_next;
  end

  // released record
  logic [ADDR_BITS-1:0] release_next;

  assign release_next = advance(release_addr, 16'(release_length), release_venue);

  // events by venue
  logic [VENUES-1:0] landed;
  logic [VENUES-1:0] ahead;
  logic [VENUES-1:0] ahead_soon;
  logic [VENUES-1:0] returning;
  logic [VENUES-1:0] decided;
  logic [VENUES-1:0] popped;

  always_comb begin
    for (int v = 0; v < VENUES; v++) begin
      landed[v] = record_valid & (record_venue == VENUE_BITS'(v));
      ahead[v] = early_valid & (early_venue == VENUE_BITS'(v));
      ahead_soon[v] = flight_valid[READ_LATENCY-3] & (flight_venue[READ_LATENCY-3] == VENUE_BITS'(v));
      returning[v] = flight_valid[READ_LATENCY-1] & (flight_venue[READ_LATENCY-1] == VENUE_BITS'(v));
      decided[v] = decision & (decision_venue == VENUE_BITS'(v));
      popped[v] = release_valid & (release_venue == VENUE_BITS'(v));
    end
  end

  // The venue of the last decision and every venue that has just won one
  // take the leading request register, so their reads never queue behind
  // the refills of other venues. The rest share the second register in
  // round robin. Each register takes a pick only while it is empty.
  logic [VENUES-1:0] favored;
  logic [VENUES-1:0] lead_candidates;
  logic [VENUES-1:0] first_lead;
  logic [VENUES-1:0] lead_pick;
  logic [VENUES-1:0] candidates;
  logic [VENUES-1:0] later;
  logic [VENUES-1:0] first_later;
  logic [VENUES-1:0] first_any;
  logic [VENUES-1:0] pick;

  assign favored = urgent | leading;
  assign lead_candidates = eligible & favored & {VENUES{!request_valid[0]}};
  assign first_lead = lead_candidates & ~below_set(lead_candidates);
  assign candidates = eligible & ~favored & {VENUES{!request_valid[1]}};
  assign later = candidates & rotate_mask;
  assign first_later = later & ~below_set(later);
  assign first_any = candidates & ~below_set(candidates);

  // the last winner ahead of a venue that won before it
  always_comb begin
    if (|(lead_candidates & leading)) begin
      lead_pick = lead_candidates & leading;
    end else begin
      lead_pick = first_lead;
    end
  end

  always_comb begin
    if (|later) begin
      pick = first_later;
    end else begin
      pick = first_any;
    end
  end

  // Address of a pick, from the fetch pointer or, for a venue whose header
  // is arriving, from its payload words
  function automatic logic [ADDR_BITS-1:0] pick_address(input logic [VENUES-1:0] one_hot);
    logic [ADDR_BITS-1:0] addr;
    addr = '0;
    for (int v = 0; v < VENUES; v++) begin
      addr = addr | ({ADDR_BITS{one_hot[v]}} & fetch_ptr[v]);
    end
    if (|(one_hot & returning)) begin
      addr = return_next;
    end
    if (|(one_hot & ahead)) begin
      addr = early_next;
    end
    return addr;
  endfunction

  function automatic logic [VENUE_BITS-1:0] venue_of(input logic [VENUES-1:0] one_hot);
    logic [VENUE_BITS-1:0] venue;
    venue = '0;
    for (int v = 0; v < VENUES; v++) begin
      venue = venue | ({VENUE_BITS{one_hot[v]}} & VENUE_BITS'(v));
    end
    return venue;
  endfunction

  // issue
  logic [1:0]        pick_issue;
  logic [VENUES-1:0] issued;

  assign pick_issue[0] = (|lead_pick) & !flush;
  assign pick_issue[1] = (|pick) & !flush;
  assign issued = ({VENUES{pick_issue[0]}} & lead_pick) | ({VENUES{pick_issue[1]}} & pick);

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else if (flush) begin
      request_valid <= '0;
    end else begin
      request_valid <= pick_issue | (request_valid & ~header_read_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid[0]) begin
      request_venue[0] <= venue_of(lead_pick);
      request_addr[0] <= pick_address(lead_pick);
    end
    if (!request_valid[1]) begin
      request_venue[1] <= venue_of(pick);
      request_addr[1] <= pick_address(pick);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_mask <= '0;
    end else if (pick_issue[1]) begin
      rotate_mask <= below_set(pick);
    end
  end

  assign header_read_valid = request_valid;
  assign header_read_addr = request_addr;

  // read taken this cycle, the leading request first
  assign read_taken = |header_read_grant;
  assign read_venue = header_read_grant[0] ? request_venue[0] : request_venue[1];
  assign read_addr = header_read_grant[0] ? request_addr[0] : request_addr[1];

  // reads in flight, data returns READ_LATENCY cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (flush) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[READ_LATENCY-2:0], read_taken};
    end
  end

  always_ff @(posedge clk) begin
    flight_venue <= {flight_venue[READ_LATENCY-2:0], read_venue};
    flight_addr <= read_addr;
  end

  assign return_valid = flight_valid[READ_LATENCY-1];
  assign return_venue = flight_venue[READ_LATENCY-1];
  assign upcoming_venue = flight_venue[READ_LATENCY-2];

  // Per venue counts. claimed holds the records fetched and not yet
  // released, in flight or in the lookahead, and drops at the release
  // decision. A flush hands them back to unfetched.
  for (genvar v = 0; v < VENUES; v++) begin : gen_venue
    logic busy_next_cycle;
    logic room;

    assign busy_next_cycle = busy[v] & !ahead[v] & !ahead_soon[v];
    assign room = (claimed[v] != 3'(LOOKAHEAD)) | decided[v];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unfetched[v] <= '0;
        claimed[v] <= '0;
        urgent[v] <= 1'b0;
        leading[v] <= 1'b0;
        busy[v] <= 1'b0;
        eligible[v] <= 1'b0;
      end else if (flush) begin
        unfetched[v] <= unfetched[v] + COUNT_BITS'(landed[v]) + COUNT_BITS'(claimed[v]);
        claimed[v] <= '0;
        urgent[v] <= 1'b0;
        leading[v] <= 1'b0;
        busy[v] <= 1'b0;
        eligible[v] <= 1'b0;
      end else begin
        unfetched[v] <= unfetched[v] + COUNT_BITS'(landed[v]) - COUNT_BITS'(issued[v]);
        claimed[v] <= claimed[v] + 3'(issued[v]) - 3'(decided[v]);
        urgent[v] <= (urgent[v] | decided[v]) & !issued[v];
        leading[v] <= decision ? decided[v] : leading[v];
        busy[v] <= issued[v] | (busy[v] & !ahead[v]);
        eligible[v] <= !issued[v] & ((unfetched[v] != '0) | landed[v]) & !busy_next_cycle & room;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_ptr[v] <= ADDR_BITS'(v * RING_WORDS);
        release_ptr[v] <= ADDR_BITS'(v * RING_WORDS);
      end else begin
        if (flush) begin
          fetch_ptr[v] <= popped[v] ? release_next : release_ptr[v];
        end else if (returning[v]) begin
          fetch_ptr[v] <= return_next;
        end
        if (popped[v]) begin
          release_ptr[v] <= release_next;
        end
      end
    end
  end

  // Refill is done when every venue holds min(4, records buffered) rescaled
  // headers. It is registered twice so that it rises with the root that
  // the tree builds from those leaves.
  logic [VENUES-1:0] settled;
  logic              refill_ready;

  always_comb begin
    for (int v = 0; v < VENUES; v++) begin
      settled[v] = (held[v] == 3'(LOOKAHEAD)) | ((unfetched[v] == '0) & (claimed[v] == held[v]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_ready <= 1'b0;
      refill_done <= 1'b1;
    end else if (flush) begin
      refill_ready <= 1'b0;
      refill_done <= 1'b0;
    end else begin
      refill_ready <= &settled;
      refill_done <= refill_done | refill_ready;
    end
  end

  // The leaf of a venue always holds its oldest unreleased record
  assign head_addr = release_ptr;

endmodule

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

  // header reads
  output logic                         header_read_valid,
  output logic [ADDR_BITS-1:0]         header_read_addr,
  input  logic                         header_read_grant,
  input  logic [15:0]                  header_length,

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
  input  logic [15:0]                  release_length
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
  logic [VENUES-1:0]                 busy;
  logic [VENUES-1:0]                 eligible;
  logic [VENUES-1:0][ADDR_BITS-1:0]  fetch_ptr;
  logic [VENUES-1:0][ADDR_BITS-1:0]  release_ptr;

  // request and reads in flight
  logic                                  request_valid;
  logic [VENUE_BITS-1:0]                 request_venue;
  logic [ADDR_BITS-1:0]                  request_addr;
  logic [READ_LATENCY-1:0]               flight_valid;
  logic [READ_LATENCY-1:0][VENUE_BITS-1:0] flight_venue;
  logic [READ_LATENCY-1:0][ADDR_BITS-1:0]  flight_addr;
  logic [VENUES-1:0]                     rotate_mask;

  // returning header
  logic                  tail_valid;
  logic [VENUE_BITS-1:0] tail_venue;
  logic [ADDR_BITS-1:0]  tail_addr;
  logic [ADDR_BITS-1:0]  return_next;

  assign tail_valid = flight_valid[READ_LATENCY-1];
  assign tail_venue = flight_venue[READ_LATENCY-1];
  assign tail_addr = flight_addr[READ_LATENCY-1];
  assign return_next = advance(tail_addr, header_length, tail_venue);

  // released record
  logic [ADDR_BITS-1:0] release_next;

  assign release_next = advance(release_addr, release_length, release_venue);

  // events by venue
  logic [VENUES-1:0] landed;
  logic [VENUES-1:0] returning;
  logic [VENUES-1:0] returning_soon;
  logic [VENUES-1:0] decided;
  logic [VENUES-1:0] popped;

  always_comb begin
    for (int v = 0; v < VENUES; v++) begin
      landed[v] = record_valid & (record_venue == VENUE_BITS'(v));
      returning[v] = tail_valid & (tail_venue == VENUE_BITS'(v));
      returning_soon[v] = flight_valid[READ_LATENCY-2] & (flight_venue[READ_LATENCY-2] == VENUE_BITS'(v));
      decided[v] = decision & (decision_venue == VENUE_BITS'(v));
      popped[v] = release_valid & (release_venue == VENUE_BITS'(v));
    end
  end

  // Round robin over the eligible venues, from a registered eligibility
  // vector, while the request register is empty.
  logic [VENUES-1:0] candidates;
  logic [VENUES-1:0] later;
  logic [VENUES-1:0] first_later;
  logic [VENUES-1:0] first_any;
  logic [VENUES-1:0] urgent_candidates;
  logic [VENUES-1:0] first_urgent;
  logic [VENUES-1:0] pick;
  logic              pick_bypass;
  logic [VENUE_BITS-1:0] pick_venue;
  logic [ADDR_BITS-1:0]  pick_addr;

  assign candidates = eligible & {VENUES{!request_valid}};
  assign later = candidates & rotate_mask;
  assign first_later = later & ~below_set(later);
  assign first_any = candidates & ~below_set(candidates);
  assign urgent_candidates = candidates & urgent;
  assign first_urgent = urgent_candidates & ~below_set(urgent_candidates);

  // A venue that has just won a decision goes ahead of the round robin
  always_comb begin
    if (|urgent_candidates) begin
      pick = first_urgent;
    end else if (|later) begin
      pick = first_later;
    end else begin
      pick = first_any;
    end
  end
  assign pick_bypass = |(pick & returning);

  always_comb begin
    pick_venue = '0;
    pick_addr = '0;
    for (int v = 0; v < VENUES; v++) begin
      pick_venue = pick_venue | ({VENUE_BITS{pick[v]}} & VENUE_BITS'(v));
      pick_addr = pick_addr | ({ADDR_BITS{pick[v]}} & fetch_ptr[v]);
    end
  end

  // issue
  logic              pick_issue;
  logic [VENUES-1:0] issued;

  assign pick_issue = (|pick) & !flush;
  assign issued = {VENUES{pick_issue}} & pick;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (flush) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pick_issue | (request_valid & !header_read_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid) begin
      request_venue <= pick_venue;
      request_addr <= pick_bypass ? return_next : pick_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_mask <= '0;
    end else if (pick_issue) begin
      rotate_mask <= below_set(pick);
    end
  end

  assign header_read_valid = request_valid;
  assign header_read_addr = request_addr;

  // reads in flight, data returns READ_LATENCY cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (flush) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[READ_LATENCY-2:0], request_valid & header_read_grant};
    end
  end

  always_ff @(posedge clk) begin
    flight_venue <= {flight_venue[READ_LATENCY-2:0], request_venue};
    flight_addr <= {flight_addr[READ_LATENCY-2:0], request_addr};
  end

  assign return_valid = tail_valid;
  assign return_venue = tail_venue;
  assign upcoming_venue = flight_venue[READ_LATENCY-2];

  // Per venue counts. claimed holds the records fetched and not yet
  // released, in flight or in the lookahead, and drops at the release
  // decision. A flush hands them back to unfetched.
  for (genvar v = 0; v < VENUES; v++) begin : gen_venue
    logic busy_next_cycle;
    logic room;

    assign busy_next_cycle = busy[v] & !returning[v] & !returning_soon[v];
    assign room = (claimed[v] != 3'(LOOKAHEAD)) | decided[v];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unfetched[v] <= '0;
        claimed[v] <= '0;
        urgent[v] <= 1'b0;
        busy[v] <= 1'b0;
        eligible[v] <= 1'b0;
      end else if (flush) begin
        unfetched[v] <= unfetched[v] + COUNT_BITS'(landed[v]) + COUNT_BITS'(claimed[v]);
        claimed[v] <= '0;
        urgent[v] <= 1'b0;
        busy[v] <= 1'b0;
        eligible[v] <= 1'b0;
      end else begin
        unfetched[v] <= unfetched[v] + COUNT_BITS'(landed[v]) - COUNT_BITS'(issued[v]);
        claimed[v] <= claimed[v] + 3'(issued[v]) - 3'(decided[v]);
        urgent[v] <= (urgent[v] | decided[v]) & !issued[v];
        busy[v] <= issued[v] | (busy[v] & !returning[v]);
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

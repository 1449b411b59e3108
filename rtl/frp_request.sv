// Prefetch request unit
module frp_request
  import frp_pkg::*;
#(
  parameter int VENUES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // grant ends and freed packets
  input  logic         grant_end_valid,
  input  logic [4:0]   grant_end_venue,
  input  logic [11:0]  grant_end_lines,
  input  logic         free_valid,
  input  logic [4:0]   free_venue,
  input  logic [11:0]  free_lines,

  // requests
  input  logic         ready,
  output logic         request_valid,
  output logic [4:0]   request_venue,
  output logic [11:0]  request_lines,
  output logic         empty_grant
);

  localparam logic [11:0] RING = 12'(ring_words(VENUES));
  localparam logic [4:0]  LAST_VENUE = 5'(VENUES - 1);

  // Occupancy is lines written and not freed. It can dip below zero while
  // a grant is open, because its first records may be freed before the
  // grant end adds them, so it is kept modulo 2**12 and read only while no
  // request of the venue is open.
  logic [11:0] occupancy [VENUES];
  logic        open [VENUES];
  logic        wait_large [VENUES];
  logic [3:0]  open_count;

  logic [4:0]  scan_venue;
  logic [11:0] scan_occupancy;
  logic        scan_open;
  logic        scan_wait;
  logic [4:0]  sample_venue;
  logic [11:0] sample_occupancy;
  logic        sample_open;
  logic        sample_wait;
  logic [11:0] sample_free;
  logic        eligible;
  logic        send;
  logic        hold;
  logic [4:0]  pick_venue;

  // Visit one venue a cycle in turn. A venue that may ask but is held back
  // by the open-request limit or by ready is sampled again until it asks,
  // so that the visit order cannot lock onto the grant round trip and
  // starve some venues.
  always_comb begin
    pick_venue = hold ? sample_venue : scan_venue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_venue <= '0;
    end else if (hold) begin
      scan_venue <= scan_venue;
    end else if (scan_venue == LAST_VENUE) begin
      scan_venue <= '0;
    end else begin
      scan_venue <= scan_venue + 5'd1;
    end
  end

  always_comb begin
    scan_occupancy = '0;
    scan_open = 1'b0;
    scan_wait = 1'b0;
    for (int v = 0; v < VENUES; v++) begin
      scan_occupancy |= {12{pick_venue == 5'(v)}} & occupancy[v];
      scan_open |= (pick_venue == 5'(v)) && open[v];
      scan_wait |= (pick_venue == 5'(v)) && wait_large[v];
    end
  end

  // Reset the sample as open, so that nothing asks from an unknown venue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_venue <= '0;
      sample_open <= 1'b1;
      sample_wait <= 1'b0;
    end else begin
      sample_venue <= pick_venue;
      sample_open <= scan_open;
      sample_wait <= scan_wait;
    end
  end

  always_ff @(posedge clk) begin
    sample_occupancy <= scan_occupancy;
  end

  // Ask for every free line of the sampled venue
  always_comb begin
    sample_free = RING - sample_occupancy;
    if (sample_wait) begin
      eligible = !sample_open && (sample_free >= 12'(MAX_RECORD_LINES));
    end else begin
      eligible = !sample_open && (sample_free >= 12'(MIN_REQUEST_LINES));
    end
    send = eligible && ready && (open_count < 4'(MAX_OPEN_REQUESTS));
    hold = eligible && !send;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      empty_grant <= 1'b0;
    end else begin
      request_valid <= send;
      empty_grant <= grant_end_valid && (grant_end_lines == 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    request_venue <= sample_venue;
    request_lines <= sample_free;
  end

  // Count open requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else if (send && !grant_end_valid) begin
      open_count <= open_count + 4'd1;
    end else if (grant_end_valid && !send) begin
      open_count <= open_count - 4'd1;
    end
  end

  // Update each venue's claim and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VENUES; v++) begin
        occupancy[v] <= '0;
        open[v] <= 1'b0;
        wait_large[v] <= 1'b0;
      end
    end else begin
      for (int v = 0; v < VENUES; v++) begin
        if (send && (sample_venue == 5'(v))) begin
          open[v] <= 1'b1;
        end
        if (grant_end_valid && (grant_end_venue == 5'(v))) begin
          open[v] <= 1'b0;
          wait_large[v] <= grant_end_lines == 12'd0;
        end
        occupancy[v] <= occupancy[v]
                      + ((grant_end_valid && (grant_end_venue == 5'(v))) ? grant_end_lines : 12'd0)
                      - ((free_valid && (free_venue == 5'(v))) ? free_lines : 12'd0);
      end
    end
  end

endmodule

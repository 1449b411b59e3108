// Release path
module frp_release
  import frp_pkg::*;
#(
  parameter int VENUES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // time base, already registered at the partition's input
  input  logic [47:0]            time_now,
  input  logic                   time_running,

  // configuration, from the register node (frp_ring_node)
  input  logic [15:0]            cfg_ratio,
  input  logic [48*VENUES-1:0]   cfg_origin,          // venue V in bits 48*V+47:48*V
  input  logic [15:0]            cfg_min_gap,
  input  logic [15:0]            cfg_burst_window,
  input  logic [15:0]            cfg_bucket_rate,     // 8.8 bytes per cycle
  input  logic [19:0]            cfg_bucket_depth,
  input  logic                   cfg_bucket_enable,
  input  logic                   cfg_flush,           // one-cycle pulse: accepted RATIO or ORIGIN write
  output logic                   refill_done,         // STATUS bit 0

  // records landed, from the spine writer: a whole data record now sits in
  // the venue's ring and may be read (at most one per cycle)
  input  logic                   record_valid,
  input  logic [4:0]             record_venue,

  // header reads through the bank arbiter, the leading request first
  output logic [1:0]             header_read_valid,
  output logic [1:0][10:0]       header_read_addr,    // absolute word address
  input  logic [1:0]             header_read_grant,   // taken this cycle
  // The read latency is fixed, so a returning header is tracked by the
  // reads in flight and header_data_valid is not needed. Only the
  // timestamp and length fields of a header are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   header_data_valid,   // READ_LATENCY cycles after the grant
  input  logic [127:0]           header_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]             header_words_early,  // payload words and part-word flag, a cycle ahead of header_data

  // releases to the payload streamer
  output logic                   release_valid,       // one-cycle pulse per packet
  output logic [4:0]             release_venue,
  output logic [10:0]            release_addr,        // absolute word address of the header
  output logic [LENGTH_BITS-1:0] release_length,     // payload bytes
  input  logic                   release_ready,       // the streamer can take a packet this cycle

  // counter events for the register node
  output logic                   late_pulse           // with release_valid: time_now > due
);

  // check the venue count
  if (VENUES < MIN_VENUES || VENUES > MAX_VENUES) begin : gen_venues_check
    $error("VENUES must lie between MIN_VENUES and MAX_VENUES");
  end

  logic [VENUES-1:0][TIME_BITS-1:0] origin;

  assign origin = cfg_origin;

  // header fetch
  logic                  return_valid;
  logic [VENUE_BITS-1:0] return_venue;
  logic [VENUE_BITS-1:0] upcoming_venue;
  logic [VENUES-1:0][2:0] held;
  logic [VENUES-1:0][ADDR_BITS-1:0] leaf_addr;
  logic                  decision;
  logic                  root_valid;
  logic [TIME_BITS-1:0]  root_due;
  logic [VENUE_BITS-1:0] root_venue;

  frp_header_fetch #(
    .VENUES(VENUES)
  ) u_header_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .flush(cfg_flush),
    .record_valid(record_valid),
    .record_venue(record_venue),
    .header_read_valid(header_read_valid),
    .header_read_addr(header_read_addr),
    .header_read_grant(header_read_grant),
    .header_words_early(header_words_early),
    .return_valid(return_valid),
    .return_venue(return_venue),
    .upcoming_venue(upcoming_venue),
    .held(held),
    .refill_done(refill_done),
    .head_addr(leaf_addr),
    .decision(decision),
    .decision_venue(root_venue),
    .release_valid(release_valid),
    .release_venue(release_venue),
    .release_addr(release_addr),
    .release_length(release_length)
  );

  // rescale
  logic                  scaled_valid;
  logic [VENUE_BITS-1:0] scaled_venue;
  logic [LENGTH_BITS-1:0] scaled_length;
  logic [TIME_BITS-1:0]  scaled_due;

  frp_rescale #(
    .VENUES(VENUES)
  ) u_rescale (
    .clk(clk),
    .rst_n(rst_n),
    .flush(cfg_flush),
    .cfg_ratio(cfg_ratio),
    .cfg_origin(origin),
    .upcoming_venue(upcoming_venue),
    .in_valid(return_valid),
    .in_venue(return_venue),
    .in_timestamp(header_data[HDR_TIMESTAMP_LSB +: TIME_BITS]),
    .in_length(header_data[HDR_LENGTH_LSB +: LENGTH_BITS]),
    .out_valid(scaled_valid),
    .out_venue(scaled_venue),
    .out_length(scaled_length),
    .out_due(scaled_due)
  );

  // lookahead per venue
  logic [VENUES-1:0]                 leaf_valid;
  logic [VENUES-1:0][TIME_BITS-1:0]  leaf_due;
  logic [VENUES-1:0][LENGTH_BITS-1:0] leaf_length;

  for (genvar v = 0; v < VENUES; v++) begin : gen_lookahead
    frp_lookahead u_lookahead (
      .clk(clk),
      .rst_n(rst_n),
      .flush(cfg_flush),
      .push(scaled_valid && scaled_venue == VENUE_BITS'(v)),
      .push_due(scaled_due),
      .push_length(scaled_length),
      .pop(release_valid && release_venue == VENUE_BITS'(v)),
      .leaf_valid(leaf_valid[v]),
      .leaf_due(leaf_due[v]),
      .leaf_length(leaf_length[v]),
      .held(held[v])
    );
  end

  // tournament tree
  frp_tree #(
    .VENUES(VENUES)
  ) u_tree (
    .clk(clk),
    .rst_n(rst_n),
    .leaf_valid(leaf_valid),
    .leaf_due(leaf_due),
    .root_valid(root_valid),
    .root_due(root_due),
    .root_venue(root_venue)
  );

  // pacer
  frp_pacer #(
    .VENUES(VENUES)
  ) u_pacer (
    .clk(clk),
    .rst_n(rst_n),
    .time_now(time_now),
    .time_running(time_running),
    .cfg_min_gap(cfg_min_gap),
    .cfg_burst_window(cfg_burst_window),
    .cfg_bucket_rate(cfg_bucket_rate),
    .cfg_bucket_depth(cfg_bucket_depth),
    .cfg_bucket_enable(cfg_bucket_enable),
    .flush(cfg_flush),
    .refill_done(refill_done),
    .root_valid(root_valid),
    .root_due(root_due),
    .root_venue(root_venue),
    .leaf_addr(leaf_addr),
    .leaf_length(leaf_length),
    .release_ready(release_ready),
    .decision(decision),
    .release_valid(release_valid),
    .release_venue(release_venue),
    .release_addr(release_addr),
    .release_length(release_length),
    .late_pulse(late_pulse)
  );

endmodule

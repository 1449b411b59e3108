// Release pacer
module frp_pacer
  import frp_pkg::*;
#(
  parameter int VENUES = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [TIME_BITS-1:0]             time_now,
  input  logic                             time_running,

  input  logic [15:0]                      cfg_min_gap,
  input  logic [15:0]                      cfg_burst_window,
  input  logic [15:0]                      cfg_bucket_rate,
  input  logic [19:0]                      cfg_bucket_depth,
  input  logic                             cfg_bucket_enable,
  input  logic                             flush,
  input  logic                             refill_done,

  // tree root and the leaves behind it
  input  logic                             root_valid,
  input  logic [TIME_BITS-1:0]             root_due,
  input  logic [VENUE_BITS-1:0]            root_venue,
  input  logic [VENUES-1:0][ADDR_BITS-1:0] leaf_addr,
  input  logic [VENUES-1:0][LENGTH_BITS-1:0] leaf_length,

  input  logic                             release_ready,
  output logic                             decision,

  output logic                             release_valid,
  output logic [VENUE_BITS-1:0]            release_venue,
  output logic [ADDR_BITS-1:0]             release_addr,
  output logic [LENGTH_BITS-1:0]           release_length,
  output logic                             late_pulse
);

  // The bucket counts bytes in 20.8 fixed point.
  localparam int BUCKET_BITS = 28;
  localparam int LOOP = 3;

  logic [LOOP-1:0]        recent;
  logic                   released_before;
  logic [TIME_BITS-1:0]   last_release;
  logic [TIME_BITS:0]     gap_limit;
  logic [TIME_BITS:0]     burst_limit;
  logic [BUCKET_BITS-1:0] bucket;

  // head record of the root venue
  logic [ADDR_BITS-1:0] head_addr;
  logic [LENGTH_BITS-1:0] head_length;

  always_comb begin
    head_addr = '0;
    head_length = '0;
    for (int v = 0; v < VENUES; v++) begin
      head_addr = head_addr | ({ADDR_BITS{root_venue == VENUE_BITS'(v)}} & leaf_addr[v]);
      head_length = head_length | ({LENGTH_BITS{root_venue == VENUE_BITS'(v)}} & leaf_length[v]);
    end
  end

  // release rules
  logic due_reached;
  logic in_burst;
  logic gap_passed;
  logic bucket_holds;
  logic late;

  assign due_reached = root_due <= time_now;
  assign in_burst = released_before & ({1'b0, root_due} <= burst_limit);
  assign gap_passed = !released_before | ({1'b0, time_now} >= gap_limit);
  assign bucket_holds = !cfg_bucket_enable | (bucket[BUCKET_BITS-1:8] >= 20'(head_length));
  assign late = root_due < time_now;

  assign decision = root_valid & time_running & refill_done & !flush & release_ready & (recent == '0)
                  & (due_reached | in_burst) & gap_passed & bucket_holds;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent <= '0;
      release_valid <= 1'b0;
      late_pulse <= 1'b0;
    end else begin
      recent <= {recent[LOOP-2:0], decision};
      release_valid <= decision;
      late_pulse <= decision & late;
    end
  end

  always_ff @(posedge clk) begin
    release_venue <= root_venue;
    release_addr <= head_addr;
    release_length <= head_length;
  end

  // Pacing history. It is forgotten when the time base stops and returns
  // to 0, so that a new run starts without the last run's release time.
  logic stopped;

  assign stopped = !time_running & (time_now == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_before <= 1'b0;
    end else begin
      released_before <= !stopped & (released_before | decision);
    end
  end

  always_ff @(posedge clk) begin
    if (decision) begin
      last_release <= time_now;
    end
    gap_limit <= {1'b0, last_release} + (TIME_BITS+1)'(cfg_min_gap);
    burst_limit <= {1'b0, last_release} + (TIME_BITS+1)'(cfg_burst_window);
  end

  // Token bucket. A release takes its length in the cycle after the
  // decision, which gives the same level from the next decision on,
  // because decisions are at least four cycles apart.
  logic [BUCKET_BITS+1:0] bucket_sum;
  logic [BUCKET_BITS+1:0] bucket_taken;
  logic [BUCKET_BITS-1:0] bucket_full;

  assign bucket_taken = release_valid ? (BUCKET_BITS+2)'({release_length, 8'b0}) : '0;
  assign bucket_sum = (BUCKET_BITS+2)'(bucket) + (BUCKET_BITS+2)'(cfg_bucket_rate) - bucket_taken;
  assign bucket_full = {cfg_bucket_depth, 8'b0};

  always_ff @(posedge clk) begin
    if (!cfg_bucket_enable) begin
      bucket <= bucket_full;
    end else if (bucket_sum[BUCKET_BITS+1]) begin
      bucket <= '0;
    end else if (bucket_sum > (BUCKET_BITS+2)'(bucket_full)) begin
      bucket <= bucket_full;
    end else begin
      bucket <= BUCKET_BITS'(bucket_sum);
    end
  end

endmodule

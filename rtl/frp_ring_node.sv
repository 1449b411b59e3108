// Config ring node and port registers
module frp_ring_node
  import frp_pkg::*;
#(
  parameter int VENUES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ring message, registered at the pins
  input  logic                   in_valid,
  input  logic [2:0]             in_hop,
  input  logic                   in_write,
  input  logic                   in_response,
  input  logic [7:0]             in_address,
  input  logic [31:0]            in_data,
  output logic                   out_valid,
  output logic [2:0]             out_hop,
  output logic                   out_write,
  output logic                   out_response,
  output logic [7:0]             out_address,
  output logic [31:0]            out_data,

  input  logic                   time_running,
  input  logic                   refill_done,

  // counter events
  input  logic                   release_event,
  input  logic                   late_event,
  input  logic                   beat_event,
  input  logic                   request_event,
  input  logic                   empty_grant_event,

  // release path settings
  output logic [15:0]            cfg_ratio,
  output logic [48*VENUES-1:0]   cfg_origin,
  output logic [15:0]            cfg_min_gap,
  output logic [15:0]            cfg_burst_window,
  output logic [15:0]            cfg_bucket_rate,
  output logic [19:0]            cfg_bucket_depth,
  output logic                   cfg_bucket_enable,
  output logic                   cfg_flush
);

  localparam logic [31:0] INFO = {8'd0, 16'(ring_words(VENUES)), 8'(VENUES)};

  logic        take;
  logic        write_access;
  logic        origin_low_address;
  logic        origin_high_address;
  logic [4:0]  origin_venue;
  logic        origin_in_range;
  logic        protected_address;
  logic        refuse;
  logic        accept_protected;
  logic        settings_hit;
  logic        settings_clk;
  logic [31:0] read_data;
  logic        refused;
  logic        release_seen;
  logic        late_seen;
  logic [31:0] released_count;
  logic [31:0] late_count;
  logic [31:0] beat_count;
  logic [31:0] request_count;
  logic [31:0] empty_grant_count;
  logic [32*VENUES-1:0] origin_low;
  logic [16*VENUES-1:0] origin_high;

  // Decode the message addressed to this node
  always_comb begin
    take = in_valid && !in_response && (in_hop == 3'd0);
    write_access = take && in_write;
    origin_low_address = in_address[7:5] == PREG_ORIGIN_LO[7:5];
    origin_high_address = in_address[7:5] == PREG_ORIGIN_HI[7:5];
    origin_venue = in_address[4:0];
    origin_in_range = origin_venue < 5'(VENUES);
    protected_address = (in_address == PREG_RATIO) || ((origin_low_address || origin_high_address) && origin_in_range);
    refuse = write_access && protected_address && time_running;
    accept_protected = write_access && protected_address && !time_running;
    settings_hit = write_access && (in_address >= PREG_RATIO) && (in_address <= PREG_CONTROL);
  end

  // Pacing settings share one gated clock, opened for reset too
  frp_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_hit || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      cfg_ratio <= RATIO_RESET;
      cfg_min_gap <= '0;
      cfg_burst_window <= '0;
      cfg_bucket_rate <= BUCKET_RATE_RESET;
      cfg_bucket_depth <= BUCKET_DEPTH_RESET;
      cfg_bucket_enable <= 1'b0;
    end else begin
      if ((in_address == PREG_RATIO) && !time_running) begin
        cfg_ratio <= in_data[15:0];
      end
      if (in_address == PREG_MIN_GAP) begin
        cfg_min_gap <= in_data[15:0];
      end
      if (in_address == PREG_BURST_WINDOW) begin
        cfg_burst_window <= in_data[15:0];
      end
      if (in_address == PREG_BUCKET_RATE) begin
        cfg_bucket_rate <= in_data[15:0];
      end
      if (in_address == PREG_BUCKET_DEPTH) begin
        cfg_bucket_depth <= in_data[19:0];
      end
      if (in_address == PREG_CONTROL) begin
        cfg_bucket_enable <= in_data[0];
      end
    end
  end

  // Give each origin half its own gated clock, so it needs no hold mux.
  // Each half is a register of its own block, because one array written
  // on several gated clocks is read as a memory by some tools.
  for (genvar v = 0; v < VENUES; v++) begin : g_origin
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low_value;
    logic [15:0] high_value;

    frp_clock_gate u_low_gate (
      .clk       (clk),
      .enable    ((accept_protected && origin_low_address && (origin_venue == 5'(v))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    frp_clock_gate u_high_gate (
      .clk       (clk),
      .enable    ((accept_protected && origin_high_address && (origin_venue == 5'(v))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        low_value <= '0;
      end else begin
        low_value <= in_data;
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        high_value <= '0;
      end else begin
        high_value <= in_data[15:0];
      end
    end

    assign origin_low[32*v +: 32] = low_value;
    assign origin_high[16*v +: 16] = high_value;
    assign cfg_origin[48*v +: 48] = {high_value, low_value};
  end

  // Restart the release path after an accepted protected write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_flush <= 1'b0;
      refused <= 1'b0;
    end else begin
      cfg_flush <= accept_protected;
      if (refuse) begin
        refused <= 1'b1;
      end else if (write_access && (in_address == PREG_STATUS) && in_data[1]) begin
        refused <= 1'b0;
      end
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_seen <= 1'b0;
      late_seen <= 1'b0;
      released_count <= '0;
      late_count <= '0;
      beat_count <= '0;
      request_count <= '0;
      empty_grant_count <= '0;
    end else begin
      release_seen <= release_event;
      late_seen <= release_event && late_event;
      released_count <= released_count + 32'(release_seen);
      late_count <= late_count + 32'(late_seen);
      beat_count <= beat_count + 32'(beat_event);
      request_count <= request_count + 32'(request_event);
      empty_grant_count <= empty_grant_count + 32'(empty_grant_event);
    end
  end

  // Select the register to read
  always_comb begin
    read_data = '0;
    case (in_address)
      PREG_INFO: read_data = INFO;
      PREG_RATIO: read_data = {16'd0, cfg_ratio};
      PREG_MIN_GAP: read_data = {16'd0, cfg_min_gap};
      PREG_BURST_WINDOW: read_data = {16'd0, cfg_burst_window};
      PREG_BUCKET_RATE: read_data = {16'd0, cfg_bucket_rate};
      PREG_BUCKET_DEPTH: read_data = {12'd0, cfg_bucket_depth};
      PREG_CONTROL: read_data = {31'd0, cfg_bucket_enable};
      PREG_STATUS: read_data = {30'd0, refused, refill_done && !cfg_flush};
      PREG_RELEASED: read_data = released_count;
      PREG_LATE: read_data = late_count;
      PREG_BEATS: read_data = beat_count;
      PREG_REQUESTS: read_data = request_count;
      PREG_EMPTY_GRANTS: read_data = empty_grant_count;
      default: read_data = '0;
    endcase
    for (int v = 0; v < VENUES; v++) begin
      read_data |= {32{origin_low_address && (origin_venue == 5'(v))}} & origin_low[32*v +: 32];
      read_data |= {32{origin_high_address && (origin_venue == 5'(v))}} & {16'd0, origin_high[16*v +: 16]};
    end
  end

  // Perform, answer or pass the message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && !write_access;
    end
  end

  always_ff @(posedge clk) begin
    out_write <= in_write;
    out_response <= in_response || take;
    out_address <= in_address;
    out_hop <= in_hop;
    out_data <= in_data;
    if (take) begin
      out_data <= read_data;
    end else if (!in_response) begin
      out_hop <= in_hop - 3'd1;
    end
  end

endmodule

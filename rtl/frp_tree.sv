// Tournament tree
module frp_tree
  import frp_pkg::*;
#(
  parameter int VENUES = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [VENUES-1:0]                 leaf_valid,
  input  logic [VENUES-1:0][TIME_BITS-1:0]  leaf_due,

  output logic                              root_valid,
  output logic [TIME_BITS-1:0]              root_due,
  output logic [VENUE_BITS-1:0]             root_venue
);

  // The first stage picks the earliest of each group of up to a quarter of
  // the venues, the second stage the earliest of at most four groups.
  localparam int GROUP = (VENUES + 3) / 4;
  localparam int GROUPS = (VENUES + GROUP - 1) / GROUP;

  logic [GROUPS-1:0]                 group_valid;
  logic [GROUPS-1:0][TIME_BITS-1:0]  group_due;
  logic [GROUPS-1:0][VENUE_BITS-1:0] group_venue;

  logic                  final_valid;
  logic [TIME_BITS-1:0]  final_due;
  logic [VENUE_BITS-1:0] final_venue;

  // first stage
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int FIRST = g * GROUP;
    localparam int SIZE = (VENUES - FIRST < GROUP) ? VENUES - FIRST : GROUP;

    logic [SIZE-1:0][VENUE_BITS-1:0] venue;
    logic                            best_valid;
    logic [TIME_BITS-1:0]            best_due;
    logic [VENUE_BITS-1:0]           best_venue;

    for (genvar k = 0; k < SIZE; k++) begin : gen_venue
      assign venue[k] = VENUE_BITS'(FIRST + k);
    end

    frp_earliest #(
      .ENTRIES(SIZE)
    ) u_earliest (
      .entry_valid(leaf_valid[FIRST +: SIZE]),
      .entry_due(leaf_due[FIRST +: SIZE]),
      .entry_tag(venue),
      .winner_valid(best_valid),
      .winner_due(best_due),
      .winner_tag(best_venue)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= best_valid;
      end
    end

    always_ff @(posedge clk) begin
      group_due[g] <= best_due;
      group_venue[g] <= best_venue;
    end
  end

  // second stage
  frp_earliest #(
    .ENTRIES(GROUPS)
  ) u_final (
    .entry_valid(group_valid),
    .entry_due(group_due),
    .entry_tag(group_venue),
    .winner_valid(final_valid),
    .winner_due(final_due),
    .winner_tag(final_venue)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    root_due <= final_due;
    root_venue <= final_venue;
  end

endmodule

// Earliest entry select
module frp_earliest
  import frp_pkg::*;
#(
  parameter int ENTRIES = 4,
  parameter int TAG_BITS = VENUE_BITS
) (
  input  logic [ENTRIES-1:0]                entry_valid,
  input  logic [ENTRIES-1:0][TIME_BITS-1:0] entry_due,
  input  logic [ENTRIES-1:0][TAG_BITS-1:0]  entry_tag,
  output logic                              winner_valid,
  output logic [TIME_BITS-1:0]              winner_due,
  output logic [TAG_BITS-1:0]               winner_tag
);

  // Every pair is compared at once, so a select costs one comparator and a
  // one-hot mux whatever the number of entries. Entry i goes before entry j
  // (i < j) when it is valid and due no later; the order is total, so
  // exactly one entry wins.
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;
  logic [ENTRIES-1:0]              wins;

  // compare every pair
  always_comb begin
    ahead = '1;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        ahead[i][j] = entry_valid[i] & (!entry_valid[j] | (entry_due[i] <= entry_due[j]));
        ahead[j][i] = !ahead[i][j];
      end
    end
  end

  // winner is ahead of all others
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      wins[i] = &ahead[i];
    end
  end

  // one-hot select
  always_comb begin
    winner_due = '0;
    winner_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      winner_due = winner_due | ({TIME_BITS{wins[i]}} & entry_due[i]);
      winner_tag = winner_tag | ({TAG_BITS{wins[i]}} & entry_tag[i]);
    end
  end

  assign winner_valid = |entry_valid;

endmodule

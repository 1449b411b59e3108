// Capture time to due time
module frp_rescale
  import frp_pkg::*;
#(
  parameter int VENUES = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              flush,
  input  logic [15:0]                       cfg_ratio,
  input  logic [VENUES-1:0][TIME_BITS-1:0]  cfg_origin,

  // venue of the header that returns in the next cycle
  input  logic [VENUE_BITS-1:0]             upcoming_venue,

  input  logic                              in_valid,
  input  logic [VENUE_BITS-1:0]             in_venue,
  input  logic [TIME_BITS-1:0]              in_timestamp,
  input  logic [LENGTH_BITS-1:0]            in_length,

  output logic                              out_valid,
  output logic [VENUE_BITS-1:0]             out_venue,
  output logic [LENGTH_BITS-1:0]            out_length,
  output logic [TIME_BITS-1:0]              out_due
);

  // Four stages: subtract the origin, reduce the sixteen partial products
  // to three rows, add the low half, add the high half and saturate.
  localparam int STAGES = 4;
  localparam int PRODUCT_BITS = TIME_BITS + 16;
  localparam int HALF = PRODUCT_BITS / 2;

  // header fields along the pipeline
  logic [STAGES-1:0]                 valid;
  logic [STAGES-1:0][VENUE_BITS-1:0] venue;
  logic [STAGES-1:0][LENGTH_BITS-1:0] length;
  logic [STAGES-3:0]                 negative;
  logic                              below_origin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    venue <= {venue[STAGES-2:0], in_venue};
    length <= {length[STAGES-2:0], in_length};
    negative <= {negative[STAGES-4:0], below_origin};
  end

  // select the origin a cycle ahead
  logic [TIME_BITS-1:0] origin_select;
  logic [TIME_BITS-1:0] origin;

  always_comb begin
    origin_select = '0;
    for (int v = 0; v < VENUES; v++) begin
      origin_select = origin_select | ({TIME_BITS{upcoming_venue == VENUE_BITS'(v)}} & cfg_origin[v]);
    end
  end

  always_ff @(posedge clk) begin
    origin <= origin_select;
  end

  // subtract the origin
  logic [TIME_BITS-1:0] elapsed;

  always_ff @(posedge clk) begin
    {below_origin, elapsed} <= {1'b0, in_timestamp} - {1'b0, origin};
  end

  // carry-save adder
  function automatic logic [PRODUCT_BITS-1:0] csa_sum(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [PRODUCT_BITS-1:0] csa_carry(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // partial products, sixteen rows to three
  logic [PRODUCT_BITS-1:0] row [16];
  logic [PRODUCT_BITS-1:0] level1 [11];
  logic [PRODUCT_BITS-1:0] level2 [8];
  logic [PRODUCT_BITS-1:0] level3 [6];
  logic [PRODUCT_BITS-1:0] level4 [4];
  logic [PRODUCT_BITS-1:0] level5 [3];
  logic [PRODUCT_BITS-1:0] reduced [3];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row[i] = PRODUCT_BITS'(elapsed & {TIME_BITS{cfg_ratio[i]}}) << i;
    end
    for (int k = 0; k < 5; k++) begin
      level1[2*k] = csa_sum(row[3*k], row[3*k+1], row[3*k+2]);
      level1[2*k+1] = csa_carry(row[3*k], row[3*k+1], row[3*k+2]);
    end
    level1[10] = row[15];
    for (int k = 0; k < 3; k++) begin
      level2[2*k] = csa_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
      level2[2*k+1] = csa_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int k = 0; k < 2; k++) begin
      level3[2*k] = csa_sum(level2[3*k], level2[3*k+1], level2[3*k+2]);
      level3[2*k+1] = csa_carry(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int k = 0; k < 2; k++) begin
      level4[2*k] = csa_sum(level3[3*k], level3[3*k+1], level3[3*k+2]);
      level4[2*k+1] = csa_carry(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end
    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge clk) begin
    reduced <= level5;
  end

  // last reduction and the low half
  logic [PRODUCT_BITS-1:0] final_sum;
  logic [PRODUCT_BITS-1:0] final_carry;
  logic [HALF-8:0]         low_upper;
  logic [HALF-9:0]         low;
  logic                    low_carry;
  logic [HALF-1:0]         high_sum;
  logic [HALF-1:0]         high_carry;

  assign final_sum = csa_sum(reduced[0], reduced[1], reduced[2]);
  assign final_carry = csa_carry(reduced[0], reduced[1], reduced[2]);
  assign low_upper = (HALF-7)'(({1'b0, final_sum[HALF-1:0]} + {1'b0, final_carry[HALF-1:0]}) >> 8);

  always_ff @(posedge clk) begin
    {low_carry, low} <= low_upper;
    high_sum <= final_sum[PRODUCT_BITS-1:HALF];
    high_carry <= final_carry[PRODUCT_BITS-1:HALF];
  end

  // high half, saturate to 48 bits, clamp below the origin to 0
  logic [HALF-1:0]      high;
  logic                 saturate;
  logic [TIME_BITS-1:0] due;

  assign high = high_sum + high_carry + HALF'(low_carry);
  assign saturate = |high[HALF-1:TIME_BITS-HALF+8];
  assign due = ({high[TIME_BITS-HALF+7:0], low} | {TIME_BITS{saturate}}) & {TIME_BITS{!negative[STAGES-3]}};

  always_ff @(posedge clk) begin
    out_due <= due;
  end

  assign out_valid = valid[STAGES-1];
  assign out_venue = venue[STAGES-1];
  assign out_length = length[STAGES-1];

endmodule

// Leaf and waiting headers of one venue
module frp_lookahead
  import frp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 flush,

  // rescaled header
  input  logic                 push,
  input  logic [TIME_BITS-1:0] push_due,
  input  logic [LENGTH_BITS-1:0] push_length,

  // head released
  input  logic                 pop,

  output logic                 leaf_valid,
  output logic [TIME_BITS-1:0] leaf_due,
  output logic [LENGTH_BITS-1:0] leaf_length,
  output logic [2:0]           held
);

  // Slot 0 is the leaf, slots 1 to 3 wait behind it. The valid bits are a
  // thermometer, and a pop shifts every slot down by one.
  localparam int SLOTS = 4;

  logic [SLOTS-1:0]                valid;
  logic [SLOTS-1:0][TIME_BITS-1:0] due;
  logic [SLOTS-1:0][LENGTH_BITS-1:0] length;

  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] target;

  // slots left after a pop
  assign kept = pop ? {1'b0, valid[SLOTS-1:1]} : valid;

  // first free slot takes the push
  assign target = {SLOTS{push}} & ~kept & {kept[SLOTS-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= kept | target;
    end
  end

  // slot contents after a pop, the last slot keeps its own
  logic [SLOTS-1:0][TIME_BITS-1:0] shifted_due;
  logic [SLOTS-1:0][LENGTH_BITS-1:0] shifted_length;

  assign shifted_due = {due[SLOTS-1], due[SLOTS-1:1]};
  assign shifted_length = {length[SLOTS-1], length[SLOTS-1:1]};

  // shift and fill
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (target[i]) begin
        due[i] <= push_due;
        length[i] <= push_length;
      end else if (pop) begin
        due[i] <= shifted_due[i];
        length[i] <= shifted_length[i];
      end
    end
  end

  assign leaf_valid = valid[0];
  assign leaf_due = due[0];
  assign leaf_length = length[0];
  assign held = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);

endmodule

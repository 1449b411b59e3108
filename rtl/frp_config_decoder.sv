// Config access decoder
module frp_config_decoder
  import frp_pkg::*;
#(
  parameter int VENUES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // accesses from the ingest units
  input  logic                 west_valid,
  input  logic [44:0]          west_access,
  output logic                 west_ready,
  input  logic                 east_valid,
  input  logic [44:0]          east_access,
  output logic                 east_ready,

  // rings out, to u_port0 and u_port4
  output logic                 west_ring_valid,
  output logic [2:0]           west_ring_hop,
  output logic                 west_ring_write,
  output logic [7:0]           west_ring_address,
  output logic [31:0]          west_ring_data,
  output logic                 east_ring_valid,
  output logic [2:0]           east_ring_hop,
  output logic                 east_ring_write,
  output logic [7:0]           east_ring_address,
  output logic [31:0]          east_ring_data,

  // ring responses back up the spine
  input  logic                 west_return_valid,
  input  logic [7:0]           west_return_address,
  input  logic [31:0]          west_return_data,
  input  logic                 east_return_valid,
  input  logic [7:0]           east_return_address,
  input  logic [31:0]          east_return_data,

  // top register sources
  input  logic [1:0]           tb_state,
  input  logic                 flush_done,
  input  logic [TIME_BITS-1:0] time_now,
  input  logic [31:0]          drop_west,
  input  logic [31:0]          drop_east,
  input  logic [31:0]          grants_west,
  input  logic [31:0]          grants_east,
  input  logic [31:0]          spine_beats_west,
  input  logic [31:0]          spine_beats_east,
  input  logic [31:0]          split_beats_west,
  input  logic [31:0]          split_beats_east,

  // time base control
  output logic                 tb_control_valid,
  output logic [3:0]           tb_control,

  // read responses to the arbiter
  output logic                 response_valid,
  output logic [3:0]           response_target,
  output logic [7:0]           response_address,
  output logic [31:0]          response_data,
  input  logic                 response_pop
);

  localparam int INPUT_DEPTH = 4;
  localparam int RESPONSE_DEPTH = 8;
  localparam int RESPONSE_BITS = 4 + 8 + 32;

  // access fields
  function automatic logic access_read(input logic [4:0] control);
    return ~control[0] && control[4:1] <= TARGET_TOP;
  endfunction

  // input queues
  logic [44:0] west_queue [INPUT_DEPTH];
  logic [44:0] east_queue [INPUT_DEPTH];
  logic [1:0] west_write, west_read, east_write, east_read;
  logic [2:0] west_count, east_count;
  logic west_pop, east_pop;
  logic [44:0] west_head, east_head;
  logic west_can, east_can;
  logic prefer_east;

  // issued access
  logic access_valid;
  logic [44:0] access;

  // read bookkeeping
  logic [3:0] outstanding;
  logic credit;
  logic select_read;

  // per ring targets of reads in flight, in ring order
  logic [1:0] west_tags [RESPONSE_DEPTH];
  logic [1:0] east_tags [RESPONSE_DEPTH];
  logic [2:0] west_tag_write, west_tag_read, east_tag_write, east_tag_read;

  // top register read
  logic top_read;
  logic [31:0] top_data;

  // response queue
  logic [RESPONSE_BITS-1:0] responses [RESPONSE_DEPTH];
  logic [2:0] response_write, response_read;
  logic [3:0] response_count;
  logic [RESPONSE_BITS-1:0] push_entry [3];
  logic [2:0] push_valid;
  logic [1:0] push_count;

  logic [31:0] config_errors;

  // accept one access a cycle from each ingest unit
  assign west_ready = 32'(west_count) + 32'(west_valid) < INPUT_DEPTH;
  assign east_ready = 32'(east_count) + 32'(east_valid) < INPUT_DEPTH;

  always_ff @(posedge clk) begin
    if (west_valid) begin
      west_queue[west_write] <= west_access;
    end
    if (east_valid) begin
      east_queue[east_write] <= east_access;
    end
  end

  assign west_head = west_queue[west_read];
  assign east_head = east_queue[east_read];

  // hold a read while every response slot is claimed
  assign credit = outstanding < 4'(RESPONSE_DEPTH);
  assign west_can = west_count != '0 && (credit || !access_read(west_head[CFG_WRITE +: 5]));
  assign east_can = east_count != '0 && (credit || !access_read(east_head[CFG_WRITE +: 5]));

  // alternate between the halves
  always_comb begin
    west_pop = 1'b0;
    east_pop = 1'b0;
    if (west_can && (!east_can || !prefer_east)) begin
      west_pop = 1'b1;
    end else if (east_can) begin
      east_pop = 1'b1;
    end
  end

  assign select_read = (west_pop && access_read(west_head[CFG_WRITE +: 5])) || (east_pop && access_read(east_head[CFG_WRITE +: 5]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_write <= '0;
      west_read <= '0;
      west_count <= '0;
      east_write <= '0;
      east_read <= '0;
      east_count <= '0;
      prefer_east <= 1'b0;
      access_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      west_write <= west_write + 2'(west_valid);
      west_read <= west_read + 2'(west_pop);
      west_count <= west_count + 3'(west_valid) - 3'(west_pop);
      east_write <= east_write + 2'(east_valid);
      east_read <= east_read + 2'(east_pop);
      east_count <= east_count + 3'(east_valid) - 3'(east_pop);
      if (west_pop) begin
        prefer_east <= 1'b1;
      end else if (east_pop) begin
        prefer_east <= 1'b0;
      end
      access_valid <= west_pop | east_pop;
      outstanding <= outstanding + 4'(select_read) - 4'(response_pop);
    end
  end

  always_ff @(posedge clk) begin
    access <= west_pop ? west_head : east_head;
  end

  // decode the target
  logic [3:0] target;
  logic [7:0] address;
  logic write;
  logic to_west, to_east, to_top, to_nowhere;

  assign target = access[CFG_TARGET_LSB +: 4];
  assign address = access[CFG_ADDRESS_LSB +: 8];
  assign write = access[CFG_WRITE];
  assign to_west = access_valid && target < 4'd4;
  assign to_east = access_valid && target >= 4'd4 && target < TARGET_TOP;
  assign to_top = access_valid && target == TARGET_TOP;
  assign to_nowhere = access_valid && target > TARGET_TOP;
  assign top_read = to_top && !write;

  // drive the rings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_ring_valid <= 1'b0;
      east_ring_valid <= 1'b0;
      tb_control_valid <= 1'b0;
      config_errors <= '0;
    end else begin
      west_ring_valid <= to_west;
      east_ring_valid <= to_east;
      tb_control_valid <= to_top && write && address == TREG_TB_CONTROL;
      config_errors <= config_errors + 32'(to_nowhere);
    end
  end

  always_ff @(posedge clk) begin
    west_ring_hop <= {1'b0, target[1:0]};
    west_ring_write <= write;
    west_ring_address <= address;
    west_ring_data <= access[CFG_DATA_LSB +: 32];
    east_ring_hop <= {1'b0, target[1:0]};
    east_ring_write <= write;
    east_ring_address <= address;
    east_ring_data <= access[CFG_DATA_LSB +: 32];
    tb_control <= access[3:0];
  end

  // remember which port each ring read went to
  always_ff @(posedge clk) begin
    if (to_west && !write) begin
      west_tags[west_tag_write] <= target[1:0];
    end
    if (to_east && !write) begin
      east_tags[east_tag_write] <= target[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_tag_write <= '0;
      west_tag_read <= '0;
      east_tag_write <= '0;
      east_tag_read <= '0;
    end else begin
      west_tag_write <= west_tag_write + 3'(to_west && !write);
      west_tag_read <= west_tag_read + 3'(west_return_valid);
      east_tag_write <= east_tag_write + 3'(to_east && !write);
      east_tag_read <= east_tag_read + 3'(east_return_valid);
    end
  end

  // read the top registers
  always_comb begin
    top_data = '0;
    case (address)
      TREG_INFO: top_data = {16'd0, 8'(PORTS), 8'(VENUES)};
      TREG_TB_STATUS: top_data = {29'd0, flush_done, tb_state};
      TREG_TIME_LO: top_data = time_now[31:0];
      TREG_TIME_HI: top_data = {16'd0, time_now[47:32]};
      TREG_DROP_WEST: top_data = drop_west;
      TREG_DROP_EAST: top_data = drop_east;
      TREG_CONFIG_ERRORS: top_data = config_errors;
      TREG_GRANTS_WEST: top_data = grants_west;
      TREG_GRANTS_EAST: top_data = grants_east;
      TREG_SPINE_BEATS_WEST: top_data = spine_beats_west;
      TREG_SPINE_BEATS_EAST: top_data = spine_beats_east;
      TREG_SPLIT_BEATS_WEST: top_data = split_beats_west;
      TREG_SPLIT_BEATS_EAST: top_data = split_beats_east;
      default: top_data = '0;
    endcase
  end

  // gather up to three responses a cycle
  assign push_valid = {east_return_valid, west_return_valid, top_read};
  assign push_entry[0] = {TARGET_TOP, address, top_data};
  assign push_entry[1] = {2'b00, west_tags[west_tag_read], west_return_address, west_return_data};
  assign push_entry[2] = {2'b01, east_tags[east_tag_read], east_return_address, east_return_data};
  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]) + 2'(push_valid[2]);

  always_ff @(posedge clk) begin
    logic [2:0] slot;
    slot = response_write;
    for (int source = 0; source < 3; source++) begin
      if (push_valid[source]) begin
        responses[slot] <= push_entry[source];
        slot = slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_write <= '0;
      response_read <= '0;
      response_count <= '0;
    end else begin
      response_write <= response_write + 3'(push_count);
      response_read <= response_read + 3'(response_pop);
      response_count <= response_count + 4'(push_count) - 4'(response_pop);
    end
  end

  // The read credit keeps the queue from overflowing. Check it from a
  // count within bounds, since the count powers up unknown before reset.
  always_ff @(posedge clk) begin
    if (rst_n && 32'(response_count) <= RESPONSE_DEPTH) begin
      assert (32'(response_count) + 32'(push_count) <= RESPONSE_DEPTH + 32'(response_pop))
        else $error("config response queue overflowed");
    end
  end

  assign response_valid = response_count != '0;
  assign {response_target, response_address, response_data} = responses[response_read];

endmodule

// Spine writer
module frp_spine_writer
  import frp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES*128-1:0]   lane_data,
  input  logic [LANES*5-1:0]     lane_venue,
  input  logic [LANES*11-1:0]    lane_addr,
  input  logic [LANES-1:0]       lane_end,
  input  logic                   grant_valid,
  input  logic [4:0]             grant_venue,
  input  logic [11:0]            grant_lines,

  output logic [BANKS-1:0]       write_valid,
  output logic [BANKS*8-1:0]     write_address,
  output logic [BANKS*LANES-1:0] lane_select,

  output logic                   record_valid,
  output logic [4:0]             record_venue,

  output logic                   grant_end_valid,
  output logic [4:0]             grant_end_venue,
  output logic [11:0]            grant_end_lines
);

  logic [LANES-1:0] lane_hit [BANKS];
  logic [LANES-1:0] lane_last;
  logic [4:0]       last_venue;

  // Steer each lane to the bank of its address
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < LANES; j++) begin
        lane_hit[b][j] = lane_valid[j] && (lane_addr[11*j +: 3] == 3'(b));
      end
    end
  end

  // Select the one lane of each bank. The data is selected beside the
  // banks, in each channel's bank selection.
  always_comb begin
    write_valid = '0;
    write_address = '0;
    for (int b = 0; b < BANKS; b++) begin
      write_valid[b] = |lane_hit[b];
      lane_select[LANES*b +: LANES] = lane_hit[b];
      for (int j = 0; j < LANES; j++) begin
        write_address[8*b +: 8] |= {8{lane_hit[b][j]}} & lane_addr[11*j+3 +: 8];
      end
    end
  end

  // Find the record that ends in this beat
  always_comb begin
    lane_last = lane_valid & lane_end;
    last_venue = '0;
    for (int j = 0; j < LANES; j++) begin
      last_venue |= {5{lane_last[j]}} & lane_venue[5*j +: 5];
    end
  end

  // Announce records and grant ends once the last lane is in its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      grant_end_valid <= 1'b0;
    end else begin
      record_valid <= |lane_last;
      grant_end_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_venue <= last_venue;
    grant_end_venue <= grant_venue;
    grant_end_lines <= grant_lines;
  end

endmodule

// Spine register stage of one row and half
module frp_spine_stage
  import frp_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // beat from the row above
  input  logic [3:0]           in_valid,
  input  logic [7:0]           in_row,
  input  logic [19:0]          in_venue,
  input  logic [43:0]          in_addr,
  input  logic [3:0]           in_start,
  input  logic [3:0]           in_end,
  input  logic [511:0]         in_data,
  input  logic                 in_grant_valid,
  input  logic [1:0]           in_grant_row,
  input  logic [4:0]           in_grant_venue,
  input  logic [11:0]          in_grant_lines,

  // beat to the row below
  output logic [3:0]           out_valid,
  output logic [7:0]           out_row,
  output logic [19:0]          out_venue,
  output logic [43:0]          out_addr,
  output logic [3:0]           out_start,
  output logic [3:0]           out_end,
  output logic [511:0]         out_data,
  output logic                 out_grant_valid,
  output logic [1:0]           out_grant_row,
  output logic [4:0]           out_grant_venue,
  output logic [11:0]          out_grant_lines,

  // this row's partition
  output logic [3:0]           spine_valid,
  output logic [3:0]           spine_start,
  output logic [3:0]           spine_end,
  output logic                 spine_grant_valid,

  // time base and reset
  input  logic [TIME_BITS-1:0] time_in,
  input  logic                 running_in,
  output logic [TIME_BITS-1:0] time_now,
  output logic                 time_running,
  output logic                 port_rst_n,

  // requests
  input  logic                 port_request_valid,
  input  logic [4:0]           port_request_venue,
  input  logic [11:0]          port_request_lines,
  output logic                 request_valid,
  output logic [4:0]           request_venue,
  output logic [11:0]          request_lines,
  input  logic                 ready_in,
  output logic                 port_request_ready,

  // config ring return
  input  logic                 ring_in_valid,
  input  logic [7:0]           ring_in_address,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [7:0]           ring_out_address,
  output logic [31:0]          ring_out_data
);

  logic [3:0] lane_here;

  // pick out this row's lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_here[lane] = in_row[2*lane +: 2] == 2'(ROW);
    end
  end

  // pass the reset on
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // register the beat control
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= '0;
      out_grant_valid <= 1'b0;
      spine_valid <= '0;
      spine_grant_valid <= 1'b0;
      request_valid <= 1'b0;
      port_request_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      time_running <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_grant_valid <= in_grant_valid;
      spine_valid <= in_valid & lane_here;
      spine_grant_valid <= in_grant_valid && in_grant_row == 2'(ROW);
      request_valid <= port_request_valid;
      port_request_ready <= ready_in;
      ring_out_valid <= ring_in_valid;
      time_running <= running_in;
    end
  end

  // register the beat data
  always_ff @(posedge clk) begin
    out_row <= in_row;
    out_venue <= in_venue;
    out_addr <= in_addr;
    out_start <= in_start;
    out_end <= in_end;
    out_data <= in_data;
    out_grant_row <= in_grant_row;
    out_grant_venue <= in_grant_venue;
    out_grant_lines <= in_grant_lines;
    spine_start <= in_start & lane_here;
    spine_end <= in_end & lane_here;
    request_venue <= port_request_venue;
    request_lines <= port_request_lines;
    ring_out_address <= ring_in_address;
    ring_out_data <= ring_in_data;
    time_now <= time_in;
  end

endmodule

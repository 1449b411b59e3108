// Bungalow-FRP top level
module frp_top
  import frp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] ingest_west_tdata,
  input  logic [63:0]  ingest_west_tkeep,
  input  logic         ingest_west_tlast,
  input  logic         ingest_west_tvalid,
  output logic         ingest_west_tready,
  input  logic [511:0] ingest_east_tdata,
  input  logic [63:0]  ingest_east_tkeep,
  input  logic         ingest_east_tlast,
  input  logic         ingest_east_tvalid,
  output logic         ingest_east_tready,

  output logic [63:0]  prefetch_tdata,
  output logic         prefetch_tvalid,
  input  logic         prefetch_tready,

  input  logic         replay_start,

  output logic [127:0] mac0_tdata,  output logic [15:0] mac0_tkeep,  output logic mac0_tlast,  output logic mac0_tvalid,  input logic mac0_tready,
  output logic [127:0] mac1_tdata,  output logic [15:0] mac1_tkeep,  output logic mac1_tlast,  output logic mac1_tvalid,  input logic mac1_tready,
  output logic [127:0] mac2_tdata,  output logic [15:0] mac2_tkeep,  output logic mac2_tlast,  output logic mac2_tvalid,  input logic mac2_tready,
  output logic [127:0] mac3_tdata,  output logic [15:0] mac3_tkeep,  output logic mac3_tlast,  output logic mac3_tvalid,  input logic mac3_tready,
  output logic [127:0] mac4_tdata,  output logic [15:0] mac4_tkeep,  output logic mac4_tlast,  output logic mac4_tvalid,  input logic mac4_tready,
  output logic [127:0] mac5_tdata,  output logic [15:0] mac5_tkeep,  output logic mac5_tlast,  output logic mac5_tvalid,  input logic mac5_tready,
  output logic [127:0] mac6_tdata,  output logic [15:0] mac6_tkeep,  output logic mac6_tlast,  output logic mac6_tvalid,  input logic mac6_tready,
  output logic [127:0] mac7_tdata,  output logic [15:0] mac7_tkeep,  output logic mac7_tlast,  output logic mac7_tvalid,  input logic mac7_tready,

  // The top's own chain inputs are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [17:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int ROWS = 4;

  // Size the top as the partitions, which take the package's default
  localparam int VENUES = VENUES_DEFAULT;

  // ---------------------------------------------------------------
  // reset pipeline

  logic reset_pin;
  logic reset_band;

  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
    reset_band <= reset_pin;
  end

  // ---------------------------------------------------------------
  // north band

  logic flush_sent;
  logic west_flush_done;
  logic east_flush_done;
  logic flush_done;
  logic request_ready;

  logic sent_request;
  logic [2:0] sent_port;
  logic [4:0] sent_venue;
  logic [11:0] sent_lines;
  logic west_grant_push;
  logic east_grant_push;

  logic [TIME_BITS-1:0] tb_time;
  logic tb_running;
  logic [1:0] tb_state;
  logic tb_control_valid;
  logic [3:0] tb_control;
  logic [TIME_BITS-1:0] band_time;
  logic band_running;

  logic west_config_valid;
  logic [44:0] west_config_access;
  logic west_config_ready;
  logic east_config_valid;
  logic [44:0] east_config_access;
  logic east_config_ready;

  logic response_valid;
  logic [3:0] response_target;
  logic [7:0] response_address;
  logic [31:0] response_data;
  logic response_pop;

  logic [31:0] drop_west, drop_east;
  logic [31:0] grants_west, grants_east;
  logic [31:0] spine_beats_west, spine_beats_east;
  logic [31:0] split_beats_west, split_beats_east;

  // Data requests wait for both flush markers.
  always_ff @(posedge clk) begin
    if (!reset_pin) begin
      request_ready <= 1'b0;
    end else begin
      request_ready <= west_flush_done & east_flush_done;
    end
  end

  assign flush_done = request_ready;

  // route each data request that has left to its half's grant queue
  assign west_grant_push = sent_request && !sent_port[2];
  assign east_grant_push = sent_request && sent_port[2];

  // time base and its north band register
  frp_time_base u_time_base (
    .clk           (clk),
    .rst_n         (reset_pin),
    .replay_start  (replay_start),
    .control_valid (tb_control_valid),
    .control       (tb_control),
    .time_now      (tb_time),
    .time_running  (tb_running),
    .state         (tb_state)
  );

  always_ff @(posedge clk) begin
    if (!reset_pin) begin
      band_running <= 1'b0;
    end else begin
      band_running <= tb_running;
    end
  end

  always_ff @(posedge clk) begin
    band_time <= tb_time;
  end

  // ---------------------------------------------------------------
  // spine beats per half and row, row 4 is past the last stage

  logic [3:0]   west_valid [ROWS+1];
  logic [7:0]   west_row [ROWS+1];
  logic [19:0]  west_venue [ROWS+1];
  logic [43:0]  west_addr [ROWS+1];
  logic [3:0]   west_start [ROWS+1];
  logic [3:0]   west_end [ROWS+1];
  logic [511:0] west_data [ROWS+1];
  logic         west_grant_valid [ROWS+1];
  logic [1:0]   west_grant_row [ROWS+1];
  logic [4:0]   west_grant_venue [ROWS+1];
  logic [11:0]  west_grant_lines [ROWS+1];
  logic [3:0]   east_valid [ROWS+1];
  logic [7:0]   east_row [ROWS+1];
  logic [19:0]  east_venue [ROWS+1];
  logic [43:0]  east_addr [ROWS+1];
  logic [3:0]   east_start [ROWS+1];
  logic [3:0]   east_end [ROWS+1];
  logic [511:0] east_data [ROWS+1];
  logic         east_grant_valid [ROWS+1];
  logic [1:0]   east_grant_row [ROWS+1];
  logic [4:0]   east_grant_venue [ROWS+1];
  logic [11:0]  east_grant_lines [ROWS+1];

  // ring returns per row, row 4 is the partition's south edge
  logic         west_return_valid [ROWS+1];
  logic [7:0]   west_return_address [ROWS+1];
  logic [31:0]  west_return_data [ROWS+1];
  logic         east_return_valid [ROWS+1];
  logic [7:0]   east_return_address [ROWS+1];
  logic [31:0]  east_return_data [ROWS+1];

  // per port partition connections
  logic [3:0]   port_spine_valid [PORTS];
  logic [511:0] port_spine_data [PORTS];
  logic [19:0]  port_spine_venue [PORTS];
  logic [43:0]  port_spine_addr [PORTS];
  logic [3:0]   port_spine_start [PORTS];
  logic [3:0]   port_spine_end [PORTS];
  logic         port_grant_valid [PORTS];
  logic [4:0]   port_grant_venue [PORTS];
  logic [11:0]  port_grant_lines [PORTS];
  logic [TIME_BITS-1:0] port_time [PORTS];
  logic         port_running [PORTS];
  logic         port_reset [PORTS];
  logic         port_request_valid [PORTS];
  logic [4:0]   port_request_venue [PORTS];
  logic [11:0]  port_request_lines [PORTS];
  logic         port_request_ready [PORTS];

  logic [PORTS-1:0]    stage_request_valid;
  logic [5*PORTS-1:0]  stage_request_venue;
  logic [12*PORTS-1:0] stage_request_lines;

  // config ring, node N's input in slot N, slot 4 of each half leaves the last node
  logic        ring_valid [PORTS+2];
  logic [2:0]  ring_hop [PORTS+2];
  logic        ring_write [PORTS+2];
  logic        ring_response [PORTS+2];
  logic [7:0]  ring_address [PORTS+2];
  logic [31:0] ring_data [PORTS+2];

  // ---------------------------------------------------------------
  // ingest units

  frp_ingest #(
    .VENUES (VENUES),
    .HALF   (1'b0)
  ) u_ingest_west (
    .clk               (clk),
    .rst_n             (reset_pin),
    .tdata             (ingest_west_tdata),
    .tkeep             (ingest_west_tkeep),
    .tlast             (ingest_west_tlast),
    .tvalid            (ingest_west_tvalid),
    .tready            (ingest_west_tready),
    .flush_sent        (flush_sent),
    .flush_done        (west_flush_done),
    .grant_push        (west_grant_push),
    .grant_row         (sent_port[1:0]),
    .grant_venue       (sent_venue),
    .grant_lines       (sent_lines),
    .spine_valid       (west_valid[0]),
    .spine_row         (west_row[0]),
    .spine_venue       (west_venue[0]),
    .spine_addr        (west_addr[0]),
    .spine_start       (west_start[0]),
    .spine_end         (west_end[0]),
    .spine_data        (west_data[0]),
    .spine_grant_valid (west_grant_valid[0]),
    .spine_grant_row   (west_grant_row[0]),
    .spine_grant_venue (west_grant_venue[0]),
    .spine_grant_lines (west_grant_lines[0]),
    .config_valid      (west_config_valid),
    .config_access     (west_config_access),
    .config_ready      (west_config_ready),
    .drop_count        (drop_west),
    .grant_count       (grants_west),
    .spine_beat_count  (spine_beats_west),
    .split_beat_count  (split_beats_west)
  );

  frp_ingest #(
    .VENUES (VENUES),
    .HALF   (1'b1)
  ) u_ingest_east (
    .clk               (clk),
    .rst_n             (reset_pin),
    .tdata             (ingest_east_tdata),
    .tkeep             (ingest_east_tkeep),
    .tlast             (ingest_east_tlast),
    .tvalid            (ingest_east_tvalid),
    .tready            (ingest_east_tready),
    .flush_sent        (flush_sent),
    .flush_done        (east_flush_done),
    .grant_push        (east_grant_push),
    .grant_row         (sent_port[1:0]),
    .grant_venue       (sent_venue),
    .grant_lines       (sent_lines),
    .spine_valid       (east_valid[0]),
    .spine_row         (east_row[0]),
    .spine_venue       (east_venue[0]),
    .spine_addr        (east_addr[0]),
    .spine_start       (east_start[0]),
    .spine_end         (east_end[0]),
    .spine_data        (east_data[0]),
    .spine_grant_valid (east_grant_valid[0]),
    .spine_grant_row   (east_grant_row[0]),
    .spine_grant_venue (east_grant_venue[0]),
    .spine_grant_lines (east_grant_lines[0]),
    .config_valid      (east_config_valid),
    .config_access     (east_config_access),
    .config_ready      (east_config_ready),
    .drop_count        (drop_east),
    .grant_count       (grants_east),
    .spine_beat_count  (spine_beats_east),
    .split_beat_count  (split_beats_east)
  );

  // ---------------------------------------------------------------
  // prefetch arbiter and config decoder

  frp_prefetch_arbiter u_prefetch_arbiter (
    .clk              (clk),
    .rst_n            (reset_pin),
    .request_valid    (stage_request_valid),
    .request_venue    (stage_request_venue),
    .request_lines    (stage_request_lines),
    .response_valid   (response_valid),
    .response_target  (response_target),
    .response_address (response_address),
    .response_data    (response_data),
    .response_pop     (response_pop),
    .prefetch_tdata   (prefetch_tdata),
    .prefetch_tvalid  (prefetch_tvalid),
    .prefetch_tready  (prefetch_tready),
    .sent_request     (sent_request),
    .sent_port        (sent_port),
    .sent_venue       (sent_venue),
    .sent_lines       (sent_lines),
    .flush_sent       (flush_sent)
  );

  frp_config_decoder #(
    .VENUES (VENUES)
  ) u_config_decoder (
    .clk                 (clk),
    .rst_n               (reset_pin),
    .west_valid          (west_config_valid),
    .west_access         (west_config_access),
    .west_ready          (west_config_ready),
    .east_valid          (east_config_valid),
    .east_access         (east_config_access),
    .east_ready          (east_config_ready),
    .west_ring_valid     (ring_valid[0]),
    .west_ring_hop       (ring_hop[0]),
    .west_ring_write     (ring_write[0]),
    .west_ring_address   (ring_address[0]),
    .west_ring_data      (ring_data[0]),
    .east_ring_valid     (ring_valid[5]),
    .east_ring_hop       (ring_hop[5]),
    .east_ring_write     (ring_write[5]),
    .east_ring_address   (ring_address[5]),
    .east_ring_data      (ring_data[5]),
    .west_return_valid   (west_return_valid[0]),
    .west_return_address (west_return_address[0]),
    .west_return_data    (west_return_data[0]),
    .east_return_valid   (east_return_valid[0]),
    .east_return_address (east_return_address[0]),
    .east_return_data    (east_return_data[0]),
    .tb_state            (tb_state),
    .flush_done          (flush_done),
    .time_now            (tb_time),
    .drop_west           (drop_west),
    .drop_east           (drop_east),
    .grants_west         (grants_west),
    .grants_east         (grants_east),
    .spine_beats_west    (spine_beats_west),
    .spine_beats_east    (spine_beats_east),
    .split_beats_west    (split_beats_west),
    .split_beats_east    (split_beats_east),
    .tb_control_valid    (tb_control_valid),
    .tb_control          (tb_control),
    .response_valid      (response_valid),
    .response_target     (response_target),
    .response_address    (response_address),
    .response_data       (response_data),
    .response_pop        (response_pop)
  );

  // the decoder sends only new accesses, never responses
  assign ring_response[0] = 1'b0;
  assign ring_response[5] = 1'b0;

  // ---------------------------------------------------------------
  // spine stages, one per row and half

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    frp_spine_stage #(
      .ROW (row)
    ) u_west_stage (
      .clk                (clk),
      .rst_n              (reset_band),
      .in_valid           (west_valid[row]),
      .in_row             (west_row[row]),
      .in_venue           (west_venue[row]),
      .in_addr            (west_addr[row]),
      .in_start           (west_start[row]),
      .in_end             (west_end[row]),
      .in_data            (west_data[row]),
      .in_grant_valid     (west_grant_valid[row]),
      .in_grant_row       (west_grant_row[row]),
      .in_grant_venue     (west_grant_venue[row]),
      .in_grant_lines     (west_grant_lines[row]),
      .out_valid          (west_valid[row+1]),
      .out_row            (west_row[row+1]),
      .out_venue          (west_venue[row+1]),
      .out_addr           (west_addr[row+1]),
      .out_start          (west_start[row+1]),
      .out_end            (west_end[row+1]),
      .out_data           (west_data[row+1]),
      .out_grant_valid    (west_grant_valid[row+1]),
      .out_grant_row      (west_grant_row[row+1]),
      .out_grant_venue    (west_grant_venue[row+1]),
      .out_grant_lines    (west_grant_lines[row+1]),
      .spine_valid        (port_spine_valid[row]),
      .spine_start        (port_spine_start[row]),
      .spine_end          (port_spine_end[row]),
      .spine_grant_valid  (port_grant_valid[row]),
      .time_in            (band_time),
      .running_in         (band_running),
      .time_now           (port_time[row]),
      .time_running       (port_running[row]),
      .port_rst_n         (port_reset[row]),
      .port_request_valid (port_request_valid[row]),
      .port_request_venue (port_request_venue[row]),
      .port_request_lines (port_request_lines[row]),
      .request_valid      (stage_request_valid[row]),
      .request_venue      (stage_request_venue[5*row +: 5]),
      .request_lines      (stage_request_lines[12*row +: 12]),
      .ready_in           (request_ready),
      .port_request_ready (port_request_ready[row]),
      .ring_in_valid      (west_return_valid[row+1]),
      .ring_in_address    (west_return_address[row+1]),
      .ring_in_data       (west_return_data[row+1]),
      .ring_out_valid     (west_return_valid[row]),
      .ring_out_address   (west_return_address[row]),
      .ring_out_data      (west_return_data[row])
    );

    frp_spine_stage #(
      .ROW (row)
    ) u_east_stage (
      .clk                (clk),
      .rst_n              (reset_band),
      .in_valid           (east_valid[row]),
      .in_row             (east_row[row]),
      .in_venue           (east_venue[row]),
      .in_addr            (east_addr[row]),
      .in_start           (east_start[row]),
      .in_end             (east_end[row]),
      .in_data            (east_data[row]),
      .in_grant_valid     (east_grant_valid[row]),
      .in_grant_row       (east_grant_row[row]),
      .in_grant_venue     (east_grant_venue[row]),
      .in_grant_lines     (east_grant_lines[row]),
      .out_valid          (east_valid[row+1]),
      .out_row            (east_row[row+1]),
      .out_venue          (east_venue[row+1]),
      .out_addr           (east_addr[row+1]),
      .out_start          (east_start[row+1]),
      .out_end            (east_end[row+1]),
      .out_data           (east_data[row+1]),
      .out_grant_valid    (east_grant_valid[row+1]),
      .out_grant_row      (east_grant_row[row+1]),
      .out_grant_venue    (east_grant_venue[row+1]),
      .out_grant_lines    (east_grant_lines[row+1]),
      .spine_valid        (port_spine_valid[row+4]),
      .spine_start        (port_spine_start[row+4]),
      .spine_end          (port_spine_end[row+4]),
      .spine_grant_valid  (port_grant_valid[row+4]),
      .time_in            (band_time),
      .running_in         (band_running),
      .time_now           (port_time[row+4]),
      .time_running       (port_running[row+4]),
      .port_rst_n         (port_reset[row+4]),
      .port_request_valid (port_request_valid[row+4]),
      .port_request_venue (port_request_venue[row+4]),
      .port_request_lines (port_request_lines[row+4]),
      .request_valid      (stage_request_valid[row+4]),
      .request_venue      (stage_request_venue[5*(row+4) +: 5]),
      .request_lines      (stage_request_lines[12*(row+4) +: 12]),
      .ready_in           (request_ready),
      .port_request_ready (port_request_ready[row+4]),
      .ring_in_valid      (east_return_valid[row+1]),
      .ring_in_address    (east_return_address[row+1]),
      .ring_in_data       (east_return_data[row+1]),
      .ring_out_valid     (east_return_valid[row]),
      .ring_out_address   (east_return_address[row]),
      .ring_out_data      (east_return_data[row])
    );

    // the partitions share the stage's data registers
    assign port_spine_data[row] = west_data[row+1];
    assign port_spine_venue[row] = west_venue[row+1];
    assign port_spine_addr[row] = west_addr[row+1];
    assign port_grant_venue[row] = west_grant_venue[row+1];
    assign port_grant_lines[row] = west_grant_lines[row+1];
    assign port_spine_data[row+4] = east_data[row+1];
    assign port_spine_venue[row+4] = east_venue[row+1];
    assign port_spine_addr[row+4] = east_addr[row+1];
    assign port_grant_venue[row+4] = east_grant_venue[row+1];
    assign port_grant_lines[row+4] = east_grant_lines[row+1];
  end

  // only responses come back up the spine
  assign west_return_valid[ROWS] = ring_valid[4] & ring_response[4];
  assign west_return_address[ROWS] = ring_address[4];
  assign west_return_data[ROWS] = ring_data[4];
  assign east_return_valid[ROWS] = ring_valid[9] & ring_response[9];
  assign east_return_address[ROWS] = ring_address[9];
  assign east_return_data[ROWS] = ring_data[9];

  // ---------------------------------------------------------------
  // partitions

  frp_port u_port0 (
    .clk               (clk),
    .rst_n             (port_reset[0]),
    .spine_valid       (port_spine_valid[0]),
    .spine_data        (port_spine_data[0]),
    .spine_venue       (port_spine_venue[0]),
    .spine_addr        (port_spine_addr[0]),
    .spine_start       (port_spine_start[0]),
    .spine_end         (port_spine_end[0]),
    .spine_grant_valid (port_grant_valid[0]),
    .spine_grant_venue (port_grant_venue[0]),
    .spine_grant_lines (port_grant_lines[0]),
    .time_now          (port_time[0]),
    .time_running      (port_running[0]),
    .request_valid     (port_request_valid[0]),
    .request_venue     (port_request_venue[0]),
    .request_lines     (port_request_lines[0]),
    .request_ready     (port_request_ready[0]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_hop       (ring_hop[0]),
    .ring_in_write     (ring_write[0]),
    .ring_in_response  (ring_response[0]),
    .ring_in_address   (ring_address[0]),
    .ring_in_data      (ring_data[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_hop      (ring_hop[1]),
    .ring_out_write    (ring_write[1]),
    .ring_out_response (ring_response[1]),
    .ring_out_address  (ring_address[1]),
    .ring_out_data     (ring_data[1]),
    .mac_tdata         (mac0_tdata),
    .mac_tkeep         (mac0_tkeep),
    .mac_tlast         (mac0_tlast),
    .mac_tvalid        (mac0_tvalid),
    .mac_tready        (mac0_tready),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  frp_port u_port1 (
    .clk               (clk),
    .rst_n             (port_reset[1]),
    .spine_valid       (port_spine_valid[1]),
    .spine_data        (port_spine_data[1]),
    .spine_venue       (port_spine_venue[1]),
    .spine_addr        (port_spine_addr[1]),
    .spine_start       (port_spine_start[1]),
    .spine_end         (port_spine_end[1]),
    .spine_grant_valid (port_grant_valid[1]),
    .spine_grant_venue (port_grant_venue[1]),
    .spine_grant_lines (port_grant_lines[1]),
    .time_now          (port_time[1]),
    .time_running      (port_running[1]),
    .request_valid     (port_request_valid[1]),
    .request_venue     (port_request_venue[1]),
    .request_lines     (port_request_lines[1]),
    .request_ready     (port_request_ready[1]),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_hop       (ring_hop[1]),
    .ring_in_write     (ring_write[1]),
    .ring_in_response  (ring_response[1]),
    .ring_in_address   (ring_address[1]),
    .ring_in_data      (ring_data[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_hop      (ring_hop[2]),
    .ring_out_write    (ring_write[2]),
    .ring_out_response (ring_response[2]),
    .ring_out_address  (ring_address[2]),
    .ring_out_data     (ring_data[2]),
    .mac_tdata         (mac1_tdata),
    .mac_tkeep         (mac1_tkeep),
    .mac_tlast         (mac1_tlast),
    .mac_tvalid        (mac1_tvalid),
    .mac_tready        (mac1_tready),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  frp_port u_port2 (
    .clk               (clk),
    .rst_n             (port_reset[2]),
    .spine_valid       (port_spine_valid[2]),
    .spine_data        (port_spine_data[2]),
    .spine_venue       (port_spine_venue[2]),
    .spine_addr        (port_spine_addr[2]),
    .spine_start       (port_spine_start[2]),
    .spine_end         (port_spine_end[2]),
    .spine_grant_valid (port_grant_valid[2]),
    .spine_grant_venue (port_grant_venue[2]),
    .spine_grant_lines (port_grant_lines[2]),
    .time_now          (port_time[2]),
    .time_running      (port_running[2]),
    .request_valid     (port_request_valid[2]),
    .request_venue     (port_request_venue[2]),
    .request_lines     (port_request_lines[2]),
    .request_ready     (port_request_ready[2]),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_hop       (ring_hop[2]),
    .ring_in_write     (ring_write[2]),
    .ring_in_response  (ring_response[2]),
    .ring_in_address   (ring_address[2]),
    .ring_in_data      (ring_data[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_hop      (ring_hop[3]),
    .ring_out_write    (ring_write[3]),
    .ring_out_response (ring_response[3]),
    .ring_out_address  (ring_address[3]),
    .ring_out_data     (ring_data[3]),
    .mac_tdata         (mac2_tdata),
    .mac_tkeep         (mac2_tkeep),
    .mac_tlast         (mac2_tlast),
    .mac_tvalid        (mac2_tvalid),
    .mac_tready        (mac2_tready),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  frp_port u_port3 (
    .clk               (clk),
    .rst_n             (port_reset[3]),
    .spine_valid       (port_spine_valid[3]),
    .spine_data        (port_spine_data[3]),
    .spine_venue       (port_spine_venue[3]),
    .spine_addr        (port_spine_addr[3]),
    .spine_start       (port_spine_start[3]),
    .spine_end         (port_spine_end[3]),
    .spine_grant_valid (port_grant_valid[3]),
    .spine_grant_venue (port_grant_venue[3]),
    .spine_grant_lines (port_grant_lines[3]),
    .time_now          (port_time[3]),
    .time_running      (port_running[3]),
    .request_valid     (port_request_valid[3]),
    .request_venue     (port_request_venue[3]),
    .request_lines     (port_request_lines[3]),
    .request_ready     (port_request_ready[3]),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_hop       (ring_hop[3]),
    .ring_in_write     (ring_write[3]),
    .ring_in_response  (ring_response[3]),
    .ring_in_address   (ring_address[3]),
    .ring_in_data      (ring_data[3]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_hop      (ring_hop[4]),
    .ring_out_write    (ring_write[4]),
    .ring_out_response (ring_response[4]),
    .ring_out_address  (ring_address[4]),
    .ring_out_data     (ring_data[4]),
    .mac_tdata         (mac3_tdata),
    .mac_tkeep         (mac3_tkeep),
    .mac_tlast         (mac3_tlast),
    .mac_tvalid        (mac3_tvalid),
    .mac_tready        (mac3_tready),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  frp_port u_port4 (
    .clk               (clk),
    .rst_n             (port_reset[4]),
    .spine_valid       (port_spine_valid[4]),
    .spine_data        (port_spine_data[4]),
    .spine_venue       (port_spine_venue[4]),
    .spine_addr        (port_spine_addr[4]),
    .spine_start       (port_spine_start[4]),
    .spine_end         (port_spine_end[4]),
    .spine_grant_valid (port_grant_valid[4]),
    .spine_grant_venue (port_grant_venue[4]),
    .spine_grant_lines (port_grant_lines[4]),
    .time_now          (port_time[4]),
    .time_running      (port_running[4]),
    .request_valid     (port_request_valid[4]),
    .request_venue     (port_request_venue[4]),
    .request_lines     (port_request_lines[4]),
    .request_ready     (port_request_ready[4]),
    .ring_in_valid     (ring_valid[5]),
    .ring_in_hop       (ring_hop[5]),
    .ring_in_write     (ring_write[5]),
    .ring_in_response  (ring_response[5]),
    .ring_in_address   (ring_address[5]),
    .ring_in_data      (ring_data[5]),
    .ring_out_valid    (ring_valid[6]),
    .ring_out_hop      (ring_hop[6]),
    .ring_out_write    (ring_write[6]),
    .ring_out_response (ring_response[6]),
    .ring_out_address  (ring_address[6]),
    .ring_out_data     (ring_data[6]),
    .mac_tdata         (mac4_tdata),
    .mac_tkeep         (mac4_tkeep),
    .mac_tlast         (mac4_tlast),
    .mac_tvalid        (mac4_tvalid),
    .mac_tready        (mac4_tready),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  frp_port u_port5 (
    .clk               (clk),
    .rst_n             (port_reset[5]),
    .spine_valid       (port_spine_valid[5]),
    .spine_data        (port_spine_data[5]),
    .spine_venue       (port_spine_venue[5]),
    .spine_addr        (port_spine_addr[5]),
    .spine_start       (port_spine_start[5]),
    .spine_end         (port_spine_end[5]),
    .spine_grant_valid (port_grant_valid[5]),
    .spine_grant_venue (port_grant_venue[5]),
    .spine_grant_lines (port_grant_lines[5]),
    .time_now          (port_time[5]),
    .time_running      (port_running[5]),
    .request_valid     (port_request_valid[5]),
    .request_venue     (port_request_venue[5]),
    .request_lines     (port_request_lines[5]),
    .request_ready     (port_request_ready[5]),
    .ring_in_valid     (ring_valid[6]),
    .ring_in_hop       (ring_hop[6]),
    .ring_in_write     (ring_write[6]),
    .ring_in_response  (ring_response[6]),
    .ring_in_address   (ring_address[6]),
    .ring_in_data      (ring_data[6]),
    .ring_out_valid    (ring_valid[7]),
    .ring_out_hop      (ring_hop[7]),
    .ring_out_write    (ring_write[7]),
    .ring_out_response (ring_response[7]),
    .ring_out_address  (ring_address[7]),
    .ring_out_data     (ring_data[7]),
    .mac_tdata         (mac5_tdata),
    .mac_tkeep         (mac5_tkeep),
    .mac_tlast         (mac5_tlast),
    .mac_tvalid        (mac5_tvalid),
    .mac_tready        (mac5_tready),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  frp_port u_port6 (
    .clk               (clk),
    .rst_n             (port_reset[6]),
    .spine_valid       (port_spine_valid[6]),
    .spine_data        (port_spine_data[6]),
    .spine_venue       (port_spine_venue[6]),
    .spine_addr        (port_spine_addr[6]),
    .spine_start       (port_spine_start[6]),
    .spine_end         (port_spine_end[6]),
    .spine_grant_valid (port_grant_valid[6]),
    .spine_grant_venue (port_grant_venue[6]),
    .spine_grant_lines (port_grant_lines[6]),
    .time_now          (port_time[6]),
    .time_running      (port_running[6]),
    .request_valid     (port_request_valid[6]),
    .request_venue     (port_request_venue[6]),
    .request_lines     (port_request_lines[6]),
    .request_ready     (port_request_ready[6]),
    .ring_in_valid     (ring_valid[7]),
    .ring_in_hop       (ring_hop[7]),
    .ring_in_write     (ring_write[7]),
    .ring_in_response  (ring_response[7]),
    .ring_in_address   (ring_address[7]),
    .ring_in_data      (ring_data[7]),
    .ring_out_valid    (ring_valid[8]),
    .ring_out_hop      (ring_hop[8]),
    .ring_out_write    (ring_write[8]),
    .ring_out_response (ring_response[8]),
    .ring_out_address  (ring_address[8]),
    .ring_out_data     (ring_data[8]),
    .mac_tdata         (mac6_tdata),
    .mac_tkeep         (mac6_tkeep),
    .mac_tlast         (mac6_tlast),
    .mac_tvalid        (mac6_tvalid),
    .mac_tready        (mac6_tready),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  frp_port u_port7 (
    .clk               (clk),
    .rst_n             (port_reset[7]),
    .spine_valid       (port_spine_valid[7]),
    .spine_data        (port_spine_data[7]),
    .spine_venue       (port_spine_venue[7]),
    .spine_addr        (port_spine_addr[7]),
    .spine_start       (port_spine_start[7]),
    .spine_end         (port_spine_end[7]),
    .spine_grant_valid (port_grant_valid[7]),
    .spine_grant_venue (port_grant_venue[7]),
    .spine_grant_lines (port_grant_lines[7]),
    .time_now          (port_time[7]),
    .time_running      (port_running[7]),
    .request_valid     (port_request_valid[7]),
    .request_venue     (port_request_venue[7]),
    .request_lines     (port_request_lines[7]),
    .request_ready     (port_request_ready[7]),
    .ring_in_valid     (ring_valid[8]),
    .ring_in_hop       (ring_hop[8]),
    .ring_in_write     (ring_write[8]),
    .ring_in_response  (ring_response[8]),
    .ring_in_address   (ring_address[8]),
    .ring_in_data      (ring_data[8]),
    .ring_out_valid    (ring_valid[9]),
    .ring_out_hop      (ring_hop[9]),
    .ring_out_write    (ring_write[9]),
    .ring_out_response (ring_response[9]),
    .ring_out_address  (ring_address[9]),
    .ring_out_data     (ring_data[9]),
    .mac_tdata         (mac7_tdata),
    .mac_tkeep         (mac7_tkeep),
    .mac_tlast         (mac7_tlast),
    .mac_tvalid        (mac7_tvalid),
    .mac_tready        (mac7_tready),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[17:16] = 2'b00;

endmodule

// Port partition
module frp_port
  import frp_pkg::*;
#(
  parameter int VENUES = VENUES_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,

  // spine lanes, already filtered to this port by the top's row stage
  input  logic [3:0]   spine_valid,         // lane J valid
  input  logic [511:0] spine_data,          // lane J in bits 128*J+127:128*J
  input  logic [19:0]  spine_venue,         // lane J venue in bits 5*J+4:5*J
  input  logic [43:0]  spine_addr,          // lane J absolute word address in bits 11*J+10:11*J
  input  logic [3:0]   spine_start,         // lane J is a record's header
  input  logic [3:0]   spine_end,           // lane J is a record's last lane
  input  logic         spine_grant_valid,   // a grant of this port ended (after this beat's lanes)
  input  logic [4:0]   spine_grant_venue,
  input  logic [11:0]  spine_grant_lines,   // lines written under that grant

  // replay time base
  input  logic [47:0]  time_now,
  input  logic         time_running,

  // prefetch requests (request_valid is a one-cycle pulse per request)
  output logic         request_valid,
  output logic [4:0]   request_venue,
  output logic [11:0]  request_lines,
  input  logic         request_ready,       // level: requests may be sent

  // config ring
  input  logic         ring_in_valid,
  input  logic [2:0]   ring_in_hop,
  input  logic         ring_in_write,
  input  logic         ring_in_response,
  input  logic [7:0]   ring_in_address,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [2:0]   ring_out_hop,
  output logic         ring_out_write,
  output logic         ring_out_response,
  output logic [7:0]   ring_out_address,
  output logic [31:0]  ring_out_data,

  // MAC client port
  output logic [127:0] mac_tdata,
  output logic [15:0]  mac_tkeep,
  output logic         mac_tlast,
  output logic         mac_tvalid,
  input  logic         mac_tready,

  // scan (chains are stitched after synthesis; scan_out is tied low in RTL)
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Refuse a venue count whose ring cannot hold the largest record
  if ((VENUES < MIN_VENUES) || (VENUES > MAX_VENUES)) begin : g_venues_check
    $error("frp_port: VENUES must be %0d to %0d", MIN_VENUES, MAX_VENUES);
  end

  // input registers
  logic [3:0]   spine_valid_q;
  logic [511:0] spine_data_q;
  logic [19:0]  spine_venue_q;
  logic [43:0]  spine_addr_q;
  logic [3:0]   spine_end_q;
  logic         spine_grant_valid_q;
  logic [4:0]   spine_grant_venue_q;
  logic [11:0]  spine_grant_lines_q;
  logic [47:0]  time_now_q;
  logic         time_running_q;
  logic         request_ready_q;
  logic         ring_in_valid_q;
  logic [2:0]   ring_in_hop_q;
  logic         ring_in_write_q;
  logic         ring_in_response_q;
  logic [7:0]   ring_in_address_q;
  logic [31:0]  ring_in_data_q;

  // spine writes
  logic [BANKS-1:0]     write_valid;
  logic [BANKS*8-1:0]   write_address;
  logic [BANKS*LANES-1:0] lane_select;
  logic [BANKS*128-1:0] write_data;
  logic                 record_valid;
  logic [4:0]           record_venue;
  logic                 grant_end_valid;
  logic [4:0]           grant_end_venue;
  logic [11:0]          grant_end_lines;

  // banks
  logic [BANKS-1:0]     bank_access;
  logic [BANKS-1:0]     bank_write;
  logic [BANKS*8-1:0]   bank_address;
  logic [BANKS*128-1:0] bank_read_data;

  // reads
  logic         stream_valid0;
  logic [10:0]  stream_address0;
  logic         stream_valid1;
  logic [10:0]  stream_address1;
  logic [1:0]   header_read_valid;
  logic [1:0][10:0] header_read_addr;
  logic [1:0]   header_read_grant;
  logic         header_data_valid;
  logic [BANKS-1:0] header_data_select;
  logic [BANKS-1:0] header_words_select;
  logic [127:0] header_data;
  logic [7:0]   header_words_early;
  logic [BANKS-1:0] bank_taken;
  logic [BANKS*8-1:0] bank_read_words;
  logic [BANKS-1:0] stream_select0;
  logic [BANKS-1:0] stream_select1;
  logic [127:0] stream_word0;
  logic [127:0] stream_word1;

  // releases and beats
  logic         release_valid;
  logic [4:0]   release_venue;
  logic [10:0]  release_addr;
  logic [LENGTH_BITS-1:0] release_length;
  logic         release_ready;
  logic         late_pulse;
  logic         free_valid;
  logic [4:0]   free_venue;
  logic [11:0]  free_lines;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic         beat_ready;
  logic         beat_accepted;
  logic         empty_grant;

  // settings
  logic [15:0]          cfg_ratio;
  logic [48*VENUES-1:0] cfg_origin;
  logic [15:0]          cfg_min_gap;
  logic [15:0]          cfg_burst_window;
  logic [15:0]          cfg_bucket_rate;
  logic [19:0]          cfg_bucket_depth;
  logic                 cfg_bucket_enable;
  logic                 cfg_flush;
  logic                 refill_done;

  // Spine lanes carry only data records, so their start flags are not
  // needed here, and the scan pins are used only after chain stitching.
  logic unused_inputs;
  assign unused_inputs = ^{spine_start, scan_in, test_mode};

  // Register the inputs at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid_q <= '0;
      spine_grant_valid_q <= 1'b0;
      time_running_q <= 1'b0;
      request_ready_q <= 1'b0;
      ring_in_valid_q <= 1'b0;
    end else begin
      spine_valid_q <= spine_valid;
      spine_grant_valid_q <= spine_grant_valid;
      time_running_q <= time_running;
      request_ready_q <= request_ready;
      ring_in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_data_q <= spine_data;
    spine_venue_q <= spine_venue;
    spine_addr_q <= spine_addr;
    spine_end_q <= spine_end;
    spine_grant_venue_q <= spine_grant_venue;
    spine_grant_lines_q <= spine_grant_lines;
    time_now_q <= time_now;
    ring_in_hop_q <= ring_in_hop;
    ring_in_write_q <= ring_in_write;
    ring_in_response_q <= ring_in_response;
    ring_in_address_q <= ring_in_address;
    ring_in_data_q <= ring_in_data;
  end

  frp_spine_writer u_spine_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_valid      (spine_valid_q),
    .lane_data       (spine_data_q),
    .lane_venue      (spine_venue_q),
    .lane_addr       (spine_addr_q),
    .lane_end        (spine_end_q),
    .grant_valid     (spine_grant_valid_q),
    .grant_venue     (spine_grant_venue_q),
    .grant_lines     (spine_grant_lines_q),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .lane_select     (lane_select),
    .record_valid    (record_valid),
    .record_venue    (record_venue),
    .grant_end_valid (grant_end_valid),
    .grant_end_venue (grant_end_venue),
    .grant_end_lines (grant_end_lines)
  );

  frp_bank_arbiter u_bank_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .stream_valid0     (stream_valid0),
    .stream_address0   (stream_address0),
    .stream_valid1     (stream_valid1),
    .stream_address1   (stream_address1),
    .header_read_valid (header_read_valid),
    .header_read_addr  (header_read_addr),
    .header_read_grant (header_read_grant),
    .header_data_valid (header_data_valid),
    .header_data_select (header_data_select),
    .header_words_select (header_words_select),
    .bank_taken        (bank_taken),
    .bank_access       (bank_access),
    .bank_write        (bank_write),
    .bank_address      (bank_address)
  );

  // Lane and read selection, one per bank channel. The second channel adds
  // the first channel's words to its own, so one read bus leaves the banks.
  localparam int CHANNELS = 2;
  localparam int CHANNEL_BANKS = BANKS / CHANNELS;
  logic [127:0] channel_header [CHANNELS+1];
  logic [7:0]   channel_words [CHANNELS+1];
  logic [127:0] channel_stream0 [CHANNELS+1];
  logic [127:0] channel_stream1 [CHANNELS+1];

  assign channel_header[0] = '0;
  assign channel_words[0] = '0;
  assign channel_stream0[0] = '0;
  assign channel_stream1[0] = '0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    frp_bank_select #(
      .CHANNEL_BANKS (CHANNEL_BANKS)
    ) u_select (
      .lane_data       (spine_data_q),
      .lane_hit        (lane_select[c*CHANNEL_BANKS*LANES +: CHANNEL_BANKS*LANES]),
      .write_data      (write_data[c*CHANNEL_BANKS*128 +: CHANNEL_BANKS*128]),
      .bank_read_data  (bank_read_data[c*CHANNEL_BANKS*128 +: CHANNEL_BANKS*128]),
      .bank_read_words (bank_read_words[c*CHANNEL_BANKS*8 +: CHANNEL_BANKS*8]),
      .header_select   (header_data_select[c*CHANNEL_BANKS +: CHANNEL_BANKS]),
      .words_select    (header_words_select[c*CHANNEL_BANKS +: CHANNEL_BANKS]),
      .stream_select0  (stream_select0[c*CHANNEL_BANKS +: CHANNEL_BANKS]),
      .stream_select1  (stream_select1[c*CHANNEL_BANKS +: CHANNEL_BANKS]),
      .header_through  (channel_header[c]),
      .words_through   (channel_words[c]),
      .stream_through0 (channel_stream0[c]),
      .stream_through1 (channel_stream1[c]),
      .header_word     (channel_header[c+1]),
      .words_word      (channel_words[c+1]),
      .stream_word0    (channel_stream0[c+1]),
      .stream_word1    (channel_stream1[c+1])
    );
  end

  assign header_data = channel_header[CHANNELS];
  assign header_words_early = channel_words[CHANNELS];
  assign stream_word0 = channel_stream0[CHANNELS];
  assign stream_word1 = channel_stream1[CHANNELS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    frp_sram_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .access     (bank_access[b]),
      .write      (bank_write[b]),
      .address    (bank_address[8*b +: 8]),
      .write_data (write_data[128*b +: 128]),
      .read_data  (bank_read_data[128*b +: 128]),
      .read_words (bank_read_words[8*b +: 8])
    );
  end

  frp_release #(
    .VENUES (VENUES)
  ) u_release (
    .clk               (clk),
    .rst_n             (rst_n),
    .time_now          (time_now_q),
    .time_running      (time_running_q),
    .cfg_ratio         (cfg_ratio),
    .cfg_origin        (cfg_origin),
    .cfg_min_gap       (cfg_min_gap),
    .cfg_burst_window  (cfg_burst_window),
    .cfg_bucket_rate   (cfg_bucket_rate),
    .cfg_bucket_depth  (cfg_bucket_depth),
    .cfg_bucket_enable (cfg_bucket_enable),
    .cfg_flush         (cfg_flush),
    .refill_done       (refill_done),
    .record_valid      (record_valid),
    .record_venue      (record_venue),
    .header_read_valid (header_read_valid),
    .header_read_addr  (header_read_addr),
    .header_read_grant (header_read_grant),
    .header_data_valid (header_data_valid),
    .header_data       (header_data),
    .header_words_early (header_words_early),
    .release_valid     (release_valid),
    .release_venue     (release_venue),
    .release_addr      (release_addr),
    .release_length    (release_length),
    .release_ready     (release_ready),
    .late_pulse        (late_pulse)
  );

  frp_streamer #(
    .VENUES (VENUES)
  ) u_streamer (
    .clk            (clk),
    .rst_n          (rst_n),
    .release_valid  (release_valid),
    .release_venue  (release_venue),
    .release_addr   (release_addr),
    .release_length (release_length),
    .release_ready  (release_ready),
    .bank_taken     (bank_taken),
    .read_valid0    (stream_valid0),
    .read_address0  (stream_address0),
    .read_valid1    (stream_valid1),
    .read_address1  (stream_address1),
    .read_select0   (stream_select0),
    .read_select1   (stream_select1),
    .read_word0     (stream_word0),
    .read_word1     (stream_word1),
    .free_valid     (free_valid),
    .free_venue     (free_venue),
    .free_lines     (free_lines),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_last      (beat_last),
    .beat_ready     (beat_ready)
  );

  frp_mac_stage u_mac_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (beat_valid),
    .in_data       (beat_data),
    .in_keep       (beat_keep),
    .in_last       (beat_last),
    .in_ready      (beat_ready),
    .mac_tdata     (mac_tdata),
    .mac_tkeep     (mac_tkeep),
    .mac_tlast     (mac_tlast),
    .mac_tvalid    (mac_tvalid),
    .mac_tready    (mac_tready),
    .beat_accepted (beat_accepted)
  );

  frp_request #(
    .VENUES (VENUES)
  ) u_request (
    .clk             (clk),
    .rst_n           (rst_n),
    .grant_end_valid (grant_end_valid),
    .grant_end_venue (grant_end_venue),
    .grant_end_lines (grant_end_lines),
    .free_valid      (free_valid),
    .free_venue      (free_venue),
    .free_lines      (free_lines),
    .ready           (request_ready_q),
    .request_valid   (request_valid),
    .request_venue   (request_venue),
    .request_lines   (request_lines),
    .empty_grant     (empty_grant)
  );

  frp_ring_node #(
    .VENUES (VENUES)
  ) u_ring_node (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_valid          (ring_in_valid_q),
    .in_hop            (ring_in_hop_q),
    .in_write          (ring_in_write_q),
    .in_response       (ring_in_response_q),
    .in_address        (ring_in_address_q),
    .in_data           (ring_in_data_q),
    .out_valid         (ring_out_valid),
    .out_hop           (ring_out_hop),
    .out_write         (ring_out_write),
    .out_response      (ring_out_response),
    .out_address       (ring_out_address),
    .out_data          (ring_out_data),
    .time_running      (time_running_q),
    .refill_done       (refill_done),
    .release_event     (release_valid),
    .late_event        (late_pulse),
    .beat_event        (beat_accepted),
    .request_event     (request_valid),
    .empty_grant_event (empty_grant),
    .cfg_ratio         (cfg_ratio),
    .cfg_origin        (cfg_origin),
    .cfg_min_gap       (cfg_min_gap),
    .cfg_burst_window  (cfg_burst_window),
    .cfg_bucket_rate   (cfg_bucket_rate),
    .cfg_bucket_depth  (cfg_bucket_depth),
    .cfg_bucket_enable (cfg_bucket_enable),
    .cfg_flush         (cfg_flush)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule

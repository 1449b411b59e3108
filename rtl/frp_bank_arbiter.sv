// Bank arbiter
module frp_bank_arbiter
  import frp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // spine writes
  input  logic [BANKS-1:0]       write_valid,
  input  logic [BANKS*8-1:0]     write_address,

  // payload reads, already kept off the banks taken below
  input  logic                   stream_valid0,
  input  logic [10:0]            stream_address0,
  input  logic                   stream_valid1,
  input  logic [10:0]            stream_address1,

  // header reads, the leading request first
  input  logic [1:0]             header_read_valid,
  input  logic [1:0][10:0]       header_read_addr,
  output logic [1:0]             header_read_grant,
  output logic                   header_data_valid,
  output logic [BANKS-1:0]       header_data_select,
  output logic [BANKS-1:0]       header_words_select,

  // banks taken by writes or header reads, for the streamer
  output logic [BANKS-1:0]       bank_taken,

  // banks
  output logic [BANKS-1:0]       bank_access,
  output logic [BANKS-1:0]       bank_write,
  output logic [BANKS*8-1:0]     bank_address
);

  logic [2:0]       stream_bank0;
  logic [2:0]       stream_bank1;
  logic [1:0][2:0]  request_bank;
  logic [2:0]       header_bank;
  logic             header_taken;
  logic [BANKS-1:0] stream_hit0;
  logic [BANKS-1:0] stream_hit1;
  logic [BANKS-1:0] header_hit0;
  logic [BANKS-1:0] header_hit1;
  logic [BANKS-1:0] header_held;
  logic [READ_LATENCY-1:0] header_pending;
  logic [2:0]       header_pending_bank [READ_LATENCY-1];

  assign stream_bank0 = stream_address0[2:0];
  assign stream_bank1 = stream_address1[2:0];
  assign request_bank[0] = header_read_addr[0][2:0];
  assign request_bank[1] = header_read_addr[1][2:0];

  // The leading request carries the reads of the venues that win decisions.
  // It waits only for a spine write, and the spine never writes a bank in two
  // cycles in a row, so such a read waits one cycle at most. The other
  // request yields to payload reads as well.
  logic leading_free;
  logic other_free;

  assign leading_free = header_read_valid[0] && !write_valid[request_bank[0]];
  assign header_held = {BANKS{leading_free}} & (BANKS'(1) << request_bank[0]);
  assign bank_taken = write_valid | header_held;

  always_comb begin
    other_free = header_read_valid[1] && !write_valid[request_bank[1]] && !leading_free;
    if (stream_valid0 && (stream_bank0 == request_bank[1])) begin
      other_free = 1'b0;
    end
    if (stream_valid1 && (stream_bank1 == request_bank[1])) begin
      other_free = 1'b0;
    end
  end

  assign header_read_grant = {other_free, leading_free};

  assign header_taken = |header_read_grant;
  assign header_bank = header_read_grant[0] ? request_bank[0] : request_bank[1];

  // Drive each bank
  always_comb begin
    bank_address = '0;
    for (int b = 0; b < BANKS; b++) begin
      stream_hit0[b] = stream_valid0 && (stream_bank0 == 3'(b));
      stream_hit1[b] = stream_valid1 && (stream_bank1 == 3'(b));
      header_hit0[b] = header_read_grant[0] && (request_bank[0] == 3'(b));
      header_hit1[b] = header_read_grant[1] && (request_bank[1] == 3'(b));
      bank_access[b] = write_valid[b] | stream_hit0[b] | stream_hit1[b] | header_hit0[b] | header_hit1[b];
      bank_write[b] = write_valid[b];
      bank_address[8*b +: 8] = {8{write_valid[b]}} & write_address[8*b +: 8];
      bank_address[8*b +: 8] |= {8{stream_hit0[b]}} & stream_address0[10:3];
      bank_address[8*b +: 8] |= {8{stream_hit1[b]}} & stream_address1[10:3];
      bank_address[8*b +: 8] |= {8{header_hit0[b]}} & header_read_addr[0][10:3];
      bank_address[8*b +: 8] |= {8{header_hit1[b]}} & header_read_addr[1][10:3];
    end
  end

  // Follow each header read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= '0;
    end else begin
      header_pending <= {header_pending[READ_LATENCY-2:0], header_taken};
    end
  end

  always_ff @(posedge clk) begin
    header_pending_bank[0] <= header_bank;
    for (int s = 1; s < READ_LATENCY-1; s++) begin
      header_pending_bank[s] <= header_pending_bank[s-1];
    end
  end

  // Decode the bank of the returning header a cycle ahead, and of its
  // payload words, which are taken from the bank a cycle earlier. Each select
  // bit is placed beside the banks that it selects.
  always_ff @(posedge clk) begin
    header_data_select <= BANKS'(1) << header_pending_bank[READ_LATENCY-2];
    header_words_select <= BANKS'(1) << header_pending_bank[READ_LATENCY-3];
  end

  assign header_data_valid = header_pending[READ_LATENCY-1];

endmodule

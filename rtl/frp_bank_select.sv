// Bank selection of one channel
module frp_bank_select
  import frp_pkg::*;
#(
  parameter int CHANNEL_BANKS = 4
) (
  // lane selection
  input  logic [LANES*128-1:0]               lane_data,
  input  logic [CHANNEL_BANKS*LANES-1:0]     lane_hit,
  output logic [CHANNEL_BANKS*128-1:0]       write_data,

  // read selection
  input  logic [CHANNEL_BANKS*128-1:0]       bank_read_data,
  input  logic [CHANNEL_BANKS*8-1:0]         bank_read_words,
  input  logic [CHANNEL_BANKS-1:0]           header_select,
  input  logic [CHANNEL_BANKS-1:0]           words_select,
  input  logic [CHANNEL_BANKS-1:0]           stream_select0,
  input  logic [CHANNEL_BANKS-1:0]           stream_select1,
  input  logic [127:0]                       header_through,
  input  logic [7:0]                         words_through,
  input  logic [127:0]                       stream_through0,
  input  logic [127:0]                       stream_through1,
  output logic [127:0]                       header_word,
  output logic [7:0]                         words_word,
  output logic [127:0]                       stream_word0,
  output logic [127:0]                       stream_word1
);

  // Select the one lane of each bank
  always_comb begin
    write_data = '0;
    for (int b = 0; b < CHANNEL_BANKS; b++) begin
      for (int j = 0; j < LANES; j++) begin
        write_data[128*b +: 128] |= {128{lane_hit[LANES*b + j]}} & lane_data[128*j +: 128];
      end
    end
  end

  // Add this channel's word to the words selected upstream
  always_comb begin
    header_word = header_through;
    words_word = words_through;
    stream_word0 = stream_through0;
    stream_word1 = stream_through1;
    for (int b = 0; b < CHANNEL_BANKS; b++) begin
      header_word |= {128{header_select[b]}} & bank_read_data[128*b +: 128];
      words_word |= {8{words_select[b]}} & bank_read_words[8*b +: 8];
      stream_word0 |= {128{stream_select0[b]}} & bank_read_data[128*b +: 128];
      stream_word1 |= {128{stream_select1[b]}} & bank_read_data[128*b +: 128];
    end
  end

endmodule

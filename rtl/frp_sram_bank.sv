// SRAM bank
module frp_sram_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  output logic [7:0]   read_words
);

  logic         access_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;
  logic         data_clk;
  logic [127:0] macro_data;

  // Register the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      access_q <= access;
      write_q <= access & write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  // Load write data only for a write
  frp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (access & write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (access_q)
  );

  // Register the read word
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // Pass the header's payload words a cycle early, whole words above a flag
  // for a part word, which is all that the next header's address needs
  assign read_words = {macro_data[frp_pkg::HDR_LENGTH_LSB+4 +: 7], |macro_data[frp_pkg::HDR_LENGTH_LSB +: 4]};

endmodule

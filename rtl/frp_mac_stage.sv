// MAC output buffer
module frp_mac_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  output logic         in_ready,

  output logic [127:0] mac_tdata,
  output logic [15:0]  mac_tkeep,
  output logic         mac_tlast,
  output logic         mac_tvalid,
  input  logic         mac_tready,

  output logic         beat_accepted
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic         take;
  logic         out_free;
  logic [127:0] next_data;
  logic [15:0]  next_keep;
  logic         next_last;

  // Accept a beat only into an empty skid entry
  assign in_ready = !skid_valid;
  assign take = in_valid && !skid_valid;

  // Offer the skid entry first
  always_comb begin
    next_data = in_data;
    next_keep = in_keep;
    next_last = in_last;
    if (skid_valid) begin
      next_data = skid_data;
      next_keep = skid_keep;
      next_last = skid_last;
    end
  end

  // Only the output buffer's select depends on mac_tready
  assign out_free = !mac_tvalid || mac_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      beat_accepted <= 1'b0;
    end else begin
      beat_accepted <= mac_tvalid && mac_tready;
      if (out_free) begin
        mac_tvalid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid || take;
      end
    end
  end

  // Load the output only with a beat, and reset the controls, so that
  // tkeep and tlast are never unknown after reset
  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || take)) begin
      mac_tdata <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_tkeep <= '0;
      mac_tlast <= 1'b0;
    end else if (out_free && (skid_valid || take)) begin
      mac_tkeep <= next_keep;
      mac_tlast <= next_last;
    end
  end

  // Park the input while the skid entry is empty
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_keep <= in_keep;
      skid_last <= in_last;
    end
  end

endmodule

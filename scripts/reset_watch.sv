// Control outputs after reset

module frp_reset_watch (
  input logic        clk,
  input logic        rst_n,
  input logic        ingest_west_tready,
  input logic        ingest_east_tready,
  input logic        prefetch_tvalid,
  input logic [63:0] prefetch_tdata,
  input logic        mac0_tvalid, input logic mac0_tlast, input logic [15:0] mac0_tkeep,
  input logic        mac1_tvalid, input logic mac1_tlast, input logic [15:0] mac1_tkeep,
  input logic        mac2_tvalid, input logic mac2_tlast, input logic [15:0] mac2_tkeep,
  input logic        mac3_tvalid, input logic mac3_tlast, input logic [15:0] mac3_tkeep,
  input logic        mac4_tvalid, input logic mac4_tlast, input logic [15:0] mac4_tkeep,
  input logic        mac5_tvalid, input logic mac5_tlast, input logic [15:0] mac5_tkeep,
  input logic        mac6_tvalid, input logic mac6_tlast, input logic [15:0] mac6_tkeep,
  input logic        mac7_tvalid, input logic mac7_tlast, input logic [15:0] mac7_tkeep
);

  int resets = 0;
  int cycles_after = 0;
  int unknown_cycles = 0;
  int unknown_valid_cycles = 0;
  int printed = 0;
  bit in_reset = 0;
  bit released = 0;

  // Group the control outputs by name
  logic [3:0]  prefetch_kind;
  logic [7:0]  mac_tvalid;
  logic [7:0]  mac_tlast;
  logic [15:0] mac_tkeep [8];

  assign prefetch_kind = prefetch_tdata[63:60];
  assign mac_tvalid = {mac7_tvalid, mac6_tvalid, mac5_tvalid, mac4_tvalid,
                       mac3_tvalid, mac2_tvalid, mac1_tvalid, mac0_tvalid};
  assign mac_tlast = {mac7_tlast, mac6_tlast, mac5_tlast, mac4_tlast,
                      mac3_tlast, mac2_tlast, mac1_tlast, mac0_tlast};
  assign mac_tkeep = '{mac0_tkeep, mac1_tkeep, mac2_tkeep, mac3_tkeep,
                       mac4_tkeep, mac5_tkeep, mac6_tkeep, mac7_tkeep};

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(ingest_west_tready)) names = {names, " ingest_west_tready"};
    if ($isunknown(ingest_east_tready)) names = {names, " ingest_east_tready"};
    if ($isunknown(prefetch_tvalid)) names = {names, " prefetch_tvalid"};
    if ($isunknown(prefetch_kind)) names = {names, " prefetch_tdata[63:60]"};
    for (int p = 0; p < 8; p++) begin
      if ($isunknown(mac_tvalid[p])) names = {names, $sformatf(" mac%0d_tvalid", p)};
      if ($isunknown(mac_tlast[p])) names = {names, $sformatf(" mac%0d_tlast", p)};
      if ($isunknown(mac_tkeep[p])) names = {names, $sformatf(" mac%0d_tkeep", p)};
    end
    return names;
  endfunction

  // Flag a stream whose valid is high with an unknown last, keep or kind
  function automatic bit valid_unknown();
    if (prefetch_tvalid === 1'b1 && $isunknown(prefetch_kind)) return 1;
    for (int p = 0; p < 8; p++)
      if (mac_tvalid[p] === 1'b1 && ($isunknown(mac_tlast[p]) || $isunknown(mac_tkeep[p]))) return 1;
    return 0;
  endfunction

  // Flag an unknown valid or ready
  function automatic bit handshake_unknown();
    return $isunknown({ingest_west_tready, ingest_east_tready, prefetch_tvalid, mac_tvalid});
  endfunction

  // Sample every edge once a reset has been released
  always @(posedge clk) begin
    string names;
    if (rst_n !== 1'b1) begin
      if (!in_reset) resets++;
      in_reset = 1;
    end else if (in_reset || released) begin
      in_reset = 0;
      released = 1;
      cycles_after++;
      names = unknown_names();
      if (names != "") begin
        unknown_cycles++;
        if (valid_unknown())
          unknown_valid_cycles++;
        // Keep printing unknown handshakes after the first 20 lines
        if (printed < 20 || handshake_unknown()) begin
          $error("reset_watch: unknown in sample %0d, after reset %0d:%s", cycles_after, resets, names);
          printed++;
        end
      end
    end
  end

  final
    $display("reset_watch: %0d resets, %0d cycles after reset, %0d with an unknown control output, %0d of them with valid high",
             resets, cycles_after, unknown_cycles, unknown_valid_cycles);

endmodule

bind frp_top frp_reset_watch u_reset_watch (.*);

// Unknown valid after reset

module frp_unknown_valid;

  // Make mac3_tvalid unknown for one cycle, 600 cycles after the first reset ends
  initial begin
    wait (frp_tb.rst_n === 1'b0);
    wait (frp_tb.rst_n === 1'b1);
    repeat (600) @(posedge frp_tb.clk);
    force frp_tb.dut.mac3_tvalid = 1'bx;
    @(posedge frp_tb.clk);
    #0.1 release frp_tb.dut.mac3_tvalid;
  end

endmodule

bind frp_top frp_unknown_valid u_unknown_valid ();

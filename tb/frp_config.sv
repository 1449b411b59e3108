// Config records for the DMA model
package frp_config_pkg;
  import frp_spec_pkg::*;
  import frp_record_pkg::*;
  import frp_dma_pkg::*;

  class frp_config;
    logic [127:0] accesses[$];

    function void write(int target, int address, logic [31:0] data);
      accesses.push_back(access_lane(target, address, 1, data));
    endfunction

    function void read(int target, int address);
      accesses.push_back(access_lane(target, address, 0, 32'h0));
    endfunction

    function void write_all_ports(int address, logic [31:0] data);
      for (int p = 0; p < 8; p++)
        write(p, address, data);
    endfunction

    function void read_all_ports(int address);
      for (int p = 0; p < 8; p++)
        read(p, address);
    endfunction

    // queue the accesses as records of at most 16 accesses
    function void send(frp_dma_model dma);
      while (accesses.size() > 0) begin
        int count = (accesses.size() > 16) ? 16 : accesses.size();
        frp_record record = new(TYPE_CONFIG, 0, 0, 16 * count, '0);
        for (int i = 0; i < count; i++)
          record.accesses.push_back(accesses.pop_front());
        dma.add_config(record);
      end
    endfunction
  endclass

endpackage

// Capture records sent by the DMA model
package frp_record_pkg;
  import frp_spec_pkg::*;

  class frp_record;
    static int next_id = 1;
    int id;
    logic [3:0] kind;
    int port;
    int venue;
    int length;
    logic [47:0] timestamp;
    bit end_of_grant;
    logic [127:0] accesses[$];

    function new(logic [3:0] record_kind, int record_port, int record_venue, int record_length, logic [47:0] record_timestamp);
      id = next_id;
      next_id++;
      kind = record_kind;
      port = record_port;
      venue = record_venue;
      length = record_length;
      timestamp = record_timestamp;
      end_of_grant = 0;
    endfunction

    // a grant marker and a flush marker have no payload lanes, whatever their length field says
    function int lanes();
      if (kind == TYPE_MARKER || kind == TYPE_FLUSH)
        return 1;
      return 1 + (length + 15) / 16;
    endfunction

    function logic [127:0] header();
      logic [127:0] lane = '0;
      lane[HDR_TIMESTAMP_LSB +: 48] = timestamp;
      lane[HDR_LENGTH_LSB +: 16] = 16'(length);
      lane[HDR_PORT_LSB +: 3] = 3'(port);
      lane[HDR_VENUE_LSB +: 5] = 5'(venue);
      lane[HDR_TYPE_LSB +: 4] = kind;
      lane[HDR_END_OF_GRANT] = end_of_grant;
      return lane;
    endfunction

    // first bytes name the record so that the checker can find it on a MAC port
    function logic [7:0] payload_byte(int index);
      logic [31:0] mix;
      case (index)
        0: return 8'(port);
        1: return 8'(venue);
        2: return id[7:0];
        3: return id[15:8];
        4: return id[23:16];
        5: return id[31:24];
        6: return 8'(length);
        7: return 8'(length >> 8);
        default: begin
          mix = 32'(id) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77;
          mix = mix ^ (mix >> 15);
          mix = mix * 32'h2C1B_3C6D;
          mix = mix ^ (mix >> 12);
          return mix[7:0];
        end
      endcase
    endfunction

    function logic [127:0] lane(int index);
      logic [127:0] value = '0;
      if (index == 0)
        return header();
      if (kind == TYPE_CONFIG)
        return (index - 1 < accesses.size()) ? accesses[index - 1] : '0;
      for (int b = 0; b < 16; b++)
        value[8*b +: 8] = payload_byte(16 * (index - 1) + b);
      return value;
    endfunction
  endclass

  // config access lane
  function automatic logic [127:0] access_lane(int target, int address, bit write, logic [31:0] data);
    logic [127:0] lane = '0;
    lane[CFG_DATA_LSB +: 32] = data;
    lane[CFG_ADDRESS_LSB +: 8] = 8'(address);
    lane[CFG_WRITE] = write;
    lane[CFG_TARGET_LSB +: 4] = 4'(target);
    return lane;
  endfunction

endpackage

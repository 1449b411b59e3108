// MAC client sink with tready patterns
package frp_mac_pkg;
  import frp_model_pkg::*;

  typedef enum int {READY_ALWAYS, READY_THREE_OF_FOUR, READY_RANDOM, READY_LOW} frp_ready_pattern;

  class frp_mac_sink;
    int port;
    frp_ready_pattern pattern;
    int random_percent;
    frp_random random;
    frp_model model;

    bit ready;

    // previous cycle on the pins
    bit held;
    bit in_packet;
    logic [127:0] held_data;
    logic [15:0] held_keep;
    logic held_last;
    longint offered;

    // measurement
    int accepted;
    int packets;
    int window_beats;
    int window_packets;
    bit in_window;

    function new(int port_index, frp_model shared_model, longint unsigned seed);
      port = port_index;
      model = shared_model;
      random = new(seed);
      pattern = READY_ALWAYS;
      random_percent = 70;
      ready = 1;
      held = 0;
      in_packet = 0;
      offered = 0;
      accepted = 0;
      packets = 0;
      window_beats = 0;
      window_packets = 0;
      in_window = 0;
    endfunction

    // sample the pins at a clock edge; checks is clear before reset has acted
    function void sample(logic valid, logic [127:0] data, logic [15:0] keep, logic last, bit checks);
      if (!checks) begin
        held = 0;
        in_packet = 0;
        return;
      end
      if (valid !== 1'b0 && valid !== 1'b1)
        fail($sformatf("mac%0d_tvalid is unknown", port));
      if (valid === 1'b1 && ($isunknown(keep) || $isunknown(last)))
        fail($sformatf("mac%0d: tkeep %04h or tlast %b unknown in a valid beat", port, keep, last));
      if (held) begin
        if (valid !== 1'b1)
          fail($sformatf("mac%0d: tvalid fell before the beat was taken", port));
        else if (data !== held_data || keep !== held_keep || last !== held_last)
          fail($sformatf("mac%0d: beat changed while tready was low", port));
      end
      // a beat taken inside a packet is followed straight away by the next
      if (in_packet && valid !== 1'b1)
        fail($sformatf("mac%0d: idle cycle inside a packet, after a beat was taken", port));
      if (valid === 1'b1 && !held)
        offered = cycle;
      if (valid === 1'b1 && ready) begin
        accepted++;
        if (in_window)
          window_beats++;
        if (model.ports[port].current == null) begin
          packets++;
          if (in_window)
            window_packets++;
        end
        model.mac_beat(port, data, keep, last, offered);
        held = 0;
        in_packet = (last !== 1'b1);
      end else begin
        held = (valid === 1'b1);
        held_data = data;
        held_keep = keep;
        held_last = last;
      end
      if (!ready)
        model.ports[port].tready_low_last = cycle;
      else
        model.ports[port].tready_high_last = cycle;
    endfunction

    // reset cut the stream
    function void cut();
      held = 0;
      in_packet = 0;
    endfunction

    // tready for the next cycle
    function bit next_ready();
      case (pattern)
        READY_ALWAYS: ready = 1;
        READY_THREE_OF_FOUR: ready = ((cycle + port) % 4) != 3;
        READY_RANDOM: ready = random.chance(random_percent);
        default: ready = 0;
      endcase
      return ready;
    endfunction
  endclass

endpackage

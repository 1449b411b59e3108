// Bungalow-FRP top-level testbench
`timescale 1ns / 1ps
module frp_tb;
  import frp_spec_pkg::*;
  import frp_model_pkg::*;
  import frp_record_pkg::*;
  import frp_dma_pkg::*;
  import frp_mac_pkg::*;
  import frp_config_pkg::*;

  // pins
  logic clk = 0;
  logic rst_n = 0;
  logic [511:0] ingest_tdata[2];
  logic [63:0] ingest_tkeep[2];
  logic ingest_tlast[2];
  logic ingest_tvalid[2];
  logic ingest_tready[2];
  logic [63:0] prefetch_tdata;
  logic prefetch_tvalid;
  logic prefetch_tready = 0;
  logic replay_start = 0;
  logic [127:0] mac_tdata[8];
  logic [15:0] mac_tkeep[8];
  logic mac_tlast[8];
  logic mac_tvalid[8];
  logic mac_tready[8];
  logic [17:0] scan_out;

  initial begin
    for (int h = 0; h < 2; h++) begin
      ingest_tdata[h] = '0;
      ingest_tkeep[h] = '0;
      ingest_tlast[h] = 0;
      ingest_tvalid[h] = 0;
    end
    for (int p = 0; p < 8; p++)
      mac_tready[p] = 0;
  end

  frp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingest_west_tdata(ingest_tdata[0]),
    .ingest_west_tkeep(ingest_tkeep[0]),
    .ingest_west_tlast(ingest_tlast[0]),
    .ingest_west_tvalid(ingest_tvalid[0]),
    .ingest_west_tready(ingest_tready[0]),
    .ingest_east_tdata(ingest_tdata[1]),
    .ingest_east_tkeep(ingest_tkeep[1]),
    .ingest_east_tlast(ingest_tlast[1]),
    .ingest_east_tvalid(ingest_tvalid[1]),
    .ingest_east_tready(ingest_tready[1]),
    .prefetch_tdata(prefetch_tdata),
    .prefetch_tvalid(prefetch_tvalid),
    .prefetch_tready(prefetch_tready),
    .replay_start(replay_start),
    .mac0_tdata(mac_tdata[0]), .mac0_tkeep(mac_tkeep[0]), .mac0_tlast(mac_tlast[0]), .mac0_tvalid(mac_tvalid[0]), .mac0_tready(mac_tready[0]),
    .mac1_tdata(mac_tdata[1]), .mac1_tkeep(mac_tkeep[1]), .mac1_tlast(mac_tlast[1]), .mac1_tvalid(mac_tvalid[1]), .mac1_tready(mac_tready[1]),
    .mac2_tdata(mac_tdata[2]), .mac2_tkeep(mac_tkeep[2]), .mac2_tlast(mac_tlast[2]), .mac2_tvalid(mac_tvalid[2]), .mac2_tready(mac_tready[2]),
    .mac3_tdata(mac_tdata[3]), .mac3_tkeep(mac_tkeep[3]), .mac3_tlast(mac_tlast[3]), .mac3_tvalid(mac_tvalid[3]), .mac3_tready(mac_tready[3]),
    .mac4_tdata(mac_tdata[4]), .mac4_tkeep(mac_tkeep[4]), .mac4_tlast(mac_tlast[4]), .mac4_tvalid(mac_tvalid[4]), .mac4_tready(mac_tready[4]),
    .mac5_tdata(mac_tdata[5]), .mac5_tkeep(mac_tkeep[5]), .mac5_tlast(mac_tlast[5]), .mac5_tvalid(mac_tvalid[5]), .mac5_tready(mac_tready[5]),
    .mac6_tdata(mac_tdata[6]), .mac6_tkeep(mac_tkeep[6]), .mac6_tlast(mac_tlast[6]), .mac6_tvalid(mac_tvalid[6]), .mac6_tready(mac_tready[6]),
    .mac7_tdata(mac_tdata[7]), .mac7_tkeep(mac_tkeep[7]), .mac7_tlast(mac_tlast[7]), .mac7_tvalid(mac_tvalid[7]), .mac7_tready(mac_tready[7]),
    .scan_in(18'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  int max_cycles = 100000;
  int max_cycles_override = 0;
  real period_ns = 0.941;

  // bench state
  frp_model model;
  frp_dma_model dma[2];
  frp_mac_sink sinks[8];
  frp_random random;
  int prefetch_ready_percent = 100;
  int reset_cycles = 0;
  int reset_busy_last = 0;
  bit prefetch_held = 0;
  logic [63:0] prefetch_held_data;
  bit flush_offered = 0;
  logic replay_start_sampled = 0;
  int window_start = 0;
  int window_end = 0;
  longint next_timestamp[8][VENUES];

  // prefetch stall and message log; while held, prefetch_allow lets that
  // many messages through one at a time
  bit prefetch_hold = 0;
  int prefetch_allow = 0;
  bit prefetch_logging = 0;
  logic [3:0] prefetch_log[$];
  logic [63:0] prefetch_last = '0;
  int requests_seen[8][32];

  // replay_start pulse after a TB_CONTROL lane
  int start_offset = -1;
  longint start_at = -1;

  // Inputs change just after the falling edge, half a cycle away from every
  // register, so an output that moves while the clock is low follows an input.
  realtime input_delay = 0.5;
  bit pins_judged = 0;
  wire [1279:0] output_word = {ingest_tready[1], ingest_tready[0], prefetch_tvalid, prefetch_tdata,
                               mac_tvalid[7], mac_tlast[7], mac_tkeep[7], mac_tdata[7],
                               mac_tvalid[6], mac_tlast[6], mac_tkeep[6], mac_tdata[6],
                               mac_tvalid[5], mac_tlast[5], mac_tkeep[5], mac_tdata[5],
                               mac_tvalid[4], mac_tlast[4], mac_tkeep[4], mac_tdata[4],
                               mac_tvalid[3], mac_tlast[3], mac_tkeep[3], mac_tdata[3],
                               mac_tvalid[2], mac_tlast[2], mac_tkeep[2], mac_tdata[2],
                               mac_tvalid[1], mac_tlast[1], mac_tkeep[1], mac_tdata[1],
                               mac_tvalid[0], mac_tlast[0], mac_tkeep[0], mac_tdata[0]};

  always @(output_word)
    if (pins_judged && clk === 1'b0)
      fail("an output changed while the clock was low, after an input did");

  // clock from +period_ns
  initial begin
    longint period_ps;
    longint high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    input_delay = real'(high_ps + 10) / 1000.0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1;
      #(real'(high_ps) / 1000.0) clk = 0;
    end
  end

  // cycle process: sample every pin at the edge, then drive the next values
  always @(posedge clk) begin
    bit checks;
    bit accepted;
    bit pulse_level;
    logic [63:0] message;

    cycle++;
    checks = (rst_n === 1'b1) || reset_cycles >= RESET_SETTLE;

    // reset seen at the pin
    if (rst_n !== 1'b1) begin
      if (reset_cycles == 0) begin
        model.reset();
        foreach (sinks[p]) begin
          model.ports[p].mac_reset();
          sinks[p].cut();
        end
        prefetch_held = 0;
        flush_offered = 0;
      end
      reset_cycles++;
      if (ingest_tready[0] === 1'b1 || ingest_tready[1] === 1'b1 || prefetch_tvalid === 1'b1)
        reset_busy_last = reset_cycles;
      foreach (mac_tvalid[p])
        if (mac_tvalid[p] === 1'b1)
          reset_busy_last = reset_cycles;
    end else if (reset_cycles > 0) begin
      if (reset_cycles < 16)
        fail($sformatf("reset was held for %0d cycles only", reset_cycles));
      model.reset_end();
      note($sformatf("reset released after %0d cycles, last handshake signal high in reset cycle %0d",
                     reset_cycles, reset_busy_last));
      reset_cycles = 0;
      reset_busy_last = 0;
    end

    // nothing is offered or accepted while the logic is in reset
    if (checks && (rst_n !== 1'b1 || !flush_offered)) begin
      foreach (ingest_tready[h])
        if (ingest_tready[h] !== 1'b0)
          fail($sformatf("ingest %0d tready is %b in reset or before the flush", h, ingest_tready[h]));
      if (rst_n !== 1'b1 && prefetch_tvalid !== 1'b0)
        fail($sformatf("prefetch_tvalid is %b in reset", prefetch_tvalid));
    end
    if (checks && (rst_n !== 1'b1 || !model.flushed()))
      foreach (mac_tvalid[p])
        if (mac_tvalid[p] !== 1'b0)
          fail($sformatf("mac%0d_tvalid is %b in reset or before the flush", p, mac_tvalid[p]));

    // MAC outputs between beats
    foreach (mac_tvalid[p])
      if (checks)
        model.ports[p].mac_outputs(mac_tvalid[p], mac_tdata[p], mac_tkeep[p], mac_tlast[p], rst_n !== 1'b1);
    if (checks && rst_n === 1'b1) begin
      if (prefetch_tvalid !== 1'b0 && prefetch_tvalid !== 1'b1)
        fail("prefetch_tvalid is unknown");
      foreach (ingest_tready[h])
        if (ingest_tready[h] !== 1'b0 && ingest_tready[h] !== 1'b1)
          fail($sformatf("ingest %0d tready is unknown", h));
    end

    // prefetch stream
    if (checks && rst_n === 1'b1 && prefetch_tvalid === 1'b1) begin
      flush_offered = 1;
      if ($isunknown(prefetch_tdata))
        fail($sformatf("prefetch_tdata %016h has unknown bits", prefetch_tdata));
    end
    if (checks && prefetch_held) begin
      if (prefetch_tvalid !== 1'b1)
        fail("prefetch_tvalid fell before the message was taken");
      else if (prefetch_tdata !== prefetch_held_data)
        fail("prefetch_tdata changed while tready was low");
    end
    accepted = (prefetch_tvalid === 1'b1) && prefetch_tready;
    prefetch_held = checks && (prefetch_tvalid === 1'b1) && !prefetch_tready;
    prefetch_held_data = prefetch_tdata;
    if (!prefetch_tready)
      model.prefetch_stall_last = cycle;
    if (accepted) begin
      message = prefetch_tdata;
      if (checks && rst_n === 1'b1)
        void'(model.prefetch(message));
      if (prefetch_logging)
        prefetch_log.push_back(message[63:60]);
      prefetch_last = message;
      if (prefetch_hold && prefetch_allow > 0)
        prefetch_allow--;
      if (message[63:60] == KIND_REQUEST) begin
        requests_seen[message[58:56]][message[52:48]]++;
        dma[message[58:56] / 4].request(int'(message[58:56]), int'(message[52:48]), int'(message[11:0]));
      end else if (message[63:60] == KIND_FLUSH) begin
        dma[0].flush();
        dma[1].flush();
      end
    end

    // ingest streams
    foreach (dma[h]) begin
      accepted = ingest_tvalid[h] && (ingest_tready[h] === 1'b1);
      if (accepted && checks)
        model.ingest(h, ingest_tdata[h], ingest_tkeep[h], ingest_tlast[h]);
      dma[h].step(accepted);
    end

    // MAC ports
    foreach (sinks[p])
      sinks[p].sample(mac_tvalid[p], mac_tdata[p], mac_tkeep[p], mac_tlast[p], checks && rst_n === 1'b1);

    // replay_start edge at the pin
    if (replay_start && !replay_start_sampled && rst_n === 1'b1)
      model.replay_start();
    replay_start_sampled = replay_start;

    // pulse replay_start for three cycles from start_at
    if (start_offset >= 0 && model.control_written == longint'(cycle)) begin
      start_at = longint'(cycle) + start_offset;
      start_offset = -1;
    end
    if (start_at >= 0) begin
      pulse_level = (longint'(cycle) + 1 >= start_at) && (longint'(cycle) + 1 < start_at + 3);
      replay_start <= #(input_delay) pulse_level;
      if (!pulse_level && longint'(cycle) + 1 >= start_at)
        start_at = -1;
    end

    if (cycle % 256 == 0 && rst_n === 1'b1 && model.flushed())
      foreach (model.ports[p])
        model.ports[p].check_starvation();

    // measurement window
    foreach (sinks[p])
      sinks[p].in_window = (cycle >= window_start) && (cycle < window_end);

    // next values, applied after the falling edge; the indices are constants
    // because the simulator takes a delayed assignment's index late
    ingest_tvalid[0] <= #(input_delay) dma[0].valid;
    ingest_tdata[0] <= #(input_delay) dma[0].data;
    ingest_tkeep[0] <= #(input_delay) dma[0].keep;
    ingest_tlast[0] <= #(input_delay) dma[0].last;
    ingest_tvalid[1] <= #(input_delay) dma[1].valid;
    ingest_tdata[1] <= #(input_delay) dma[1].data;
    ingest_tkeep[1] <= #(input_delay) dma[1].keep;
    ingest_tlast[1] <= #(input_delay) dma[1].last;
    prefetch_tready <= #(input_delay) prefetch_hold ? (prefetch_allow > 0) : random.chance(prefetch_ready_percent);
    mac_tready[0] <= #(input_delay) sinks[0].next_ready();
    mac_tready[1] <= #(input_delay) sinks[1].next_ready();
    mac_tready[2] <= #(input_delay) sinks[2].next_ready();
    mac_tready[3] <= #(input_delay) sinks[3].next_ready();
    mac_tready[4] <= #(input_delay) sinks[4].next_ready();
    mac_tready[5] <= #(input_delay) sinks[5].next_ready();
    mac_tready[6] <= #(input_delay) sinks[6].next_ready();
    mac_tready[7] <= #(input_delay) sinks[7].next_ready();
    pins_judged = checks && rst_n === 1'b1;

    if (max_cycles_override > 0 && cycle >= max_cycles_override) begin
      note("stopping at the requested cycle");
      finish_run();
    end
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      finish_run();
    end
    if (errors >= 200) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  // traffic seen in the run
  function automatic void summary();
    foreach (dma[h])
      note($sformatf("stream %0d: %0d records, %0d markers, %0d beats, %0d lanes cut by flushes",
                     h, dma[h].records_sent, dma[h].markers_sent, dma[h].beats_sent, dma[h].lanes_cut));
    foreach (sinks[p])
      note($sformatf("mac%0d: %0d packets, %0d beats, %0d packets lost to resets, %0d back-to-back pairs checked",
                     p, sinks[p].packets, sinks[p].accepted, model.ports[p].lost, model.ports[p].back_to_back));
  endfunction

  // end of a run
  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("errors %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s, %0d errors", test_name, errors);
    $finish;
  endfunction

  // simulated-time watchdog behind the cycle watchdog
  initial begin
    #(2_000_000);
    fail("watchdog: simulated time ran out");
    finish_run();
  end

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset(int length);
    @(posedge clk);
    rst_n <= 0;
    tick(length);
    rst_n <= 1;
    note($sformatf("reset of %0d cycles", length));
  endtask

  task automatic wait_flush(int limit = 2000);
    int waited = 0;
    while (!model.flushed() && waited < limit) begin
      tick();
      waited++;
    end
    if (!model.flushed())
      fail("flush did not complete");
    else
      note("flush done on both streams");
  endtask

  task automatic wait_reads(int limit = 3000);
    int waited = 0;
    while ((model.waiting_reads() > 0 || dma[0].config_pending() || dma[1].config_pending()) && waited < limit) begin
      tick();
      waited++;
    end
    if (model.waiting_reads() > 0)
      fail($sformatf("%0d config reads got no response in %0d cycles", model.waiting_reads(), limit));
  endtask

  // every capture record sent and every written packet out
  task automatic wait_drained(string where, int limit, int quiet = 300);
    int waited = 0;
    int quiet_cycles = 0;
    while (quiet_cycles < quiet && waited < limit) begin
      tick();
      waited++;
      if (dma[0].queued() + dma[1].queued() > 0 || model.pending_packets() > 0)
        quiet_cycles = 0;
      else
        quiet_cycles++;
    end
    if (dma[0].queued() + dma[1].queued() > 0)
      fail($sformatf("%s: %0d capture records never requested", where, dma[0].queued() + dma[1].queued()));
    model.check_drained(where);
    note($sformatf("%s: drained", where));
  endtask

  task automatic bring_up(int length = 20);
    apply_reset(length);
    wait_flush();
    tick(8);
  endtask

  task automatic pulse_start();
    @(posedge clk);
    replay_start <= 1;
    tick(2);
    replay_start <= 0;
  endtask

  // config writes and reads, answered before returning
  task automatic send_config(frp_config config_set, int half = 0);
    config_set.send(dma[half]);
    wait_reads();
  endtask

  task automatic control(int bits);
    frp_config config_set = new();
    config_set.write(TARGET_TOP, TREG_TB_CONTROL, bits);
    config_set.read(TARGET_TOP, TREG_TB_STATUS);
    send_config(config_set);
    tick(64);
  endtask

  // poll STATUS bit 0 of every port
  task automatic wait_refill(int limit = 4000);
    int waited = 0;
    bit done = 0;
    while (!done && waited < limit) begin
      frp_config config_set = new();
      config_set.read_all_ports(PREG_STATUS);
      send_config(config_set);
      done = 1;
      for (int p = 0; p < 8; p++)
        if (!model.last_response[p][PREG_STATUS][0])
          done = 0;
      waited += 100;
    end
    if (!done)
      fail("refill did not complete");
  endtask

  function automatic frp_record data_record(int port, int venue, int length, logic [47:0] timestamp);
    frp_record record = new(TYPE_DATA, port, venue, length, timestamp);
    dma[port / 4].add(record);
    return record;
  endfunction

  function automatic void add_data(int port, int venue, int length, logic [47:0] timestamp);
    void'(data_record(port, venue, length, timestamp));
  endfunction

  function automatic void set_ready(frp_ready_pattern pattern);
    foreach (sinks[p])
      sinks[p].pattern = pattern;
  endfunction

  // counters that must be exact once traffic has stopped
  task automatic read_counters();
    frp_config config_set = new();
    for (int p = 0; p < 8; p++) begin
      config_set.read(p, PREG_RELEASED);
      config_set.read(p, PREG_LATE);
      config_set.read(p, PREG_BEATS);
      config_set.read(p, PREG_REQUESTS);
      config_set.read(p, PREG_EMPTY_GRANTS);
    end
    for (int a = TREG_DROP_WEST; a <= TREG_SPLIT_BEATS_EAST; a++)
      config_set.read(TARGET_TOP, a);
    send_config(config_set, 1);
  endtask

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    int kilo_beats;
    int kilo_decisions;
    int spine_start[2];
    int spine_end[2];
    int lanes_start[2];
    int lanes_end[2];
    int records = 16 * 70;
    int window;
    frp_config config_set;

    foreach (dma[h])
      dma[h].latency = 8;
    bring_up();
    config_set = new();
    config_set.write_all_ports(PREG_RATIO, 32'h0100);
    config_set.read_all_ports(PREG_RATIO);
    send_config(config_set);
    wait_refill();

    // 64-byte packets, due one cycle apart, far behind the release rate
    note("workload: throughput phase, tready three cycles in four");
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < records; k++)
        add_data(p, k % VENUES, 64, 48'(k));
      for (int v = 0; v < VENUES; v += 3)
        add_data(p, v, 1518, 48'(records + v));
    end
    set_ready(READY_THREE_OF_FOUR);
    tick(900);
    pulse_start();
    window_start = cycle + 800;
    window = 3000;
    window_end = window_start + window;
    tick(800);
    foreach (dma[h])
      lanes_start[h] = dma[h].lanes_sent;
    config_set = new();
    config_set.read(TARGET_TOP, TREG_SPINE_BEATS_WEST);
    config_set.read(TARGET_TOP, TREG_SPINE_BEATS_EAST);
    config_set.send(dma[0]);
    tick(window);
    foreach (dma[h])
      lanes_end[h] = dma[h].lanes_sent;
    spine_start[0] = int'(model.last_response[8][TREG_SPINE_BEATS_WEST]);
    spine_start[1] = int'(model.last_response[8][TREG_SPINE_BEATS_EAST]);
    config_set = new();
    config_set.read(TARGET_TOP, TREG_SPINE_BEATS_WEST);
    config_set.read(TARGET_TOP, TREG_SPINE_BEATS_EAST);
    send_config(config_set);
    spine_end[0] = int'(model.last_response[8][TREG_SPINE_BEATS_WEST]);
    spine_end[1] = int'(model.last_response[8][TREG_SPINE_BEATS_EAST]);
    kilo_beats = 1000000;
    foreach (sinks[p]) begin
      int value = sinks[p].window_beats * 1000 / window;
      note($sformatf("port %0d: %0d beats in %0d cycles", p, sinks[p].window_beats, window));
      if (value < kilo_beats)
        kilo_beats = value;
    end
    $display("FIGURE port_beats_per_kcycle %0d", kilo_beats);
    $display("FIGURE spine_beats_per_kcycle_west %0d", (spine_end[0] - spine_start[0]) * 1000 / window);
    $display("FIGURE spine_beats_per_kcycle_east %0d", (spine_end[1] - spine_start[1]) * 1000 / window);
    $display("FIGURE spine_lanes_per_kcycle_west %0d", (lanes_end[0] - lanes_start[0]) * 1000 / window);
    $display("FIGURE spine_lanes_per_kcycle_east %0d", (lanes_end[1] - lanes_start[1]) * 1000 / window);
    wait_drained("throughput phase", 20000);

    // decisions: rings prefilled while stopped, tready high
    note("workload: decision phase, prefilled while stopped");
    control(8);
    foreach (sinks[p]) begin
      sinks[p].window_beats = 0;
      sinks[p].window_packets = 0;
    end
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 16 * 30; k++)
        add_data(p, k % VENUES, 64, 48'(k));
    set_ready(READY_ALWAYS);
    tick(2600);
    pulse_start();
    window = 1000;
    window_start = cycle + 150;
    window_end = window_start + window;
    tick(150 + window + 10);
    kilo_decisions = 1000000;
    foreach (sinks[p]) begin
      int value = sinks[p].window_packets * 1000 / window;
      note($sformatf("port %0d: %0d packets in %0d cycles", p, sinks[p].window_packets, window));
      if (value < kilo_decisions)
        kilo_decisions = value;
    end
    $display("FIGURE decisions_per_kcycle %0d", kilo_decisions);
    wait_drained("decision phase", 20000);

    // every ring must have wrapped several times
    begin
      int fewest = 1000000;
      foreach (model.ports[p])
        foreach (model.ports[p].venues[v])
          if (model.ports[p].venues[v].written_total < fewest)
            fewest = model.ports[p].venues[v].written_total;
      note($sformatf("workload: every ring took at least %0d lines, %0d ring lengths", fewest, fewest / RING));
      if (fewest < 3 * RING)
        fail($sformatf("workload: a ring took only %0d lines", fewest));
    end
    read_counters();
  endtask

  // ---------------------------------------------------------------- overtake
  task automatic test_overtake();
    frp_config config_set;
    longint start;
    bring_up();

    // venue B waits far out, then venue A arrives with earlier due times;
    // venue 4 ties with a lower venue on even ports and a higher one on odd
    for (int p = 0; p < 8; p++) begin
      add_data(p, 1 + p % 2, 64 + 16 * p, 48'd5200);
      add_data(p, 4, 64, 48'd5500);
      add_data(p, (p % 2) ? 7 : 3, 100, 48'd5500);
    end
    tick(400);
    pulse_start();
    start = cycle;
    tick(300);
    note("overtake: earlier records arrive behind the waiting head");
    for (int p = 0; p < 8; p++)
      for (int k = 1; k <= 4; k++)
        add_data(p, 5, 64 + 60 * k, 48'(1000 * k + 7 * p));
    tick(1200);
    note("overtake: records that land after their due time");
    for (int p = 0; p < 8; p++) begin
      add_data(p, 6, 80, 48'd200);
      add_data(p, 6, 80, 48'd400);
      add_data(p, 6, 80, 48'd6000);
    end
    wait_drained("overtake", 12000);

    // replay speed: consecutive packets of venue A follow the timestamps
    for (int p = 0; p < 8; p++) begin
      frp_port_model port = model.ports[p];
      longint previous = -1;
      int seen = 0;
      foreach (port.log_venue[i]) begin
        if (port.log_venue[i] == 5) begin
          if (previous >= 0) begin
            longint gap = port.log_offered[i] - previous;
            if (gap < 1059 || gap > 1066)
              fail($sformatf("port %0d: gap of %0d cycles for 1000 ns at ratio 1.0625", p, gap));
          end
          previous = port.log_offered[i];
          seen++;
        end
      end
      if (seen != 4)
        fail($sformatf("port %0d: %0d packets of the overtaking venue", p, seen));
      if (port.late_total != 2)
        fail($sformatf("port %0d: %0d packets certainly late, expected 2", p, port.late_total));
      if (port.on_time_total < 7)
        fail($sformatf("port %0d: only %0d packets judged on time", p, port.on_time_total));
    end
    check_gaps("overtake", 4);
    read_counters();
    // two records landed after their due time, and one of the two tied heads waits a decision
    for (int p = 0; p < 8; p++)
      if (model.last_response[p][PREG_LATE] != 3)
        fail($sformatf("port %0d: LATE reads %0d, expected 3", p, model.last_response[p][PREG_LATE]));
  endtask

  // ---------------------------------------------------------------- resets
  task automatic configure_fast();
    frp_config config_set = new();
    config_set.write_all_ports(PREG_RATIO, 32'h0040);
    send_config(config_set);
    wait_refill();
  endtask

  task automatic traffic(int per_port);
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < per_port; k++) begin
        int venue = int'(random.below(VENUES));
        int length = random.chance(15) ? 1518 : random.span(60, 300);
        next_timestamp[p][venue] += random.span(1, 40);
        add_data(p, venue, length, next_timestamp[p][venue]);
      end
  endtask

  task automatic test_reset();
    int lost_before;
    bit done;
    foreach (dma[h]) begin
      dma[h].lanes_low = 1;
      dma[h].lanes_high = 4;
    end
    bring_up(16);
    configure_fast();
    traffic(60);
    pulse_start();
    tick(1200);

    // reset in mid-grant, the DMA sending on after the flush request
    note("reset: in mid-grant with the DMA still sending");
    begin
      int waited = 0;
      while (!(dma[0].valid && dma[0].lane_data.size() > 8) && waited < 5000) begin
        tick();
        waited++;
      end
      if (waited >= 5000)
        fail("bench: the west stream was never in the middle of a grant");
    end
    dma[0].extra_after_flush = 12;
    dma[1].extra_after_flush = 12;
    sinks[3].pattern = READY_ALWAYS;
    apply_reset(16);
    wait_flush();
    dma[0].extra_after_flush = 0;
    dma[1].extra_after_flush = 0;
    configure_fast();
    pulse_start();
    tick(1500);

    // reset in mid-record: the held beat continues a record
    // freeze the DMA inside a long record while the reset reaches the ingest unit
    note("reset: in mid-record, the held beat crosses the reset");
    for (int p = 4; p < 8; p++)
      for (int k = 0; k < 6; k++)
        add_data(p, k, 1518, 48'(3000 + k));
    begin
      int waited = 0;
      while (!(dma[1].valid && dma[1].mid_record && dma[1].lane_tag.size() > 8 && dma[1].lane_tag[0] == TAG_DATA)
             && waited < 5000) begin
        tick();
        waited++;
      end
      if (waited >= 5000)
        fail("bench: the east stream never paused inside a long record");
    end
    @(posedge clk);
    rst_n <= 0;
    dma[1].freeze = 1;
    tick(RESET_SETTLE + 2);
    dma[1].freeze = 0;
    tick(16 - RESET_SETTLE - 2);
    rst_n <= 1;
    if (!(dma[1].valid && dma[1].mid_record))
      fail("bench: the east beat held across the reset is not in mid-record");
    wait_flush();
    configure_fast();
    pulse_start();
    wait_drained("after the resets in traffic", 30000);

    // reset while packets wait behind a stalled MAC port
    note("reset: long reset with MAC ports stalled");
    traffic(20);
    sinks[1].pattern = READY_LOW;
    sinks[6].pattern = READY_LOW;
    pulse_start();
    tick(900);
    apply_reset(100);
    sinks[1].pattern = READY_ALWAYS;
    sinks[6].pattern = READY_ALWAYS;
    wait_flush();
    read_counters();
    configure_fast();
    pulse_start();
    wait_drained("after the long reset", 30000);

    // reset at its minimum length while idle, then an access in the first cycle after it
    note("reset: minimum length, access in the first cycle after");
    traffic(10);
    tick(200);
    @(posedge clk);
    rst_n <= 0;
    tick(8);
    begin
      // a read waiting on the west stream across the end of the reset is
      // discarded with everything ahead of the flush marker
      frp_config west = new();
      frp_config east = new();
      west.read(TARGET_TOP, TREG_TB_STATUS);
      east.read(4, PREG_INFO);
      west.send(dma[0]);
      east.send(dma[1]);
    end
    tick(8);
    rst_n <= 1;
    @(posedge clk);
    if (!dma[0].valid || !dma[1].valid)
      fail("bench: no beat offered on a stream in the first cycle after the reset");
    foreach (sinks[p])
      sinks[p].pattern = READY_ALWAYS;
    wait_flush();
    configure_fast();
    pulse_start();
    wait_drained("after the minimum reset", 30000);
    read_counters();
    note($sformatf("reset: %0d packets delivered, %0d lost to resets",
                   model.ports[0].delivered + model.ports[4].delivered, model.ports[0].lost + model.ports[4].lost));
  endtask

  // ---------------------------------------------------------------- bad records
  function automatic frp_record bad(logic [3:0] kind, int port, int venue, int length, bit end_of_grant);
    frp_record record = new(kind, port, venue, length, 48'd10);
    record.end_of_grant = end_of_grant;
    return record;
  endfunction

  task automatic test_bad_records();
    frp_config config_set;
    bring_up();
    foreach (dma[h])
      dma[h].empty_beat_percent = 5;
    configure_fast();
    traffic(40);
    pulse_start();
    tick(400);

    // records inside grants that must be dropped
    for (int round = 0; round < 3; round++) begin
      int west = 1;
      int east = 6;
      note($sformatf("bad records: round %0d", round));
      dma[0].inject(bad(4'd7, west, 3, 64, 0), west, 3);
      dma[0].inject(bad(TYPE_DATA, west, 4, 64, 1), west, 3);
      dma[0].inject(bad(TYPE_DATA, west, 3, 1600, 0), west, 3);
      dma[0].inject(bad(TYPE_DATA, west, 3, 40, 0), west, 3);
      dma[0].inject(bad(TYPE_DATA, 2, 3, 64, 0), west, 3);
      dma[0].inject(bad(TYPE_DATA, 5, 3, 64, 0), west, 3);
      dma[0].inject(bad(4'd0, west, 3, 16, 0), west, 3);
      dma[1].inject(bad(4'd15, east, 7, 200, 0), east, 7);
      dma[1].inject(bad(TYPE_FLUSH, east, 7, 0, 0), east, 7);
      dma[1].inject(bad(TYPE_DATA, east, 8, 300, 0), east, 7);
      dma[1].inject(bad(TYPE_DATA, east, 7, 1518, 0), east, 7);
      dma[1].inject(bad(TYPE_DATA, east, 7, 1518, 0), east, 7);
      // Lengths of 2,048 bytes and more set the high length bits, and four
      // records of 133 lanes put their headers in every lane in turn.
      for (int k = 0; k < 4; k++) begin
        dma[0].inject(bad(TYPE_DATA, west, 3, 2100, 0), west, 3);
        dma[1].inject(bad(TYPE_DATA, east, 7, 2100, 0), east, 7);
      end
      if (round == 0) begin
        dma[0].inject(bad(TYPE_DATA, west, 3, 65535, 0), west, 3);
        dma[1].inject(bad(TYPE_DATA, east, 7, 65535, 0), east, 7);
      end
      // an invalid record that ends the grant: the records after it are dropped
      if (round == 2)
        dma[1].inject(bad(4'd9, east, 7, 32, 1), east, 7);
      for (int k = 0; k < 10; k++) begin
        add_data(west, 3, 64, 48'(2000 + 100 * round + k));
        add_data(east, 7, 64, 48'(2000 + 100 * round + k));
      end

      // put a wrong record first in a grant
      for (int p = 0; p < 8; p++) begin
        int venue = (p + round) % VENUES;
        dma[p / 4].inject_lead(bad(TYPE_DATA, p, (venue + 1 + round) % VENUES, 64 + 32 * round, p % 2), p, venue);
        dma[p / 4].inject_lead(bad(TYPE_DATA, p ^ 1, venue, 80, 0), p, venue);
        for (int k = 0; k < 4; k++)
          add_data(p, venue, 64 + 16 * k, 48'(2000 + 100 * round + k));
      end
      tick(1500);
    end
    if (dma[0].injections_waiting() + dma[1].injections_waiting() != 0)
      fail("bench: injected records were never sent");

    // accesses with no target
    config_set = new();
    config_set.write(9, 1, 32'h1);
    config_set.read(12, 1);
    config_set.read(15, 0);
    config_set.read(TARGET_TOP, TREG_CONFIG_ERRORS);
    send_config(config_set, 1);
    if (model.last_response[8][TREG_CONFIG_ERRORS] != 3)
      fail($sformatf("CONFIG_ERRORS reads %0d, expected 3", model.last_response[8][TREG_CONFIG_ERRORS]));
    wait_drained("bad records", 20000);
    read_counters();
    note($sformatf("bad records: drops west %0d east %0d", model.halves[0].drops.value, model.halves[1].drops.value));
    if (model.halves[0].drops.value < 21 + 24 || model.halves[1].drops.value < 15 + 24)
      fail("bench: fewer drops than injected");
  endtask

  // gaps between first beats of packets that left on time follow their due times
  function automatic void check_gaps(string where, int tolerance);
    for (int p = 0; p < 8; p++) begin
      frp_port_model port = model.ports[p];
      int pairs = 0;
      for (int i = 1; i < port.log_offered.size(); i++)
        if (port.log_on_time[i] && port.log_on_time[i - 1]) begin
          longint gap = port.log_offered[i] - port.log_offered[i - 1];
          longint due_gap = port.log_due[i] - port.log_due[i - 1];
          pairs++;
          if (gap < due_gap - tolerance || gap > due_gap + tolerance)
            fail($sformatf("%s: port %0d first beats %0d cycles apart, due times %0d apart", where, p, gap, due_gap));
        end
      if (p == 0)
        note($sformatf("%s: %0d pairs of packets on time checked for their gap", where, pairs));
    end
  endfunction

  // ---------------------------------------------------------------- ratio change
  task automatic test_ratio();
    frp_config config_set;
    int records;
    int first_on_time[8];
    bring_up();

    // rings filled at the reset ratio
    note("ratio: filling rings at ratio 1.0625");
    for (int p = 0; p < 8; p++)
      for (int j = 0; j < 3; j++)
        for (int v = 0; v < VENUES; v++)
          add_data(p, v, 512, 48'(300 + (j * VENUES + v) * 21));
    tick(2200);
    records = model.pending_packets();
    if (records != 8 * 3 * VENUES)
      fail($sformatf("bench: %0d packets in the rings, expected %0d", records, 8 * 3 * VENUES));

    // change the ratio and two origins, start before the refill can finish
    note("ratio: ratio 3.1875 and new origins with full rings");
    config_set = new();
    config_set.write_all_ports(PREG_RATIO, 32'h0330);
    for (int p = 0; p < 8; p++) begin
      config_set.write(p, PREG_ORIGIN_LO + 5, 32'd280);
      config_set.write(p, PREG_ORIGIN_LO + VENUES - 2, 32'd150 + p);
    end
    // the STATUS reads answer once the writes ahead of them were taken
    config_set.read_all_ports(PREG_STATUS);
    send_config(config_set);
    pulse_start();
    wait_drained("ratio 3.1875", 20000);
    for (int p = 0; p < 8; p++)
      first_on_time[p] = model.ports[p].on_time_total;
    note($sformatf("ratio: %0d packets of port 0 judged on time", first_on_time[0]));
    if (trace)
      foreach (model.ports[0].log_offered[i])
        $display("port 0 packet %0d venue %0d due %0d offered %0d after start", i, model.ports[0].log_venue[i],
                 model.ports[0].log_due[i], model.ports[0].log_offered[i] - model.time_base.first_start_low);

    // again to a faster ratio, where old due times would come too late
    note("ratio: ratio 0.53 with full rings");
    control(8);
    for (int p = 0; p < 8; p++)
      for (int j = 0; j < 3; j++)
        for (int v = 0; v < VENUES; v++)
          add_data(p, v, 512, 48'(300 + (j * VENUES + v) * 120));
    tick(2200);
    config_set = new();
    config_set.write_all_ports(PREG_RATIO, 32'h0088);
    for (int p = 0; p < 8; p++)
      config_set.write(p, PREG_ORIGIN_LO + 5, 32'd0);
    send_config(config_set);
    wait_refill();
    pulse_start();
    wait_drained("ratio 0.53", 20000);
    note($sformatf("ratio: %0d packets of port 0 judged on time", model.ports[0].on_time_total - first_on_time[0]));
    for (int p = 0; p < 8; p++)
      if (first_on_time[p] < 3 * VENUES / 2 || model.ports[p].on_time_total - first_on_time[p] < 3 * VENUES / 2)
        fail($sformatf("port %0d: only %0d and %0d packets judged on time", p, first_on_time[p],
                       model.ports[p].on_time_total - first_on_time[p]));
    check_gaps("ratio", 4);
    read_counters();
  endtask

  // ---------------------------------------------------------------- config
  // register value per port and pattern
  function automatic logic [31:0] register_pattern(int port, int address, int pattern);
    logic [31:0] mix = 32'(port + 1) * 32'h9E37_79B1 ^ 32'(address) * 32'h85EB_CA77;
    mix = mix ^ (mix >> 13);
    return pattern ? ~mix : mix;
  endfunction

  // port addresses that a write may change
  function automatic bit port_setting(int address);
    return (address >= PREG_RATIO && address <= PREG_STATUS)
           || (address >= PREG_ORIGIN_LO && address < PREG_ORIGIN_LO + VENUES)
           || (address >= PREG_ORIGIN_HI && address < PREG_ORIGIN_HI + VENUES);
  endfunction

  task automatic test_config();
    frp_config config_set;
    bring_up();

    // reset values of every register
    note("config: reset values");
    config_set = new();
    for (int p = 0; p < 8; p++) begin
      for (int a = 0; a <= PREG_EMPTY_GRANTS; a++)
        config_set.read(p, a);
      config_set.read(p, PREG_ORIGIN_LO + p % VENUES);
      config_set.read(p, PREG_ORIGIN_HI + VENUES - 1 - p % VENUES);
      config_set.read(p, PREG_ORIGIN_LO + VENUES);
      config_set.read(p, 8'h0D);
      config_set.read(p, 8'h3F);
      config_set.read(p, 8'hFF);
    end
    for (int a = 0; a <= 8'h0E; a++)
      config_set.read(TARGET_TOP, a);
    config_set.read(TARGET_TOP, 8'h80);
    send_config(config_set);

    // writes and read-back, one stream each way
    note("config: writes and read-back");
    config_set = new();
    for (int p = 0; p < 8; p++) begin
      config_set.write(p, PREG_RATIO, 32'hABCD_0000 | (32'h0101 * (p + 1)));
      config_set.write(p, PREG_MIN_GAP, 32'h0000_1234 + p);
      config_set.write(p, PREG_BURST_WINDOW, 32'hFFFF_0000 | (32'h0F00 + p));
      config_set.write(p, PREG_BUCKET_RATE, 32'h0000_0800 + p);
      config_set.write(p, PREG_BUCKET_DEPTH, 32'hFFFF_FFFF - p);
      config_set.write(p, PREG_CONTROL, 32'h1);
      config_set.write(p, PREG_ORIGIN_LO + 3, 32'hDEAD_BEEF ^ p);
      config_set.write(p, PREG_ORIGIN_HI + 3, 32'h1234_5678 ^ p);
      config_set.write(p, PREG_INFO, 32'h0);
      config_set.write(p, PREG_RELEASED, 32'h55);
      config_set.write(p, 8'h20, 32'h77);
    end
    config_set.write(TARGET_TOP, TREG_INFO, 32'h0);
    config_set.write(TARGET_TOP, TREG_DROP_WEST, 32'h9);
    config_set.write(TARGET_TOP, 8'h40, 32'h9);
    config_set.send(dma[0]);
    config_set = new();
    for (int p = 7; p >= 0; p--) begin
      for (int a = 0; a <= PREG_CONTROL; a++)
        config_set.read(p, a);
      config_set.read(p, PREG_ORIGIN_LO + 3);
      config_set.read(p, PREG_ORIGIN_HI + 3);
      config_set.read(p, PREG_RELEASED);
      config_set.read(p, 8'h20);
    end
    config_set.read(TARGET_TOP, TREG_INFO);
    config_set.read(TARGET_TOP, TREG_DROP_WEST);
    config_set.read(TARGET_TOP, 8'h40);
    wait_reads();
    send_config(config_set, 0);

    // write and read back every register
    note("config: distinct values in every register of every port");
    for (int pattern = 0; pattern < 2; pattern++) begin
      config_set = new();
      for (int i = 0; i < 8; i++) begin
        int p = pattern ? i : 7 - i;
        for (int a = PREG_RATIO; a <= PREG_CONTROL; a++)
          config_set.write(p, a, register_pattern(p, a, pattern));
        for (int v = 0; v < VENUES; v++) begin
          config_set.write(p, PREG_ORIGIN_LO + v, register_pattern(p, PREG_ORIGIN_LO + v, pattern));
          config_set.write(p, PREG_ORIGIN_HI + v, register_pattern(p, PREG_ORIGIN_HI + v, pattern));
        end
      end
      send_config(config_set, pattern);
      config_set = new();
      for (int p = 0; p < 8; p++) begin
        for (int a = PREG_INFO; a <= PREG_CONTROL; a++)
          config_set.read(p, a);
        for (int v = 0; v < VENUES; v++) begin
          config_set.read(p, PREG_ORIGIN_LO + v);
          config_set.read(p, PREG_ORIGIN_HI + v);
        end
      end
      send_config(config_set, 1 - pattern);
    end

    // Write every address that holds no setting, then read all 256, on one
    // stream per target so that the reads follow the writes. A register at
    // the wrong address, or an unused address that aliases one, then fails
    // the compare.
    note("config: every address of every port and of the top");
    for (int t = 0; t <= TARGET_TOP; t++) begin
      config_set = new();
      for (int a = 0; a < 256; a++)
        if (t == TARGET_TOP ? a != TREG_TB_CONTROL : !port_setting(a))
          config_set.write(t, a, ~register_pattern(t, a, 0));
      for (int a = 0; a < 256; a++)
        config_set.read(t, a);
      send_config(config_set, t % 2);
    end

    config_set = new();
    config_set.write_all_ports(PREG_MIN_GAP, 0);
    config_set.write_all_ports(PREG_BURST_WINDOW, 0);
    config_set.write_all_ports(PREG_BUCKET_RATE, 32'h1000);
    config_set.write_all_ports(PREG_BUCKET_DEPTH, 32'h04000);
    config_set.write_all_ports(PREG_CONTROL, 0);
    for (int v = 0; v < VENUES; v++) begin
      config_set.write_all_ports(PREG_ORIGIN_LO + v, 0);
      config_set.write_all_ports(PREG_ORIGIN_HI + v, 0);
    end
    send_config(config_set);

    // reads from both streams at once: order per target
    note("config: reads from both streams");
    for (int round = 0; round < 4; round++) begin
      frp_config west = new();
      frp_config east = new();
      for (int k = 0; k < 12; k++) begin
        west.read(k % 8, (k + round) % 7);
        east.read((k + 3) % 9, PREG_ORIGIN_LO + 3);
        west.read(TARGET_TOP, TREG_INFO);
        east.read(TARGET_TOP, TREG_TB_STATUS);
      end
      west.send(dma[0]);
      east.send(dma[1]);
      tick(random.span(0, 20));
    end
    wait_reads();

    // start by register, protected writes refused while running
    note("config: protected writes while running");
    config_set = new();
    config_set.write_all_ports(PREG_RATIO, 32'h0110);
    send_config(config_set);
    wait_refill();
    control(1);
    config_set = new();
    for (int p = 0; p < 8; p++) begin
      config_set.write(p, PREG_RATIO, 32'h0222);
      config_set.write(p, PREG_ORIGIN_LO + 1, 32'h5);
      config_set.write(p, PREG_MIN_GAP, 32'h7);
      config_set.read(p, PREG_RATIO);
      config_set.read(p, PREG_ORIGIN_LO + 1);
      config_set.read(p, PREG_MIN_GAP);
      config_set.read(p, PREG_STATUS);
    end
    config_set.read(TARGET_TOP, TREG_TB_STATUS);
    config_set.read(TARGET_TOP, TREG_TIME_LO);
    config_set.read(TARGET_TOP, TREG_TIME_HI);
    send_config(config_set, 1);
    for (int p = 0; p < 8; p++)
      if (!model.last_response[p][PREG_STATUS][1])
        fail($sformatf("port %0d: STATUS bit 1 not set by a refused write", p));

    // clear the flag, pause, write while paused, resume, stop
    note("config: STATUS bit 1 cleared, pause and resume");
    config_set = new();
    for (int p = 0; p < 8; p++) begin
      config_set.write(p, PREG_STATUS, 32'h2);
      config_set.read(p, PREG_STATUS);
    end
    send_config(config_set);
    control(2);
    config_set = new();
    config_set.read(TARGET_TOP, TREG_TIME_LO);
    config_set.read(TARGET_TOP, TREG_TB_STATUS);
    send_config(config_set);
    begin
      logic [31:0] paused_time = model.last_response[8][TREG_TIME_LO];
      tick(300);
      config_set = new();
      config_set.read(TARGET_TOP, TREG_TIME_LO);
      config_set.write(2, PREG_RATIO, 32'h0123);
      config_set.read(2, PREG_RATIO);
      config_set.read(2, PREG_STATUS);
      send_config(config_set, 1);
      if (model.last_response[8][TREG_TIME_LO] != paused_time)
        fail($sformatf("TIME_LO moved from %0d to %0d while paused", paused_time, model.last_response[8][TREG_TIME_LO]));
      if (model.last_response[2][PREG_RATIO] != 32'h0123)
        fail("RATIO write while paused was not taken");
    end
    control(4);
    tick(200);
    config_set = new();
    config_set.read(TARGET_TOP, TREG_TIME_LO);
    config_set.read(TARGET_TOP, TREG_TB_STATUS);
    send_config(config_set);
    control(8);
    config_set = new();
    config_set.read(TARGET_TOP, TREG_TIME_LO);
    config_set.read(TARGET_TOP, TREG_TIME_HI);
    config_set.read(TARGET_TOP, TREG_TB_STATUS);
    send_config(config_set);

    // start by pin, then a start write while running is ignored
    pulse_start();
    tick(100);
    control(1);
    config_set = new();
    config_set.read(TARGET_TOP, TREG_TIME_LO);
    send_config(config_set);
    if (model.last_response[8][TREG_TIME_LO] < 150)
      fail($sformatf("TIME_LO reads %0d after a start while running", model.last_response[8][TREG_TIME_LO]));
    control(8);

    // traffic with config records inside grants
    note("config: config records between records");
    foreach (dma[h])
      dma[h].config_inside_percent = 50;
    config_set = new();
    config_set.write_all_ports(PREG_MIN_GAP, 0);
    config_set.write_all_ports(PREG_BURST_WINDOW, 0);
    config_set.write_all_ports(PREG_CONTROL, 0);
    send_config(config_set);
    configure_fast();
    traffic(20);
    pulse_start();
    for (int k = 0; k < 6; k++) begin
      config_set = new();
      for (int p = 0; p < 8; p++) begin
        config_set.read(p, PREG_BEATS);
        config_set.read(p, PREG_RELEASED);
      end
      config_set.read(TARGET_TOP, TREG_GRANTS_WEST);
      config_set.read(TARGET_TOP, TREG_TIME_LO);
      config_set.send(dma[k % 2]);
      tick(150);
    end
    wait_drained("config traffic", 20000);
    read_counters();
  endtask

  // ---------------------------------------------------------------- pause and stalls
  task automatic test_pause();
    frp_config config_set;
    bring_up();
    config_set = new();
    config_set.write(0, PREG_MIN_GAP, 60);
    config_set.write(1, PREG_MIN_GAP, 30);
    config_set.write(1, PREG_BURST_WINDOW, 2000);
    config_set.write(2, PREG_BUCKET_RATE, 32'h0200);
    config_set.write(2, PREG_BUCKET_DEPTH, 256);
    config_set.write(2, PREG_CONTROL, 1);
    send_config(config_set);
    sinks[5].pattern = READY_RANDOM;
    sinks[5].random_percent = 40;
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 80; k++)
        add_data(p, (k * 7) % VENUES, 64 + (k % 4) * 64, 48'(200 + 50 * k));
    tick(1500);
    sinks[3].pattern = READY_LOW;
    control(1);
    tick(1500);

    // pause: time holds and nothing new is due
    note("pause: paused for 1000 cycles");
    control(2);
    tick(1000);
    control(4);
    tick(1500);
    sinks[3].pattern = READY_ALWAYS;
    wait_drained("pause", 20000);

    // minimum gap
    begin
      frp_port_model port = model.ports[0];
      for (int i = 1; i < port.log_offered.size(); i++)
        if (port.log_offered[i] - port.log_offered[i - 1] < 56)
          fail($sformatf("port 0: first beats %0d cycles apart with MIN_GAP 60", port.log_offered[i] - port.log_offered[i - 1]));
    end

    // burst compression sends packets ahead of their due time
    begin
      frp_port_model port = model.ports[1];
      int early = 0;
      for (int i = 1; i < port.log_offered.size(); i++) begin
        if (port.log_offered[i] - port.log_offered[i - 1] < 26)
          fail($sformatf("port 1: first beats %0d cycles apart with MIN_GAP 30", port.log_offered[i] - port.log_offered[i - 1]));
        if (port.log_offered[i] < model.time_base.first_start_low + port.log_due[i])
          early++;
      end
      note($sformatf("pause: %0d packets sent early by burst compression", early));
      if (early < 20)
        fail($sformatf("port 1: only %0d packets went early in the burst window", early));
    end

    // The bucket, shallower than a packet, is switched off for one cycle at a
    // time, so a release made in that cycle takes more than the bucket holds.
    note("pause: bucket off for single cycles on port 6");
    config_set = new();
    config_set.write(6, PREG_BUCKET_DEPTH, 16);
    config_set.write(6, PREG_BUCKET_RATE, 32'h0001);
    config_set.write(6, PREG_CONTROL, 1);
    send_config(config_set);
    for (int k = 0; k < 6; k++)
      add_data(6, k, 64, 48'(1));
    tick(600);
    for (int k = 0; k < 6; k++) begin
      config_set = new();
      config_set.write(6, PREG_CONTROL, 0);
      config_set.write(6, PREG_CONTROL, 1);
      config_set.read(6, PREG_CONTROL);
      send_config(config_set);
      tick(40);
    end
    config_set = new();
    config_set.write(6, PREG_CONTROL, 0);
    config_set.write(6, PREG_BUCKET_DEPTH, 32'h04000);
    config_set.write(6, PREG_BUCKET_RATE, 32'h1000);
    send_config(config_set);
    wait_drained("bucket off for single cycles", 5000);

    // token bucket: bytes over any span stay within depth plus rate
    begin
      frp_port_model port = model.ports[2];
      for (int i = 0; i < port.log_offered.size(); i++) begin
        int bytes = 0;
        for (int j = i; j < port.log_offered.size(); j++) begin
          bytes += port.log_length[j];
          if (longint'(bytes) > 256 + 2 * (port.log_offered[j] - port.log_offered[i]) + 96)
            fail($sformatf("port 2: %0d bytes in %0d cycles with the bucket at 2 bytes a cycle",
                           bytes, port.log_offered[j] - port.log_offered[i]));
        end
      end
    end
    read_counters();
    release_queues();
  endtask

  // The sizes end the read-ahead of a stalled port inside a packet, on a
  // packet boundary and among mixed sizes.
  function automatic int queue_length(int port, int index);
    int lengths[8] = '{64, 1518, 304, 320, 288, 96, 0, 60};
    int mixed[3] = '{200, 60, 1000};
    return (port == 6) ? mixed[index % 3] : lengths[port];
  endfunction

  task automatic release_queues();
    frp_config config_set;
    note("pause: release queues filled behind MAC ports stalled from the start");
    control(8);
    config_set = new();
    config_set.write_all_ports(PREG_MIN_GAP, 0);
    config_set.write_all_ports(PREG_BURST_WINDOW, 0);
    config_set.write_all_ports(PREG_CONTROL, 0);
    send_config(config_set);
    set_ready(READY_LOW);
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 10; k++)
        add_data(p, k % VENUES, queue_length(p, k), 48'(100 + 10 * k));
    tick(1500);
    pulse_start();
    tick(800);
    config_set = new();
    config_set.read_all_ports(PREG_RELEASED);
    send_config(config_set);
    for (int p = 0; p < 8; p++) begin
      note($sformatf("pause: port %0d released %0d packets with its MAC port stalled",
                     p, model.last_response[p][PREG_RELEASED] - model.ports[p].released.value));
      if (model.ports[p].exact_released == 0)
        fail($sformatf("bench: RELEASED of port %0d was not judged exactly", p));
    end
    set_ready(READY_ALWAYS);
    wait_drained("release queues", 5000);
  endtask

  // ---------------------------------------------------------------- second review cases
  task automatic test_review();
    bring_up();
    configure_fast();

    // a large record behind small ones that drained the ring
    note("review: a 1518-byte record after small packets");
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < RING / 5; k++)
        add_data(p, p, 64, 48'(k));
      add_data(p, p, 1518, 48'(RING / 5));
      add_data(p, p, 1518, 48'(RING / 5 + 1));
      for (int k = 0; k < 5; k++)
        add_data(p, p, 64, 48'(RING / 5 + 10 + k));
    end
    pulse_start();
    wait_drained("large record", 15000);

    // empty venues keep asking after paired grant ends: ports 0 and 4 alone
    // spin, the others hold full rings behind stalled MAC ports
    note("review: grant markers of one port side by side");
    foreach (dma[h])
      dma[h].adjacent_markers = 0;
    for (int p = 0; p < 8; p++)
      if (p % 4 != 0) begin
        sinks[p].pattern = READY_LOW;
        for (int k = 0; k < 16 * 26; k++)
          add_data(p, k % VENUES, 64, 48'(100 + k));
      end
    tick(2500);
    begin
      int requests_before[2];
      requests_before[0] = model.ports[0].requests.value;
      requests_before[1] = model.ports[4].requests.value;
      tick(1500);
      if (model.ports[0].requests.value - requests_before[0] < 30 || model.ports[4].requests.value - requests_before[1] < 30)
        fail($sformatf("requests of the idle ports stopped: %0d and %0d in 1500 cycles",
                       model.ports[0].requests.value - requests_before[0], model.ports[4].requests.value - requests_before[1]));
    end
    foreach (dma[h]) begin
      note($sformatf("review: stream %0d carried %0d markers, %0d adjacent pairs of one port",
                     h, dma[h].markers_sent, dma[h].adjacent_markers));
      if (dma[h].adjacent_markers == 0)
        fail($sformatf("bench: stream %0d never carried two markers of one port in one beat", h));
    end
    set_ready(READY_ALWAYS);
    wait_drained("full rings", 15000);
    read_counters();
    empty_venues();
  endtask

  // one window of the busy ports
  task automatic busy_window(bit busy[8], output int beats, output int spine, output int empty);
    frp_config config_set;
    int spine_start;
    int empty_start = 0;
    int window = 3000;
    for (int p = 0; p < 8; p++) begin
      sinks[p].pattern = busy[p] ? READY_THREE_OF_FOUR : READY_ALWAYS;
      sinks[p].window_beats = 0;
      if (busy[p])
        for (int k = 0; k < 1400; k++)
          add_data(p, k % VENUES, 64, 48'(k));
    end
    tick(600);
    pulse_start();
    window_start = cycle + 800;
    window_end = window_start + window;
    tick(800);
    for (int p = 0; p < 8; p++)
      if (!busy[p])
        empty_start += int'(model.ports[p].empty_grants.value);
    config_set = new();
    config_set.read(TARGET_TOP, TREG_SPINE_BEATS_WEST);
    config_set.send(dma[1]);
    tick(window);
    spine_start = int'(model.last_response[8][TREG_SPINE_BEATS_WEST]);
    config_set = new();
    config_set.read(TARGET_TOP, TREG_SPINE_BEATS_WEST);
    send_config(config_set, 1);
    spine = (int'(model.last_response[8][TREG_SPINE_BEATS_WEST]) - spine_start) * 1000 / window;
    beats = 1000000;
    empty = -empty_start;
    for (int p = 0; p < 8; p++)
      if (busy[p] && sinks[p].window_beats * 1000 / window < beats)
        beats = sinks[p].window_beats * 1000 / window;
      else if (!busy[p])
        empty += int'(model.ports[p].empty_grants.value);
    empty = empty * 1000 / window;

    // wait for the busy ports alone, since full rings elsewhere stay
    begin
      int waited = 0;
      bit left = 1;
      while (left && waited < 20000) begin
        tick(100);
        waited += 100;
        left = 0;
        for (int p = 0; p < 8; p++)
          if (busy[p]) begin
            if (model.ports[p].pending_total() > 0 || model.ports[p].current != null)
              left = 1;
            for (int v = 0; v < VENUES; v++)
              if (dma[p / 4].queued_venue(p, v) > 0)
                left = 1;
          end
      end
      if (left)
        fail("review: the busy ports still hold packets");
    end
    control(8);
  endtask

  // busy ports beside empty venues
  task automatic empty_venues();
    frp_config config_set;
    bit busy[8];
    int beats[3];
    int spine[3];
    int empty[3];
    control(8);
    foreach (dma[h])
      dma[h].latency = 8;
    config_set = new();
    config_set.write_all_ports(PREG_RATIO, 32'h0100);
    send_config(config_set);
    wait_refill();

    // stream port 0 beside full rings due far out
    note("review: port 0 at full rate beside full rings");
    for (int p = 1; p < 8; p++)
      for (int v = 0; v < VENUES; v++) begin
        add_data(p, v, MAX_DATA_BYTES, 48'd1000000);
        add_data(p, v, MAX_DATA_BYTES, 48'd1000000);
        add_data(p, v, (RING - 2 * MAX_RECORD_LINES - 2) * 16, 48'd1000000);
      end
    tick(3000);
    foreach (busy[p])
      busy[p] = (p == 0);
    busy_window(busy, beats[0], spine[0], empty[0]);

    // release the full rings at ratio 0
    config_set = new();
    for (int p = 1; p < 8; p++)
      config_set.write(p, PREG_RATIO, 32'h0000);
    send_config(config_set);
    wait_refill();
    pulse_start();
    wait_drained("full rings released", 20000);
    control(8);
    config_set = new();
    config_set.write_all_ports(PREG_RATIO, 32'h0100);
    send_config(config_set);
    wait_refill();

    // stream port 0 beside empty venues on every other port
    note("review: port 0 at full rate beside empty venues on every other port");
    tick(500);
    busy_window(busy, beats[1], spine[1], empty[1]);

    // stream three busy ports in each half
    note("review: ports 0 to 2 and 4 to 6 at full rate beside empty ports 3 and 7");
    foreach (busy[p])
      busy[p] = (p % 4 != 3);
    busy_window(busy, beats[2], spine[2], empty[2]);

    $display("FIGURE busy_port_beats_per_kcycle_full_rings %0d", beats[0]);
    $display("FIGURE busy_port_beats_per_kcycle_empty_venues %0d", beats[1]);
    $display("FIGURE busy_port_beats_per_kcycle_three_busy %0d", beats[2]);
    $display("FIGURE spine_beats_per_kcycle_west_full_rings %0d", spine[0]);
    $display("FIGURE spine_beats_per_kcycle_west_empty_venues %0d", spine[1]);
    $display("FIGURE spine_beats_per_kcycle_west_three_busy %0d", spine[2]);
    $display("FIGURE empty_grants_per_kcycle_empty_venues %0d", empty[1]);
    $display("FIGURE empty_grants_per_kcycle_three_busy %0d", empty[2]);
    foreach (beats[i])
      if (beats[i] < 750)
        fail($sformatf("review: a busy port took %0d beats per 1,000 cycles in case %0d, below 750", beats[i], i));
  endtask

  // ---------------------------------------------------------------- random traffic
  task automatic test_random();
    frp_config config_set;
    foreach (dma[h]) begin
      dma[h].lanes_low = 1;
      dma[h].lanes_high = 4;
      dma[h].bubble_percent = 10;
      dma[h].empty_beat_percent = 2;
      dma[h].config_inside_percent = 30;
      dma[h].latency = random.span(1, 30);
    end
    prefetch_ready_percent = 80;
    foreach (sinks[p]) begin
      sinks[p].pattern = READY_RANDOM;
      sinks[p].random_percent = random.span(40, 95);
    end
    bring_up(random.span(16, 40));
    config_set = new();
    for (int p = 0; p < 8; p++) begin
      config_set.write(p, PREG_RATIO, random.span(16'h0020, 16'h0180));
      config_set.write(p, PREG_MIN_GAP, random.chance(50) ? 0 : random.span(0, 20));
      config_set.write(p, PREG_BURST_WINDOW, random.chance(50) ? 0 : random.span(0, 300));
      for (int v = 0; v < VENUES; v++)
        if (random.chance(30))
          config_set.write(p, PREG_ORIGIN_LO + v, random.span(0, 200));
    end
    send_config(config_set, int'(random.below(2)));
    wait_refill();
    traffic(90);
    pulse_start();
    for (int k = 0; k < 10; k++) begin
      tick(800);
      config_set = new();
      for (int r = 0; r < 6; r++)
        config_set.read(int'(random.below(9)), int'(random.below(16)));
      config_set.send(dma[k % 2]);
      if (k == 5) begin
        control(2);
        tick(300);
        control(4);
      end
    end
    wait_drained("random traffic", 40000);
    read_counters();
  endtask

  // ---------------------------------------------------------------- due times
  localparam int DUE_PAIRS = 20;
  localparam int DUE_FIRST = 500;
  localparam int DUE_SPACING = 100;

  // Last records end at these words past the ring end or past its middle,
  // which give every bit of the word both values.
  int wrap_offsets[8] = '{0, 85, 42, 51, 76, 15, 48, 90};

  // ring pointer per venue after landing
  int due_pointer[8][VENUES];

  // expected order of each pair
  int pair_port[$];
  int pair_first_venue[$];
  logic [47:0] pair_first_stamp[$];
  int pair_second_venue[$];
  logic [47:0] pair_second_stamp[$];

  function automatic void due_record(int port, int venue, int lines, logic [47:0] timestamp);
    int length = (lines - 1) * 16;
    if (length > MAX_DATA_BYTES)
      length = MAX_DATA_BYTES;
    add_data(port, venue, length, timestamp);
    due_pointer[port][venue] = (due_pointer[port][venue] + lanes_of(length)) % RING;
  endfunction

  function automatic logic [47:0] ceil_elapsed(longint target, logic [15:0] ratio);
    return 48'((target * 256 + longint'(ratio) - 1) / longint'(ratio));
  endfunction

  // pick an elapsed time near a cycle boundary
  function automatic logic [47:0] edge_elapsed(longint target, logic [15:0] ratio, bit high);
    logic [47:0] base = ceil_elapsed(target, ratio);
    logic [47:0] best = base;
    int best_score = -1;
    int spread = 4096 / int'(ratio);
    for (int t = 0; t < 24; t++) begin
      logic [47:0] elapsed = base + 48'(random.below(spread > 1 ? spread : 1));
      logic [63:0] product = 64'(elapsed) * 64'(ratio);
      int fraction = int'(product[7:0]);
      int score = high ? fraction : 255 - fraction;
      if (score > best_score) begin
        best_score = score;
        best = elapsed;
      end
    end
    return best;
  endfunction

  // Ratio shapes: just above 1 with the low bits set, below 1 where dues can
  // tie, dense bit patterns of growing size, and anything up to the largest.
  function automatic logic [15:0] due_ratio(int round);
    logic [15:0] dense = 16'(random.next()) | 16'(random.next());
    logic [15:0] value;
    case (round % 6)
      0: value = 16'h0103 | 16'(random.below(256));
      1: value = 16'h0080 | 16'(random.below(128));
      2: value = dense & 16'h03FF | 16'h0100;
      3: value = dense & 16'h00FF | 16'h0040;
      4: value = dense & 16'h0FFF | 16'h0400;
      default: value = dense | 16'(random.next()) | 16'h0100;
    endcase
    return value;
  endfunction

  task automatic due_round(int round);
    frp_config config_set = new();
    logic [15:0] ratio[8];
    logic [47:0] origin[8][VENUES];
    int pair_start = pair_port.size();
    int early[8][VENUES];
    int log_start[8];
    int order_list[8] = '{0, 4, 1, 5, 2, 6, 3, 7};
    longint tail_due;

    note($sformatf("due: round %0d", round));
    for (int p = 0; p < 8; p++) begin
      log_start[p] = model.ports[p].log_venue.size();
      ratio[p] = due_ratio(round);
      if (trace)
        note($sformatf("due: port %0d ratio %04h", p, ratio[p]));
      for (int v = 0; v < VENUES; v++) begin
        logic [63:0] bits = random.next();
        origin[p][v] = {2'b01, bits[45:0]};
        early[p][v] = 0;
      end

      // add a record ahead of its origin
      due_record(p, 0, 5, origin[p][0] - 48'(1 + random.below(1000)));
      early[p][0]++;

      // Pairs of venues due within three cycles of each other where the ratio
      // allows it. Each pair is due after the last, so every venue stays in due order.
      tail_due = DUE_FIRST;
      for (int k = 0; k < DUE_PAIRS && tail_due < DUE_FIRST + DUE_SPACING * DUE_PAIRS; k++) begin
        longint target = tail_due;
        logic [47:0] elapsed_x = edge_elapsed(target, ratio[p], k % 2);
        logic [47:0] due_x = due_time(elapsed_x, 48'd0, ratio[p]);
        logic [47:0] elapsed_y = elapsed_x;
        logic [47:0] due_y = due_x;
        int venue_x;
        int venue_y;
        bit found = 0;
        for (int t = 0; t < 40 && !found; t++) begin
          longint want = longint'(due_x) + random.span(-3, 3);
          logic [47:0] candidate = ceil_elapsed(want, ratio[p]) + 48'(random.below(ratio[p] < 16'h0100 ? 3 : 1));
          if (candidate != elapsed_x && due_time(candidate, 48'd0, ratio[p]) == 48'(want)) begin
            elapsed_y = candidate;
            due_y = 48'(want);
            found = 1;
          end
        end
        if (!found) begin
          elapsed_y = elapsed_x + 48'd1;
          due_y = due_time(elapsed_y, 48'd0, ratio[p]);
        end
        venue_x = int'(random.below(VENUES));
        venue_y = (venue_x + 1 + int'(random.below(VENUES - 1))) % VENUES;
        due_record(p, venue_x, 5 + int'(random.below(14)), origin[p][venue_x] + elapsed_x);
        due_record(p, venue_y, 5 + int'(random.below(14)), origin[p][venue_y] + elapsed_y);
        early[p][venue_x]++;
        early[p][venue_y]++;
        tail_due = longint'((due_x > due_y) ? due_x : due_y) + DUE_SPACING;
        pair_port.push_back(p);
        if (due_x < due_y || (due_x == due_y && venue_x < venue_y)) begin
          pair_first_venue.push_back(venue_x);
          pair_first_stamp.push_back(origin[p][venue_x] + elapsed_x);
          pair_second_venue.push_back(venue_y);
          pair_second_stamp.push_back(origin[p][venue_y] + elapsed_y);
        end else begin
          pair_first_venue.push_back(venue_y);
          pair_first_stamp.push_back(origin[p][venue_y] + elapsed_y);
          pair_second_venue.push_back(venue_x);
          pair_second_stamp.push_back(origin[p][venue_x] + elapsed_x);
        end
      end

      // End each ring's last record at a chosen word, for half of the venues
      // past the ring end and for the others inside the ring, so that the
      // pointer that header fetch restarts from takes every bit pattern.
      for (int v = 0; v < VENUES; v++) begin
        bit crossing = (v + round) % 2 == 0;
        int target = wrap_offsets[(v + p + round) % 8] + (crossing ? 0 : RING / 2);
        int distance;
        int least;
        int most;
        int last_lines;
        int gap;
        int fillers;
        distance = crossing ? RING + target - due_pointer[p][v] : target - due_pointer[p][v];
        least = (crossing && target >= 5) ? target + 1 : 5;
        most = crossing ? MAX_RECORD_LINES : target;
        if (distance < least)
          distance += RING;
        if (most > distance)
          most = distance;
        if (most > MAX_RECORD_LINES)
          most = MAX_RECORD_LINES;
        do begin
          last_lines = least + int'(random.below(most - least + 1));
          gap = distance - last_lines;
        end while (gap != 0 && gap < 5);
        fillers = (gap + MAX_RECORD_LINES - 1) / MAX_RECORD_LINES;
        for (int f = 0; f < fillers; f++) begin
          int lines = gap / (fillers - f);
          gap -= lines;
          due_record(p, v, lines, origin[p][v] + ceil_elapsed(tail_due + 10 * f, ratio[p]));
        end
        due_record(p, v, last_lines, origin[p][v] + ceil_elapsed(tail_due + 40 + 5 * v, ratio[p]));
        if (due_pointer[p][v] != target)
          fail($sformatf("bench: port %0d venue %0d ring pointer %0d after its last record, expected %0d",
                         p, v, due_pointer[p][v], target));
      end
    end

    // Protected writes while the records land, one port in eight in turn,
    // so that each flush meets the header reads started by the one before.
    tick(150);
    for (int j = 0; j <= 2 * VENUES; j++)
      foreach (order_list[i]) begin
        int p = order_list[i];
        if (j == 0)
          config_set.write(p, PREG_RATIO, 32'(ratio[p]));
        else if (j <= VENUES)
          config_set.write(p, PREG_ORIGIN_LO + j - 1, origin[p][j - 1][31:0]);
        else
          config_set.write(p, PREG_ORIGIN_HI + j - 1 - VENUES, 32'(origin[p][j - 1 - VENUES][47:32]));
      end
    send_config(config_set, round % 2);

    // wait for the pairs to land
    begin
      int waited = 0;
      bit landed = 0;
      while (!landed && waited < 6000) begin
        tick(50);
        waited += 50;
        landed = 1;
        foreach (early[p, v])
          if (model.ports[p].venues[v].pending.size() < early[p][v])
            landed = 0;
      end
      if (!landed)
        fail("due: the pairs did not land before the start");
    end
    wait_refill();
    pulse_start();
    wait_drained($sformatf("due round %0d", round), 30000);
    control(8);

    // check the order of each pair
    for (int i = pair_start; i < pair_port.size(); i++) begin
      frp_port_model port = model.ports[pair_port[i]];
      int first = -1;
      int second = -1;
      for (int n = log_start[pair_port[i]]; n < port.log_venue.size(); n++) begin
        if (port.log_venue[n] == pair_first_venue[i] && port.log_timestamp[n] == pair_first_stamp[i])
          first = n;
        if (port.log_venue[n] == pair_second_venue[i] && port.log_timestamp[n] == pair_second_stamp[i])
          second = n;
      end
      if (first < 0 || second < 0)
        fail($sformatf("due: port %0d pair %0d was not delivered", pair_port[i], i - pair_start));
      else if (second < first)
        fail($sformatf("due: port %0d venue %0d (due %0d) left before venue %0d (due %0d)", pair_port[i],
                       port.log_venue[second], port.log_due[second], port.log_venue[first], port.log_due[first]));
    end
  endtask

  task automatic test_due();
    foreach (dma[h]) begin
      dma[h].lanes_low = 1;
      dma[h].lanes_high = 4;
    end
    bring_up();
    foreach (due_pointer[p, v])
      due_pointer[p][v] = 0;
    for (int round = 0; round < 6; round++)
      due_round(round);
    note($sformatf("due: %0d pairs checked for their order", pair_port.size()));
    due_ends();
    read_counters();
  endtask

  // elapsed time for a product at a power of two
  function automatic logic [47:0] product_elapsed(int power, logic [15:0] ratio, bit above);
    longint target = longint'(1) << power;
    longint elapsed = above ? (target + longint'(ratio) - 1) / longint'(ratio) : (target - 1) / longint'(ratio);
    if (elapsed > longint'(48'hFFFF_FFFF_FFFF))
      elapsed = longint'(48'hFFFF_FFFF_FFFF);
    return 48'(elapsed);
  endfunction

  // due times at the ends of the ranges
  task automatic due_ends();
    localparam logic [47:0] TOP = 48'hFFFF_FFFF_FFFF;
    logic [15:0] end_ratios[8] = '{16'h0001, 16'hFFFF, 16'h8000, 16'h00FF, 16'h0100, 16'h0101, 16'h7FFF, 16'hFFFE};
    logic [47:0] stamp[8][VENUES];
    logic [47:0] origin[8][VENUES];
    frp_config config_set = new();
    note("due: timestamps, origins and ratios at the ends of their ranges");
    for (int p = 0; p < 8; p++) begin
      logic [15:0] ratio = end_ratios[p];
      logic [47:0] elapsed;
      origin[p][0] = TOP - ceil_elapsed(1500 + 7 * p, ratio);
      stamp[p][0] = TOP;
      origin[p][1] = TOP;
      stamp[p][1] = TOP - 48'd5;
      origin[p][2] = 48'd0;
      stamp[p][2] = ceil_elapsed(1800 + 5 * p, ratio);
      origin[p][3] = 48'd0;
      stamp[p][3] = TOP;
      elapsed = product_elapsed(55, ratio, 1);
      origin[p][4] = 48'd0;
      stamp[p][4] = elapsed;
      elapsed = product_elapsed(56, ratio, 0);
      origin[p][5] = TOP - elapsed;
      stamp[p][5] = TOP;
      elapsed = product_elapsed(56, ratio, 1);
      origin[p][6] = (elapsed == TOP) ? 48'd0 : 48'd1;
      stamp[p][6] = elapsed + origin[p][6];
      origin[p][7] = TOP - 48'd3;
      stamp[p][7] = 48'd0;
      for (int v = 8; v < VENUES; v++) begin
        origin[p][v] = 48'd0;
        stamp[p][v] = 48'd900;
      end
      config_set.write(p, PREG_RATIO, 32'(ratio));
      for (int v = 0; v < VENUES; v++) begin
        config_set.write(p, PREG_ORIGIN_LO + v, origin[p][v][31:0]);
        config_set.write(p, PREG_ORIGIN_HI + v, 32'(origin[p][v][47:32]));
        add_data(p, v, 64, stamp[p][v]);
        if (trace)
          note($sformatf("due: port %0d venue %0d due %0d", p, v, due_time(stamp[p][v], origin[p][v], ratio)));
      end
    end
    send_config(config_set);
    tick(1500);
    wait_refill();
    pulse_start();
    tick(2500);

    // check that the far dues stayed
    for (int p = 0; p < 8; p++)
      for (int v = 0; v < VENUES; v++) begin
        int want = (due_time(stamp[p][v], origin[p][v], end_ratios[p]) > 48'd100000) ? 1 : 0;
        if (model.ports[p].venues[v].pending.size() != want)
          fail($sformatf("due: port %0d venue %0d holds %0d packets, expected %0d (due %0d)", p, v,
                         model.ports[p].venues[v].pending.size(), want, due_time(stamp[p][v], origin[p][v], end_ratios[p])));
      end

    // move the origins of the waiting records up to them
    control(8);
    config_set = new();
    for (int p = 0; p < 8; p++)
      for (int v = 0; v < VENUES; v++)
        if (model.ports[p].venues[v].pending.size() > 0) begin
          logic [47:0] moved = stamp[p][v] - ceil_elapsed(300 + 10 * v, end_ratios[p]);
          config_set.write(p, PREG_ORIGIN_LO + v, moved[31:0]);
          config_set.write(p, PREG_ORIGIN_HI + v, 32'(moved[47:32]));
        end
    send_config(config_set);
    wait_refill();
    pulse_start();
    wait_drained("due range ends", 5000);
    control(8);
  endtask

  // ---------------------------------------------------------------- edges
  task automatic check_state(string where, logic [1:0] want);
    frp_config config_set = new();
    config_set.read(TARGET_TOP, TREG_TB_STATUS);
    send_config(config_set);
    if (model.last_response[8][TREG_TB_STATUS][1:0] != want)
      fail($sformatf("%s: TB_STATUS state %0d, expected %0d", where, model.last_response[8][TREG_TB_STATUS][1:0], want));
  endtask

  // reset with busy inputs after it
  task automatic edge_reset(bit start_first, bit start_second);
    frp_config west = new();
    frp_config east = new();
    @(posedge clk);
    rst_n <= 0;
    tick(8);
    west.read(TARGET_TOP, TREG_TB_STATUS);
    east.read(TARGET_TOP, TREG_INFO);
    west.send(dma[0]);
    east.send(dma[1]);
    tick(8);
    rst_n <= 1;
    replay_start <= start_first;
    @(posedge clk);
    if (!dma[0].valid || !dma[1].valid || prefetch_tready !== 1'b1)
      fail("bench: an input was idle in the first cycle after the reset");
    foreach (mac_tready[p])
      if (mac_tready[p] !== 1'b1)
        fail($sformatf("bench: mac%0d_tready low in the first cycle after the reset", p));
    if (start_second)
      replay_start <= 1;
    wait_flush();
    tick(100);
  endtask

  task automatic test_edges();
    frp_config config_set;
    int stopped_offsets = 0;
    int meeting = -1;
    bring_up();

    // hold responses with data requests
    note("edges: read responses and data requests held behind prefetch_tready");
    tick(300);
    prefetch_hold = 1;
    tick(60);
    config_set = new();
    config_set.read(0, PREG_INFO);
    config_set.read(3, PREG_RATIO);
    config_set.read(4, PREG_STATUS);
    config_set.read(7, PREG_BUCKET_RATE);
    config_set.read(TARGET_TOP, TREG_INFO);
    config_set.read(TARGET_TOP, TREG_TB_STATUS);
    config_set.send(dma[0]);
    tick(240);
    prefetch_log.delete();
    prefetch_logging = 1;
    prefetch_hold = 0;
    begin
      int waited = 0;
      int responses = 0;
      int requests_ahead = 0;
      int requests_after = 0;
      while (prefetch_log.size() < 24 && waited < 400) begin
        tick();
        waited++;
      end
      prefetch_logging = 0;
      foreach (prefetch_log[i])
        if (prefetch_log[i] == KIND_RESPONSE)
          responses++;
        else if (prefetch_log[i] == KIND_REQUEST && responses < 6)
          requests_ahead++;
        else if (prefetch_log[i] == KIND_REQUEST)
          requests_after++;
      note($sformatf("edges: %0d requests ahead of the 6 responses (two held in the output buffer at most), %0d after",
                     requests_ahead, requests_after));
      if (responses != 6)
        fail($sformatf("edges: %0d of 6 read responses among the first messages after the stall", responses));
      if (requests_ahead > 2)
        fail($sformatf("edges: %0d data requests went ahead of waiting read responses", requests_ahead));
      if (requests_after == 0)
        fail("bench: no data request waited behind the read responses");
    end
    wait_reads();

    // stop and pause with the strobe held
    note("edges: replay_start held high");
    @(posedge clk);
    replay_start <= 1;
    tick(100);
    check_state("replay_start rising", TB_RUNNING);
    control(8);
    tick(100);
    check_state("stop with replay_start held high", TB_STOPPED);
    control(1);
    control(2);
    tick(50);
    check_state("pause with replay_start held high", TB_PAUSED);
    control(4);
    control(8);
    tick(100);
    check_state("stop after resume with replay_start held high", TB_STOPPED);
    @(posedge clk);
    replay_start <= 0;
    tick(20);
    pulse_start();
    tick(80);
    check_state("replay_start rising again", TB_RUNNING);
    control(8);

    // Sweep the edge across the arrival of an empty TB_CONTROL write. The
    // write is taken in the cycle they meet, so exactly one offset stays stopped.
    note("edges: TB_CONTROL write and replay_start edge in one cycle");
    for (int offset = 1; offset <= 24; offset++) begin
      logic [1:0] state;
      int waited = 0;
      config_set = new();
      config_set.write(TARGET_TOP, TREG_TB_CONTROL, 32'h0);
      start_offset = offset;
      config_set.send(dma[offset % 2]);
      while ((start_offset >= 0 || start_at >= 0) && waited < 500) begin
        tick();
        waited++;
      end
      if (waited >= 500)
        fail("bench: the TB_CONTROL write was never taken");
      tick(40);
      config_set = new();
      config_set.read(TARGET_TOP, TREG_TB_STATUS);
      send_config(config_set);
      state = model.last_response[8][TREG_TB_STATUS][1:0];
      if (trace)
        note($sformatf("edges: edge %0d cycles after the write, state %0d", offset, state));
      if (state == TB_STOPPED) begin
        stopped_offsets++;
        meeting = offset;
      end else if (state != TB_RUNNING)
        fail($sformatf("edges: state %0d after an edge %0d cycles after the write", state, offset));
      control(8);
    end
    note($sformatf("edges: the write met the edge %0d cycles after its lane was taken", meeting));
    if (stopped_offsets != 1)
      fail($sformatf("edges: %0d of 24 edge offsets left replay stopped, expected exactly one", stopped_offsets));

    // raise replay_start as reset ends
    note("edges: replay_start rising with the end of reset");
    set_ready(READY_ALWAYS);
    edge_reset(1, 0);
    check_state("replay_start rising in the first cycle after reset", TB_STOPPED);
    @(posedge clk);
    replay_start <= 0;
    tick(4);
    edge_reset(0, 1);
    check_state("replay_start rising in the second cycle after reset", TB_RUNNING);
    config_set = new();
    config_set.read(TARGET_TOP, TREG_TIME_LO);
    send_config(config_set);
    @(posedge clk);
    replay_start <= 0;
    control(8);

    // stream back to back, then stall every port
    note("edges: back-to-back packets with spine writes into the same rings");
    foreach (dma[h]) begin
      dma[h].lanes_low = 4;
      dma[h].lanes_high = 4;
    end
    config_set = new();
    config_set.write_all_ports(PREG_RATIO, 32'h0100);
    send_config(config_set);
    wait_refill();
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 180; k++)
        add_data(p, k % VENUES, 64 + 16 * int'(random.below(28)), 48'(k));
    tick(400);
    pulse_start();
    tick(1500);
    note("edges: every MAC port stalled for 1500 cycles");
    set_ready(READY_LOW);
    tick(1500);
    set_ready(READY_ALWAYS);
    wait_drained("back-to-back", 30000);
    for (int p = 0; p < 8; p++) begin
      note($sformatf("edges: port %0d, %0d back-to-back pairs checked for idle beats", p, model.ports[p].back_to_back));
      if (model.ports[p].back_to_back < 50)
        fail($sformatf("bench: port %0d had only %0d back-to-back pairs", p, model.ports[p].back_to_back));
    end

    // One port of each half takes the whole stream in turn, so its banks are
    // written in every cycle of a grant while it streams long packets.
    for (int q = 0; q < 4; q++) begin
      note($sformatf("edges: ports %0d and %0d alone, spine writes at the full rate", q, q + 4));
      control(8);
      for (int k = 0; k < 30; k++)
        for (int h = 0; h < 2; h++)
          add_data(q + 4 * h, k % VENUES, (k % 3 == 0) ? 1518 : 256 + 16 * int'(random.below(60)), 48'(k));
      pulse_start();
      wait_drained($sformatf("ports %0d and %0d alone", q, q + 4), 20000);
    end
    for (int p = 0; p < 8; p++)
      note($sformatf("edges: port %0d, %0d back-to-back pairs checked in all", p, model.ports[p].back_to_back));
    read_counters();
  endtask

  // ---------------------------------------------------------------- helpers of the directed runs
  // bench settings back to their defaults between the tests of one run
  task automatic fresh_bench();
    foreach (dma[h])
      dma[h].defaults();
    prefetch_ready_percent = 100;
    prefetch_hold = 0;
    prefetch_allow = 0;
    foreach (sinks[p]) begin
      sinks[p].pattern = READY_ALWAYS;
      sinks[p].random_percent = 70;
    end
    start_at = -1;
    start_offset = -1;
    replay_start <= 0;
    window_start = 0;
    window_end = 0;
    foreach (next_timestamp[p, v])
      next_timestamp[p][v] = 0;
  endtask

  // read top registers on the east stream, which the west runs leave idle
  task automatic read_top(int addresses[$], output logic [31:0] values[$]);
    frp_config config_set = new();
    foreach (addresses[i])
      config_set.read(TARGET_TOP, addresses[i]);
    send_config(config_set, 1);
    values.delete();
    foreach (addresses[i])
      values.push_back(model.last_response[8][addresses[i]]);
  endtask

  function automatic frp_record make_record(logic [3:0] kind, int port, int venue, int length, bit end_of_grant,
                                            logic [47:0] timestamp = 48'd0);
    frp_record record = new(kind, port, venue, length, timestamp);
    record.end_of_grant = end_of_grant;
    return record;
  endfunction

  function automatic frp_record read_record(int target, int address);
    frp_record record = new(TYPE_CONFIG, 0, 0, 16, '0);
    record.accesses.push_back(access_lane(target, address, 0, 32'h0));
    return record;
  endfunction

  function automatic bit streams_idle();
    foreach (dma[h])
      if (dma[h].valid || dma[h].lane_data.size() > 0)
        return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------- grant answered in the cycle after its request
  // One request at a time leaves while prefetch_tready is held, with every
  // earlier grant ended, and the DMA answers it in the cycle after: the
  // answer's first lane is taken at the edge after the request's.
  task automatic test_grant_latency();
    logic [31:0] values[$];
    int addresses[$] = '{TREG_DROP_WEST, TREG_DROP_EAST, TREG_GRANTS_WEST, TREG_GRANTS_EAST};
    int let_through = 0;
    int answered_records = 0;
    int answered_markers = 0;
    bit record_seen[2] = '{0, 0};
    int record_port[2] = '{0, 5};
    int record_venue[2] = '{0, 2};
    int next_cycle_before;
    int delivered_before[8];
    int waited;

    bring_up();
    for (int p = 0; p < 8; p++)
      delivered_before[p] = model.ports[p].delivered;
    note("grant_latency: requests held, every grant ended");
    prefetch_hold = 1;
    waited = 0;
    while (!(model.halves[0].grants.size() == 0 && model.halves[1].grants.size() == 0 && streams_idle())
           && waited < 3000) begin
      tick();
      waited++;
    end
    if (waited >= 3000)
      fail("grant_latency: bench: the grants open at the hold never ended");
    tick(20);
    foreach (dma[h])
      dma[h].latency = 0;
    for (int i = 0; i < 2; i++)
      add_data(record_port[i], record_venue[i], 60, 48'd100);

    // one request a time, each with both grant FIFOs empty
    note("grant_latency: single requests, each answered in the cycle after");
    while ((!record_seen[0] || !record_seen[1]) && let_through < 96) begin
      int port;
      int venue;
      int half;
      int gaps;
      waited = 0;
      gaps = dma[0].answer_gap.size() + dma[1].answer_gap.size();
      prefetch_allow = 1;
      while (prefetch_allow > 0 && waited < 200) begin
        tick();
        waited++;
      end
      if (prefetch_allow > 0) begin
        note("grant_latency: no further request waits");
        prefetch_allow = 0;
        break;
      end
      let_through++;
      tick(40);
      if (prefetch_last[63:60] != KIND_REQUEST) begin
        fail($sformatf("grant_latency: bench: message %016h let through instead of a data request", prefetch_last));
        continue;
      end
      port = int'(prefetch_last[58:56]);
      venue = int'(prefetch_last[52:48]);
      half = port / 4;
      if (dma[0].answer_gap.size() + dma[1].answer_gap.size() != gaps + 1 || dma[half].answer_gap[$] != 1
          || dma[half].answer_grant[$] != port * 32 + venue)
        fail($sformatf("grant_latency: bench: the answer to port %0d venue %0d was not taken in the cycle after its request",
                       port, venue));
      if (model.halves[half].grants.size() != 0)
        fail($sformatf("grant_latency: bench: the model holds %0d grants after the answer to port %0d venue %0d",
                       model.halves[half].grants.size(), port, venue));
      if (model.ports[port].venues[venue].pending.size() > 0) begin
        answered_records++;
        for (int i = 0; i < 2; i++)
          if (port == record_port[i] && venue == record_venue[i])
            record_seen[i] = 1;
      end else
        answered_markers++;
      if (trace)
        note($sformatf("grant_latency: port %0d venue %0d answered in the cycle after its request", port, venue));
    end
    note($sformatf("grant_latency: %0d requests let through alone, %0d answered by a record, %0d by a bare marker",
                   let_through, answered_records, answered_markers));
    if (!record_seen[0] || !record_seen[1])
      fail("grant_latency: bench: the data requests of port 0 venue 0 and port 5 venue 2 did not both leave alone");
    if (answered_markers == 0)
      fail("grant_latency: bench: no empty grant was answered in the cycle after its request");

    // the record was written and the marker ended its grant: nothing dropped,
    // every grant counted, the venues ask again and the records leave
    prefetch_hold = 0;
    tick(400);
    read_top(addresses, values);
    if (values[0] != 0 || values[1] != 0)
      fail($sformatf("grant_latency: DROP_WEST reads %0d and DROP_EAST %0d after answers taken in the cycle after their requests, expected 0",
                     values[0], values[1]));
    if (values[2] + values[3] < let_through)
      fail($sformatf("grant_latency: GRANTS_WEST and GRANTS_EAST read %0d and %0d, fewer than the %0d grants answered alone",
                     values[2], values[3], let_through));
    foreach (dma[h])
      dma[h].latency = 4;
    pulse_start();
    wait_drained("answers in the cycle after", 6000);
    for (int i = 0; i < 2; i++)
      if (model.ports[record_port[i]].delivered == delivered_before[record_port[i]])
        fail($sformatf("grant_latency: the record answered in the cycle after its request never left port %0d", record_port[i]));

    // every request answered in the cycle after, from reset on
    note("grant_latency: every request answered in the cycle after, one 100-byte record in every venue");
    control(8);
    foreach (dma[h])
      dma[h].latency = 0;
    apply_reset(20);
    for (int p = 0; p < 8; p++) begin
      delivered_before[p] = model.ports[p].delivered;
      for (int v = 0; v < VENUES; v++)
        add_data(p, v, 100, 48'(300 + v));
    end
    next_cycle_before = dma[0].answers_next_cycle + dma[1].answers_next_cycle;
    wait_flush();
    tick(1500);
    read_top(addresses, values);
    note($sformatf("grant_latency: %0d answers taken in the cycle after their request; DROP %0d and %0d, GRANTS %0d and %0d",
                   dma[0].answers_next_cycle + dma[1].answers_next_cycle - next_cycle_before,
                   values[0], values[1], values[2], values[3]));
    if (dma[0].answers_next_cycle + dma[1].answers_next_cycle - next_cycle_before < 2 * VENUES)
      fail("grant_latency: bench: too few answers were taken in the cycle after their request");
    if (values[0] != 0 || values[1] != 0)
      fail($sformatf("grant_latency: DROP_WEST reads %0d and DROP_EAST %0d with every request answered in the cycle after, expected 0",
                     values[0], values[1]));
    // every venue's grant with its record, and the empty grant after it
    if (values[2] < 8 * VENUES || values[3] < 8 * VENUES)
      fail($sformatf("grant_latency: GRANTS_WEST reads %0d and GRANTS_EAST %0d after 1,500 cycles, expected at least %0d each",
                     values[2], values[3], 8 * VENUES));
    // venues with 96 lines free after their record go on asking
    if (RING - lanes_of(100) >= MAX_RECORD_LINES) begin
      logic [31:0] later[$];
      tick(1000);
      read_top(addresses, later);
      if (later[2] <= values[2] || later[3] <= values[3])
        fail($sformatf("grant_latency: GRANTS_WEST and GRANTS_EAST stopped at %0d and %0d", later[2], later[3]));
    end
    pulse_start();
    wait_drained("every request answered in the cycle after", 8000);
    for (int p = 0; p < 8; p++)
      if (model.ports[p].delivered - delivered_before[p] != VENUES)
        fail($sformatf("grant_latency: port %0d delivered %0d of its %0d records", p,
                       model.ports[p].delivered - delivered_before[p], VENUES));
    read_counters();
  endtask

  // ---------------------------------------------------------------- marker length fields
  // A grant marker and a flush marker take one lane whatever their length
  // field, so the config read in the lane after is answered and the grant
  // ends at the grant marker.
  task automatic marker_case(int half, bit flush_kind, int length, output bit passed);
    int port = half ? 6 : 0;
    int venue = half ? 1 : 3;
    int answered = 0;
    int requests_before;
    int waited = 0;
    frp_record marker = make_record(flush_kind ? TYPE_FLUSH : TYPE_MARKER, port, venue, length, !flush_kind);
    frp_record reading = read_record(TARGET_TOP, TREG_INFO);
    string what = $sformatf("%s marker with length field %0d on the %s stream", flush_kind ? "flush" : "grant",
                            length, half ? "east" : "west");
    passed = 1;
    foreach (model.response_target[i])
      if (model.response_target[i] == TARGET_TOP && model.response_address[i] == TREG_INFO)
        answered++;
    if (flush_kind) begin
      // inside an empty grant, ahead of its own marker
      dma[half].inject(marker, port, venue);
      dma[half].inject(reading, port, venue);
    end else begin
      dma[half].marker_instead(marker, port, venue);
      dma[half].trail(reading, port, venue);
    end
    while ((dma[half].injected[port % 4][venue].items.size() > 0 || dma[half].markers[port % 4][venue].items.size() > 0)
           && waited < 2000) begin
      tick();
      waited++;
    end
    requests_before = requests_seen[port][venue];
    if (waited >= 2000) begin
      fail($sformatf("marker_length: bench: no empty grant of port %0d venue %0d came for the %s", port, venue, what));
      passed = 0;
      return;
    end
    wait_reads(400);
    foreach (model.response_target[i])
      if (model.response_target[i] == TARGET_TOP && model.response_address[i] == TREG_INFO)
        answered--;
    if (answered != -1) begin
      fail($sformatf("marker_length: %s: the INFO read in the lanes after it got no response", what));
      passed = 0;
    end
    // the venue's grant ended at the marker, so the empty venue asks again
    waited = 0;
    while (requests_seen[port][venue] == requests_before && waited < 400) begin
      tick();
      waited++;
    end
    if (requests_seen[port][venue] == requests_before) begin
      fail($sformatf("marker_length: %s: port %0d venue %0d did not ask again within 400 cycles, its grant did not end at the marker",
                     what, port, venue));
      passed = 0;
    end
  endtask

  task automatic test_marker_length();
    int lengths[$];
    int failed = 0;
    int cases = 0;
    lengths.push_back(0);
    for (int k = 1; k <= 32; k++)
      lengths.push_back(k);
    lengths.push_back(100);
    lengths.push_back(65535);
    foreach (dma[h]) begin
      dma[h].lanes_low = 1;
      dma[h].lanes_high = 4;
    end
    bring_up();
    foreach (lengths[i])
      for (int kind = 0; kind < 2; kind++)
        for (int half = 0; half < 2; half++) begin
          bit passed;
          marker_case(half, kind, lengths[i], passed);
          cases++;
          if (!passed) begin
            // start again from a reset, so that each case is judged alone
            failed++;
            bring_up();
          end
        end
    note($sformatf("marker_length: %0d cases, %0d failed", cases, failed));
    tick(200);
    read_counters();
  endtask

  // ---------------------------------------------------------------- spine beat split rule
  localparam int SPLIT_PORT = 0;
  localparam int SPLIT_A = 1;
  localparam int SPLIT_B = 2;
  int split_stamp = 1000;

  // Fill a ring until its venue asks for less than 96 lines after an empty
  // grant, so that it asks no more while replay is stopped.
  function automatic void fill_quiet(int port, int venue);
    int lines = RING - 40;
    int k = 0;
    while (lines > 0) begin
      int take = (lines > MAX_RECORD_LINES) ? MAX_RECORD_LINES : lines;
      if (lines - take > 0 && lines - take < 5)
        take = lines - 5;
      add_data(port, venue, (take == MAX_RECORD_LINES) ? MAX_DATA_BYTES : (take - 1) * 16, 48'(2000 + 10 * k + venue));
      lines -= take;
      k++;
    end
  endfunction

  function automatic frp_record split_data(int venue, int lines, bit end_of_grant);
    split_stamp++;
    return make_record(TYPE_DATA, SPLIT_PORT, venue, (lines - 1) * 16, end_of_grant, 48'(split_stamp));
  endfunction

  function automatic frp_record split_marker(int venue, bit end_of_grant);
    return make_record(TYPE_MARKER, SPLIT_PORT, venue, 0, end_of_grant);
  endfunction

  // Both held venues have asked and nothing else waits at the west DMA; the
  // one asked first is the head grant, the other the next.
  task automatic split_ready(output int first, output int second);
    int waited = 0;
    while (!(dma[0].grants_waiting() == 2 && model.halves[0].grants.size() == 2 && streams_idle_west())
           && waited < 4000) begin
      tick();
      waited++;
    end
    tick(30);
    first = dma[0].waiting_grant(0) - SPLIT_PORT * 32;
    second = dma[0].waiting_grant(1) - SPLIT_PORT * 32;
    if (dma[0].grants_waiting() != 2 || model.halves[0].grants.size() != 2)
      fail($sformatf("split_rule: bench: %0d grants wait at the west DMA, the model holds %0d, expected the two held venues",
                     dma[0].grants_waiting(), model.halves[0].grants.size()));
  endtask

  function automatic bit streams_idle_west();
    return !dma[0].valid && dma[0].lane_data.size() == 0;
  endfunction

  // lines of a record of venue a whose last lane falls in a bank that the
  // first lanes of venue b's next record use (clash) or miss
  function automatic int clash_lines(int a_venue, int b_venue, bit clash);
    int a = model.ports[SPLIT_PORT].venues[a_venue].write_pointer;
    int b = model.ports[SPLIT_PORT].venues[b_venue].write_pointer;
    for (int lines = 5; lines < 13; lines++) begin
      int last_bank = (a + lines - 1) % 8;
      bit hit = 0;
      for (int k = 0; k < 3; k++)
        if (last_bank == (b + k) % 8)
          hit = 1;
      if (clash ? last_bank == b % 8 : !hit)
        return lines;
    end
    return 5;
  endfunction

  // beats of four lanes for all but the last lane of a record
  function automatic void lead_beats(int lines, ref int plan[$]);
    int left = lines - 1;
    while (left > 0) begin
      plan.push_back(left > 4 ? 4 : left);
      left -= (left > 4 ? 4 : left);
    end
  endfunction

  // One beat shape of the rule. The grant asked first (venue a) and the one
  // behind it (venue b) are answered by records in beats of the given lanes,
  // and the spine counters' growth is checked exactly.
  task automatic split_case(int shape);
    logic [31:0] counts_then[$];
    logic [31:0] counts_now[$];
    int addresses[$] = '{TREG_SPINE_BEATS_WEST, TREG_SPLIT_BEATS_WEST};
    frp_record records[$];
    int plan[$];
    string name;
    int want_spine;
    int want_split = 0;
    int grants = 1;
    int a;
    int b;
    int lines;
    int port;
    int venue;
    int total = 0;
    int waited = 0;
    split_ready(a, b);
    case (shape)
      // the first case of the rule: a grant end and a written header
      0: begin
        name = "[marker of grant a, end][header of grant b][payload x2] [payload x2]";
        records = '{split_marker(a, 1), split_data(b, 5, 1)};
        plan = '{4, 2};
        grants = 2;
      end
      1: begin
        name = "[payload x2][marker, no end][written header]";
        records = '{split_data(a, 5, 0), split_marker(a, 0), split_data(a, 5, 1)};
        plan = '{3, 4, 4};
      end
      2: begin
        name = "[payload][config header][config access][marker, end]";
        records = '{split_data(a, 5, 0), read_record(TARGET_TOP, TREG_INFO), split_marker(a, 1)};
        plan = '{4, 4};
      end
      3: begin
        name = "[payload][config header][config access][marker, no end]";
        records = '{split_data(a, 5, 0), read_record(TARGET_TOP, TREG_INFO), split_marker(a, 0), split_data(a, 5, 1)};
        plan = '{4, 4, 4, 1};
      end
      4: begin
        name = "[marker, no end][written header]";
        records = '{split_marker(a, 0), split_data(a, 5, 1)};
        plan = '{4, 2};
      end
      // a record too short to write ends inside the beat, between two writes
      5: begin
        name = "[payload][dropped header][its payload][written header]";
        records = '{split_data(a, 5, 0), make_record(TYPE_DATA, SPLIT_PORT, a, 16, 0, 48'd1000), split_data(a, 5, 1)};
        plan = '{4, 4, 4};
      end
      6: begin
        name = "[last lane of grant a][header of grant b], other banks";
        lines = clash_lines(a, b, 0);
        records = '{split_data(a, lines, 1), split_data(b, 5, 1)};
        lead_beats(lines, plan);
        plan.push_back(4);
        plan.push_back(2);
        grants = 2;
      end
      // beats that the rule does split
      7: begin
        name = "[marker of grant a, end][marker of grant b, end]";
        records = '{split_marker(a, 1), split_marker(b, 1)};
        plan = '{2};
        grants = 2;
        want_split = 1;
      end
      default: begin
        name = "[last lane of grant a][header of grant b], one bank";
        lines = clash_lines(a, b, 1);
        records = '{split_data(a, lines, 1), split_data(b, 5, 1)};
        lead_beats(lines, plan);
        plan.push_back(4);
        plan.push_back(2);
        grants = 2;
        want_split = 1;
      end
    endcase
    // one spine beat a beat, and one more for each split beat
    want_spine = plan.size() + want_split;

    read_top(addresses, counts_then);
    for (int g = 0; g < grants; g++)
      dma[0].take_grant(port, venue, lines);
    foreach (records[i])
      total += records[i].lanes();
    foreach (plan[i])
      total -= plan[i];
    if (total != 0)
      fail($sformatf("split_rule: bench: the beats of case %s do not hold its lanes", name));
    foreach (plan[i])
      dma[0].beat_plan.push_back(plan[i]);
    foreach (records[i])
      dma[0].emit(records[i]);
    while (!streams_idle_west() && waited < 500) begin
      tick();
      waited++;
    end
    tick(40);
    wait_reads();
    read_top(addresses, counts_now);
    note($sformatf("split_rule: %s (a = venue %0d, b = venue %0d): SPINE_BEATS_WEST +%0d (expected +%0d), SPLIT_BEATS_WEST +%0d (expected +%0d)",
                   name, a, b, counts_now[0] - counts_then[0], want_spine, counts_now[1] - counts_then[1], want_split));
    if (counts_now[0] - counts_then[0] != want_spine || counts_now[1] - counts_then[1] != want_split)
      fail($sformatf("split_rule: %s: SPINE_BEATS_WEST grew by %0d and SPLIT_BEATS_WEST by %0d, expected %0d and %0d",
                     name, counts_now[0] - counts_then[0], counts_now[1] - counts_then[1], want_spine, want_split));
  endtask

  task automatic test_split_rule();
    bring_up();

    // every west venue but two fills its ring and falls silent
    note("split_rule: west venues fill their rings and stop asking");
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < VENUES; v++)
        if (!(p == SPLIT_PORT && (v == SPLIT_A || v == SPLIT_B)))
          fill_quiet(p, v);
    begin
      int waited = 0;
      bit quiet = 0;
      while (!quiet && waited < 8000) begin
        tick(50);
        waited += 50;
        quiet = dma[0].queued() == 0;
        for (int p = 0; p < 4; p++)
          for (int v = 0; v < VENUES; v++)
            if (!(p == SPLIT_PORT && (v == SPLIT_A || v == SPLIT_B))
                && (model.ports[p].venues[v].open || !model.ports[p].venues[v].empty_wait))
              quiet = 0;
      end
      if (!quiet)
        fail("split_rule: bench: the filled west venues did not fall silent");
    end
    // The two empty venues keep asking; their grants now wait for the bench.
    // The shapes with a bare marker come first, while the rings are empty,
    // since a venue asks again after an empty grant only with 96 lines free.
    dma[0].hold[SPLIT_PORT][SPLIT_A] = 1;
    dma[0].hold[SPLIT_PORT][SPLIT_B] = 1;
    split_case(7);
    split_case(0);
    for (int shape = 1; shape <= 6; shape++)
      split_case(shape);
    split_case(8);

    // everything written leaves
    dma[0].hold[SPLIT_PORT][SPLIT_A] = 0;
    dma[0].hold[SPLIT_PORT][SPLIT_B] = 0;
    pulse_start();
    wait_drained("split rule", 12000);
    read_counters();
  endtask

  // ---------------------------------------------------------------- release order
  // records of one round, in the order they were written
  int order_port[$];
  int order_venue[$];
  logic [47:0] order_stamp[$];

  function automatic void order_record(int port, int venue, int length, logic [47:0] timestamp);
    add_data(port, venue, length, timestamp);
    order_port.push_back(port);
    order_venue.push_back(venue);
    order_stamp.push_back(timestamp);
  endfunction

  // shorten the longest records until they all fit one ring
  function automatic void fit_lengths(ref int lengths[$]);
    forever begin
      int lines = 0;
      int longest = 0;
      foreach (lengths[i]) begin
        lines += lanes_of(lengths[i]);
        if (lengths[i] > lengths[longest])
          longest = i;
      end
      if (lines <= RING - 8 || lengths[longest] <= MIN_DATA_BYTES)
        return;
      lengths[longest] = (lengths[longest] * 9 / 10 < MIN_DATA_BYTES) ? MIN_DATA_BYTES : lengths[longest] * 9 / 10;
    end
  endfunction

  // Venue x: one record due at the start, then records due long counts_then;
  // venue y: one record due just after x's first. Each of x's records wins
  // its decision in turn, and y's comes last.
  function automatic void order_variant(int port, int x, int y, logic [47:0] first_stamp, int lengths[$], int y_length);
    fit_lengths(lengths);
    order_record(port, x, lengths[0], first_stamp);
    for (int i = 1; i < lengths.size(); i++)
      order_record(port, x, lengths[i], 48'(random.below(int'(first_stamp) / 2)));
    order_record(port, y, y_length, first_stamp + 48'(1 + random.below(20)));
  endfunction

  // release order: at each decision the earliest due among the venues' heads
  // index of a venue's next record of the round from position start on
  function automatic int order_next(int port, int venue, int start);
    for (int i = start; i < order_port.size(); i++)
      if (order_port[i] == port && order_venue[i] == venue)
        return i;
    return -1;
  endfunction

  task automatic check_order(string where, int port, int log_start);
    frp_port_model state = model.ports[port];
    int head[VENUES];
    int total = 0;
    foreach (order_port[i])
      if (order_port[i] == port)
        total++;
    for (int v = 0; v < VENUES; v++)
      head[v] = order_next(port, v, 0);
    if (state.log_venue.size() - log_start != total) begin
      fail($sformatf("%s: port %0d released %0d packets, expected %0d", where, port, state.log_venue.size() - log_start, total));
      return;
    end
    for (int n = 0; n < total; n++) begin
      int best = -1;
      logic [47:0] best_due = '0;
      int seen = log_start + n;
      for (int v = 0; v < VENUES; v++)
        if (head[v] >= 0) begin
          logic [47:0] due = due_time(order_stamp[head[v]], state.origin[v], state.ratio);
          if (best < 0 || due < best_due) begin
            best = v;
            best_due = due;
          end
        end
      if (state.log_venue[seen] != best || state.log_timestamp[seen] != order_stamp[head[best]]) begin
        fail($sformatf("%s: port %0d packet %0d of %0d is venue %0d (due %0d), expected venue %0d (due %0d)",
                       where, port, n + 1, total, state.log_venue[seen], state.log_due[seen], best, best_due));
        return;
      end
      head[best] = order_next(port, best, head[best] + 1);
    end
  endtask

  task automatic order_round(string where, int round);
    int log_start[8];
    int total = 0;
    int waited = 0;
    for (int p = 0; p < 8; p++)
      log_start[p] = model.ports[p].log_venue.size();
    total = order_port.size();
    while (model.pending_packets() < total && waited < 8000) begin
      tick(20);
      waited += 20;
    end
    if (model.pending_packets() < total)
      fail($sformatf("%s: bench: only %0d of %0d records landed before the start", where, model.pending_packets(), total));
    tick(200);
    pulse_start();
    wait_drained(where, 12000);
    for (int p = 0; p < 8; p++)
      check_order(where, p, log_start[p]);
    control(8);
    order_port.delete();
    order_venue.delete();
    order_stamp.delete();
  endtask

  task automatic test_release_order();
    frp_config config_set = new();
    int scenario[$] = '{183, 105, 160, 1128, 125, 97};
    bring_up();
    config_set.write_all_ports(PREG_RATIO, 32'h0100);
    send_config(config_set);
    wait_refill();

    // Port 0: venue 0 holds records due 1000, then five due 0; venue 1 one
    // due 1010. The other ports hold the same shape on other venues.
    note("release_order: one venue wins every decision, written while stopped, tready high");
    for (int p = 0; p < 8; p++) begin
      int lengths[$];
      int x = (p == 0) ? 0 : (3 * p) % VENUES;
      int y = (p == 0) ? 1 : (x + p) % VENUES;
      if (p == 0)
        lengths = scenario;
      else
        for (int i = 0; i < 6; i++)
          lengths.push_back(random.span(MIN_DATA_BYTES, MAX_DATA_BYTES));
      if (p == 0) begin
        fit_lengths(lengths);
        order_record(0, 0, lengths[0], 48'd1000);
        for (int i = 1; i < lengths.size(); i++)
          order_record(0, 0, lengths[i], 48'd0);
        order_record(0, 1, (RING >= 128) ? 828 : 400, 48'd1010);
      end else
        order_variant(p, x, y, 48'd1000, lengths, random.span(MIN_DATA_BYTES, 900));
    end
    order_round("release_order: the case of port 0", 0);

    // venue pairs anywhere, more or fewer records, lengths of every size
    for (int round = 1; round <= 5; round++) begin
      note($sformatf("release_order: round %0d of one venue winning every decision", round));
      for (int p = 0; p < 8; p++) begin
        int lengths[$];
        int count = random.span(3, 8);
        int x = int'(random.below(VENUES));
        int y = (x + 1 + int'(random.below(VENUES - 1))) % VENUES;
        for (int i = 0; i < count; i++)
          lengths.push_back(random.chance(30) ? random.span(1000, MAX_DATA_BYTES) : random.span(MIN_DATA_BYTES, 400));
        order_variant(p, x, y, 48'(random.span(600, 1400)), lengths, random.span(MIN_DATA_BYTES, MAX_DATA_BYTES));
        if (random.chance(50)) begin
          int z = (y + 1 + int'(random.below(VENUES - 1))) % VENUES;
          if (z != x)
            order_record(p, z, random.span(MIN_DATA_BYTES, 600), 48'(1500 + random.below(100)));
        end
      end
      order_round($sformatf("release_order: round %0d", round), round);
    end

    // random traffic landing during replay, judged by the model's release order rule
    note("release_order: random traffic, every release judged against the heads in the rings");
    foreach (sinks[p]) begin
      sinks[p].pattern = READY_RANDOM;
      sinks[p].random_percent = random.span(60, 100);
    end
    foreach (dma[h]) begin
      dma[h].lanes_low = 1;
      dma[h].lanes_high = 4;
    end
    traffic(40);
    pulse_start();
    tick(1500);
    traffic(40);
    wait_drained("release_order: random traffic", 20000);
    read_counters();
  endtask

  // ---------------------------------------------------------------- STATUS after a protected write
  // A protected write accepted while stopped makes STATUS bit 0 read 0 from
  // the write on, in the very next ring slot, until the refill is done.
  task automatic test_status_flush();
    int order_list[8] = '{4, 0, 7, 3, 5, 1, 6, 2};
    int addresses[3] = '{PREG_RATIO, PREG_ORIGIN_LO, PREG_ORIGIN_HI};
    int cases = 0;
    bring_up();
    note("status_flush: three records buffered in every venue");
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 3; k++)
        for (int v = 0; v < VENUES; v++)
          add_data(p, v, 64 + 48 * k, 48'(400 + 20 * k + v));
    begin
      int waited = 0;
      while (model.pending_packets() < 8 * 3 * VENUES && waited < 8000) begin
        tick(20);
        waited += 20;
      end
      if (model.pending_packets() < 8 * 3 * VENUES)
        fail("status_flush: bench: the records did not land");
    end
    wait_refill();

    for (int round = 0; round < 3; round++)
      foreach (order_list[i]) begin
        int p = order_list[i];
        int half = (i + round) % 2;
        int address = addresses[round];
        logic [31:0] value;
        frp_config config_set = new();
        int first;
        int waited = 0;
        bit done = 0;
        if (address == PREG_RATIO)
          value = 32'h0100 + 32'(16 * (i + 1));
        else if (address == PREG_ORIGIN_LO)
          value = 32'(10 * i);
        else
          value = 32'h0;
        if (address != PREG_RATIO)
          address += (i + round) % VENUES;

        // bit 0 reads 1 before
        config_set.read(p, PREG_STATUS);
        send_config(config_set, half);
        if (model.last_response[p][PREG_STATUS][0] !== 1'b1)
          fail($sformatf("status_flush: port %0d STATUS reads %08h before the write, expected bit 0 set",
                         p, model.last_response[p][PREG_STATUS]));

        // the write and three reads in the ring slots after it
        config_set = new();
        config_set.write(p, address, value);
        for (int k = 0; k < 3; k++)
          config_set.read(p, PREG_STATUS);
        first = model.response_target.size();
        send_config(config_set, half);
        cases++;
        begin
          int k = 0;
          for (int n = first; n < model.response_target.size(); n++)
            if (model.response_target[n] == p && model.response_address[n] == PREG_STATUS) begin
              if (model.response_data[n][0] !== 1'b0)
                fail($sformatf("status_flush: port %0d STATUS read %0d after an accepted write of %02h reads %08h, expected bit 0 clear",
                               p, k + 1, address, model.response_data[n]));
              k++;
            end
          if (k != 3)
            fail($sformatf("status_flush: bench: %0d STATUS responses of port %0d after the write, expected 3", k, p));
        end

        // and rises again once the refill is done
        while (!done && waited < 3000) begin
          config_set = new();
          config_set.read(p, PREG_STATUS);
          send_config(config_set, half);
          done = model.last_response[p][PREG_STATUS][0] === 1'b1;
          waited += 20;
        end
        if (!done)
          fail($sformatf("status_flush: port %0d STATUS bit 0 did not rise again after the write of %02h", p, address));
      end
    note($sformatf("status_flush: %0d protected writes, each followed by three STATUS reads", cases));

    // the records leave with the new settings
    pulse_start();
    wait_drained("status flush", 12000);
    read_counters();
  endtask

  // ---------------------------------------------------------------- release order after a refill
  // Replay starts while the refill after a protected write may still run.
  // Releases wait for the refill, and once it is done every venue's head is
  // back in the tree, so the first release is the earliest head of all
  // venues. The port is alone, because a read of another port behind the
  // write would delay the start.
  task automatic refill_case(int port, int last, ref int early[8]);
    frp_config config_set = new();
    int address;
    logic [31:0] value;
    int log_start = model.ports[port].log_venue.size();
    string where = $sformatf("refill_order: port %0d, venue %0d landed last and due first", port, last);
    int waited = 0;

    // land one record in every other venue, then the one due first
    for (int v = 0; v < VENUES; v++)
      if (v != last)
        order_record(port, v, 60 + 8 * ((v + port) % 6), 48'd1);
    while (model.pending_packets() < VENUES - 1 && waited < 4000) begin
      tick(10);
      waited += 10;
    end
    tick(100);
    order_record(port, last, 60 + 8 * ((last + port) % 6), 48'd0);
    while (model.pending_packets() < VENUES && waited < 4000) begin
      tick(10);
      waited += 10;
    end
    if (model.pending_packets() < VENUES)
      fail($sformatf("%s: bench: only %0d of %0d records landed", where, model.pending_packets(), VENUES));
    tick(100);

    // write RATIO, an ORIGIN_LO or an ORIGIN_HI with the value it holds
    case (last % 3)
      0: begin
        address = PREG_RATIO;
        value = 32'h0100;
      end
      1: begin
        address = PREG_ORIGIN_LO + (last + port) % VENUES;
        value = 32'h0;
      end
      default: begin
        address = PREG_ORIGIN_HI + (last + port) % VENUES;
        value = 32'h0;
      end
    endcase
    config_set.write(port, address, value);

    // start once a STATUS read behind the write answers, so the write was taken
    config_set.read(port, PREG_STATUS);
    send_config(config_set);
    if (!model.last_response[port][PREG_STATUS][0])
      early[port]++;
    pulse_start();

    // check the merge of the venues' records by due time from the first release on
    wait_drained(where, 4000, 100);
    check_order(where, port, log_start);
    control(8);
    order_port.delete();
    order_venue.delete();
    order_stamp.delete();
  endtask

  task automatic test_refill_order();
    frp_config config_set = new();
    int early[8] = '{default: 0};
    bring_up();
    config_set.write_all_ports(PREG_RATIO, 32'h0100);
    send_config(config_set);
    wait_refill();
    for (int p = 0; p < 8; p++) begin
      note($sformatf("refill_order: port %0d, a protected write with each venue in turn landed last and due first", p));
      for (int last = 0; last < VENUES; last++)
        refill_case(p, last, early);
      note($sformatf("refill_order: port %0d, STATUS bit 0 read 0 behind the write at %0d of %0d starts",
                     p, early[p], VENUES));
    end
    read_counters();
  endtask

  // ---------------------------------------------------------------- a record landing as its venue wins
  // Ports 0 and 1 hold A on venue 0 and C, D on venue 1. Port 0's venue 0
  // gets B from the DMA a few cycles before A is due, so its leaf refills
  // while A wins, and C must still follow A with no idle cycle.
  bit landing_watch = 0;
  longint landing_edge = 0;
  longint landing_start = -1;
  longint landing_taken = -1;
  frp_record landing_record;
  longint landing_first[2][8];
  longint landing_last[2][8];
  int landing_packets[2];
  bit landing_open[2];

  // edges from the replay_start rise, B's header and the MAC handshakes
  always @(posedge clk) begin
    landing_edge++;
    if (landing_watch) begin
      if (replay_start === 1'b1 && landing_start < 0)
        landing_start = landing_edge;
      if (landing_record != null && landing_taken < 0 && ingest_tvalid[0] && ingest_tready[0] === 1'b1)
        for (int j = 0; j < LANES; j++)
          if (ingest_tkeep[0][16*j +: 16] != '0 && ingest_tdata[0][128*j +: 128] == landing_record.lane(0))
            landing_taken = landing_edge;
      for (int p = 0; p < 2; p++)
        if (mac_tvalid[p] === 1'b1 && mac_tready[p] === 1'b1) begin
          if (!landing_open[p] && landing_packets[p] < 8)
            landing_first[p][landing_packets[p]] = landing_edge;
          landing_open[p] = (mac_tlast[p] !== 1'b1);
          if (!landing_open[p]) begin
            if (landing_packets[p] < 8)
              landing_last[p][landing_packets[p]] = landing_edge;
            landing_packets[p]++;
          end
        end
    end
  end

  task automatic landing_round(logic [47:0] first_stamp, int taken_at, ref logic [31:0] late[2]);
    string where = $sformatf("landing_loop: A due %0d, B at S + %0d", first_stamp, taken_at);
    logic [47:0] stamps[4] = '{first_stamp, 48'd1036, 48'd1040, 48'd6032};
    int venues[4] = '{0, 1, 1, 0};
    int log_start[2];
    int waited = 0;
    longint release_at;
    int late_added = 0;
    frp_config config_set = new();

    // A on venue 0, C and D on venue 1, written while stopped, port 0's A last
    for (int p = 0; p < 2; p++) begin
      log_start[p] = model.ports[p].log_venue.size();
      if (p == 1)
        add_data(p, 0, 64, first_stamp);
      add_data(p, 1, 64, 48'd1036);
      add_data(p, 1, 64, 48'd1040);
    end
    while (model.pending_packets() < 5 && waited < 4000) begin
      tick(10);
      waited += 10;
    end

    // Hold port 0 venue 0's next grant as soon as A's grant is answered.
    // After an empty grant a venue asks only for a ring's worth of free
    // lines, which a ring of 96 lines holding A never has, so the request
    // held must be the one that follows A's grant.
    add_data(0, 0, 64, first_stamp);
    while (dma[0].queued_venue(0, 0) > 0 && waited < 4000) begin
      tick();
      waited++;
    end
    dma[0].hold[0][0] = 1;
    while (model.pending_packets() < 6 && waited < 4000) begin
      tick(10);
      waited += 10;
    end
    if (model.pending_packets() < 6)
      fail($sformatf("%s: bench: only %0d of 6 records landed", where, model.pending_packets()));
    wait_refill();

    // wait for the held grant at the head of the west DMA
    waited = 0;
    while (!(dma[0].waiting_grant(0) == 0 && streams_idle_west()) && waited < 2000) begin
      tick();
      waited++;
    end
    if (dma[0].waiting_grant(0) != 0)
      fail($sformatf("%s: bench: venue 0 of port 0 is not at the head of the west grants", where));

    landing_start = -1;
    landing_taken = -1;
    landing_record = null;
    foreach (landing_packets[p]) begin
      landing_packets[p] = 0;
      landing_open[p] = 0;
    end
    landing_watch = 1;

    // Drive the start after the falling edge, as every other input, so S is
    // the next edge. The simulator runs pulse_start()'s nonblocking drive
    // from an initial block as a blocking one at the edge itself.
    @(posedge clk);
    #(input_delay) replay_start = 1'b1;
    tick(3);
    #(input_delay) replay_start = 1'b0;

    // Release the grant two edges ahead. The DMA answers at the next edge
    // and offers the beat after it, so B's header is taken at the one after.
    while (landing_start < 0 || landing_edge < landing_start + taken_at - 2)
      @(negedge clk);
    if (landing_edge != landing_start + taken_at - 2)
      fail($sformatf("%s: bench: the grant was released at S + %0d", where, landing_edge - landing_start));
    landing_record = data_record(0, 0, 64, 48'd6032);
    dma[0].hold[0][0] = 0;
    wait_drained(where, 12000);
    landing_watch = 0;
    if (landing_taken != landing_start + taken_at) begin
      fail($sformatf("%s: bench: B's header taken at S + %0d, expected S + %0d", where,
                     (landing_taken < 0) ? -1 : landing_taken - landing_start, taken_at));
      control(8);
      return;
    end
    note($sformatf("%s: B's header taken at S + %0d", where, landing_taken - landing_start));

    // A, C, D and B in that order, C's first beat right after A's last
    for (int p = 0; p < 2; p++) begin
      frp_port_model state = model.ports[p];
      int released = state.log_venue.size() - log_start[p];
      int expected = (p == 0) ? 4 : 3;
      if (released != expected || landing_packets[p] != expected) begin
        fail($sformatf("%s: port %0d released %0d packets (%0d on the MAC), expected %0d",
                       where, p, released, landing_packets[p], expected));
        continue;
      end
      for (int i = 0; i < expected; i++)
        if (state.log_venue[log_start[p] + i] != venues[i] || state.log_timestamp[log_start[p] + i] != stamps[i])
          fail($sformatf("%s: port %0d packet %0d is venue %0d timestamp %0d, expected venue %0d timestamp %0d",
                         where, p, i + 1, state.log_venue[log_start[p] + i], state.log_timestamp[log_start[p] + i],
                         venues[i], stamps[i]));
      note($sformatf("%s: mac%0d A beats S + %0d to S + %0d, C from S + %0d, D from S + %0d", where, p,
                     landing_first[p][0] - landing_start, landing_last[p][0] - landing_start,
                     landing_first[p][1] - landing_start, landing_first[p][2] - landing_start));
      if (landing_first[p][1] != landing_last[p][0] + 1)
        fail($sformatf("%s: mac%0d C's first beat taken %0d edges after A's last and %0d after A's first, expected 1 after A's last",
                       where, p, landing_first[p][1] - landing_last[p][0], landing_first[p][1] - landing_first[p][0]));
    end

    // Releases follow each other by four cycles, so with A due after 1032
    // C and D leave after their due times, on port 1 as on port 0.
    release_at = longint'(first_stamp);
    for (int i = 1; i < 3; i++) begin
      release_at = (release_at + 4 > longint'(stamps[i])) ? release_at + 4 : longint'(stamps[i]);
      if (release_at > longint'(stamps[i]))
        late_added++;
    end

    // LATE grows by exactly that on both ports
    config_set.read(0, PREG_LATE);
    config_set.read(1, PREG_LATE);
    send_config(config_set, 1);
    for (int p = 0; p < 2; p++) begin
      logic [31:0] value = model.last_response[p][PREG_LATE];
      note($sformatf("%s: port %0d LATE reads %0d", where, p, value));
      if (value != late[p] + 32'(late_added))
        fail($sformatf("%s: port %0d LATE reads %0d, expected %0d", where, p, value, late[p] + 32'(late_added)));
      late[p] = value;
    end
    control(8);
  endtask

  task automatic test_landing_loop();
    frp_config config_set = new();
    logic [31:0] late[2] = '{0, 0};
    logic [47:0] first_stamps[5] = '{48'd1032, 48'd1033, 48'd1034, 48'd1035, 48'd1032};
    int taken_edges[5] = '{1031, 1031, 1031, 1031, 1030};
    bring_up();
    config_set.write_all_ports(PREG_RATIO, 32'h0100);
    send_config(config_set);
    wait_refill();
    sinks[0].pattern = READY_ALWAYS;
    sinks[1].pattern = READY_ALWAYS;
    // The last round lands B one edge earlier, so a start taken one edge
    // off still puts B's landing as close to A's decision as the first.
    foreach (first_stamps[i]) begin
      note($sformatf("landing_loop: round %0d, A due %0d, B's header taken at S + %0d", i + 1, first_stamps[i],
                     taken_edges[i]));
      landing_round(first_stamps[i], taken_edges[i], late);
    end
    read_counters();
  endtask

  // ---------------------------------------------------------------- release order under spine writes
  // Ports 0 and 1 hold sixteen records on venue 0, the first due 1000 and
  // the others due 0, and one on venue 1 due 1010. Every west grant waits
  // until the edge S + traffic_at, and from then on port 0's venues 2 to 7
  // take records that are never due, so its banks take spine writes while
  // venue 0 wins its run of decisions.
  bit contention_watch = 0;
  longint contention_edge = 0;
  longint contention_start = -1;
  longint contention_beats[$];

  // count edges from the replay_start rise and note the west beats taken
  always @(posedge clk) begin
    contention_edge++;
    if (contention_watch) begin
      if (replay_start === 1'b1 && contention_start < 0)
        contention_start = contention_edge;
      if (ingest_tvalid[0] && ingest_tready[0] === 1'b1 && ingest_tkeep[0] != '0)
        contention_beats.push_back(contention_edge);
    end
  end

  function automatic void hold_west(bit held);
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < VENUES; v++)
        dma[0].hold[p][v] = held;
  endfunction

  // grants of port 0's venues 2 to 7 waiting at the west DMA
  function automatic int contention_held();
    int count = 0;
    for (int i = 0; i < dma[0].grants_waiting(); i++)
      if (dma[0].waiting_grant(i) >= 2 && dma[0].waiting_grant(i) < 8)
        count++;
    return count;
  endfunction

  // port 0's venues 8 and up hold their record and had an empty grant since
  function automatic bit contention_quiet();
    for (int v = 8; v < VENUES; v++) begin
      frp_venue_state state = model.ports[0].venues[v];
      if (state.pending.size() != 1 || state.open || !state.empty_wait)
        return 0;
    end
    return 1;
  endfunction

  task automatic contention_round(int traffic_at, ref int early[2]);
    string where = $sformatf("contention_order: traffic from S + %0d", traffic_at);
    int log_start[2];
    int waited = 0;
    int held;
    longint shift;
    longint run_first;
    longint run_last;
    int records_in_run = 0;
    int lines_in_run = 0;
    int beats_in_run = 0;
    int after[2];
    frp_config config_set = new();

    bring_up();
    config_set.write_all_ports(PREG_RATIO, 32'h0100);
    send_config(config_set);
    wait_refill();
    sinks[0].pattern = READY_ALWAYS;
    sinks[1].pattern = READY_ALWAYS;

    // write venue 0's sixteen records and venue 1's one on ports 0 and 1
    for (int p = 0; p < 2; p++) begin
      log_start[p] = model.ports[p].log_venue.size();
      add_data(p, 0, 60, 48'd1000);
      for (int i = 1; i < 16; i++)
        add_data(p, 0, 60, 48'd0);
      add_data(p, 1, 60, 48'd1010);
    end

    // With more than 8 venues, one record that is never due in each of port
    // 0's venues 8 and up stops them asking after their next empty grant, so
    // port 0's open requests at the start are those of venues 2 to 7.
    for (int v = 8; v < VENUES; v++)
      add_data(0, v, 60, 48'd1_000_000);
    while (model.pending_packets() < 26 + VENUES && waited < 4000) begin
      tick(10);
      waited += 10;
    end
    if (model.pending_packets() < 26 + VENUES)
      fail($sformatf("%s: bench: only %0d of %0d records landed", where, model.pending_packets(), 26 + VENUES));
    waited = 0;
    while (!contention_quiet() && waited < 2000) begin
      tick(10);
      waited += 10;
    end
    if (!contention_quiet())
      fail($sformatf("%s: bench: port 0's venues 8 and up still ask", where));
    wait_refill();

    // hold every west grant until port 0's venues 2 to 7 have all asked
    hold_west(1);
    waited = 0;
    while (!(streams_idle_west() && contention_held() == 6) && waited < 1000) begin
      tick();
      waited++;
    end

    // Start watching half a cycle after an edge, so a last beat taken at
    // that edge is never counted as a beat of the held stream.
    tick(64);
    @(negedge clk);
    contention_start = -1;
    contention_beats.delete();
    contention_watch = 1;

    // Drive the start after the falling edge, as landing_loop does, so S is
    // the next edge.
    @(posedge clk);
    #(input_delay) replay_start = 1'b1;
    tick(3);
    #(input_delay) replay_start = 1'b0;

    // check that every grant waits
    held = dma[0].grants_waiting();
    if (held != model.halves[0].grants.size() || contention_held() != 6 || contention_beats.size() > 0
        || !streams_idle_west())
      fail($sformatf("%s: bench: %0d west grants held at the start (%0d of port 0's venues 2 to 7), the model holds %0d open, %0d beats taken",
                     where, held, contention_held(), model.halves[0].grants.size(), contention_beats.size()));

    // Release the grants two edges ahead. The DMA answers at the next edge
    // and offers the beat after it, so the first lane is taken at S + traffic_at.
    while (contention_start < 0 || contention_edge < contention_start + traffic_at - 2)
      @(negedge clk);
    if (contention_edge != contention_start + traffic_at - 2)
      fail($sformatf("%s: bench: the grants were released at S + %0d", where, contention_edge - contention_start));
    shift = longint'(cycle) - contention_edge;
    for (int v = 2; v < 8; v++) begin
      int lines = 0;
      while (lines < 200) begin
        int length = random.span(60, 300);
        add_data(0, v, length, 48'd1_000_000);
        lines += lanes_of(length);
      end
    end
    hold_west(0);

    // wait for the seventeen packets of each port
    waited = 0;
    while (!(model.ports[0].log_venue.size() - log_start[0] >= 17 && model.ports[1].log_venue.size() - log_start[1] >= 17
             && model.ports[0].current == null && model.ports[1].current == null) && waited < 3000) begin
      tick();
      waited++;
    end
    tick(100);
    contention_watch = 0;
    if (contention_beats.size() == 0 || contention_beats[0] != contention_start + traffic_at) begin
      fail($sformatf("%s: bench: first west lane taken at S + %0d, expected S + %0d", where,
                     (contention_beats.size() == 0) ? -1 : contention_beats[0] - contention_start, traffic_at));
      return;
    end

    // find where venue 1's record came on each port
    for (int p = 0; p < 2; p++) begin
      frp_port_model state = model.ports[p];
      int released = state.log_venue.size() - log_start[p];
      int ahead = 0;
      after[p] = -1;
      for (int i = log_start[p]; i < state.log_venue.size(); i++)
        if (state.log_venue[i] == 0)
          ahead++;
        else if (state.log_venue[i] == 1 && after[p] < 0)
          after[p] = ahead;
      if (released != 17 || ahead != 16 || after[p] < 0) begin
        fail($sformatf("%s: port %0d released %0d packets, %0d of venue 0, expected 16 of venue 0 and one of venue 1",
                       where, p, released, ahead));
        continue;
      end
      if (after[p] != 16) begin
        fail($sformatf("%s: port %0d released venue 1's record (due 1010) after %0d of venue 0's 16 records (due by 1000)",
                       where, p, after[p]));
        early[p]++;
      end
    end

    // Count the records of port 0's venues 2 to 7 that landed while venue 0
    // could win, from S + 1000 (or the first lane) to port 0's last first beat.
    if (model.ports[0].log_venue.size() - log_start[0] < 17) begin
      fail($sformatf("%s: bench: port 0 never reached the end of its run", where));
      return;
    end
    run_first = contention_start + 1000;
    if (run_first < contention_start + traffic_at)
      run_first = contention_start + traffic_at;
    run_last = model.ports[0].log_offered[log_start[0] + 16] - shift;
    for (int v = 2; v < 8; v++) begin
      frp_venue_state venue_state = model.ports[0].venues[v];
      foreach (venue_state.pending[i]) begin
        frp_packet packet = venue_state.pending[i];
        if (packet.landed >= 0 && packet.landed - shift >= run_first && packet.landed - shift <= run_last) begin
          records_in_run++;
          lines_in_run += packet.lines;
        end
      end
    end
    foreach (contention_beats[i])
      if (contention_beats[i] >= run_first && contention_beats[i] <= run_last)
        beats_in_run++;
    note($sformatf("%s: %0d west grants held, venue 1 after %0d of venue 0's records on port 0 and %0d on port 1; from S + %0d to S + %0d, %0d west beats and %0d records (%0d lines) of port 0's venues 2 to 7",
                   where, held, after[0], after[1], run_first - contention_start, run_last - contention_start,
                   beats_in_run, records_in_run, lines_in_run));
    if (records_in_run == 0)
      fail($sformatf("%s: bench: no record of port 0's venues 2 to 7 landed from S + %0d to S + %0d", where,
                     run_first - contention_start, run_last - contention_start));
  endtask

  task automatic test_contention_order();
    int edges[11] = '{971, 980, 989, 998, 1004, 1010, 1016, 1022, 1031, 1037, 1040};
    int early[2] = '{0, 0};
    foreach (edges[i]) begin
      note($sformatf("contention_order: round %0d, west grants answered from S + %0d", i + 1, edges[i]));
      if (i > 0)
        fresh_bench();
      contention_round(edges[i], early);
    end
    note($sformatf("contention_order: venue 1 released early in %0d of %0d rounds on port 0, %0d on port 1",
                   early[0], $size(edges), early[1]));
    read_counters();
  endtask

  // ---------------------------------------------------------------- packets and release order under spine writes
  // Ports 0 and 4 hold a venue 0 that wins a run of decisions while the DMA
  // answers the other venues' grants as soon as they come, so the spine
  // writes into those ports' banks in most cycles. Every other port fills
  // its rings first and asks no more.
  localparam int ANSWER_ONE = 0;
  localparam int ANSWER_ONE_OR_TWO = 1;
  localparam int ANSWER_FIT = 2;

  bit spine_watch = 0;
  longint spine_edge = 0;
  longint spine_start = -1;
  bit spine_armed = 0;
  longint spine_first_beat[2];
  longint spine_write_edges[8][$];
  bit spine_parse[2] = '{0, 0};
  int spine_lanes_left[2] = '{0, 0};
  int spine_port[2];
  bit spine_data[2];

  bit mac_open[8];
  int mac_beat_index[8];
  int mac_started[8];
  int mac_finished[8];
  longint mac_first_edges[8][$];
  longint mac_last_edges[8][$];
  longint pause_edge[$];
  int pause_port[$];
  int pause_packet[$];
  int pause_beat[$];

  // lanes of one accepted ingest beat, by the port their data record writes
  function automatic void spine_lanes(int half);
    bit written[8] = '{default: 0};
    for (int j = 0; j < LANES; j++) begin
      logic [127:0] lane = ingest_tdata[half][128*j +: 128];
      if (ingest_tkeep[half][16*j +: 16] != 16'hFFFF)
        break;
      if (spine_lanes_left[half] == 0) begin
        logic [3:0] kind = lane[HDR_TYPE_LSB +: 4];
        spine_port[half] = int'(lane[HDR_PORT_LSB +: 3]);
        spine_data[half] = (kind == TYPE_DATA);
        spine_lanes_left[half] = (kind == TYPE_DATA || kind == TYPE_CONFIG)
                                 ? (int'(lane[HDR_LENGTH_LSB +: 16]) + 15) / 16 : 0;
      end else
        spine_lanes_left[half]--;
      if (spine_data[half])
        written[spine_port[half]] = 1;
    end
    if (spine_watch)
      foreach (written[p])
        if (written[p])
          spine_write_edges[p].push_back(spine_edge);
  endfunction

  // edges from the replay_start rise, spine writes per port and MAC beats
  always @(posedge clk) begin
    spine_edge++;
    if (spine_watch && replay_start === 1'b1 && spine_start < 0)
      spine_start = spine_edge;

    // The parse starts again at each flush marker, the only beat with tlast.
    for (int h = 0; h < 2; h++) begin
      if (rst_n !== 1'b1)
        spine_parse[h] = 0;
      else if (ingest_tvalid[h] && ingest_tready[h] === 1'b1) begin
        if (spine_armed && spine_first_beat[h] < 0 && ingest_tkeep[h] != '0)
          spine_first_beat[h] = spine_edge;
        if (ingest_tlast[h]) begin
          spine_parse[h] = 1;
          spine_lanes_left[h] = 0;
        end else if (spine_parse[h])
          spine_lanes(h);
      end
    end

    // a beat taken inside a packet must be followed by the next in the cycle after
    for (int p = 0; p < 8; p++) begin
      if (rst_n !== 1'b1) begin
        mac_open[p] = 0;
        continue;
      end
      if (spine_watch && mac_open[p] && mac_tvalid[p] !== 1'b1) begin
        pause_edge.push_back(spine_edge);
        pause_port.push_back(p);
        pause_packet.push_back(mac_started[p]);
        pause_beat.push_back(mac_beat_index[p]);
      end
      if (mac_tvalid[p] === 1'b1 && mac_tready[p] === 1'b1) begin
        if (!mac_open[p]) begin
          mac_beat_index[p] = 0;
          if (spine_watch) begin
            mac_started[p]++;
            mac_first_edges[p].push_back(spine_edge);
          end
        end else
          mac_beat_index[p]++;
        mac_open[p] = (mac_tlast[p] !== 1'b1);
        if (!mac_open[p] && spine_watch) begin
          mac_finished[p]++;
          mac_last_edges[p].push_back(spine_edge);
        end
      end
    end
  end

  function automatic void spine_clear();
    spine_start = -1;
    spine_armed = 0;
    foreach (spine_first_beat[h])
      spine_first_beat[h] = -1;
    for (int p = 0; p < 8; p++) begin
      spine_write_edges[p].delete();
      mac_started[p] = 0;
      mac_finished[p] = 0;
      mac_first_edges[p].delete();
      mac_last_edges[p].delete();
    end
    pause_edge.delete();
    pause_port.delete();
    pause_packet.delete();
    pause_beat.delete();
  endfunction

  // beats of the ingest stream that wrote into a port between two edges
  function automatic int spine_writes(int port, longint from, longint to);
    int count = 0;
    foreach (spine_write_edges[port][i])
      if (spine_write_edges[port][i] >= from && spine_write_edges[port][i] <= to)
        count++;
    return count;
  endfunction

  // A ring filled to 13 lines short of full has fewer than 32 lines free,
  // so its venue asks no more.
  localparam int STOPPED_FREE = 13;
  localparam int STALL_RECORDS = (RING - STOPPED_FREE) / lanes_of(MIN_DATA_BYTES);

  // records due long after the run
  function automatic void fill_stopped(int port, int venue);
    int lines = RING - STOPPED_FREE;
    while (lines > 0) begin
      int take = (lines > MAX_RECORD_LINES) ? MAX_RECORD_LINES : lines;
      if (lines - take > 0 && lines - take < lanes_of(MIN_DATA_BYTES))
        take = lines - lanes_of(MIN_DATA_BYTES);
      add_data(port, venue, (take == MAX_RECORD_LINES) ? MAX_DATA_BYTES : (take - 1) * 16, 48'd100_000);
      lines -= take;
    end
  endfunction

  // RATIO 0x0100 and origins 0 on every port, and every port but the two
  // given filled until it asks no more
  task automatic spine_setup(string where, int ports[2]);
    frp_config config_set = new();
    int expected;
    int waited = 0;
    bring_up();
    config_set.write_all_ports(PREG_RATIO, 32'h0100);
    send_config(config_set);
    wait_refill();
    set_ready(READY_ALWAYS);
    for (int p = 0; p < 8; p++)
      if (p != ports[0] && p != ports[1])
        for (int v = 0; v < VENUES; v++)
          fill_stopped(p, v);
    expected = model.pending_packets() + dma[0].queued() + dma[1].queued();
    while (!(model.pending_packets() == expected && dma[0].queued() + dma[1].queued() == 0) && waited < 8000) begin
      tick(10);
      waited += 10;
    end
    if (model.pending_packets() != expected)
      fail($sformatf("%s: bench: %0d of %0d filling records landed", where, model.pending_packets(), expected));
  endtask

  // Hold every later grant of the given venues of each port once the DMA
  // has taken all records of venue 0 and 1, then wait until the port's
  // open requests all wait at the DMA.
  task automatic spine_hold(string where, int ports[2], int first_held, int landed, int open_requests);
    bit held[2] = '{0, 0};
    int waited = 0;
    while (!(held[0] && held[1]) && waited < 4000) begin
      foreach (ports[i])
        if (!held[i] && dma[i].queued_venue(ports[i], 0) == 0 && dma[i].queued_venue(ports[i], 1) == 0) begin
          for (int v = first_held; v < VENUES; v++)
            dma[i].hold[ports[i] % 4][v] = 1;
          held[i] = 1;
        end
      tick();
      waited++;
    end
    waited = 0;
    while (!(model.pending_packets() == landed && streams_idle()
             && dma[0].grants_waiting() == open_requests && model.halves[0].grants.size() == open_requests
             && dma[1].grants_waiting() == open_requests && model.halves[1].grants.size() == open_requests)
           && waited < 4000) begin
      tick();
      waited++;
    end
    foreach (ports[i])
      if (dma[i].grants_waiting() != open_requests || model.ports[ports[i]].open_count != open_requests)
        fail($sformatf("%s: bench: %0d grants wait at the DMA of port %0d, which has %0d requests open, expected %0d",
                       where, dma[i].grants_waiting(), ports[i], model.ports[ports[i]].open_count, open_requests));
    if (model.pending_packets() != landed)
      fail($sformatf("%s: bench: %0d of %0d records landed", where, model.pending_packets(), landed));
    wait_refill();
  endtask

  // Start replay at S and let the held grants through so that their first
  // lanes are taken at S + traffic_at, which may come before S. Inputs are
  // driven after the falling edge, so a value set after edge e is taken at
  // edge e + 1.
  task automatic spine_release(string where, int ports[2], int traffic_at);
    longint start_edge;
    longint release_edge;
    longint last_edge;
    spine_clear();
    spine_watch = 1;
    @(posedge clk);
    #(input_delay);
    start_edge = spine_edge + 8 + ((traffic_at < 0) ? -traffic_at : 0);
    release_edge = start_edge + traffic_at - 2;
    last_edge = (release_edge > start_edge + 2) ? release_edge : start_edge + 2;
    while (spine_edge < last_edge) begin
      @(posedge clk);
      #(input_delay);
      if (spine_edge == start_edge - 1)
        replay_start = 1'b1;
      if (spine_edge == start_edge + 2)
        replay_start = 1'b0;
      if (spine_edge == release_edge) begin
        spine_armed = 1;
        foreach (ports[i])
          for (int v = 0; v < VENUES; v++)
            dma[i].hold[ports[i] % 4][v] = 0;
      end
    end
    if (spine_start != start_edge)
      fail($sformatf("%s: bench: replay_start taken at edge %0d, expected %0d", where, spine_start, start_edge));
  endtask

  // the first lanes of the held grants must have been taken at S + traffic_at
  function automatic bit spine_released(string where, int traffic_at);
    bit good = 1;
    foreach (spine_first_beat[h])
      if (spine_first_beat[h] != spine_start + traffic_at) begin
        fail($sformatf("%s: bench: first %s lane after the hold taken at S + %0d, expected S + %0d", where,
                       h ? "east" : "west", (spine_first_beat[h] < 0) ? -1 : spine_first_beat[h] - spine_start,
                       traffic_at));
        good = 0;
      end
    return good;
  endfunction

  // ---------------------------------------------------------------- packets under spine writes
  // Venue 0 of ports 0 and 4 holds small records all due at once, which
  // are released one every four cycles and leave back to back, while the
  // other venues of those ports take records that are never due.
  task automatic stall_case(int number, int records, int traffic_at, int answers, ref int paused_cases);
    string answered[3] = '{"one record a grant", "one or two records a grant", "all records of 60 to 124 bytes that fit"};
    string where = $sformatf("spine_stall: case %0d", number);
    int ports[2] = '{0, 4};
    int log_start[2];
    int delivered_start[2];
    int open_requests;
    int checked = 0;
    int writes[2];
    int waited = 0;
    bit done = 0;

    if (records > STALL_RECORDS)
      records = STALL_RECORDS;
    if (traffic_at > 4 * records - 24)
      traffic_at = 4 * records - 24;
    note($sformatf("%s: %0d records of venue 0, grants answered from S %s %0d, %s", where, records,
                   (traffic_at < 0) ? "-" : "+", (traffic_at < 0) ? -traffic_at : traffic_at, answered[answers]));
    spine_setup(where, ports);

    // venue 0's records, then every grant of both ports held
    foreach (ports[i]) begin
      log_start[i] = model.ports[ports[i]].log_venue.size();
      delivered_start[i] = model.ports[ports[i]].delivered;
      for (int k = 0; k < records; k++)
        add_data(ports[i], 0, MIN_DATA_BYTES, 48'd0);
    end
    open_requests = VENUES - 1 + ((RING - records * lanes_of(MIN_DATA_BYTES) >= MIN_REQUEST_LINES) ? 1 : 0);
    if (open_requests > MAX_OPEN_REQUESTS)
      open_requests = MAX_OPEN_REQUESTS;
    spine_hold(where, ports, 0, model.pending_packets() + dma[0].queued() + dma[1].queued(), open_requests);

    // records of the other venues, answered as soon as each grant comes
    foreach (dma[h]) begin
      dma[h].latency = 0;
      dma[h].records_low = (answers == ANSWER_FIT) ? 0 : 1;
      dma[h].records_high = (answers == ANSWER_ONE) ? 1 : (answers == ANSWER_ONE_OR_TWO) ? 2 : 0;
    end
    foreach (ports[i])
      for (int v = 1; v < VENUES; v++) begin
        int lines = 0;
        while (lines < RING) begin
          int length = (answers == ANSWER_FIT) ? random.span(MIN_DATA_BYTES, 124) : MIN_DATA_BYTES;
          add_data(ports[i], v, length, 48'd1_000_000);
          lines += lanes_of(length);
        end
      end

    spine_release(where, ports, traffic_at);
    while (!done && waited < 8 * records + 1000) begin
      tick();
      waited++;
      done = 1;
      foreach (ports[i])
        if (model.ports[ports[i]].delivered - delivered_start[i] < records || mac_open[ports[i]])
          done = 0;
    end
    tick(16);
    spine_watch = 0;
    if (!spine_released(where, traffic_at))
      return;

    // every packet whole, and venue 0's all out on both ports
    for (int p = 0; p < 8; p++) begin
      checked += mac_started[p];
      if (mac_started[p] != mac_finished[p])
        fail($sformatf("%s: mac%0d took beat 0 of %0d packets and the last beat of %0d", where, p,
                       mac_started[p], mac_finished[p]));
    end
    foreach (ports[i]) begin
      int p = ports[i];
      int released = model.ports[p].log_venue.size() - log_start[i];
      int delivered = model.ports[p].delivered - delivered_start[i];
      if (released != records || delivered != records || mac_started[p] != records) begin
        fail($sformatf("%s: port %0d released %0d packets, %0d arrived whole, %0d started on mac%0d, expected %0d",
                       where, p, released, delivered, mac_started[p], p, records));
        writes[i] = 0;
        continue;
      end
      writes[i] = spine_writes(p, mac_first_edges[p][0], mac_last_edges[p][records - 1]);
      if (writes[i] == 0)
        fail($sformatf("%s: bench: no spine beat wrote into port %0d from S + %0d to S + %0d, while its packets left",
                       where, p, mac_first_edges[p][0] - spine_start, mac_last_edges[p][records - 1] - spine_start));
    end

    foreach (pause_edge[i])
      fail($sformatf("%s: mac%0d offered no beat at S + %0d, after beat %0d of its packet %0d was taken", where,
                     pause_port[i], pause_edge[i] - spine_start, pause_beat[i], pause_packet[i]));
    if (pause_edge.size() > 0)
      paused_cases++;
    note($sformatf("%s: %0d packets checked, %0d pauses; mac0 from S + %0d to S + %0d with %0d spine beats into port 0, mac4 from S + %0d to S + %0d with %0d into port 4",
                   where, checked, pause_edge.size(),
                   (mac_started[0] > 0) ? mac_first_edges[0][0] - spine_start : -1,
                   (mac_finished[0] > 0) ? mac_last_edges[0][$] - spine_start : -1, writes[0],
                   (mac_started[4] > 0) ? mac_first_edges[4][0] - spine_start : -1,
                   (mac_finished[4] > 0) ? mac_last_edges[4][$] - spine_start : -1, writes[1]));
  endtask

  task automatic test_spine_stall();
    int records[3] = '{34, 32, 40};
    int edges[3] = '{47, 18, 70};
    int answers[3] = '{ANSWER_ONE_OR_TWO, ANSWER_ONE, ANSWER_ONE};
    int paused_cases = 0;
    int cases = 10;

    // the traced case, two with one record a grant, then seeded draws that
    // let the traffic in while venue 0's packets still leave
    for (int i = 0; i < cases; i++) begin
      if (i > 0)
        fresh_bench();
      if (i < 3)
        stall_case(i + 1, records[i], edges[i], answers[i], paused_cases);
      else begin
        int count = random.span(24, 48);
        int latest;
        if (count > STALL_RECORDS)
          count = STALL_RECORDS;
        latest = (4 * count - 24 < 120) ? 4 * count - 24 : 120;
        stall_case(i + 1, count, random.span(-20, latest), random.span(ANSWER_ONE, ANSWER_FIT), paused_cases);
      end
    end
    note($sformatf("spine_stall: a packet paused in %0d of %0d cases", paused_cases, cases));
  endtask

  // ---------------------------------------------------------------- release order as the winner refills
  // Venue 0 holds records due by 1000 and venue 1 one due 1010, on ports 0
  // and 4, all written while stopped. The grants of venues 2 and up wait
  // until S + traffic_at, and from then on each is answered in the cycle
  // after its request with one record that is never due, until the rings
  // are full, so the banks take spine writes while venue 0 wins its run.
  task automatic winner_case(int number, int records, int first_length, int traffic_at, ref int early[2]);
    string where = $sformatf("winner_refill: case %0d", number);
    int ports[2] = '{0, 4};
    int log_start[2];
    int after[2];
    int writes[2];
    longint run_first[2];
    longint run_last[2];
    int waited = 0;

    note($sformatf("%s: %0d records of venue 0 (the first %0d bytes), grants answered from S + %0d", where,
                   records, first_length, traffic_at));
    spine_setup(where, ports);
    foreach (ports[i]) begin
      log_start[i] = model.ports[ports[i]].log_venue.size();
      add_data(ports[i], 0, first_length, 48'd1000);
      for (int k = 1; k < records; k++)
        add_data(ports[i], 0, MIN_DATA_BYTES, 48'd0);
      add_data(ports[i], 1, MIN_DATA_BYTES, 48'd1010);
    end
    spine_hold(where, ports, 2, model.pending_packets() + dma[0].queued() + dma[1].queued(), MAX_OPEN_REQUESTS);

    foreach (dma[h]) begin
      dma[h].latency = 0;
      dma[h].records_low = 1;
      dma[h].records_high = 1;
    end
    foreach (ports[i])
      for (int v = 2; v < VENUES; v++)
        for (int lines = 0; lines < RING; lines += lanes_of(MIN_DATA_BYTES))
          add_data(ports[i], v, MIN_DATA_BYTES, 48'd1_000_000);

    spine_release(where, ports, traffic_at);
    while (!(model.ports[0].log_venue.size() - log_start[0] > records
             && model.ports[4].log_venue.size() - log_start[1] > records && !mac_open[0] && !mac_open[4])
           && waited < traffic_at + 3000) begin
      tick();
      waited++;
    end
    tick(16);
    spine_watch = 0;
    if (!spine_released(where, traffic_at))
      return;

    // where venue 1's record came, and the spine writes during the run
    foreach (ports[i]) begin
      int p = ports[i];
      int ahead = 0;
      after[i] = -1;
      for (int k = log_start[i]; k < model.ports[p].log_venue.size(); k++)
        if (model.ports[p].log_venue[k] == 0)
          ahead++;
        else if (model.ports[p].log_venue[k] == 1 && after[i] < 0)
          after[i] = ahead;
      if (ahead != records || after[i] < 0 || mac_started[p] != records + 1) begin
        fail($sformatf("%s: port %0d released %0d records of venue 0 and %0s of venue 1 (%0d packets on mac%0d), expected %0d and one",
                       where, p, ahead, (after[i] < 0) ? "none" : "one", mac_started[p], p, records));
        writes[i] = 0;
        continue;
      end
      if (after[i] != records) begin
        fail($sformatf("%s: port %0d released venue 1's record (due 1010) after %0d of venue 0's %0d records (due by 1000)",
                       where, p, after[i], records));
        early[i]++;
      end
      run_first[i] = mac_first_edges[p][0];
      run_last[i] = mac_first_edges[p][records];
      writes[i] = spine_writes(p, run_first[i], run_last[i]);
      if (writes[i] == 0)
        fail($sformatf("%s: bench: no spine beat wrote into port %0d from S + %0d to S + %0d, during venue 0's run",
                       where, p, run_first[i] - spine_start, run_last[i] - spine_start));
    end
    note($sformatf("%s: venue 1 after %0d of venue 0's records on port 0 and %0d on port 4; first beats from S + %0d to S + %0d on mac0 with %0d spine beats into port 0, S + %0d to S + %0d on mac4 with %0d into port 4",
                   where, after[0], after[1], run_first[0] - spine_start, run_last[0] - spine_start, writes[0],
                   run_first[1] - spine_start, run_last[1] - spine_start, writes[1]));
  endtask

  task automatic test_winner_refill();
    int edges[16] = '{953, 958, 966, 973, 979, 986, 993, 1000, 1006, 1014, 1020, 1027, 1033, 1041, 1047, 1054};
    int longer_edges[4] = '{958, 1001, 1022, 1047};
    int early[2] = '{0, 0};
    int cases = 0;

    // Venue 0's packets leave from about S + 1017 to S + 1090, and the
    // traffic is let in from before that run to its middle.
    foreach (edges[i]) begin
      if (cases > 0)
        fresh_bench();
      winner_case(++cases, 18, MIN_DATA_BYTES, edges[i], early);
    end

    // seventeen records behind a longer first one
    foreach (longer_edges[i]) begin
      fresh_bench();
      winner_case(++cases, 17, 92, longer_edges[i], early);
    end
    note($sformatf("winner_refill: venue 1 released inside venue 0's run in %0d of %0d cases on port 0, %0d on port 4",
                   early[0], cases, early[1]));
  endtask

`ifdef FRP_INTERNAL_WATCH
  // Built only where the RTL's own hierarchy is there to read (scripts/bench_venues.sh),
  // never for the netlists of the sign-off's gate-level and mutant runs.
  // ---------------------------------------------------------------- the landing figure
  // A record of two beats back to back must take part in every decision
  // from 22 edges after its header lane is taken, in an empty venue on every
  // port and behind a released head. This run reads the release decision and
  // root venue inside each port, because the figure is a count to a decision,
  // which no pin shows. The rest of the bench stays at the pins.
  localparam int LANDING_LIMIT = 22;
  localparam int FIGURE_LANES = 5;
  localparam int FIGURE_DUE = 300;

  logic [7:0] figure_decision;
  logic [7:0][VENUE_BITS-1:0] figure_root;

  // port decisions, one instance at a time
  assign figure_decision[0] = dut.u_port0.u_release.decision;
  assign figure_decision[1] = dut.u_port1.u_release.decision;
  assign figure_decision[2] = dut.u_port2.u_release.decision;
  assign figure_decision[3] = dut.u_port3.u_release.decision;
  assign figure_decision[4] = dut.u_port4.u_release.decision;
  assign figure_decision[5] = dut.u_port5.u_release.decision;
  assign figure_decision[6] = dut.u_port6.u_release.decision;
  assign figure_decision[7] = dut.u_port7.u_release.decision;
  assign figure_root[0] = dut.u_port0.u_release.root_venue;
  assign figure_root[1] = dut.u_port1.u_release.root_venue;
  assign figure_root[2] = dut.u_port2.u_release.root_venue;
  assign figure_root[3] = dut.u_port3.u_release.root_venue;
  assign figure_root[4] = dut.u_port4.u_release.root_venue;
  assign figure_root[5] = dut.u_port5.u_release.root_venue;
  assign figure_root[6] = dut.u_port6.u_release.root_venue;
  assign figure_root[7] = dut.u_port7.u_release.root_venue;

  bit figure_watch = 0;
  longint figure_edge = 0;
  longint figure_start = -1;
  frp_record figure_record[8];
  longint figure_lane_edge[8][FIGURE_LANES];
  int figure_lane_slot[8][FIGURE_LANES];
  longint figure_decision_edge[8][$];
  int figure_decision_venue[8][$];

  // The header is matched by its fields, because end_of_grant is set only
  // when the DMA answers the grant.
  function automatic bit figure_lane(frp_record record, int index, logic [127:0] lane);
    if (index > 0)
      return lane == record.lane(index);
    return lane[HDR_TYPE_LSB +: 4] == record.kind && lane[HDR_TIMESTAMP_LSB +: 48] == record.timestamp
           && lane[HDR_PORT_LSB +: 3] == 3'(record.port) && lane[HDR_VENUE_LSB +: 5] == 5'(record.venue);
  endfunction

  // edges of the start, the watched lanes and every decision
  always @(posedge clk) begin
    figure_edge++;
    if (figure_watch) begin
      if (replay_start === 1'b1 && figure_start < 0)
        figure_start = figure_edge;
      for (int p = 0; p < 8; p++) begin
        int h;
        h = p / 4;
        if (figure_decision[p] === 1'b1) begin
          figure_decision_edge[p].push_back(figure_edge);
          figure_decision_venue[p].push_back(int'(figure_root[p]));
        end
        if (figure_record[p] != null && ingest_tvalid[h] && ingest_tready[h] === 1'b1)
          for (int j = 0; j < LANES; j++)
            if (ingest_tkeep[h][16*j +: 16] != '0)
              for (int k = 0; k < FIGURE_LANES; k++)
                if (figure_lane_edge[p][k] < 0 && figure_lane(figure_record[p], k, ingest_tdata[h][128*j +: 128])) begin
                  figure_lane_edge[p][k] = figure_edge;
                  figure_lane_slot[p][k] = j;
                  break;
                end
      end
    end
  end

  function automatic void figure_clear(int port);
    figure_record[port] = null;
    for (int k = 0; k < FIGURE_LANES; k++) begin
      figure_lane_edge[port][k] = -1;
      figure_lane_slot[port][k] = -1;
    end
    figure_decision_edge[port].delete();
    figure_decision_venue[port].delete();
  endfunction

  // lanes 0 to first - 1 in one beat, the rest in the beat at the next edge
  function automatic bit figure_shape(int port, int first, output string seen);
    longint taken = figure_lane_edge[port][0];
    bit good = (taken >= 0);
    seen = "";
    for (int k = 0; k < FIGURE_LANES; k++) begin
      longint want_edge = (k < first) ? taken : taken + 1;
      int want_slot = (k < first) ? k : k - first;
      seen = {seen, $sformatf(" %0d:%0d", figure_lane_edge[port][k] - taken, figure_lane_slot[port][k])};
      if (figure_lane_edge[port][k] != want_edge || figure_lane_slot[port][k] != want_slot)
        good = 0;
    end
    return good;
  endfunction

  // first decision for a venue after an edge, -1 if none
  function automatic longint figure_decided(int port, int venue, longint after, int skip = 0);
    foreach (figure_decision_edge[port][i])
      if (figure_decision_venue[port][i] == venue && figure_decision_edge[port][i] > after) begin
        if (skip == 0)
          return figure_decision_edge[port][i];
        skip--;
      end
    return -1;
  endfunction

  task automatic figure_beats(int half, int first);
    dma[half].beat_plan.delete();
    dma[half].beat_plan.push_back(first);
    dma[half].beat_plan.push_back(FIGURE_LANES - first);
  endtask

  // one record into an empty venue while replay runs, due long ago
  task automatic figure_empty(int port, int venue, int first, logic [47:0] stamp, ref int worst[8]);
    string where = $sformatf("landing_figure: port %0d venue %0d, empty, beats of %0d and %0d lanes",
                             port, venue, first, FIGURE_LANES - first);
    string seen;
    int half = port / 4;
    int waited = 0;
    longint taken;
    longint decided;
    int figure;

    // hold the venue's next grant at the head, the stream idle
    if (model.pending_packets() != 0)
      fail($sformatf("%s: bench: %0d packets still in the rings", where, model.pending_packets()));
    dma[half].hold[port % 4][venue] = 1;
    while (!(dma[half].waiting_grant(0) == port * 32 + venue && !dma[half].valid && dma[half].lane_data.size() == 0)
           && waited < 4000) begin
      tick();
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("%s: bench: the venue's grant never reached the head", where));
      dma[half].hold[port % 4][venue] = 0;
      return;
    end

    // answer it with the record in the chosen beats
    figure_clear(port);
    figure_record[port] = data_record(port, venue, 64, stamp);
    figure_beats(half, first);
    @(negedge clk);
    dma[half].hold[port % 4][venue] = 0;
    wait_drained(where, 3000, 60);

    taken = figure_lane_edge[port][0];
    if (!figure_shape(port, first, seen)) begin
      fail($sformatf("%s: bench: lanes at edge:slot%s, not two beats back to back", where, seen));
      return;
    end
    decided = figure_decided(port, venue, taken);
    if (decided < 0) begin
      fail($sformatf("%s: no decision for the venue after its header lane", where));
      return;
    end
    if (figure_decision_edge[port].size() != 1)
      fail($sformatf("%s: bench: %0d decisions in the port, expected 1", where, figure_decision_edge[port].size()));
    figure = int'(decided - taken);
    note($sformatf("%s: header lane taken at edge %0d, first decision %0d edges later", where, taken, figure));
    if (figure > LANDING_LIMIT)
      fail($sformatf("%s: first decision %0d edges after the header lane, limit %0d", where, figure, LANDING_LIMIT));
    if (figure > worst[port])
      worst[port] = figure;
  endtask

  // One round behind a released head: A on venue a due FIGURE_DUE, B behind
  // it due 2 later, C on venue c due 8 later. B's header lane is taken at
  // S + offset[i]. Port ports[0] lies in the west half, ports[1] in the east.
  task automatic figure_round(int ports[2], int a, int c, int first, int offsets[2],
                              ref longint start_to_a[8], ref int worst[8]);
    logic [47:0] due_a = 48'(FIGURE_DUE);
    int waited = 0;
    bit held[2] = '{0, 0};
    bit released[2] = '{0, 0};

    // C and then A, written while stopped; A's venue holds its next grant
    foreach (ports[i])
      add_data(ports[i], c, 64, due_a + 8);
    while (model.pending_packets() < 2 && waited < 4000) begin
      tick(10);
      waited += 10;
    end
    foreach (ports[i])
      add_data(ports[i], a, 64, due_a);
    while (!(held[0] && held[1]) && waited < 4000) begin
      foreach (ports[i])
        if (!held[i] && dma[i].queued_venue(ports[i], a) == 0) begin
          dma[i].hold[ports[i] % 4][a] = 1;
          held[i] = 1;
        end
      tick();
      waited++;
    end
    while (model.pending_packets() < 4 && waited < 4000) begin
      tick(10);
      waited += 10;
    end
    if (model.pending_packets() < 4)
      fail($sformatf("landing_figure: ports %0d and %0d: bench: only %0d of 4 records landed", ports[0], ports[1],
                     model.pending_packets()));
    wait_refill();
    waited = 0;
    while (!(dma[0].waiting_grant(0) == ports[0] * 32 + a && dma[1].waiting_grant(0) == ports[1] * 32 + a
             && streams_idle()) && waited < 2000) begin
      tick();
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("landing_figure: ports %0d and %0d: bench: venue %0d is not at the head of both halves",
                     ports[0], ports[1], a));

    foreach (ports[i])
      figure_clear(ports[i]);
    figure_start = -1;

    // start after the falling edge, so S is the next edge
    @(posedge clk);
    #(input_delay) replay_start = 1'b1;
    tick(3);
    #(input_delay) replay_start = 1'b0;

    // Release each held grant two edges ahead of B's header lane, as
    // landing_loop does.
    while (!(released[0] && released[1])) begin
      @(negedge clk);
      foreach (ports[i])
        if (!released[i] && figure_start >= 0 && figure_edge >= figure_start + offsets[i] - 2) begin
          if (figure_edge != figure_start + offsets[i] - 2)
            fail($sformatf("landing_figure: port %0d: bench: the grant was released at S + %0d", ports[i],
                           figure_edge - figure_start));
          figure_record[ports[i]] = data_record(ports[i], a, 64, due_a + 2);
          figure_beats(i, first);
          dma[i].hold[ports[i] % 4][a] = 0;
          released[i] = 1;
        end
    end
    wait_drained($sformatf("landing_figure: ports %0d and %0d behind a head", ports[0], ports[1]), 6000, 60);
    control(8);

    foreach (ports[i])
      figure_judge(ports[i], a, c, first, offsets[i], start_to_a, worst);
  endtask

  task automatic figure_judge(int port, int a, int c, int first, int offset, ref longint start_to_a[8],
                              ref int worst[8]);
    string where = $sformatf("landing_figure: port %0d, B taken at S + %0d", port, offset);
    string seen;
    string order;
    longint taken = figure_lane_edge[port][0];
    longint decided_a;
    longint decided_b;
    longint decided_c;
    longint would_c;
    longint bound;

    if (taken != figure_start + offset) begin
      fail($sformatf("%s: bench: B's header taken at S + %0d", where, (taken < 0) ? -1 : taken - figure_start));
      return;
    end
    if (!figure_shape(port, first, seen)) begin
      fail($sformatf("%s: bench: lanes at edge:slot%s, not two beats back to back", where, seen));
      return;
    end
    decided_a = figure_decided(port, a, 0);
    decided_b = figure_decided(port, a, 0, 1);
    decided_c = figure_decided(port, c, 0);
    if (figure_decision_edge[port].size() != 3 || decided_a < 0 || decided_b < 0 || decided_c < 0) begin
      fail($sformatf("%s: %0d decisions, expected A, B and C", where, figure_decision_edge[port].size()));
      return;
    end
    if (decided_c < decided_a)
      fail($sformatf("%s: C decided before A", where));

    // A leaves at its due edge, so C's would be 8 edges later
    if (start_to_a[port] < 0)
      start_to_a[port] = decided_a - figure_start;
    else if (decided_a - figure_start != start_to_a[port])
      fail($sformatf("%s: bench: A decided at S + %0d, earlier rounds at S + %0d", where, decided_a - figure_start,
                     start_to_a[port]));
    would_c = decided_a + 8;
    if (decided_c < decided_b && decided_c != would_c)
      fail($sformatf("%s: bench: C decided at S + %0d ahead of B, expected S + %0d", where,
                     decided_c - figure_start, would_c - figure_start));

    order = (decided_b < decided_c) ? "ahead of" : "behind";
    note($sformatf("%s: A at S + %0d, B's header %0d edges before A, B decided %0d edges after its header, %s C",
                   where, decided_a - figure_start, decided_a - taken, decided_b - taken, order));

    // B must be in every decision from 22 edges after its header on
    bound = (taken + LANDING_LIMIT > decided_a + 4) ? taken + LANDING_LIMIT : decided_a + 4;
    if (taken + LANDING_LIMIT <= would_c && (decided_b > bound || decided_c < decided_b))
      fail($sformatf("%s: B decided %0d edges after its header (%s C), expected by %0d", where, decided_b - taken,
                     order, bound - taken));
    if (decided_b < decided_c && decided_b > decided_a + 4 && decided_b - taken > worst[port])
      worst[port] = int'(decided_b - taken);
  endtask

  task automatic test_landing_figure();
    frp_config config_set = new();
    int worst_empty[8] = '{default: 0};
    int worst_behind[8] = '{default: 0};
    longint start_to_a[8] = '{default: -1};
    int largest = 0;
    int stamp = 1;
    bring_up();
    config_set.write_all_ports(PREG_RATIO, 32'h0100);
    send_config(config_set);
    wait_refill();
    set_ready(READY_ALWAYS);
    figure_watch = 1;

    // empty venues with replay running, every port and split
    note("landing_figure: one record into an empty venue, due long ago, on every port");
    pulse_start();
    tick(200);
    for (int p = 0; p < 8; p++) begin
      int venues[2] = '{p % VENUES, VENUES - 1 - p % VENUES};
      foreach (venues[i])
        for (int first = 1; first < FIGURE_LANES; first++) begin
          figure_empty(p, venues[i], first, 48'(stamp), worst_empty);
          stamp++;
        end
    end
    control(8);
    for (int p = 0; p < 8; p++) begin
      note($sformatf("landing_figure: port %0d, empty venue, largest %0d edges from header lane to decision", p,
                     worst_empty[p]));
      $display("FIGURE landing_empty_port%0d %0d", p, worst_empty[p]);
      if (worst_empty[p] > largest)
        largest = worst_empty[p];
    end
    if (largest != LANDING_LIMIT)
      fail($sformatf("landing_figure: the largest figure of the empty venues is %0d, expected %0d on some port",
                     largest, LANDING_LIMIT));

    // behind a released head: a calibration round with B landed long before
    // A's due, then B's header swept across A's decision
    for (int pair = 0; pair < 2; pair++) begin
      int ports[2] = '{0, 4};
      int a = (pair == 0) ? 0 : VENUES - 1;
      int c = (pair == 0) ? 1 : VENUES - 2;
      int first = (pair == 0) ? 1 : 4;
      int offsets[2] = '{FIGURE_DUE - 60, FIGURE_DUE - 60};
      if (pair == 1)
        ports = '{3, 7};
      note($sformatf("landing_figure: ports %0d and %0d, B behind A on venue %0d, C on venue %0d, beats of %0d and %0d lanes",
                     ports[0], ports[1], a, c, first, FIGURE_LANES - first));
      figure_round(ports, a, c, first, offsets, start_to_a, worst_behind);
      for (int lead = 24; lead >= 8; lead--) begin
        foreach (ports[i])
          offsets[i] = int'(start_to_a[ports[i]]) - lead;
        figure_round(ports, a, c, first, offsets, start_to_a, worst_behind);
      end
    end
    figure_watch = 0;
    foreach (worst_behind[p])
      if (p == 0 || p == 3 || p == 4 || p == 7) begin
        note($sformatf("landing_figure: port %0d, behind a head, largest %0d edges from header lane to decision",
                       p, worst_behind[p]));
        $display("FIGURE landing_behind_port%0d %0d", p, worst_behind[p]);
      end
    read_counters();
  endtask
`endif

  // ---------------------------------------------------------------- main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("trace"))
      trace = 1;
    void'($value$plusargs("print_limit=%d", print_limit));
    random = new(longint'(seed) * 7919 + 17);
    model = new();
    foreach (dma[h])
      dma[h] = new(h, longint'(seed) * 104729 + h);
    foreach (sinks[p])
      sinks[p] = new(p, model, longint'(seed) * 1299709 + p);
    foreach (next_timestamp[p, v])
      next_timestamp[p][v] = 0;
    rst_n = 0;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    void'($value$plusargs("max_cycles=%d", max_cycles_override));
    // +test=a,b runs the tests one after another, each from its own reset
    begin
      string names[$];
      int from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      max_cycles = 0;
      foreach (names[i])
        max_cycles += allowance(names[i]);
      foreach (names[i]) begin
        if (i > 0) begin
          note($sformatf("test %s", names[i]));
          fresh_bench();
        end
        run_test(names[i]);
      end
    end
    summary();
    finish_run();
  end

  // cycle allowance of each test
  function automatic int allowance(string name);
    case (name)
      "workload", "reset", "review", "random": return 60000;
      "overtake": return 20000;
      "bad_records", "pause": return 30000;
      "ratio", "config", "edges": return 40000;
      "due": return 100000;
      "grant_latency": return 30000;
      "marker_length": return 60000;
      "split_rule": return 30000;
      "release_order": return 40000;
      "status_flush": return 30000;
      "refill_order": return 50000;
      "landing_loop": return 50000;
      "contention_order": return 40000;
      "spine_stall": return 40000;
      "winner_refill": return 120000;
      "landing_figure": return 60000;
      default: return 1000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "overtake": test_overtake();
      "reset": test_reset();
      "bad_records": test_bad_records();
      "ratio": test_ratio();
      "config": test_config();
      "pause": test_pause();
      "review": test_review();
      "random": test_random();
      "due": test_due();
      "edges": test_edges();
      "grant_latency": test_grant_latency();
      "marker_length": test_marker_length();
      "split_rule": test_split_rule();
      "release_order": test_release_order();
      "status_flush": test_status_flush();
      "refill_order": test_refill_order();
      "landing_loop": test_landing_loop();
      "contention_order": test_contention_order();
      "spine_stall": test_spine_stall();
      "winner_refill": test_winner_refill();
`ifdef FRP_INTERNAL_WATCH
      "landing_figure": test_landing_figure();
`endif
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

endmodule

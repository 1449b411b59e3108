// Bungalow-FRP top-level testbench
`timescale 1ns / 1ps
module frp_tb;
  import frp_pkg::*;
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
      if (message[63:60] == KIND_REQUEST)
        dma[message[58:56] / 4].request(int'(message[58:56]), int'(message[52:48]), int'(message[11:0]));
      else if (message[63:60] == KIND_FLUSH) begin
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
    prefetch_tready <= #(input_delay) random.chance(prefetch_ready_percent);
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
      note($sformatf("mac%0d: %0d packets, %0d beats, %0d packets lost to resets",
                     p, sinks[p].packets, sinks[p].accepted, model.ports[p].lost));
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
  task automatic wait_drained(string where, int limit);
    int waited = 0;
    int quiet_cycles = 0;
    while (quiet_cycles < 300 && waited < limit) begin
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
      frp_config config_set = new();
      config_set.read(TARGET_TOP, TREG_TB_STATUS);
      config_set.send(dma[0]);
    end
    tick(8);
    rst_n <= 1;
    @(posedge clk);
    if (!dma[0].valid)
      fail("bench: no beat offered in the first cycle after the reset");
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
      // an invalid record that ends the grant: the records after it are dropped
      if (round == 2)
        dma[1].inject(bad(4'd9, east, 7, 32, 1), east, 7);
      for (int k = 0; k < 10; k++) begin
        add_data(west, 3, 64, 48'(2000 + 100 * round + k));
        add_data(east, 7, 64, 48'(2000 + 100 * round + k));
      end
      tick(1500);
    end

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
    if (model.halves[0].drops.value < 21 || model.halves[1].drops.value < 15)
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
    case (test_name)
      "workload": begin max_cycles = 60000; test_workload(); end
      "overtake": begin max_cycles = 20000; test_overtake(); end
      "reset": begin max_cycles = 60000; test_reset(); end
      "bad_records": begin max_cycles = 30000; test_bad_records(); end
      "ratio": begin max_cycles = 40000; test_ratio(); end
      "config": begin max_cycles = 40000; test_config(); end
      "pause": begin max_cycles = 30000; test_pause(); end
      "review": begin max_cycles = 30000; test_review(); end
      "random": begin max_cycles = 60000; test_random(); end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    summary();
    finish_run();
  end

endmodule

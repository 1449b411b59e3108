// Prefetch request arbiter
module frp_prefetch_arbiter
  import frp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // requests from the row stages, port P in slice P
  input  logic [PORTS-1:0]    request_valid,
  input  logic [5*PORTS-1:0]  request_venue,
  input  logic [12*PORTS-1:0] request_lines,

  // config read responses
  input  logic                response_valid,
  input  logic [3:0]          response_target,
  input  logic [7:0]          response_address,
  input  logic [31:0]         response_data,
  output logic                response_pop,

  // prefetch stream
  output logic [63:0]         prefetch_tdata,
  output logic                prefetch_tvalid,
  input  logic                prefetch_tready,

  // messages that have left
  output logic                sent_request,
  output logic [2:0]          sent_port,
  output logic [4:0]          sent_venue,
  output logic [LINE_BITS-1:0] sent_lines,
  output logic                flush_sent
);

  localparam int QUEUE_DEPTH = MAX_OPEN_REQUESTS;
  localparam int ENTRY_BITS = 5 + LINE_BITS;

  logic [ENTRY_BITS-1:0] queue [PORTS][QUEUE_DEPTH];
  logic [2:0] queue_write [PORTS];
  logic [2:0] queue_read [PORTS];
  logic [3:0] queue_count [PORTS];
  logic [PORTS-1:0] queue_pop;
  logic [PORTS-1:0] queue_busy;

  logic flush_pending;
  logic [2:0] last_port;
  logic [2:0] pick_port;
  logic pick_found;

  logic new_valid;
  logic [63:0] new_message;
  logic [ENTRY_BITS-1:0] pick_entry;

  logic skid_valid;
  logic [63:0] skid_message;
  logic take;

  // queue the requests of each port
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (request_valid[port]) begin
        queue[port][queue_write[port]] <= {request_venue[5*port +: 5], request_lines[12*port +: 12]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        queue_write[port] <= '0;
        queue_read[port] <= '0;
        queue_count[port] <= '0;
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        queue_write[port] <= queue_write[port] + 3'(request_valid[port]);
        queue_read[port] <= queue_read[port] + 3'(queue_pop[port]);
        queue_count[port] <= queue_count[port] + 4'(request_valid[port]) - 4'(queue_pop[port]);
      end
    end
  end

  // A port never has more than eight requests open, so a full queue is never pushed.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        assert (!(request_valid[port] && queue_count[port] == 4'(QUEUE_DEPTH)))
          else $error("request queue of port %0d overflowed", port);
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      queue_busy[port] = queue_count[port] != '0;
    end
  end

  // pick the next port round robin after the last one served
  always_comb begin
    pick_found = 1'b0;
    pick_port = last_port;
    for (int step = PORTS; step >= 1; step--) begin
      if (queue_busy[3'(last_port + 3'(step))]) begin
        pick_found = 1'b1;
        pick_port = 3'(last_port + 3'(step));
      end
    end
  end

  assign pick_entry = queue[pick_port][queue_read[pick_port]];

  // build the message: flush first, then responses, then data requests
  always_comb begin
    new_valid = 1'b0;
    new_message = '0;
    response_pop = 1'b0;
    queue_pop = '0;
    if (!skid_valid) begin
      if (flush_pending) begin
        new_valid = 1'b1;
        new_message[63:60] = KIND_FLUSH;
      end else if (response_valid) begin
        new_valid = 1'b1;
        response_pop = 1'b1;
        new_message[63:60] = KIND_RESPONSE;
        new_message[59:56] = response_target;
        new_message[47:40] = response_address;
        new_message[31:0] = response_data;
      end else if (pick_found) begin
        new_valid = 1'b1;
        queue_pop[pick_port] = 1'b1;
        new_message[63:60] = KIND_REQUEST;
        new_message[58:56] = pick_port;
        new_message[52:48] = pick_entry[LINE_BITS +: 5];
        new_message[LINE_BITS-1:0] = pick_entry[LINE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b1;
      last_port <= 3'(PORTS - 1);
    end else begin
      if (new_valid && flush_pending) begin
        flush_pending <= 1'b0;
      end
      if (queue_pop != '0) begin
        last_port <= pick_port;
      end
    end
  end

  // Only the select of the two-entry output buffer sees prefetch_tready.
  assign take = ~prefetch_tvalid | prefetch_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take) begin
      prefetch_tvalid <= skid_valid | new_valid;
      skid_valid <= 1'b0;
    end else if (new_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      prefetch_tdata <= skid_valid ? skid_message : new_message;
    end else if (new_valid) begin
      skid_message <= new_message;
    end
  end

  // note every message that has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_request <= 1'b0;
      flush_sent <= 1'b0;
    end else begin
      sent_request <= prefetch_tvalid && prefetch_tready && prefetch_tdata[63:60] == KIND_REQUEST;
      if (prefetch_tvalid && prefetch_tready && prefetch_tdata[63:60] == KIND_FLUSH) begin
        flush_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sent_port <= prefetch_tdata[58:56];
    sent_venue <= prefetch_tdata[52:48];
    sent_lines <= prefetch_tdata[LINE_BITS-1:0];
  end

endmodule

// Replay time base
module frp_time_base
  import frp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 replay_start,

  input  logic                 control_valid,
  input  logic [3:0]           control,

  output logic [TIME_BITS-1:0] time_now,
  output logic                 time_running,
  output logic [1:0]           state
);

  logic start_pin;
  logic start_previous;
  logic start_edge;
  logic command_start;
  logic command_pause;
  logic command_resume;
  logic command_stop;
  logic [1:0] state_next;

  // capture the strobe at its pin
  always_ff @(posedge clk) begin
    start_pin <= replay_start;
  end

  // A strobe held high through reset is not an edge, so the previous value resets high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_pin;
    end
  end

  assign start_edge = start_pin & ~start_previous;

  // take the register write over the strobe
  assign command_start = control_valid ? control[0] : start_edge;
  assign command_pause = control_valid & control[1];
  assign command_resume = control_valid & control[2];
  assign command_stop = control_valid & control[3];

  // select the next state, the first command that applies wins
  always_comb begin
    state_next = state;
    if (state == TB_STOPPED && command_start) begin
      state_next = TB_RUNNING;
    end else if (state == TB_RUNNING && command_pause) begin
      state_next = TB_PAUSED;
    end else if (state == TB_PAUSED && command_resume) begin
      state_next = TB_RUNNING;
    end else if (command_stop) begin
      state_next = TB_STOPPED;
    end
  end

  // count replay cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TB_STOPPED;
      time_running <= 1'b0;
      time_now <= '0;
    end else begin
      state <= state_next;
      time_running <= state_next == TB_RUNNING;
      if (state_next == TB_STOPPED) begin
        time_now <= '0;
      end else if (state == TB_RUNNING && state_next == TB_RUNNING) begin
        time_now <= time_now + TIME_BITS'(1);
      end
    end
  end

endmodule

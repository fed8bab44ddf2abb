// Timebase counter with the ready, arming and release control of both bands.
module brc_timebase (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       timebase_sync,   // raw port
  input  logic [9:0] cfg_period,
  input  logic [9:0] cfg_release,
  input  logic       clear,
  input  logic       running_a,       // synchronized into the core
  input  logic       running_b,
  output logic       ready_a,
  output logic       ready_b,
  output logic       start_a,
  output logic       start_b,
  output logic       run_a,
  output logic       run_b,
  output logic       armed_a,
  output logic       armed_b,
  output logic [9:0] arm_count_a,
  output logic [9:0] arm_count_b,
  output logic       arm_near_a,
  output logic       arm_near_b
);

  // TIMEBASE COUNTER
  logic       sync_q;
  logic [9:0] count;
  logic [9:0] count_next;
  logic       counter_aligned;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sync_q <= 1'b0;
    else
      sync_q <= timebase_sync;
  end

  always_comb begin
    if (sync_q || count >= cfg_period - 10'd1)
      count_next = 10'd0;
    else
      count_next = count + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count           <= 10'd0;
      counter_aligned <= 1'b0;
    end else begin
      count <= count_next;
      if (sync_q)
        counter_aligned <= 1'b1;
    end
  end

  // SYNCHRONIZER REFILL
  // The running synchronizers have no reset, so their output is trusted from the third edge on.
  logic [1:0] settle;
  logic       refilled;

  assign refilled = settle == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= 2'd0;
    else if (!refilled)
      settle <= settle + 2'd1;
  end

  // RELEASE WINDOW
  // A period of 0 wraps the 10-bit counter, which is a period of 1024.
  logic [10:0] period;
  logic        release_hit;

  assign period      = {cfg_period == 10'd0, cfg_period};
  assign release_hit = count_next == cfg_release;

  // PER BAND
  logic [1:0] running;
  logic [1:0] running_last;
  logic [1:0] running_low_seen;
  logic [1:0] ready;
  logic [1:0] rise;
  logic [1:0] armed;
  logic [1:0] start;
  logic [1:0] run;
  logic [1:0] arm_check;
  logic [1:0] arm_near;
  logic [9:0] arm_count [2];
  logic [9:0] arm_distance [2];
  logic [1:0] near;

  assign running = {running_b, running_a};
  assign rise    = ready & running & ~running_last;

  always_comb
    for (int b = 0; b < 2; b++) begin
      if (arm_count[b] >= cfg_release)
        arm_distance[b] = arm_count[b] - cfg_release;
      else
        arm_distance[b] = cfg_release - arm_count[b];
      near[b] = arm_distance[b] <= 10'd3 || {1'b0, arm_distance[b]} + 11'd3 >= period;
    end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        running_last[b]     <= 1'b1;
        running_low_seen[b] <= 1'b0;
        ready[b]            <= 1'b0;
        armed[b]            <= 1'b0;
        start[b]            <= 1'b0;
        run[b]              <= 1'b0;
        arm_count[b]        <= 10'd0;
        arm_check[b]        <= 1'b0;
        arm_near[b]         <= 1'b0;
      end else begin
        running_last[b] <= running[b];
        if (refilled && !running[b])
          running_low_seen[b] <= 1'b1;
        ready[b] <= counter_aligned && running_low_seen[b];

        // arming and release
        start[b] <= 1'b0;
        if (!running[b]) begin
          armed[b] <= 1'b0;
          run[b]   <= 1'b0;
        end else if (rise[b]) begin
          armed[b] <= 1'b1;
        end else if (armed[b] && release_hit) begin
          armed[b] <= 1'b0;
          start[b] <= 1'b1;
          run[b]   <= 1'b1;
        end

        // arming status, checked one cycle later
        if (rise[b])
          arm_count[b] <= count;
        arm_check[b] <= rise[b];
        if (arm_check[b] && near[b])
          arm_near[b] <= 1'b1;
        else if (clear)
          arm_near[b] <= 1'b0;
      end
    end
  end

  // OUTPUTS
  assign {ready_b, ready_a}       = ready;
  assign {start_b, start_a}       = start;
  assign {run_b, run_a}           = run;
  assign {armed_b, armed_a}       = armed;
  assign {arm_near_b, arm_near_a} = arm_near;
  assign arm_count_a              = arm_count[0];
  assign arm_count_b              = arm_count[1];

endmodule

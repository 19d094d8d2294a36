// Result port: takes the lane costs of a pass, picks the winner and sends one beat per lane.
module ifs_result #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_early,
  input  logic                   stall,
  input  logic [LANES-1:0]       cost_valid,
  input  logic [LANES-1:0][31:0] cost,
  input  logic [LANES-1:0]       cost_forced,
  input  logic                   tag_valid,      // first pair of a pass reaches the lanes
  input  logic [7:0]             tag,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_data,
  output logic                   result_wait_next,
  output logic [15:0]            pass_count
);

  // TAG QUEUE
  // The next pass's first pair reaches the lanes before the costs of the
  // previous pass are out, so the tags wait here in pass order.
  logic [7:0] tag_entry [2];
  logic [1:0] tag_head;
  logic [1:0] tag_tail;
  logic       capture;

  always_ff @(posedge clk) begin
    if (tag_valid)
      tag_entry[tag_tail[0]] <= tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      if (tag_valid)
        tag_tail <= tag_tail + 1'b1;
      if (capture)
        tag_head <= tag_head + 1'b1;
    end
  end

  // CAPTURE
  // The lanes hold their costs until the next pass ends. A result that finds
  // the previous one still here stalls the pipeline until it can be taken.
  logic                   pending;
  logic                   busy;          // a result is in the registers below
  logic                   scored;        // its winner is known
  logic                   finished;
  logic [LANES-1:0][31:0] result_cost;
  logic [LANES-1:0]       result_forced;
  logic [7:0]             result_tag;

  assign finished = cost_valid[0] || pending;
  assign capture = finished && !busy;
  assign result_wait_next = finished && !capture;

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else
      pending <= result_wait_next;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      result_cost <= cost;
      result_forced <= cost_forced;
      result_tag <= tag_entry[tag_head[0]];
    end
  end

  // WINNER
  // Lane k wins if it beats every lower lane and loses to no higher lane.
  // A forced lane always reports 0xFFFFFFFF, so no unforced lane costs more
  // than a forced one and the forced flag alone settles a tie between them.
  logic [LANES-1:0] wins;
  logic [1:0]       winner_next;
  logic [1:0]       winner;

  always_comb begin
    winner_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      wins[lane] = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane && !(result_cost[lane] < result_cost[other] || (result_forced[other] && !result_forced[lane])))
          wins[lane] = 1'b0;
        if (other > lane && (result_cost[lane] > result_cost[other] || (result_forced[lane] && !result_forced[other])))
          wins[lane] = 1'b0;
      end
      if (wins[lane])
        winner_next = 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !scored)
      winner <= winner_next;
  end

  // BEATS
  // res_ready loads the output register directly, so a beat that has been
  // taken is replaced in the same cycle and never sent twice.
  logic       load;
  logic [1:0] beat_lane;
  logic       beat_last;
  logic [63:0] beat;

  assign load = !res_valid || res_ready;
  assign beat_last = beat_lane == 2'(LANES - 1);

  always_comb begin
    beat = '0;
    beat[55:48] = result_tag;
    beat[41] = result_forced[beat_lane];
    beat[40] = beat_last;
    beat[35:34] = winner;
    beat[33:32] = beat_lane;
    beat[31:0] = result_cost[beat_lane];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      scored <= 1'b0;
      beat_lane <= '0;
    end else begin
      if (capture)
        busy <= 1'b1;
      if (busy && !scored)
        scored <= 1'b1;
      if (load && scored) begin
        beat_lane <= beat_last ? 2'd0 : beat_lane + 1'b1;
        if (beat_last) begin
          busy <= 1'b0;
          scored <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reset_early)
      res_valid <= 1'b0;
    else if (load)
      res_valid <= scored;
  end

  always_ff @(posedge clk) begin
    if (reset)
      res_data <= '0;
    else if (load && scored)
      res_data <= beat;
  end

  // PASS COUNTER
  // The last beat's transfer is registered before the increment, because
  // res_ready arrives late in the cycle and the carry chain does not fit
  // behind it.
  logic last_taken;

  always_ff @(posedge clk) begin
    if (reset)
      last_taken <= 1'b0;
    else
      last_taken <= res_valid && res_ready && res_data[40];
  end

  always_ff @(posedge clk) begin
    if (reset)
      pass_count <= '0;
    else if (last_taken)
      pass_count <= pass_count + 1'b1;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (cost_valid == '0 || cost_valid == '1);
      assert (!(cost_valid[0] && stall));
      assert (!(cost_valid[0] && pending));
      assert (!(tag_valid && !capture && tag_tail - tag_head == 2'd2));
      assert (!(capture && tag_tail == tag_head));
      for (int lane = 0; lane < LANES; lane++)
        assert (!(busy && result_forced[lane] && result_cost[lane] != 32'hFFFFFFFF));
    end
  end

endmodule

module lane_tb;

  localparam int PASSES = 40;
  localparam int PAIRS  = PASSES * 128;

  logic clk = 1'b0;
  logic reset;
  logic stall = 1'b0;

  always #5 clk = !clk;

  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [1:0]  in_row = '0;
  logic        in_half = 1'b0;
  logic [15:0] in_pred0 [2];
  logic [15:0] in_pred1 [2];
  logic [9:0]  in_source [2];
  logic [7:0]  in_mask0 [2];
  logic [7:0]  in_mask1 [2];
  logic [1:0]  lane_type = '0;
  logic        lane_invert = 1'b0;
  logic [1:0]  lane_dist_index = '0;
  logic        lane_mask_select = 1'b0;
  logic        lane_forced = 1'b0;
  logic [15:0] lane_rate = '0;
  logic [15:0] lambda = '0;
  logic        cost_valid;
  logic [31:0] cost;
  logic        cost_forced;

  ifs_lane dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .stall            (stall),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_row           (in_row),
    .in_half          (in_half),
    .in_pred0         (in_pred0),
    .in_pred1         (in_pred1),
    .in_source        (in_source),
    .in_mask0         (in_mask0),
    .in_mask1         (in_mask1),
    .lane_type        (lane_type),
    .lane_invert      (lane_invert),
    .lane_dist_index  (lane_dist_index),
    .lane_mask_select (lane_mask_select),
    .lane_forced      (lane_forced),
    .lane_rate        (lane_rate),
    .lambda           (lambda),
    .cost_valid       (cost_valid),
    .cost             (cost),
    .cost_forced      (cost_forced)
  );

  // CASES
  logic [115:0] pairs [PAIRS];
  logic [38:0]  contexts [PASSES];
  logic [32:0]  expected [PASSES];
  string        data;

  initial begin
    if (!$value$plusargs("data=%s", data)) begin
      $display("FAIL: no +data directory");
      $finish;
    end
    $readmemh({data, "/pairs.hex"}, pairs);
    $readmemh({data, "/context.hex"}, contexts);
    $readmemh({data, "/expect.hex"}, expected);
  end

  // PROGRESS
  integer pass_index = 0;
  integer pair_index = 0;
  integer gap = 0;
  integer held = 0;
  integer checked = 0;
  integer errors = 0;
  integer cycles = 0;

  // STALL
  logic [31:0] seed = 32'd1;
  integer      stall_percent = 25;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
  end

  function automatic logic [31:0] next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  // RESET
  // A second reset cuts a pass in the middle, with the stall held high, and
  // the pass starts again in the first cycle after it.
  integer reset_count = 4;
  logic   restarted = 1'b0;

  always @(posedge clk) begin
    stall <= !reset && ((next_random() % 100) < stall_percent);
    if (reset_count > 0) begin
      reset_count <= reset_count - 1;
      if (restarted) begin
        stall <= 1'b1;
      end
    end else if (!restarted && pass_index == 21 && pair_index == 60) begin
      $display("reset in mid-pass at cycle %0d", cycles);
      stall <= 1'b1;
      reset_count <= 3;
      restarted <= 1'b1;
    end
  end

  assign reset = (reset_count > 0);

  // PAIRS
  // Strips follow each other directly or after the 14 cycles in which the
  // filter refills, and so do passes. The context inputs hold for 150
  // accepted cycles from the first pair and are scrambled after that.

  task automatic offer_pair();
    logic [115:0] pair;
    logic [38:0]  setting;

    pair = pairs[128*pass_index+pair_index];
    setting = contexts[pass_index];
    in_valid <= 1'b1;
    in_first <= (pair_index == 0);
    in_last <= (pair_index == 127);
    in_row <= 2'((pair_index / 2) % 4);
    in_half <= pair_index[0];
    in_pred0[0] <= pair[115:100];
    in_pred0[1] <= pair[99:84];
    in_pred1[0] <= pair[83:68];
    in_pred1[1] <= pair[67:52];
    in_source[0] <= pair[51:42];
    in_source[1] <= pair[41:32];
    in_mask0[0] <= pair[31:24];
    in_mask0[1] <= pair[23:16];
    in_mask1[0] <= pair[15:8];
    in_mask1[1] <= pair[7:0];
    if (pair_index == 0) begin
      lane_type <= setting[38:37];
      lane_invert <= setting[36];
      lane_dist_index <= setting[35:34];
      lane_mask_select <= setting[33];
      lane_forced <= setting[32];
      lane_rate <= setting[31:16];
      lambda <= setting[15:0];
      held = 0;
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      pair_index = 0;
      gap = 0;
    end else if (!stall || !in_valid) begin
      if (!stall) begin
        held = held + 1;
      end
      if (held == 150) begin
        lane_type <= next_random();
        lane_invert <= next_random();
        lane_dist_index <= next_random();
        lane_mask_select <= next_random();
        lane_forced <= next_random();
        lane_rate <= next_random();
        lambda <= next_random();
      end
      if (gap > 0 || pass_index >= PASSES) begin
        in_valid <= 1'b0;
        gap = gap - 1;
      end else begin
        offer_pair();
        pair_index = pair_index + 1;
        if (pair_index % 32 == 0 && next_random() % 2 == 0) begin
          gap = 14;
        end
        if (pair_index == 128) begin
          pair_index = 0;
          pass_index = pass_index + 1;
        end
      end
    end
  end

  // CHECK

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (reset) begin
      checked = pass_index;
    end else if (cost_valid) begin
      if ({cost_forced, cost} !== expected[checked]) begin
        $display("FAIL: pass %0d cost %0d %08h, expected %09h", checked, cost_forced, cost, expected[checked]);
        errors = errors + 1;
      end
      checked = checked + 1;
    end
    if (checked == PASSES || cycles > 10 * PAIRS) begin
      $display("lane_tb: %0d of %0d costs checked, %0d errors, %0d cycles", checked, PASSES, errors, cycles);
      if (checked == PASSES && errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
  end

endmodule

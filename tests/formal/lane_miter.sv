// Blend-and-cost lane against its mutant copy, fed in the pair order of the broadcast stage.

// Registers of a lane outside the even-row store and the stages that read it.
`define LANE_STATE(lane) { \
  lane.mask_select, lane.input_valid, lane.input_first, lane.input_last, lane.input_row, \
  lane.input_half, lane.input_pred0, lane.input_pred1, lane.input_source, lane.input_mask, \
  lane.difference_valid, lane.difference_last, lane.difference_row, lane.difference_half, \
  lane.difference, lane.difference_pred1, lane.difference_source, lane.difference_mask, \
  lane.blend_type, lane.invert, lane.dist_index, lane.weight_valid, lane.weight_last, \
  lane.weight_row, lane.weight_half, lane.weight, lane.weight_difference, lane.weight_pred1, \
  lane.weight_source, lane.product_valid, lane.product_last, lane.product_row, lane.product_half, \
  lane.product, lane.product_source, lane.blend_valid, lane.blend_last, lane.blend_row, \
  lane.blend_half, lane.blend, lane.blend_source, lane.residual_valid, lane.residual_last, \
  lane.residual_row, lane.residual_half, lane.pair_sum, lane.pair_difference, lane.left_sum, \
  lane.left_difference, lane.right_difference, lane.row_valid, lane.row_part, lane.row_last, \
  lane.row_index, lane.row_coefficients, lane.column_valid, lane.column_last, lane.column_second, \
  lane.column_part, lane.first_pair, lane.maximum_valid, lane.maximum_last, lane.multiply_count, \
  lane.multiply_lambda, lane.multiply_product, lane.rate_cost, lane.forced, lane.accumulate_done, \
  lane.restart, lane.total_sum, lane.total_carry, lane.cost, lane.cost_forced, lane.done}

module lane_miter #(
  parameter bit PROVE_ORDER = 1'b0
) (
  (* gclk *)
  input  logic        step,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_row,
  input  logic        in_half,
  input  logic [15:0] in_pred0 [2],
  input  logic [15:0] in_pred1 [2],
  input  logic [9:0]  in_source [2],
  input  logic [7:0]  in_mask0 [2],
  input  logic [7:0]  in_mask1 [2],
  input  logic [1:0]  lane_type,
  input  logic        lane_invert,
  input  logic [1:0]  lane_dist_index,
  input  logic        lane_mask_select,
  input  logic        lane_forced,
  input  logic [15:0] lane_rate,
  input  logic [15:0] lambda
);

  // CLOCK
  // The clock gates hold their enables in latches, so the proof runs on the
  // solver's own time step with the clock toggling once a step.
  logic clk;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // DESIGNS
  logic        cost_valid;
  logic [31:0] cost;
  logic        cost_forced;
  logic        mutant_cost_valid;
  logic [31:0] mutant_cost;
  logic        mutant_cost_forced;

  ifs_lane u_original (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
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

  ifs_lane_mutant u_mutant (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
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
    .cost_valid       (mutant_cost_valid),
    .cost             (mutant_cost),
    .cost_forced      (mutant_cost_forced)
  );

  // PAIR ORDER
  // A strip enters row by row, half 0 then half 1, so the pairs that a lane
  // takes run through rows 0 to 3 of a 4x4 block in turn. A pass is 128
  // pairs, and the first pass after a reset starts the sequence.
  logic       started;
  logic       taken;
  logic [2:0] next_pair;           // {row, half} of the next pair taken

  assign taken = in_valid && !stall && !reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset)
      next_pair <= '0;
    else if (taken)
      next_pair <= next_pair + 1'b1;
  end

  // EVEN ROW WRITES
  // Slot s of the even-row store has been written by the original lane since
  // the last reset.
  logic       even_write;
  logic       odd_read;
  logic [1:0] slot_written;

  assign even_write = !stall && u_original.row_valid && !u_original.row_index[0];
  assign odd_read = !stall && !reset && u_original.row_valid && u_original.row_index[0];

  always_ff @(posedge clk) begin
    if (reset)
      slot_written <= '0;
    else if (even_write)
      slot_written[u_original.row_part] <= 1'b1;
  end

  logic [1:0][12:0] original_even_row [2];
  logic [1:0][12:0] mutant_even_row [2];

  assign original_even_row[0] = u_original.even_row[0];
  assign original_even_row[1] = u_original.even_row[1];
  assign mutant_even_row[0] = u_mutant.even_row[0];
  assign mutant_even_row[1] = u_mutant.even_row[1];

  // ASSUMPTIONS
  // Inputs are sampled in the step before a rising edge, so the order is
  // required only there.
  always_comb begin
    // Power-on reset.
    if (!started)
      assume (reset);

    // Functional mode.
    assume (!scan_en);

    if (!clk && taken)
      assume ({in_row, in_half} == next_pair);
  end

  // CHECKS
  // The order lemma is proved on the original lane alone and then assumed
  // for the comparison.
  if (PROVE_ORDER) begin : gen_order
    always_comb begin
      if (!clk && odd_read)
        assert (slot_written[u_original.row_part]);
    end
  end else begin : gen_compare
    always_comb begin
      if (!clk && odd_read)
        assume (slot_written[u_original.row_part]);
    end

    // Every register outside the mutated path matches, which keeps the
    // induction short. A slot may differ while the mutant's extra load waits
    // for the same load of the original, or until the first even row after a
    // reset. The stages after it may differ only while they are not valid.
    logic [1:0] slot_matches;
    logic       stages_match;
    logic       outputs_match;

    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      assign slot_matches[slot] = mutant_even_row[slot] == original_even_row[slot]
                                  || !slot_written[slot]
                                  || (u_original.row_valid && !u_original.row_index[0] && u_original.row_part == slot
                                      && mutant_even_row[slot] == u_original.row_coefficients);
    end

    assign stages_match = (!u_original.column_valid || u_mutant.column_coefficients == u_original.column_coefficients)
                          && (!u_original.maximum_valid || (u_mutant.maximum == u_original.maximum
                                                            && u_mutant.maximum_sign == u_original.maximum_sign));

    assign outputs_match = mutant_cost_valid == cost_valid
                           && mutant_cost == cost
                           && mutant_cost_forced == cost_forced;

    always_comb begin
      assert (`LANE_STATE(u_mutant) == `LANE_STATE(u_original));
      assert (slot_matches == 2'b11);
      assert (stages_match);
      assert (outputs_match);
    end
  end

endmodule

// Blend-and-cost lane: one compound candidate, two samples per cycle.
module ifs_lane (
  input  logic        clk,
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

  input  logic [1:0]  lane_type,         // 0 average, 1 distance, 2 wedge, 3 difference
  input  logic        lane_invert,
  input  logic [1:0]  lane_dist_index,
  input  logic        lane_mask_select,
  input  logic        lane_forced,
  input  logic [15:0] lane_rate,
  input  logic [15:0] lambda,

  output logic        cost_valid,
  output logic [31:0] cost,
  output logic        cost_forced
);

  // Every type is blended as Round2(m * p0 + (64 - m) * p1, 10), with
  // m = 32 for the average and m = 4 * w0 for distance weights. The offset
  // of 24,576 on both predictions leaves 64 x 24,576 in the sum, which the
  // constant takes out together with the rounding.
  localparam logic [23:0] BLEND_CONSTANT = 24'(512 - 64 * 24576 + 1);

  logic run;

  assign run = !stall || reset;

  // INPUT
  logic             input_clk;
  logic             input_valid;
  logic             input_first;
  logic             input_last;
  logic [1:0]       input_row;
  logic             input_half;
  logic [1:0][15:0] input_pred0;
  logic [1:0][15:0] input_pred1;
  logic [1:0][9:0]  input_source;
  logic [1:0][6:0]  input_mask;
  logic             mask_select_clk;
  logic             mask_select;
  logic             mask_select_now;

  // The first pair of a pass already carries the pass's mask select, and
  // the latched copy serves the rest of the pass. Mask bytes are at most 64,
  // so seven bits are kept.
  assign mask_select_now = in_first ? lane_mask_select : mask_select;

  ifs_clock_gate u_mask_select_gate (
    .clk         (clk),
    .enable      (!stall && in_valid && in_first),
    .test_enable (scan_en),
    .gated_clk   (mask_select_clk)
  );

  always_ff @(posedge mask_select_clk) begin
    mask_select <= lane_mask_select;
  end

  ifs_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
    input_first <= in_first;
    input_last <= in_last;
    input_row <= in_row;
    input_half <= in_half;
    for (int index = 0; index < 2; index++) begin
      input_pred0[index] <= in_pred0[index];
      input_pred1[index] <= in_pred1[index];
      input_source[index] <= in_source[index];
      input_mask[index] <= mask_select_now ? in_mask1[index][6:0] : in_mask0[index][6:0];
    end
  end

  // DIFFERENCE
  logic [1:0][16:0] difference_next;

  for (genvar index = 0; index < 2; index++) begin : gen_difference
    assign difference_next[index] = {1'b0, input_pred0[index]} - {1'b0, input_pred1[index]};
  end

  logic             difference_clk;
  logic             difference_valid;
  logic             difference_last;
  logic [1:0]       difference_row;
  logic             difference_half;
  logic [1:0][16:0] difference;
  logic [1:0][15:0] difference_pred1;
  logic [1:0][9:0]  difference_source;
  logic [1:0][6:0]  difference_mask;

  ifs_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= input_valid;
    end
    difference_last <= input_last;
    difference_row <= input_row;
    difference_half <= input_half;
    difference <= difference_next;
    difference_pred1 <= input_pred1;
    difference_source <= input_source;
    difference_mask <= input_mask;
  end

  // WEIGHT CONTEXT
  // Loaded as the first pair of a pass enters the difference stage, so that
  // the last pair of the previous pass still sees its own context.
  logic       context_clk;
  logic [1:0] blend_type;
  logic       invert;
  logic [1:0] dist_index;

  ifs_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (!stall && input_valid && input_first),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    blend_type <= lane_type;
    invert <= lane_invert;
    dist_index <= lane_dist_index;
  end

  // WEIGHT
  logic [6:0]      distance_weight;
  logic [1:0][6:0] weight_next;

  always_comb begin
    case (dist_index)
      2'd0:    distance_weight = 7'd36;
      2'd1:    distance_weight = 7'd44;
      2'd2:    distance_weight = 7'd48;
      default: distance_weight = 7'd52;
    endcase
  end

  for (genvar index = 0; index < 2; index++) begin : gen_weight
    logic [16:0] d;
    logic [5:0]  step;
    logic        step_carry;
    logic [6:0]  difference_weight;
    logic [6:0]  difference_weight_inverted;
    logic [6:0]  chosen;

    // The difference weight takes Round2(|d|, 6) / 16 = (|d| + 32) >> 10.
    // For negative d, |d| + 32 = ~d + 33, so both signs come down to the
    // upper bits of d or ~d plus a carry from the lower ten bits.
    assign d = difference[index];
    assign step_carry = d[16] ? (d[9:0] <= 10'd32) : (d[9:5] == 5'b11111);
    assign step = (d[16] ? ~d[15:10] : d[15:10]) + 6'(step_carry);
    assign difference_weight = (step >= 6'd26) ? 7'd64 : 7'd38 + 7'(step);
    assign difference_weight_inverted = (step >= 6'd26) ? 7'd0 : 7'd26 - 7'(step);

    always_comb begin
      case (blend_type)
        2'd0:    chosen = 7'd32;
        2'd1:    chosen = invert ? 7'd64 - distance_weight : distance_weight;
        2'd2:    chosen = invert ? 7'd64 - difference_mask[index] : difference_mask[index];
        default: chosen = invert ? difference_weight_inverted : difference_weight;
      endcase
    end

    assign weight_next[index] = chosen;
  end

  logic             weight_clk;
  logic             weight_valid;
  logic             weight_last;
  logic [1:0]       weight_row;
  logic             weight_half;
  logic [1:0][6:0]  weight;
  logic [1:0][16:0] weight_difference;
  logic [1:0][15:0] weight_pred1;
  logic [1:0][9:0]  weight_source;

  ifs_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (reset) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= difference_valid;
    end
    weight_last <= difference_last;
    weight_row <= difference_row;
    weight_half <= difference_half;
    weight <= weight_next;
    weight_difference <= difference;
    weight_pred1 <= difference_pred1;
    weight_source <= difference_source;
  end

  // BLEND PRODUCT
  // m x d is formed on d + 2^16, which is unsigned, less m x 2^16. The
  // second term is an inverted row whose +1 is in the constant.
  logic [1:0][1:0][23:0] product_next;

  for (genvar index = 0; index < 2; index++) begin : gen_product
    logic [16:0]      biased;
    logic [9:0][23:0] rows;

    assign biased = {!weight_difference[index][16], weight_difference[index][15:0]};

    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : gen_row
      assign rows[bit_index] = 24'(biased & {17{weight[index][bit_index]}}) << bit_index;
    end
    assign rows[7] = ~(24'(weight[index]) << 16);
    assign rows[8] = 24'(weight_pred1[index]) << 6;
    assign rows[9] = BLEND_CONSTANT;

    ifs_csa_tree #(
      .ROWS  (10),
      .WIDTH (24)
    ) u_tree (
      .rows  (rows),
      .sum   (product_next[index][0]),
      .carry (product_next[index][1])
    );
  end

  logic                  product_clk;
  logic                  product_valid;
  logic                  product_last;
  logic [1:0]            product_row;
  logic                  product_half;
  logic [1:0][1:0][23:0] product;
  logic [1:0][9:0]       product_source;

  ifs_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
    end
    product_last <= weight_last;
    product_row <= weight_row;
    product_half <= weight_half;
    product <= product_next;
    product_source <= weight_source;
  end

  // BLEND
  logic [1:0][9:0] blend_next;

  for (genvar index = 0; index < 2; index++) begin : gen_blend
    logic [23:0] total;
    logic [13:0] value;

    assign total = product[index][0] + product[index][1];
    assign value = total[23:10];
    assign blend_next[index] = value[13] ? 10'd0 : (value[12:10] != 3'd0) ? 10'd1023 : value[9:0];
  end

  logic            blend_clk;
  logic            blend_valid;
  logic            blend_last;
  logic [1:0]      blend_row;
  logic            blend_half;
  logic [1:0][9:0] blend;
  logic [1:0][9:0] blend_source;

  ifs_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    if (reset) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= product_valid;
    end
    blend_last <= product_last;
    blend_row <= product_row;
    blend_half <= product_half;
    blend <= blend_next;
    blend_source <= product_source;
  end

  // RESIDUAL PAIR
  // First butterfly of the row transform on the two residuals of the pair,
  // r0 + r1 and r0 - r1, each as one sum of five rows. The constant row
  // holds the +1 of the two negations.
  logic [4:0][11:0] pair_sum_rows;
  logic [4:0][11:0] pair_difference_rows;
  logic [1:0][11:0] pair_sum_carry;
  logic [1:0][11:0] pair_difference_carry;
  logic [11:0]      pair_sum_next;
  logic [11:0]      pair_difference_next;

  assign pair_sum_rows[0] = 12'(blend_source[0]);
  assign pair_sum_rows[1] = 12'(blend_source[1]);
  assign pair_sum_rows[2] = ~12'(blend[0]);
  assign pair_sum_rows[3] = ~12'(blend[1]);
  assign pair_sum_rows[4] = 12'd2;
  assign pair_difference_rows[0] = 12'(blend_source[0]);
  assign pair_difference_rows[1] = ~12'(blend_source[1]);
  assign pair_difference_rows[2] = ~12'(blend[0]);
  assign pair_difference_rows[3] = 12'(blend[1]);
  assign pair_difference_rows[4] = 12'd2;

  ifs_csa_tree #(
    .ROWS  (5),
    .WIDTH (12)
  ) u_pair_sum_tree (
    .rows  (pair_sum_rows),
    .sum   (pair_sum_carry[0]),
    .carry (pair_sum_carry[1])
  );

  ifs_csa_tree #(
    .ROWS  (5),
    .WIDTH (12)
  ) u_pair_difference_tree (
    .rows  (pair_difference_rows),
    .sum   (pair_difference_carry[0]),
    .carry (pair_difference_carry[1])
  );

  assign pair_sum_next = pair_sum_carry[0] + pair_sum_carry[1];
  assign pair_difference_next = pair_difference_carry[0] + pair_difference_carry[1];

  logic        residual_clk;
  logic        residual_valid;
  logic        residual_last;
  logic [1:0]  residual_row;
  logic        residual_half;
  logic [11:0] pair_sum;
  logic [11:0] pair_difference;

  ifs_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    if (reset) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= blend_valid;
    end
    residual_last <= blend_last;
    residual_row <= blend_row;
    residual_half <= blend_half;
    pair_sum <= pair_sum_next;
    pair_difference <= pair_difference_next;
  end

  // ROW TRANSFORM
  // The row's four coefficients leave in two parts: the butterflies of the
  // pair sums as the half-1 pair arrives, and those of the pair differences
  // in the next cycle. The column transform then handles two columns per
  // cycle.
  logic        left_clk;
  logic [11:0] left_sum;
  logic [11:0] left_difference;

  ifs_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (!stall && residual_valid && !residual_half),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_sum <= pair_sum;
    left_difference <= pair_difference;
  end

  logic        right_clk;
  logic [11:0] right_difference;

  ifs_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (!stall && residual_valid && residual_half),
    .test_enable (scan_en),
    .gated_clk   (right_clk)
  );

  always_ff @(posedge right_clk) begin
    right_difference <= pair_difference;
  end

  logic             row_valid;
  logic             row_part;
  logic             row_start;
  logic             row_finish;
  logic [11:0]      row_low;
  logic [11:0]      row_high;
  logic [1:0][12:0] row_next;

  assign row_start = residual_valid && residual_half;
  assign row_finish = row_valid && !row_part;
  assign row_low = row_start ? left_sum : left_difference;
  assign row_high = row_start ? pair_sum : right_difference;
  assign row_next[0] = {row_low[11], row_low} + {row_high[11], row_high};
  assign row_next[1] = {row_low[11], row_low} - {row_high[11], row_high};

  logic             row_clk;
  logic             row_last;
  logic [1:0]       row_index;
  logic [1:0][12:0] row_coefficients;

  ifs_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_start || row_finish;
    end
    row_part <= !row_start;
    if (row_start) begin
      row_last <= residual_last;
      row_index <= residual_row;
    end
    row_coefficients <= row_next;
  end

  // COLUMN TRANSFORM
  // Rows 0 and 2 wait for rows 1 and 3. The butterfly across the two row
  // pairs is the last one, and |a + b| + |a - b| = 2 max(|a|, |b|) stands
  // in for it.
  logic                  even_clk;
  logic [1:0][1:0][12:0] even_row;

  ifs_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (!stall && row_valid && !row_index[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    if (row_part) begin
      even_row[1] <= row_coefficients;
    end else begin
      even_row[0] <= row_coefficients;
    end
  end

  logic [3:0][13:0] column_next;

  for (genvar index = 0; index < 2; index++) begin : gen_column
    logic [12:0] even;
    logic [12:0] odd;

    assign even = row_part ? even_row[1][index] : even_row[0][index];
    assign odd = row_coefficients[index];
    assign column_next[index] = {even[12], even} + {odd[12], odd};
    assign column_next[index+2] = {even[12], even} - {odd[12], odd};
  end

  logic             column_clk;
  logic             column_valid;
  logic             column_last;
  logic             column_second;
  logic             column_part;
  logic [3:0][13:0] column_coefficients;

  ifs_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (reset) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= row_valid && row_index[0];
    end
    column_last <= row_last;
    column_second <= row_index[1];
    column_part <= row_part;
    column_coefficients <= column_next;
  end

  // MAXIMUM
  // |x| is taken as x ^ s plus the sign s, and the sign bit joins the sum
  // as a row of its own. |a| >= |b| is the sign of (a ^ sa) - (b ^ sb) + sa - sb.
  logic                  first_pair_clk;
  logic [1:0][3:0][13:0] first_pair;

  ifs_clock_gate u_first_pair_gate (
    .clk         (clk),
    .enable      (!stall && column_valid && !column_second),
    .test_enable (scan_en),
    .gated_clk   (first_pair_clk)
  );

  always_ff @(posedge first_pair_clk) begin
    if (column_part) begin
      first_pair[1] <= column_coefficients;
    end else begin
      first_pair[0] <= column_coefficients;
    end
  end

  logic [3:0][12:0] maximum_next;
  logic [3:0]       maximum_sign_next;

  for (genvar index = 0; index < 4; index++) begin : gen_maximum
    logic [13:0]      early;
    logic [13:0]      late;
    logic [12:0]      early_magnitude;
    logic [12:0]      late_magnitude;
    logic [2:0][14:0] compare_rows;
    logic [1:0][14:0] compare_carry;
    logic [14:0]      compare;

    assign early = column_part ? first_pair[1][index] : first_pair[0][index];
    assign late = column_coefficients[index];
    assign early_magnitude = early[12:0] ^ {13{early[13]}};
    assign late_magnitude = late[12:0] ^ {13{late[13]}};

    assign compare_rows[0] = 15'(early_magnitude);
    assign compare_rows[1] = ~15'(late_magnitude);
    assign compare_rows[2] = 15'(1) + 15'(early[13]) - 15'(late[13]);

    ifs_csa_tree #(
      .ROWS  (3),
      .WIDTH (15)
    ) u_compare_tree (
      .rows  (compare_rows),
      .sum   (compare_carry[0]),
      .carry (compare_carry[1])
    );

    assign compare = compare_carry[0] + compare_carry[1];
    assign maximum_next[index] = compare[14] ? late_magnitude : early_magnitude;
    assign maximum_sign_next[index] = compare[14] ? late[13] : early[13];
  end

  logic             maximum_clk;
  logic             maximum_valid;
  logic             maximum_last;
  logic [3:0][12:0] maximum;
  logic [3:0]       maximum_sign;

  ifs_clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (maximum_clk)
  );

  always_ff @(posedge maximum_clk) begin
    if (reset) begin
      maximum_valid <= 1'b0;
    end else begin
      maximum_valid <= column_valid && column_second;
    end
    maximum_last <= column_last && column_part;
    maximum <= maximum_next;
    maximum_sign <= maximum_sign_next;
  end

  // RATE PRODUCT
  // lambda x rate is formed by shift and add in the 16 cycles after the
  // first pair and then kept with the pass's forced flag. The next pass's
  // product replaces it no earlier than 17 cycles after this pass's last
  // pair, and this pass's cost has read it by then.
  logic        multiply_clk;
  logic [4:0]  multiply_count;
  logic [15:0] multiply_lambda;
  logic [31:0] multiply_product;
  logic [16:0] multiply_sum;
  logic        multiply_start;

  assign multiply_start = in_valid && in_first;
  assign multiply_sum = {1'b0, multiply_product[31:16]} + (multiply_product[0] ? {1'b0, multiply_lambda} : 17'd0);

  ifs_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((!stall && (multiply_start || multiply_count != 5'd0)) || reset),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (reset) begin
      multiply_count <= 5'd0;
    end else if (multiply_start) begin
      multiply_count <= 5'd16;
    end else begin
      multiply_count <= multiply_count - 5'd1;
    end
    if (multiply_start) begin
      multiply_lambda <= lambda;
      multiply_product <= {16'd0, lane_rate};
    end else begin
      multiply_product <= {multiply_sum, multiply_product[15:1]};
    end
  end

  logic        rate_clk;
  logic [31:0] rate_cost;
  logic        forced;

  ifs_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (!stall && multiply_count == 5'd1),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate_cost <= {multiply_sum, multiply_product[15:1]};
    forced <= lane_forced;
  end

  // ACCUMULATE
  // SATD is twice the sum of the maxima. The maxima are summed in
  // carry-save form together with lambda x rate >> 9, so that
  // cost = 512 x total + the low nine bits of lambda x rate.
  logic              accumulate_clk;
  logic              accumulate_done;
  logic              restart;
  logic              total_clk;
  logic [23:0]       total_sum;
  logic [23:0]       total_carry;
  logic [10:0][23:0] total_rows;
  logic [23:0]       total_sum_next;
  logic [23:0]       total_carry_next;

  for (genvar index = 0; index < 4; index++) begin : gen_total_row
    assign total_rows[index] = 24'(maximum[index]);
    assign total_rows[4+index] = 24'(maximum_sign[index]);
  end
  assign total_rows[8] = restart ? 24'd0 : total_sum;
  assign total_rows[9] = restart ? 24'd0 : total_carry;
  assign total_rows[10] = maximum_last ? 24'(rate_cost[31:9]) : 24'd0;

  ifs_csa_tree #(
    .ROWS  (11),
    .WIDTH (24)
  ) u_total_tree (
    .rows  (total_rows),
    .sum   (total_sum_next),
    .carry (total_carry_next)
  );

  ifs_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (reset) begin
      accumulate_done <= 1'b0;
      restart <= 1'b1;
    end else begin
      accumulate_done <= maximum_valid && maximum_last;
      if (maximum_valid) begin
        restart <= maximum_last;
      end
    end
  end

  ifs_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (!stall && maximum_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_sum <= total_sum_next;
    total_carry <= total_carry_next;
  end

  // COST
  logic        cost_clk;
  logic [23:0] total;

  assign total = total_sum + total_carry;

  ifs_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (!stall && accumulate_done),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost <= (forced || total[23]) ? 32'hffff_ffff : {total[22:0], rate_cost[8:0]};
    cost_forced <= forced;
  end

  // A cost waits in the done flag through a stall, so that its pulse falls
  // in a cycle that is not stalled.
  logic done_clk;
  logic done;

  ifs_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= accumulate_done;
    end
  end

  assign cost_valid = done && !stall;

endmodule

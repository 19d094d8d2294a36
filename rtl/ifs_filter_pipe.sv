// Separable 8-tap compound prediction filter of one reference, two columns per cycle.
module ifs_filter_pipe (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stall,

  input  logic        slot_valid,
  input  logic        slot_first,
  input  logic        slot_buffer,
  input  logic [1:0]  slot_strip,
  input  logic [4:0]  slot_row,
  input  logic        slot_half,
  input  logic [3:0]  phase_x,
  input  logic [3:0]  phase_y,
  input  logic [1:0]  filter_x,
  input  logic [1:0]  filter_y,

  output logic [1:0]  bank_read_request,    // issued read, held by a stall
  output logic [1:0]  bank_read,
  output logic [6:0]  bank_address [2],
  input  logic [63:0] bank_data [2],

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [1:0]  out_strip,
  output logic [3:0]  out_row,
  output logic        out_half,
  output logic [15:0] out_pred [2]
);

  // Intermediates are kept as Round2(sum, 3) + 8192, which is 15 bits
  // unsigned. With the halved taps the shifts are 2 and 6, and the bias
  // returns from the vertical sum as 64 x 8192. The constants below hold the
  // rounding, the bias and the output offset of 24,576.
  localparam logic [17:0] H_CONSTANT = 18'(2 + 4 * 8192);
  localparam logic [22:0] V_CONSTANT = 23'(32 + 64 * (24576 - 8192));

  function automatic logic [9:0] sample(logic [63:0] word, int index);
    return word[10*index +: 10];
  endfunction

  // Reset is in the stage enables, so that a stall copy that is still high
  // cannot hold off the synchronous reset.
  logic run;

  assign run = !stall || reset;

  // ISSUE
  // The half-0 slot of a strip row reads two words, one per bank, and the
  // half-1 slot reads the third word for strips 1 and 2.
  logic            issue_clk;
  logic            issue_valid;
  logic            issue_first;
  logic [1:0]      issue_strip;
  logic [4:0]      issue_row;
  logic            issue_half;
  logic [1:0]      issue_read;
  logic [1:0][6:0] issue_address;
  logic [1:0]      slot_read;

  assign slot_read[0] = !slot_half || (slot_strip == 2'd1);
  assign slot_read[1] = !slot_half || (slot_strip == 2'd2);

  ifs_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= slot_valid;
    end
    issue_first <= slot_first;
    issue_strip <= slot_strip;
    issue_row <= slot_row;
    issue_half <= slot_half;
    issue_read <= slot_read;
    issue_address[0] <= {slot_buffer, slot_row, slot_half || slot_strip[1]};
    issue_address[1] <= {slot_buffer, slot_row, slot_half || (slot_strip == 2'd3)};
  end

  assign bank_read_request = issue_valid ? issue_read : 2'b00;
  assign bank_read = stall ? 2'b00 : bank_read_request;
  assign bank_address[0] = issue_address[0];
  assign bank_address[1] = issue_address[1];

  // CAPTURE
  // The bank outputs hold until the cycle after the next read. The head of
  // a three-word row is taken with the half-0 slot, before the half-1 read
  // replaces it, and the whole row is assembled with the half-1 slot.
  logic       capture_clk;
  logic       capture_valid;
  logic       capture_first;
  logic [1:0] capture_strip;
  logic [4:0] capture_row;
  logic       capture_half;

  ifs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue_valid;
    end
    capture_first <= issue_first;
    capture_strip <= issue_strip;
    capture_row <= issue_row;
    capture_half <= issue_half;
  end

  logic            head_clk;
  logic [3:0][9:0] head;

  ifs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!stall && capture_valid && !capture_half),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (capture_strip == 2'd1) begin
      head[0] <= sample(bank_data[0], 4);
      head[1] <= sample(bank_data[0], 5);
    end else begin
      head[0] <= sample(bank_data[1], 2);
      head[1] <= sample(bank_data[1], 3);
    end
    head[2] <= sample(bank_data[1], 4);
    head[3] <= sample(bank_data[1], 5);
  end

  // ALIGN
  // The half-0 slot waits here for the row that its half-1 slot assembles.
  logic       align_clk;
  logic       align_valid;
  logic       align_first;
  logic [1:0] align_strip;
  logic [4:0] align_row;
  logic       align_half;

  ifs_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (reset) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= capture_valid;
    end
    align_first <= capture_first;
    align_strip <= capture_strip;
    align_row <= capture_row;
    align_half <= capture_half;
  end

  // HORIZONTAL COEFFICIENTS
  // Loaded as the first slot of a pass enters the select stage, while the
  // stages after it still work on the previous pass with their own copy.
  logic        horizontal_coef_clk;
  logic [34:0] horizontal_coef;
  logic [34:0] horizontal_table;

  ifs_filter_coef u_horizontal_table (
    .filter (filter_x),
    .phase  (phase_x),
    .coef   (horizontal_table)
  );

  ifs_clock_gate u_horizontal_coef_gate (
    .clk         (clk),
    .enable      (!stall && align_valid && align_first),
    .test_enable (scan_en),
    .gated_clk   (horizontal_coef_clk)
  );

  always_ff @(posedge horizontal_coef_clk) begin
    horizontal_coef <= horizontal_table;
  end

  // SELECT
  logic       select_clk;
  logic       select_valid;
  logic       select_first;
  logic [1:0] select_strip;
  logic [4:0] select_row;
  logic       select_half;

  ifs_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= align_valid;
    end
    select_first <= align_first;
    select_strip <= align_strip;
    select_row <= align_row;
    select_half <= align_half;
  end

  // ROW
  // Strip s needs window columns 4s to 4s + 10. The half-0 slot filters
  // columns 0 to 8 of the row, and the row then moves down by two columns
  // for the half-1 slot, so that the products always start at column 0.
  logic             row_clk;
  logic             row_load;
  logic             row_shift;
  logic [10:0][9:0] row_samples;

  assign row_load = capture_valid && capture_half;
  assign row_shift = select_valid && !select_half;

  ifs_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (!stall && (row_load || row_shift)),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!row_load) begin
      row_samples[8:0] <= row_samples[10:2];
    end else if (capture_strip == 2'd1) begin
      for (int index = 0; index < 2; index++) begin
        row_samples[index] <= head[index];
      end
      for (int index = 0; index < 6; index++) begin
        row_samples[2+index] <= sample(bank_data[1], index);
      end
      for (int index = 0; index < 3; index++) begin
        row_samples[8+index] <= sample(bank_data[0], index);
      end
    end else if (capture_strip == 2'd2) begin
      for (int index = 0; index < 4; index++) begin
        row_samples[index] <= head[index];
      end
      for (int index = 0; index < 6; index++) begin
        row_samples[4+index] <= sample(bank_data[0], index);
      end
      row_samples[10] <= sample(bank_data[1], 0);
    end else begin
      for (int index = 0; index < 6; index++) begin
        row_samples[index] <= sample(bank_data[0], index);
      end
      for (int index = 0; index < 5; index++) begin
        row_samples[6+index] <= sample(bank_data[1], index);
      end
    end
  end

  // HORIZONTAL PRODUCTS
  // Column c uses row samples c to c + 7. Taps 0 to 3 and taps 4 to 7 are
  // reduced apart, and their sums meet in three carry-save rows.
  logic [1:0][2:0][17:0] horizontal_rows;

  for (genvar column = 0; column < 2; column++) begin : gen_horizontal
    logic [7:0][9:0]  taps;
    logic [3:0][17:0] halves;

    for (genvar tap = 0; tap < 8; tap++) begin : gen_tap
      assign taps[tap] = row_samples[column+tap];
    end

    ifs_filter_taps #(
      .SAMPLE_WIDTH (10),
      .WIDTH        (18),
      .FIRST_TAP    (0),
      .CONSTANT     ('0)
    ) u_low (
      .samples (taps),
      .coef    (horizontal_coef),
      .sum     (halves[0]),
      .carry   (halves[1])
    );

    ifs_filter_taps #(
      .SAMPLE_WIDTH (10),
      .WIDTH        (18),
      .FIRST_TAP    (4),
      .CONSTANT     (H_CONSTANT)
    ) u_high (
      .samples (taps),
      .coef    (horizontal_coef),
      .sum     (halves[2]),
      .carry   (halves[3])
    );

    ifs_csa_tree #(
      .ROWS  (3),
      .WIDTH (18)
    ) u_merge (
      .rows  (halves[2:0]),
      .sum   (horizontal_rows[column][0]),
      .carry (horizontal_rows[column][1])
    );

    assign horizontal_rows[column][2] = halves[3];
  end

  // HORIZONTAL SUM
  logic                  horizontal_clk;
  logic                  horizontal_valid;
  logic                  horizontal_first;
  logic [1:0]            horizontal_strip;
  logic [4:0]            horizontal_row;
  logic                  horizontal_half;
  logic [1:0][2:0][17:0] horizontal_partial;

  ifs_clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    if (reset) begin
      horizontal_valid <= 1'b0;
    end else begin
      horizontal_valid <= select_valid;
    end
    horizontal_first <= select_first;
    horizontal_strip <= select_strip;
    horizontal_row <= select_row;
    horizontal_half <= select_half;
    horizontal_partial <= horizontal_rows;
  end

  logic [1:0][14:0] horizontal_result;

  for (genvar column = 0; column < 2; column++) begin : gen_horizontal_sum
    logic [17:0] sum;
    logic [17:0] carry;
    logic [17:0] total;

    ifs_csa_tree #(
      .ROWS  (3),
      .WIDTH (18)
    ) u_tree (
      .rows  (horizontal_partial[column]),
      .sum   (sum),
      .carry (carry)
    );

    assign total = sum + carry;
    assign horizontal_result[column] = total[16:2];
  end

  // VERTICAL COEFFICIENTS
  // Loaded as the first slot of a pass enters the intermediate stage.
  logic        vertical_coef_clk;
  logic [34:0] vertical_coef;
  logic [34:0] vertical_table;

  ifs_filter_coef u_vertical_table (
    .filter (filter_y),
    .phase  (phase_y),
    .coef   (vertical_table)
  );

  ifs_clock_gate u_vertical_coef_gate (
    .clk         (clk),
    .enable      (!stall && horizontal_valid && horizontal_first),
    .test_enable (scan_en),
    .gated_clk   (vertical_coef_clk)
  );

  always_ff @(posedge vertical_coef_clk) begin
    vertical_coef <= vertical_table;
  end

  // INTERMEDIATE
  logic             inter_clk;
  logic             inter_valid;
  logic [1:0]       inter_strip;
  logic [4:0]       inter_row;
  logic             inter_half;
  logic [1:0][14:0] inter;

  ifs_clock_gate u_inter_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (inter_clk)
  );

  always_ff @(posedge inter_clk) begin
    if (reset) begin
      inter_valid <= 1'b0;
    end else begin
      inter_valid <= horizontal_valid;
    end
    inter_strip <= horizontal_strip;
    inter_row <= horizontal_row;
    inter_half <= horizontal_half;
    inter <= horizontal_result;
  end

  // ROW HISTORY
  // Halves alternate, so the same half of row r - k sits at history
  // position 2k - 1. A strip refills the history with its first seven rows.
  logic                   history_clk;
  logic [13:0][1:0][14:0] history;

  ifs_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (!stall && inter_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= {history[12:0], inter};
  end

  // VERTICAL PRODUCTS
  logic [1:0][3:0][22:0] vertical_rows;

  for (genvar column = 0; column < 2; column++) begin : gen_vertical
    logic [7:0][14:0] taps;

    for (genvar tap = 0; tap < 7; tap++) begin : gen_tap
      assign taps[tap] = history[13-2*tap][column];
    end
    assign taps[7] = inter[column];

    ifs_filter_taps #(
      .SAMPLE_WIDTH (15),
      .WIDTH        (23),
      .FIRST_TAP    (0),
      .CONSTANT     ('0)
    ) u_low (
      .samples (taps),
      .coef    (vertical_coef),
      .sum     (vertical_rows[column][0]),
      .carry   (vertical_rows[column][1])
    );

    ifs_filter_taps #(
      .SAMPLE_WIDTH (15),
      .WIDTH        (23),
      .FIRST_TAP    (4),
      .CONSTANT     (V_CONSTANT)
    ) u_high (
      .samples (taps),
      .coef    (vertical_coef),
      .sum     (vertical_rows[column][2]),
      .carry   (vertical_rows[column][3])
    );
  end

  // VERTICAL PARTIAL
  logic                  vertical_clk;
  logic                  vertical_valid;
  logic [1:0]            vertical_strip;
  logic [4:0]            vertical_row;
  logic                  vertical_half;
  logic [1:0][3:0][22:0] vertical_partial;

  ifs_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    if (reset) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= inter_valid && (inter_row >= 5'd7);
    end
    vertical_strip <= inter_strip;
    vertical_row <= inter_row;
    vertical_half <= inter_half;
    vertical_partial <= vertical_rows;
  end

  // VERTICAL LOW SUM
  // The final addition is split over two stages at bit 12. This stage adds
  // the low bits and keeps their carry, the next one adds the high bits.
  logic [1:0][11:6] low_sum;
  logic [1:0]       low_carry;
  logic [1:0][9:0]  high_sum;
  logic [1:0][9:0]  high_carry;

  for (genvar column = 0; column < 2; column++) begin : gen_vertical_low
    logic [22:0] sum;
    logic [22:0] carry;
    logic [12:0] low;

    ifs_csa_tree #(
      .ROWS  (4),
      .WIDTH (23)
    ) u_tree (
      .rows  (vertical_partial[column]),
      .sum   (sum),
      .carry (carry)
    );

    assign low = sum[11:0] + carry[11:0];
    assign low_sum[column] = low[11:6];
    assign low_carry[column] = low[12];
    assign high_sum[column] = sum[21:12];
    assign high_carry[column] = carry[21:12];
  end

  logic                 split_clk;
  logic                 split_valid;
  logic [1:0]           split_strip;
  logic [4:0]           split_row;
  logic                 split_half;
  logic [1:0][11:6]     split_low;
  logic [1:0]           split_carry;
  logic [1:0][1:0][9:0] split_high;

  ifs_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    if (reset) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= vertical_valid;
    end
    split_strip <= vertical_strip;
    split_row <= vertical_row;
    split_half <= vertical_half;
    split_low <= low_sum;
    split_carry <= low_carry;
    split_high[0] <= {high_carry[0], high_sum[0]};
    split_high[1] <= {high_carry[1], high_sum[1]};
  end

  // VERTICAL HIGH SUM
  logic [1:0][15:0] vertical_result;

  for (genvar column = 0; column < 2; column++) begin : gen_vertical_high
    logic [9:0] high;

    assign high = split_high[column][0] + split_high[column][1] + 10'(split_carry[column]);
    assign vertical_result[column] = {high, split_low[column]};
  end

  // OUTPUT
  logic output_clk;

  ifs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= split_valid;
    end
    out_first <= (split_strip == 2'd0) && (split_row == 5'd7) && !split_half;
    out_last <= (split_strip == 2'd3) && (split_row == 5'd22) && split_half;
    out_strip <= split_strip;
    out_row <= 4'(split_row - 5'd7);
    out_half <= split_half;
    out_pred[0] <= vertical_result[0];
    out_pred[1] <= vertical_result[1];
  end

endmodule

// Four of the eight tap products of one output column, summed in carry-save form.
module ifs_filter_taps #(
  parameter int               SAMPLE_WIDTH = 10,
  parameter int               WIDTH        = 18,
  parameter int               FIRST_TAP    = 0,
  parameter logic [WIDTH-1:0] CONSTANT     = '0
) (
  input  logic [7:0][SAMPLE_WIDTH-1:0] samples,
  input  logic [34:0]             coef,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:0]        carry
);

  // Halved taps: 2, 4, 5 and 7 bits two's complement except the two centre
  // taps, which are unsigned (7 and 6 bits).
  function automatic int tap_bits(int tap);
    case (tap)
      0, 7:    return 2;
      1, 6:    return 4;
      2, 5:    return 5;
      3:       return 7;
      default: return 6;
    endcase
  endfunction

  function automatic int tap_offset(int tap);
    int offset;
    offset = 0;
    for (int index = 0; index < tap; index++) begin
      offset += tap_bits(index);
    end
    return offset;
  endfunction

  localparam int PRODUCT_ROWS = tap_offset(FIRST_TAP + 4) - tap_offset(FIRST_TAP);
  localparam int SIGNED_TAPS  = 3;

  logic [PRODUCT_ROWS:0][WIDTH-1:0] rows;

  // ONE ROW PER COEFFICIENT BIT
  // The sign bit of a signed tap has negative weight. Its row is inverted
  // here and the +1 of each negation goes into the constant row.
  for (genvar index = 0; index < 4; index++) begin : gen_tap
    localparam int TAP = FIRST_TAP + index;
    localparam int BITS = tap_bits(TAP);
    localparam int BASE = tap_offset(TAP);
    localparam int ROW = BASE - tap_offset(FIRST_TAP);
    localparam bit IS_SIGNED = (TAP != 3) && (TAP != 4);

    for (genvar bit_index = 0; bit_index < BITS; bit_index++) begin : gen_bit
      logic [WIDTH-1:0] weighted;

      assign weighted = WIDTH'(samples[TAP] & {SAMPLE_WIDTH{coef[BASE+bit_index]}}) << bit_index;

      if (IS_SIGNED && bit_index == BITS - 1) begin : gen_negative
        assign rows[ROW+bit_index] = ~weighted;
      end else begin : gen_positive
        assign rows[ROW+bit_index] = weighted;
      end
    end
  end

  assign rows[PRODUCT_ROWS] = CONSTANT + WIDTH'(SIGNED_TAPS);

  ifs_csa_tree #(
    .ROWS  (PRODUCT_ROWS + 1),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule

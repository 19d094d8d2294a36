// Carry-save reduction of equal-width rows to a sum row and a carry row.
module ifs_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Each level turns every group of three rows into two and passes the rest
  // on, then the next level is the same module with fewer rows. Carries out
  // of the top bit are dropped, so the result is exact modulo 2^WIDTH.
  if (ROWS <= 2) begin : gen_last
    assign sum = rows[0];
    assign carry = rows[ROWS-1] & {WIDTH{ROWS == 2}};
  end else begin : gen_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT   = ROWS - GROUPS;

    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3*group];
      assign b = rows[3*group+1];
      assign c = rows[3*group+2];
      assign next_rows[2*group] = a ^ b ^ c;
      assign next_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : gen_pass
      assign next_rows[row-GROUPS] = rows[row];
    end

    ifs_csa_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule

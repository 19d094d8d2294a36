// Subpel filter taps for one filter and phase, halved and packed per tap.
module ifs_filter_coef (
  input  logic [1:0]  filter,  // 0 regular, 1 smooth, 2 sharp, 3 as regular
  input  logic [3:0]  phase,
  output logic [34:0] coef     // taps 0 to 7 from bit 0, widths 2, 4, 5, 7, 6, 5, 4, 2
);

  // Every AV1 tap is even, so we keep half of each one. The halves fit
  // narrow fields: the outer taps are 0 to -2, the centre taps 0 to 64.
  function automatic logic [34:0] halve(int t0, int t1, int t2, int t3, int t4, int t5, int t6, int t7);
    return {2'(t7 / 2), 4'(t6 / 2), 5'(t5 / 2), 6'(t4 / 2), 7'(t3 / 2), 5'(t2 / 2), 4'(t1 / 2), 2'(t0 / 2)};
  endfunction

  always_comb begin
    case (filter)
      2'd1: begin
        case (phase)
          4'd0:    coef = halve(0, 0, 0, 128, 0, 0, 0, 0);
          4'd1:    coef = halve(0, 2, 28, 62, 34, 2, 0, 0);
          4'd2:    coef = halve(0, 0, 26, 62, 36, 4, 0, 0);
          4'd3:    coef = halve(0, 0, 22, 62, 40, 4, 0, 0);
          4'd4:    coef = halve(0, 0, 20, 60, 42, 6, 0, 0);
          4'd5:    coef = halve(0, 0, 18, 58, 44, 8, 0, 0);
          4'd6:    coef = halve(0, 0, 16, 56, 46, 10, 0, 0);
          4'd7:    coef = halve(0, -2, 16, 54, 48, 12, 0, 0);
          4'd8:    coef = halve(0, -2, 14, 52, 52, 14, -2, 0);
          4'd9:    coef = halve(0, 0, 12, 48, 54, 16, -2, 0);
          4'd10:   coef = halve(0, 0, 10, 46, 56, 16, 0, 0);
          4'd11:   coef = halve(0, 0, 8, 44, 58, 18, 0, 0);
          4'd12:   coef = halve(0, 0, 6, 42, 60, 20, 0, 0);
          4'd13:   coef = halve(0, 0, 4, 40, 62, 22, 0, 0);
          4'd14:   coef = halve(0, 0, 4, 36, 62, 26, 0, 0);
          default: coef = halve(0, 0, 2, 34, 62, 28, 2, 0);
        endcase
      end
      2'd2: begin
        case (phase)
          4'd0:    coef = halve(0, 0, 0, 128, 0, 0, 0, 0);
          4'd1:    coef = halve(-2, 2, -6, 126, 8, -2, 2, 0);
          4'd2:    coef = halve(-2, 6, -12, 124, 16, -6, 4, -2);
          4'd3:    coef = halve(-2, 8, -18, 120, 26, -10, 6, -2);
          4'd4:    coef = halve(-4, 10, -22, 116, 38, -14, 6, -2);
          4'd5:    coef = halve(-4, 10, -22, 108, 48, -18, 8, -2);
          4'd6:    coef = halve(-4, 10, -24, 100, 60, -20, 8, -2);
          4'd7:    coef = halve(-4, 10, -24, 90, 70, -22, 10, -2);
          4'd8:    coef = halve(-4, 12, -24, 80, 80, -24, 12, -4);
          4'd9:    coef = halve(-2, 10, -22, 70, 90, -24, 10, -4);
          4'd10:   coef = halve(-2, 8, -20, 60, 100, -24, 10, -4);
          4'd11:   coef = halve(-2, 8, -18, 48, 108, -22, 10, -4);
          4'd12:   coef = halve(-2, 6, -14, 38, 116, -22, 10, -4);
          4'd13:   coef = halve(-2, 6, -10, 26, 120, -18, 8, -2);
          4'd14:   coef = halve(-2, 4, -6, 16, 124, -12, 6, -2);
          default: coef = halve(0, 2, -2, 8, 126, -6, 2, -2);
        endcase
      end
      default: begin
        case (phase)
          4'd0:    coef = halve(0, 0, 0, 128, 0, 0, 0, 0);
          4'd1:    coef = halve(0, 2, -6, 126, 8, -2, 0, 0);
          4'd2:    coef = halve(0, 2, -10, 122, 18, -4, 0, 0);
          4'd3:    coef = halve(0, 2, -12, 116, 28, -8, 2, 0);
          4'd4:    coef = halve(0, 2, -14, 110, 38, -10, 2, 0);
          4'd5:    coef = halve(0, 2, -14, 102, 48, -12, 2, 0);
          4'd6:    coef = halve(0, 2, -16, 94, 58, -12, 2, 0);
          4'd7:    coef = halve(0, 2, -14, 84, 66, -12, 2, 0);
          4'd8:    coef = halve(0, 2, -14, 76, 76, -14, 2, 0);
          4'd9:    coef = halve(0, 2, -12, 66, 84, -14, 2, 0);
          4'd10:   coef = halve(0, 2, -12, 58, 94, -16, 2, 0);
          4'd11:   coef = halve(0, 2, -12, 48, 102, -14, 2, 0);
          4'd12:   coef = halve(0, 2, -10, 38, 110, -14, 2, 0);
          4'd13:   coef = halve(0, 2, -8, 28, 116, -12, 2, 0);
          4'd14:   coef = halve(0, 0, -4, 18, 122, -10, 2, 0);
          default: coef = halve(0, 0, -2, 8, 126, -6, 2, 0);
        endcase
      end
    endcase
  end

endmodule

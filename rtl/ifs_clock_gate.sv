// Integrated clock gate for a group of pipeline registers or one macro clock pin.
module ifs_clock_gate #(
  parameter int DRIVE = 1    // 4 for a 25 fF macro clock pin
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (DRIVE >= 4) begin : gen_strong
    ICGx4_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : gen_weak
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule

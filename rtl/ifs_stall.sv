// Global stall, registered once for every region that it holds.
module ifs_stall #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              source_wait_next,
  input  logic              result_wait_next,
  output logic [COPIES-1:0] stall
);

  // Each copy drives only the loads of its own region, so the copies must
  // stay separate registers through synthesis.
  (* keep *) logic [COPIES-1:0] stall_copy;

  always_ff @(posedge clk) begin
    if (reset)
      stall_copy <= '0;
    else
      stall_copy <= {COPIES{source_wait_next | result_wait_next}};
  end

  assign stall = stall_copy;

endmodule

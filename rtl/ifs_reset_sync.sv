// Reset synchronizer with an early output one cycle ahead of the main one.
module ifs_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_early,
  output logic reset
);

  // ASYNCHRONOUS ASSERTION
  logic [1:0] release_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      release_n <= 2'b00;
    else
      release_n <= {release_n[0], 1'b1};
  end

  // SYNCHRONOUS STAGES
  // Two plain flops follow, so that assertion also reaches the logic on a
  // clock edge and the early copy leads the main one by a cycle.
  logic early_stage;
  logic main_stage;

  always_ff @(posedge clk) begin
    early_stage <= ~release_n[1];
    main_stage <= early_stage;
  end

  // Test mode hands the reset pin straight to the logic.
  assign reset_early = scan_mode ? ~reset_n : early_stage;
  assign reset = scan_mode ? ~reset_n : main_stage;

endmodule

// Reference bank: one 128x64 two-port register file with a held read port.
module ifs_sram_regfile (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        read_request,    // held read, without the stall
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_request,   // word waiting in the loader
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;
  logic        read_last;    // a read was issued in the previous cycle
  logic [63:0] read_hold;
  logic        read_clk;
  logic        write_clk;

  // MACRO CLOCKS
  // Each clock pin is gated to the cycles in which its port has an access
  // waiting, stalled or not. The macro enables keep the exact condition, so
  // a stalled cycle clocks the macro with its enable low.
  ifs_clock_gate #(.DRIVE(4)) u_read_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  ifs_clock_gate #(.DRIVE(4)) u_write_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // READ HOLD
  // The macro output is passed through in the cycle after a read and taken
  // from the hold register after that, because the macro leaves its output
  // undefined after a clocked cycle without a read.
  always_ff @(posedge clk) begin
    if (reset)
      read_last <= 1'b0;
    else
      read_last <= read;
  end

  always_ff @(posedge clk) begin
    if (read_last)
      read_hold <= macro_data;
  end

  assign read_data = read_last ? macro_data : read_hold;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read && write && read_address == write_address));
      assert (!(read && !read_request));
      assert (!(write && !write_request));
    end
  end

endmodule

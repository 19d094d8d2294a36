// Wedge mask store: one 256x64 single-port SRAM with a held read port.
module ifs_sram_mask (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        read_request,    // held read, without the stall
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_request,   // word waiting in the loader
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;
  logic        read_last;    // a read was issued in the previous cycle
  logic [63:0] read_hold;
  logic        macro_clk;
  logic        macro_enable;

  // MACRO CLOCK
  // The clock pin is gated to the cycles in which a read or a write is
  // waiting, stalled or not. The macro enable keeps the exact condition, so
  // a stalled cycle clocks the macro with its enable low.
  ifs_clock_gate #(.DRIVE(4)) u_gate (
    .clk         (clk),
    .enable      (read_request || write_request),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Reads have priority. The loader is told about every read and writes only
  // in the cycles between them.
  assign macro_enable = read || write;

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write & ~read),
    .addr_in (read ? read_address : write_address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // READ HOLD
  // A write in the cycles after a read changes the macro output, so the word
  // is held here from the second cycle on.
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
      assert (!(read && write));
      assert (!(macro_enable && !(read_request || write_request)));
    end
  end

endmodule

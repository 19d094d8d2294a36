// Behavioural model of the fakeram7_256x32 single-port SRAM.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // A write replaces the word. The output is unknown after an edge without a
  // read, so a consumer that relies on it past the next edge shows up.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int word = 0; word < 256; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule

// Behavioural model of the fakeregfile_128x64 two-port register file.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] memory [128];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if ($isunknown(waddr_in)) begin
        for (int word = 0; word < 128; word++)
          memory[word] <= 'x;
      end else begin
        memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      end
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 128; word++)
        memory[word] <= 'x;
    end
  end

  // READ PORT
  // The output is unknown after an edge without a read, and after a read of
  // the word that the write port changes on the same edge.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || $isunknown(raddr_in))
      rdata_out <= 'x;
    else if (wen_in === 1'b1 && waddr_in == raddr_in)
      rdata_out <= 'x;
    else
      rdata_out <= memory[raddr_in];
  end

endmodule

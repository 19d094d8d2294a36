`timescale 1ns/1ps
// Scan shift of the scan-inserted netlist: every chain hands scan_in to scan_out.
module scan_shift_tb;
  localparam int PORTS = 4;
  localparam int MARGIN = 64;                // pattern bits beyond the longest chain

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  siquijor_ifs dut (
    .clk (clk), .rst_n (1'b1), .ring_clk (ring_clk), .ring_rst_n (1'b1),
    .ref_tvalid (1'b0), .ref_tready (), .ref_tdata ('0), .ref_tlast (1'b0), .ref_tuser (1'b0),
    .src_tvalid (1'b0), .src_tready (), .src_tdata ('0), .src_tlast (1'b0),
    .mask_tvalid (1'b0), .mask_tready (), .mask_tdata ('0), .mask_tlast (1'b0), .mask_tdest ('0),
    .cmd_valid (1'b0), .cmd_ready (), .cmd_data ('0),
    .res_valid (), .res_ready (1'b0), .res_data (),
    .ring_in_valid (1'b0), .ring_in_data ('0), .ring_out_valid (), .ring_out_data (),
    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  // CHAINS FROM THE TRACE
  int chains;
  int length [PORTS];
  int invert [PORTS];
  int longest;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > PORTS) begin
      $display("FAIL scan_shift: no chain count given");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL scan_shift: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("FAIL scan_shift: no parity given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // PATTERN
  // PRBS-31 levels held for 1 to 32 cycles, each chain from its own seed,
  // stored chain after chain. The runs keep the toggle rate of the netlist
  // low, and every change of level still shows a chain of the wrong length.
  bit pattern [];

  // SHIFT AND COMPARE
  // Both sides change on the falling edge: scan_out is read as the last
  // rising edge left it, then the next scan_in bit is applied.
  int compared [PORTS];
  int mismatches [PORTS];
  int first_mismatch [PORTS];

  initial begin
    int bits;
    int cycles;
    #1;
    bits = longest + MARGIN;
    cycles = bits + longest;
    pattern = new[chains * bits];
    for (int chain = 0; chain < chains; chain++) begin
      logic [30:0] lfsr;
      lfsr = 31'h2545f491 + 31'(chain) * 31'h1234567;
      for (int index = 0; index < bits;) begin
        int run;
        repeat (6) lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        run = 1 + lfsr[4:0];
        for (int step = 0; step < run && index < bits; step++) begin
          pattern[chain * bits + index] = lfsr[5];
          index++;
        end
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < bits) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain * bits + index] ^ (invert[chain] != 0))) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = index;
          end
        end
        scan_in[chain] = cycle < bits ? pattern[chain * bits + cycle] : 1'b0;
      end
    end

    begin
      int total_compared;
      int total_mismatches;
      string lengths;
      total_compared = 0;
      total_mismatches = 0;
      lengths = "";
      for (int chain = 0; chain < chains; chain++) begin
        string parity;
        string first;
        parity = invert[chain] ? "inverting" : "not inverting";
        first = "";
        if (mismatches[chain] > 0)
          first = $sformatf(", the first at bit %0d", first_mismatch[chain]);
        $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches%0s", chain, length[chain],
                 parity, compared[chain], mismatches[chain], first);
        total_compared += compared[chain];
        total_mismatches += mismatches[chain];
        lengths = {lengths, $sformatf(" %0d", length[chain])};
      end
      if (total_mismatches == 0 && total_compared > 0)
        $display("PASS scan_shift: %0d chains of%0s flops, %0d bits compared, 0 mismatches", chains, lengths, total_compared);
      else
        $display("FAIL scan_shift: %0d chains of%0s flops, %0d of %0d bits mismatch", chains, lengths, total_mismatches, total_compared);
    end
    $finish;
  end

endmodule

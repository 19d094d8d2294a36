`timescale 1ps/1ps
// Smoke run of siquijor_ifs: result beats of each pass and the spacing of back-to-back passes.
module control_smoke_tb;
  localparam int LANES = 3;
  localparam int BLOCKS = 5;
  localparam int PASSES = 9;                 // three each for sub-blocks 0 and 1, then one each
  localparam int PASS_CYCLES = 184;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #416 clk = ~clk;
  always #2500 ring_clk = ~ring_clk;

  logic         ref_tvalid = 1'b0;
  logic         ref_tready;
  logic [127:0] ref_tdata = '0;
  logic         ref_tlast = 1'b0;
  logic         ref_tuser = 1'b0;
  logic         src_tvalid = 1'b0;
  logic         src_tready;
  logic [63:0]  src_tdata = '0;
  logic         src_tlast = 1'b0;
  logic         mask_tvalid = 1'b0;
  logic         mask_tready;
  logic [63:0]  mask_tdata = '0;
  logic         mask_tlast = 1'b0;
  logic [3:0]   mask_tdest = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [3:0]   scan_out;

  siquijor_ifs #(.LANES(LANES)) dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .ref_tvalid (ref_tvalid), .ref_tready (ref_tready), .ref_tdata (ref_tdata), .ref_tlast (ref_tlast), .ref_tuser (ref_tuser),
    .src_tvalid (src_tvalid), .src_tready (src_tready), .src_tdata (src_tdata), .src_tlast (src_tlast),
    .mask_tvalid (mask_tvalid), .mask_tready (mask_tready), .mask_tdata (mask_tdata), .mask_tlast (mask_tlast), .mask_tdest (mask_tdest),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_data (cmd_data),
    .res_valid (res_valid), .res_ready (1'b1), .res_data (res_data),
    .ring_in_valid (1'b0), .ring_in_data (16'h0000), .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (4'b0000), .scan_out (scan_out)
  );

  // DATA
  // Every pass runs at phase 0, where the prediction is 16 times the window
  // sample, so lane 0 (average) has a cost that this bench can work out.
  logic [9:0]  window [BLOCKS][2][23][23];
  logic [9:0]  source [BLOCKS][16][16];
  logic [7:0]  mask [2][256];
  logic [63:0] command [PASSES][LANES+1];
  int          block_of [PASSES];
  logic [31:0] lane0_cost [PASSES];

  function automatic logic [31:0] average_cost(input int block, input logic [15:0] rate);
    int residual [16][16];
    longint satd;
    longint total;
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        residual[y][x] = source[block][y][x] - ((window[block][0][y+3][x+3] + window[block][1][y+3][x+3] + 1) >> 1);
    satd = 0;
    for (int by = 0; by < 16; by += 4) begin
      for (int bx = 0; bx < 16; bx += 4) begin
        int row [4][4];
        for (int y = 0; y < 4; y++) begin
          int a;
          int b;
          int c;
          int d;
          a = residual[by+y][bx] + residual[by+y][bx+1];
          b = residual[by+y][bx] - residual[by+y][bx+1];
          c = residual[by+y][bx+2] + residual[by+y][bx+3];
          d = residual[by+y][bx+2] - residual[by+y][bx+3];
          row[y][0] = a + c;
          row[y][1] = b + d;
          row[y][2] = a - c;
          row[y][3] = b - d;
        end
        for (int x = 0; x < 4; x++) begin
          int a;
          int b;
          int c;
          int d;
          a = row[0][x] + row[1][x];
          b = row[0][x] - row[1][x];
          c = row[2][x] + row[3][x];
          d = row[2][x] - row[3][x];
          satd += (a + c < 0 ? -(a + c) : a + c) + (b + d < 0 ? -(b + d) : b + d);
          satd += (a - c < 0 ? -(a - c) : a - c) + (b - d < 0 ? -(b - d) : b - d);
        end
      end
    end
    total = 256 * satd + 64 * rate;
    return total > 32'hFFFFFFFF ? 32'hFFFFFFFF : total[31:0];
  endfunction

  initial begin
    for (int block = 0; block < BLOCKS; block++) begin
      for (int reference = 0; reference < 2; reference++)
        for (int y = 0; y < 23; y++)
          for (int x = 0; x < 23; x++)
            window[block][reference][y][x] = $urandom % 1024;
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          source[block][y][x] = $urandom % 1024;
    end
    for (int macro = 0; macro < 2; macro++)
      for (int k = 0; k < 256; k++)
        mask[macro][k] = $urandom % 65;
    for (int pass = 0; pass < PASSES; pass++) begin
      block_of[pass] = pass < 6 ? pass / 3 : pass - 4;
      command[pass][0] = {1'b1, 1'(pass < 6 ? pass % 3 == 0 : 1), 6'b0, 8'(pass + 16), 28'b0, 2'(pass % 3), 2'(pass % 4), 16'h0000};
      command[pass][1] = {40'b0, 2'b00, 1'b0, 3'b000, 2'd0, 16'($urandom % 4096)};
      command[pass][2] = {40'b0, 2'(pass % 4), 1'(pass % 2), 3'b000, 2'(pass % 3 + 1), 16'($urandom % 4096)};
      command[pass][3] = {40'b0, 2'b00, 1'b0, 3'b000, 2'd2, 16'($urandom % 4096)};
      lane0_cost[pass] = average_cost(block_of[pass], command[pass][1][15:0]);
    end
  end

  // STREAMS
  task automatic send_windows();
    for (int block = 0; block < BLOCKS; block++) begin
      for (int reference = 0; reference < 2; reference++) begin
        for (int beat = 0; beat < 46; beat++) begin
          logic [127:0] data;
          data = '0;
          for (int j = 0; j < 12; j++)
            if (12 * (beat % 2) + j < 23)
              data[10*j +: 10] = window[block][reference][beat/2][12 * (beat % 2) + j];
          ref_tvalid <= 1'b1;
          ref_tdata <= data;
          ref_tlast <= beat == 45;
          ref_tuser <= 1'(reference);
          do @(posedge clk); while (!ref_tready);
        end
      end
    end
    ref_tvalid <= 1'b0;
  endtask

  task automatic send_sources();
    for (int block = 0; block < BLOCKS; block++) begin
      for (int beat = 0; beat < 43; beat++) begin
        logic [63:0] data;
        data = '0;
        for (int j = 0; j < 6; j++) begin
          int k;
          k = 6 * beat + j;
          if (k < 256)
            data[10*j + 2*(j/3) +: 10] = source[block][(k / 4) % 16][4 * (k / 64) + k % 4];
        end
        src_tvalid <= 1'b1;
        src_tdata <= data;
        src_tlast <= beat == 42;
        do @(posedge clk); while (!src_tready);
      end
    end
    src_tvalid <= 1'b0;
  endtask

  task automatic send_masks();
    for (int macro = 0; macro < 2; macro++) begin
      for (int beat = 0; beat < 32; beat++) begin
        logic [63:0] data;
        for (int j = 0; j < 8; j++)
          data[8*j +: 8] = mask[macro][8 * beat + j];
        mask_tvalid <= 1'b1;
        mask_tdata <= data;
        mask_tlast <= beat == 31;
        mask_tdest <= {1'(macro), 3'b000};
        do @(posedge clk); while (!mask_tready);
      end
    end
    mask_tvalid <= 1'b0;
  endtask

  task automatic send_commands();
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int word = 0; word <= LANES; word++) begin
        cmd_valid <= 1'b1;
        cmd_data <= command[pass][word];
        do @(posedge clk); while (!cmd_ready);
      end
    end
    cmd_valid <= 1'b0;
  endtask

  // RESULTS
  int          errors = 0;
  int          beats = 0;
  longint      cycle = 0;
  longint      last_beat_cycle [PASSES];
  logic [31:0] costs [LANES];
  logic [1:0]  winners [LANES];

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (res_valid) begin
      int pass;
      int lane;
      pass = beats / LANES;
      lane = beats % LANES;
      if (res_data[55:48] !== 8'(pass + 16) || res_data[33:32] !== 2'(lane) || res_data[40] !== (lane == LANES - 1) || res_data[41] !== 1'b0) begin
        errors++;
        $display("FAIL pass %0d beat %0d: %h", pass, lane, res_data);
      end
      if ({res_data[63:56], res_data[47:42], res_data[39:36]} !== '0) begin
        errors++;
        $display("FAIL pass %0d beat %0d: reserved bits set in %h", pass, lane, res_data);
      end
      if (lane == 0 && res_data[31:0] !== lane0_cost[pass]) begin
        errors++;
        $display("FAIL pass %0d: lane 0 cost %h, expected %h", pass, res_data[31:0], lane0_cost[pass]);
      end
      costs[lane] = res_data[31:0];
      winners[lane] = res_data[35:34];
      if (lane == LANES - 1) begin
        int best;
        best = 0;
        for (int other = 1; other < LANES; other++)
          if (costs[other] < costs[best])
            best = other;
        for (int other = 0; other < LANES; other++) begin
          if (winners[other] !== 2'(best)) begin
            errors++;
            $display("FAIL pass %0d: beat %0d names winner %0d, lowest cost is lane %0d", pass, other, winners[other], best);
          end
        end
        last_beat_cycle[pass] = cycle;
      end
      beats++;
    end
  end

  // KNOWN OUTPUTS
  // Once the resets have acted, no output may be unknown in this four-state
  // simulation, and res_data must be known with every beat. The reduction
  // stands in for $isunknown, which Icarus gets wrong on a concatenation.
  logic outputs_checked = 1'b0;

  always @(negedge clk) begin
    if (outputs_checked && (^{ref_tready, src_tready, mask_tready, cmd_ready, res_valid, ring_out_valid, scan_out}) === 1'bx) begin
      errors++;
      $display("FAIL at %0t ps: a control output is unknown: %b %b %b %b %b %b %b", $time, ref_tready, src_tready, mask_tready, cmd_ready, res_valid, ring_out_valid, scan_out);
    end
    if (outputs_checked && res_valid && (^res_data) === 1'bx) begin
      errors++;
      $display("FAIL at %0t ps: res_data is unknown with res_valid", $time);
    end
  end

  // SEQUENCE
  initial begin
    repeat (4)
      @(posedge ring_clk);
    outputs_checked = 1'b1;
    repeat (2)
      @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      send_windows();
      send_sources();
      send_masks();
      send_commands();
    join_none
    fork
      wait (beats == PASSES * LANES);
      begin
        repeat (PASSES * PASS_CYCLES + 3000)
          @(posedge clk);
        errors++;
        $display("FAIL: %0d of %0d result beats after the time limit", beats, PASSES * LANES);
      end
    join_any
    for (int pass = 4; pass < PASSES; pass++) begin
      if (last_beat_cycle[pass] - last_beat_cycle[pass-1] != PASS_CYCLES) begin
        errors++;
        $display("FAIL: pass %0d ended %0d cycles after the previous one", pass, last_beat_cycle[pass] - last_beat_cycle[pass-1]);
      end
    end
    $write("cycles between passes:");
    for (int pass = 1; pass < PASSES; pass++)
      $write(" %0d", last_beat_cycle[pass] - last_beat_cycle[pass-1]);
    $display("");
    if (errors == 0)
      $display("PASS control_smoke");
    else
      $display("FAIL control_smoke: %0d errors", errors);
    $finish;
  end

endmodule

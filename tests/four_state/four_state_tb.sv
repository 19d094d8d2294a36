`timescale 1ps/1ps
// Four-state run of siquijor_ifs: no control output is unknown after reset.
module four_state_tb;
  localparam int RESET_CYCLES = 24;          // four ring_clk cycles
  localparam int CHECK_CYCLES = 1200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #416 clk = ~clk;
  always #2500 ring_clk = ~ring_clk;

  // Data buses stay unknown except where a valid beat needs a field.
  logic         ref_tvalid = 1'b0;
  logic         ref_tready;
  logic [127:0] ref_tdata = 'x;
  logic         ref_tlast = 1'b0;
  logic         ref_tuser = 1'b0;
  logic         src_tvalid = 1'b0;
  logic         src_tready;
  logic [63:0]  src_tdata = 'x;
  logic         src_tlast = 1'b0;
  logic         mask_tvalid = 1'b0;
  logic         mask_tready;
  logic [63:0]  mask_tdata = 'x;
  logic         mask_tlast = 1'b0;
  logic [3:0]   mask_tdest = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = 'x;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = 'x;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [3:0]   scan_out;

  siquijor_ifs dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .ref_tvalid (ref_tvalid), .ref_tready (ref_tready), .ref_tdata (ref_tdata), .ref_tlast (ref_tlast), .ref_tuser (ref_tuser),
    .src_tvalid (src_tvalid), .src_tready (src_tready), .src_tdata (src_tdata), .src_tlast (src_tlast),
    .mask_tvalid (mask_tvalid), .mask_tready (mask_tready), .mask_tdata (mask_tdata), .mask_tlast (mask_tlast), .mask_tdest (mask_tdest),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_data (cmd_data),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data), .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (4'b0000), .scan_out (scan_out)
  );

  // OUTPUT CHECKS
  logic checking = 1'b0;
  int   core_edges = 0;
  int   ring_edges = 0;
  int   unknown_edges = 0;
  int   result_beats = 0;
  string first_unknown = "";

  function automatic void note_unknown(input string name, input string value, input int edge_count);
    if (first_unknown == "")
      $sformat(first_unknown, "%s = %s at edge %0d after reset", name, value, edge_count);
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      core_edges++;
      if ($isunknown(ref_tready) || $isunknown(src_tready) || $isunknown(mask_tready) || $isunknown(cmd_ready)
          || $isunknown(res_valid) || $isunknown(scan_out))
        unknown_edges++;
      if ($isunknown(ref_tready)) note_unknown("ref_tready", $sformatf("%b", ref_tready), core_edges);
      if ($isunknown(src_tready)) note_unknown("src_tready", $sformatf("%b", src_tready), core_edges);
      if ($isunknown(mask_tready)) note_unknown("mask_tready", $sformatf("%b", mask_tready), core_edges);
      if ($isunknown(cmd_ready)) note_unknown("cmd_ready", $sformatf("%b", cmd_ready), core_edges);
      if ($isunknown(res_valid)) note_unknown("res_valid", $sformatf("%b", res_valid), core_edges);
      if ($isunknown(scan_out)) note_unknown("scan_out", $sformatf("%b", scan_out), core_edges);
      if (res_valid === 1'b1 && res_ready)
        result_beats++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_edges++;
      if ($isunknown(ring_out_valid)) begin
        unknown_edges++;
        note_unknown("ring_out_valid", $sformatf("%b", ring_out_valid), ring_edges);
      end
    end
  end

  // STREAM DRIVERS
  // Beats change on the falling edge and wait for their ready.
  task automatic send_window(input logic reference);
    for (int beat = 0; beat < 46; beat++) begin
      @(negedge clk);
      ref_tvalid = 1'b1;
      ref_tuser = reference;
      ref_tlast = beat == 45;
      ref_tdata = 'x;
      do @(posedge clk); while (ref_tready !== 1'b1);
    end
    @(negedge clk);
    ref_tvalid = 1'b0;
    ref_tlast = 1'b0;
  endtask

  task automatic send_source();
    for (int beat = 0; beat < 43; beat++) begin
      @(negedge clk);
      src_tvalid = 1'b1;
      src_tlast = beat == 42;
      src_tdata = 'x;
      do @(posedge clk); while (src_tready !== 1'b1);
    end
    @(negedge clk);
    src_tvalid = 1'b0;
    src_tlast = 1'b0;
  endtask

  // One pass over a new sub-block: average in lane 0, distance weights in lane 1.
  task automatic send_command();
    logic [63:0] beats [3];
    beats[0] = {1'b1, 1'b1, 6'd0, 8'h5a, 28'd0, 2'd2, 2'd1, 4'd4, 4'd8, 4'd2, 4'd6};
    beats[1] = {1'b0, 39'd0, 2'd0, 1'b0, 3'd0, 2'd0, 16'd12};
    beats[2] = {1'b0, 39'd0, 2'd2, 1'b1, 3'd0, 2'd1, 16'd40};
    for (int beat = 0; beat < 3; beat++) begin
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_data = beats[beat];
      do @(posedge clk); while (cmd_ready !== 1'b1);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = 'x;
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        send_window(1'b0);
        send_window(1'b1);
      end
      send_source();
      send_command();
    join_none

    repeat (CHECK_CYCLES) @(posedge clk);
    if (unknown_edges == 0 && core_edges > 0 && ring_edges > 0)
      $display("PASS four_state: %0d clk and %0d ring_clk edges after reset, no unknown control output, %0d result beats",
               core_edges, ring_edges, result_beats);
    else
      $display("FAIL four_state: %0d of %0d clock edges after reset with an unknown control output, first %s",
               unknown_edges, core_edges + ring_edges, first_unknown);
    $finish;
  end

endmodule

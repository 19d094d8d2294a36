module filter_pipe_tb;

  localparam int PASSES = 52;
  localparam int PAIRS  = PASSES * 128;

  logic clk = 1'b0;
  logic reset;
  logic stall = 1'b0;

  always #5 clk = !clk;

  logic        slot_valid = 1'b0;
  logic        slot_first = 1'b0;
  logic        slot_buffer = 1'b0;
  logic [1:0]  slot_strip = '0;
  logic [4:0]  slot_row = '0;
  logic        slot_half = 1'b0;
  logic [3:0]  phase_x = '0;
  logic [3:0]  phase_y = '0;
  logic [1:0]  filter_x = '0;
  logic [1:0]  filter_y = '0;
  logic [1:0]  bank_read;
  logic [6:0]  bank_address [2];
  logic [63:0] bank_data [2];
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [1:0]  out_strip;
  logic [3:0]  out_row;
  logic        out_half;
  logic [15:0] out_pred [2];

  ifs_filter_pipe dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .stall        (stall),
    .slot_valid   (slot_valid),
    .slot_first   (slot_first),
    .slot_buffer  (slot_buffer),
    .slot_strip   (slot_strip),
    .slot_row     (slot_row),
    .slot_half    (slot_half),
    .phase_x      (phase_x),
    .phase_y      (phase_y),
    .filter_x     (filter_x),
    .filter_y     (filter_y),
    .bank_read    (bank_read),
    .bank_address (bank_address),
    .bank_data    (bank_data),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_strip    (out_strip),
    .out_row      (out_row),
    .out_half     (out_half),
    .out_pred     (out_pred)
  );

  // CASES
  logic [63:0] windows [PASSES*92];
  logic [11:0] settings [PASSES];
  logic [40:0] expected [PAIRS];
  string       data;

  initial begin
    if (!$value$plusargs("data=%s", data)) begin
      $display("FAIL: no +data directory");
      $finish;
    end
    $readmemh({data, "/window.hex"}, windows);
    $readmemh({data, "/pass.hex"}, settings);
    $readmemh({data, "/expect.hex"}, expected);
  end

  // BANKS
  // A read returns its word in the next cycle, and the word holds until a
  // later read of the same bank.
  logic [63:0] bank0 [128];
  logic [63:0] bank1 [128];

  always @(posedge clk) begin
    if (bank_read[0]) begin
      bank_data[0] <= bank0[bank_address[0]];
    end
    if (bank_read[1]) begin
      bank_data[1] <= bank1[bank_address[1]];
    end
  end

  // PROGRESS
  integer pass_index = 0;
  integer slot_index = 0;
  integer gap = 0;
  integer checked = 0;
  integer errors = 0;
  integer cycles = 0;

  // STALL
  // A xorshift generator keeps runs the same on every simulator.
  logic [31:0] seed = 32'd1;
  integer      stall_percent = 25;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
  end

  function automatic logic [31:0] next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  // RESET
  // A second reset cuts a pass in the middle, with the stall held high, and
  // the pass starts again in the first cycle after it.
  integer reset_count = 4;
  logic   restarted = 1'b0;

  always @(posedge clk) begin
    stall <= !reset && ((next_random() % 100) < stall_percent);
    if (reset_count > 0) begin
      reset_count <= reset_count - 1;
      if (restarted) begin
        stall <= 1'b1;
      end
    end else if (!restarted && pass_index == PASSES / 2 && slot_index == 100) begin
      $display("reset in mid-pass at cycle %0d", cycles);
      stall <= 1'b1;
      reset_count <= 3;
      restarted <= 1'b1;
    end
  end

  assign reset = (reset_count > 0);

  // SLOTS
  // Slots of a pass follow in non-stalled cycles. Passes follow back to back
  // or after a short gap, and each pass loads its window into its buffer as
  // its first slot is offered.

  task automatic offer_slot();
    integer strip;
    integer row;
    integer half;

    strip = slot_index / 46;
    row = (slot_index % 46) / 2;
    half = slot_index % 2;
    slot_valid <= 1'b1;
    slot_first <= (slot_index == 0);
    slot_buffer <= pass_index[0];
    slot_strip <= strip[1:0];
    slot_row <= row[4:0];
    slot_half <= half[0];
    if (slot_index == 0) begin
      filter_x <= settings[pass_index][11:10];
      filter_y <= settings[pass_index][9:8];
      phase_x <= settings[pass_index][7:4];
      phase_y <= settings[pass_index][3:0];
      for (int window_row = 0; window_row < 23; window_row++) begin
        for (int word = 0; word < 4; word++) begin
          if (word % 2 == 0) begin
            bank0[64*pass_index[0]+2*window_row+word/2] = windows[92*pass_index+4*window_row+word];
          end else begin
            bank1[64*pass_index[0]+2*window_row+word/2] = windows[92*pass_index+4*window_row+word];
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_index = 0;
      gap = 0;
    end else if (!stall || !slot_valid) begin
      if (gap > 0 || pass_index >= PASSES) begin
        slot_valid <= 1'b0;
        gap = gap - 1;
      end else begin
        offer_slot();
        slot_index = slot_index + 1;
        if (slot_index == 184) begin
          slot_index = 0;
          pass_index = pass_index + 1;
          gap = (next_random() % 2 == 0) ? 0 : next_random() % 4;
        end
      end
    end
  end

  // CHECK
  logic [40:0] observed;

  assign observed = {out_first, out_last, out_strip, out_row, out_half, out_pred[0], out_pred[1]};

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!reset && stall && bank_read != 2'b00) begin
      $display("FAIL: bank read during a stall at cycle %0d", cycles);
      errors = errors + 1;
    end
    if (reset) begin
      checked = 128 * pass_index;
    end else if (out_valid && !stall) begin
      if (observed !== expected[checked]) begin
        if (errors < 10) begin
          $display("FAIL: pair %0d is %011h, expected %011h", checked, observed, expected[checked]);
        end
        errors = errors + 1;
      end
      checked = checked + 1;
    end
    if (checked == PAIRS || cycles > 20 * PAIRS) begin
      $display("filter_pipe_tb: %0d of %0d pairs checked, %0d errors, %0d cycles", checked, PAIRS, errors, cycles);
      if (checked == PAIRS && errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
  end

endmodule

// Window loader against its mutant copy, fed as the interface allows.
module window_loader_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ref_tvalid,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,
  input  logic         ref_tuser,
  input  logic         read_valid,
  input  logic         read_buffer
);

  // RESET
  logic reset_early;
  logic reset;

  ifs_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_mode   (1'b0),
    .reset_early (reset_early),
    .reset       (reset)
  );

  // DESIGNS
  logic        ref_tready;
  logic [1:0]  write_pending;
  logic [1:0]  write;
  logic [6:0]  write_address;
  logic [63:0] write_data [2];
  logic [3:0]  full;
  logic        mutant_ref_tready;
  logic [1:0]  mutant_write_pending;
  logic [1:0]  mutant_write;
  logic [6:0]  mutant_write_address;
  logic [63:0] mutant_write_data [2];
  logic [3:0]  mutant_full;

  ifs_window_loader u_original (
    .clk           (clk),
    .reset         (reset),
    .reset_early   (reset_early),
    .ref_tvalid    (ref_tvalid),
    .ref_tready    (ref_tready),
    .ref_tdata     (ref_tdata),
    .ref_tlast     (ref_tlast),
    .ref_tuser     (ref_tuser),
    .read_valid    (read_valid),
    .read_buffer   (read_buffer),
    .write_pending (write_pending),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .full          (full)
  );

  ifs_window_loader_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .reset_early   (reset_early),
    .ref_tvalid    (ref_tvalid),
    .ref_tready    (mutant_ref_tready),
    .ref_tdata     (ref_tdata),
    .ref_tlast     (ref_tlast),
    .ref_tuser     (ref_tuser),
    .read_valid    (read_valid),
    .read_buffer   (read_buffer),
    .write_pending (mutant_write_pending),
    .write         (mutant_write),
    .write_address (mutant_write_address),
    .write_data    (mutant_write_data),
    .full          (mutant_full)
  );

  // SENDER STATE
  // Counted over the beats that the loader takes outside a reset. A sender
  // abandons its packet when it resets the core and starts again with a new
  // sub-block, and the beats taken meanwhile are discarded.
  logic         push;
  logic         restart;
  logic         started;
  logic [5:0]   beat;               // beats of the window taken so far
  logic         second_window;      // the window is the second of its sub-block
  logic         first_reference;

  assign push = ref_tvalid && ref_tready;
  assign restart = !rst_n || reset_early || reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (restart) begin
      beat <= '0;
      second_window <= 1'b0;
      first_reference <= 1'b0;
    end else if (push) begin
      beat <= ref_tlast ? 6'd0 : beat + 1'b1;
      if (beat == 6'd0 && !second_window)
        first_reference <= ref_tuser;
      if (ref_tlast)
        second_window <= !second_window;
    end
  end

  // ASSUMPTIONS
  // The sender is not held to the AXI4-Stream rule that an offered beat
  // stays unchanged until it is taken. The proof holds without it.
  always_comb begin
    // Power-on reset.
    if (!started)
      assume (!rst_n);

    // A window is 46 beats with ref_tlast on beat 45 only.
    if (!restart && push)
      assume (ref_tlast == (beat == 6'd45));

    // Each sub-block sends one window of each reference, in either order.
    if (!restart && push && beat == 6'd0 && second_window)
      assume (ref_tuser == !first_reference);

    // The pipes read a buffer only while both of its windows are stored. A
    // pass that opens a sub-block waits for them, and the buffer is released
    // only by the first read of the other one.
    if (!reset && read_valid)
      assume (full[{1'b0, read_buffer}] && full[{1'b1, read_buffer}]);
  end

  // OUTPUTS MATCH
  // One property for all outputs, so that the engine proves them jointly.
  // write_pending only enables the write clock gates of the banks, whose
  // macro enables are write, so it may differ in a cycle without a write.
  logic outputs_match;
  logic pending_match;

  assign pending_match = mutant_write_pending == write_pending || (write == 2'b00 && mutant_write == 2'b00);
  assign outputs_match = mutant_ref_tready == ref_tready
                         && pending_match
                         && mutant_write == write
                         && mutant_write_address == write_address
                         && mutant_write_data[0] == write_data[0]
                         && mutant_write_data[1] == write_data[1]
                         && mutant_full == full;

  always_comb begin
    assert (outputs_match);
  end

endmodule

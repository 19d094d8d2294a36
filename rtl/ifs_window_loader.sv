// Reference stream loader: writes each 46-beat window into a free buffer of its reference.
module ifs_window_loader (
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_early,
  input  logic            ref_tvalid,
  output logic            ref_tready,
  input  logic [127:0]    ref_tdata,
  input  logic            ref_tlast,
  input  logic            ref_tuser,
  input  logic            read_valid,      // a window read by the filter pipes
  input  logic            read_buffer,
  output logic [1:0]      write_pending,   // a beat waits for reference r
  output logic [1:0]      write,           // both banks of a reference
  output logic [6:0]      write_address,
  output logic [63:0]     write_data [2],  // bank 0 and bank 1 words
  output logic [3:0]      full             // reference r, buffer b at bit 2r + b
);

  localparam int WINDOW_BEATS = 46;

  // INPUT REGISTER
  logic         push;
  logic         beat_valid;
  logic [119:0] beat_data;
  logic         beat_last;
  logic         expect_first;        // the next beat starts a window
  logic [5:0]   push_index;          // beats of the window taken so far
  logic         window_reference;
  logic         write_now;
  logic [1:0]   write_buffer;        // next buffer of each reference
  logic [5:0]   beat_index;
  logic         buffer_select;

  assign push = ref_tvalid && ref_tready;

  // The beat register loads whenever ready is high, because ready promises
  // that it is free. This keeps ref_tvalid off the enable of 120 flops.
  always_ff @(posedge clk) begin
    if (ref_tready) begin
      beat_data <= ref_tdata[119:0];
      beat_last <= ref_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      expect_first <= 1'b1;
      push_index <= '0;
      window_reference <= 1'b0;
    end else begin
      if (push)
        beat_valid <= 1'b1;
      else if (write_now)
        beat_valid <= 1'b0;
      if (push) begin
        expect_first <= ref_tlast;
        push_index <= ref_tlast ? 6'd0 : push_index + 1'b1;
      end
      if (push && expect_first)
        window_reference <= ref_tuser;
    end
  end

  // BANK WRITES
  // Beat k of a window goes to address 64 * buffer + k in both banks of its
  // reference: six samples to bank 0 and six to bank 1.
  assign buffer_select = write_buffer[window_reference];
  assign write_now = beat_valid && !full[{window_reference, buffer_select}];
  assign write = write_now ? (window_reference ? 2'b10 : 2'b01) : 2'b00;
  assign write_pending = beat_valid ? (window_reference ? 2'b10 : 2'b01) : 2'b00;
  assign write_address = {buffer_select, beat_index};
  assign write_data[0] = {4'b0, beat_data[59:0]};
  assign write_data[1] = {4'b0, beat_data[119:60]};

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
      write_buffer <= '0;
    end else if (write_now) begin
      if (beat_last) begin
        beat_index <= '0;
        write_buffer[window_reference] <= ~buffer_select;
      end else begin
        beat_index <= beat_index + 1'b1;
      end
    end
  end

  // BUFFER RELEASE
  // The pipes read one buffer per sub-block. Their first read of the other
  // buffer means that the last read of the old one has been issued. The
  // first sub-block after a reset reads buffer 0, which releases nothing.
  logic read_valid_last;
  logic read_buffer_last;
  logic read_buffer_held;
  logic release_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_last <= 1'b0;
      read_buffer_last <= 1'b0;
      read_buffer_held <= 1'b0;
    end else begin
      read_valid_last <= read_valid;
      read_buffer_last <= read_buffer;
      if (read_valid_last)
        read_buffer_held <= read_buffer_last;
    end
  end

  assign release_now = read_valid_last && read_buffer_last != read_buffer_held;

  // BUFFER STATE
  logic [3:0] full_next;
  logic [1:0] write_buffer_next;
  logic [1:0] writable_next;

  always_comb begin
    full_next = full;
    write_buffer_next = write_buffer;
    if (release_now) begin
      full_next[{1'b0, read_buffer_held}] = 1'b0;
      full_next[{1'b1, read_buffer_held}] = 1'b0;
    end
    if (write_now && beat_last) begin
      full_next[{window_reference, buffer_select}] = 1'b1;
      write_buffer_next[window_reference] = ~buffer_select;
    end
    writable_next[0] = !full_next[{1'b0, write_buffer_next[0]}];
    writable_next[1] = !full_next[{1'b1, write_buffer_next[1]}];
  end

  always_ff @(posedge clk) begin
    if (reset)
      full <= '0;
    else
      full <= full_next;
  end

  // READY
  // ref_tready must not wait on ref_tuser, so a beat that may open a window
  // is let in without a look only while both references have a free buffer.
  // Otherwise ready stays low, the reference of the waiting beat is
  // registered, and ready rises once that reference has a free buffer;
  // AXI4-Stream keeps the beat unchanged until it is taken. The beat after
  // beat 45 is taken to open a window.
  logic observed_waiting;              // a beat was offered and not taken
  logic observed_reference;
  logic register_free_next;
  logic first_may_come;
  logic ready_next;

  always_ff @(posedge clk) begin
    observed_waiting <= ref_tvalid && !ref_tready;
    observed_reference <= ref_tuser;
  end

  assign register_free_next = !(beat_valid && !write_now);
  assign first_may_come = writable_next[0] && writable_next[1];

  always_comb begin
    if (ref_tready)
      ready_next = expect_first || push_index == 6'(WINDOW_BEATS - 1) ? first_may_come : 1'b1;
    else if (expect_first)
      ready_next = register_free_next && (first_may_come || (observed_waiting && writable_next[observed_reference]));
    else
      ready_next = register_free_next;
  end

  always_ff @(posedge clk) begin
    if (reset || reset_early)
      ref_tready <= 1'b0;
    else
      ref_tready <= ready_next;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && beat_valid && !write_now));
      assert (!(push && expect_first && full[{ref_tuser, write_buffer[ref_tuser]}]));
      assert (!(release_now && write_now && buffer_select == read_buffer_held));
    end
  end

endmodule

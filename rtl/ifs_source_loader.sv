// Source stream loader: writes 43-beat source blocks as 86 words into a free half of the source SRAM.
module ifs_source_loader (
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_early,
  input  logic            src_tvalid,
  output logic            src_tready,
  input  logic [63:0]     src_tdata,
  input  logic            src_tlast,
  input  logic            read_busy,       // the lanes read the SRAM in this cycle
  input  logic            release_valid,
  input  logic            release_half,
  output logic            write_pending,   // a queued word waits for the SRAM
  output logic            write,
  output logic [7:0]      write_address,
  output logic [31:0]     write_data,
  output logic [1:0][6:0] count,           // words stored in each half
  output logic [1:0]      head_stored      // the first 22 words of a half are stored
);

  localparam int HEAD_WORDS = 22;

  logic        push;
  logic        pop;
  logic [63:0] entry_data [2];
  logic [1:0]  entry_last;
  logic        head;
  logic        tail;
  logic [1:0]  entries;
  logic        word_select;        // second word of the head beat
  logic        write_half;
  logic [1:0]  complete;

  // BEAT QUEUE
  // Two beats, so that a beat can be taken every second cycle while the
  // previous one still waits for a free SRAM cycle.
  assign push = src_tvalid && src_tready;
  assign pop = write && word_select;

  // The tail entry is free whenever ready is high, so it loads then and
  // src_tvalid stays off the enable of its flops.
  always_ff @(posedge clk) begin
    if (src_tready) begin
      entry_data[tail] <= src_tdata;
      entry_last[tail] <= src_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
      tail <= 1'b0;
      entries <= '0;
    end else begin
      if (push)
        tail <= ~tail;
      if (pop)
        head <= ~head;
      entries <= entries + push - pop;
    end
  end

  // SRAM WRITES
  // Bits 29:0 of a beat hold samples 6b to 6b + 2 and bits 61:32 the next
  // three, so each 32-bit half of the beat is one SRAM word as it stands.
  assign write = entries != 0 && !read_busy && !complete[write_half];
  assign write_pending = entries != 0;
  assign write_address = {write_half, count[write_half]};
  assign write_data = word_select ? entry_data[head][63:32] : entry_data[head][31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      word_select <= 1'b0;
      write_half <= 1'b0;
      complete <= '0;
      count <= '0;
    end else begin
      if (write)
        word_select <= ~word_select;
      if (pop && entry_last[head])
        write_half <= ~write_half;
      for (int half = 0; half < 2; half++) begin
        if (release_valid && release_half == 1'(half)) begin
          complete[half] <= 1'b0;
          count[half] <= '0;
        end else begin
          if (pop && entry_last[head] && write_half == 1'(half))
            complete[half] <= 1'b1;
          if (write && write_half == 1'(half))
            count[half] <= count[half] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      head_stored <= '0;
    else
      for (int half = 0; half < 2; half++)
        head_stored[half] <= !(release_valid && release_half == 1'(half)) && count[half] >= 7'(HEAD_WORDS);
  end

  // READY
  // Ready is never high in two cycles in a row, so at most one beat is taken
  // every second cycle, and it rises only when a queue entry is sure to be
  // free. The first beat of a block also waits until its half is free.
  logic [5:0] push_index;          // beats of the block taken so far
  logic       push_half;           // half that the next block goes to

  always_ff @(posedge clk) begin
    if (reset) begin
      push_index <= '0;
      push_half <= 1'b0;
    end else if (push) begin
      if (src_tlast) begin
        push_index <= '0;
        push_half <= ~push_half;
      end else begin
        push_index <= push_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reset_early)
      src_tready <= 1'b0;
    else
      src_tready <= !src_tready && entries - pop <= 1 && (push_index != 0 || !complete[push_half]);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && entries - pop > 1));
      assert (!(release_valid && !complete[release_half]));
    end
  end

endmodule

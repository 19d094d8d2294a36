// Wedge mask loader: writes 32-beat masks into a slot of a mask SRAM and tracks the slots in use.
module ifs_mask_loader (
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_early,
  input  logic            mask_tvalid,
  output logic            mask_tready,
  input  logic [63:0]     mask_tdata,
  input  logic            mask_tlast,
  input  logic [3:0]      mask_tdest,
  input  logic [1:0]      read_busy,        // each mask SRAM is read in this cycle
  input  logic [1:0]      claim,            // an accepted command uses the slot
  input  logic [1:0][2:0] claim_slot,
  input  logic            claim_pending,    // a command is being accepted now
  input  logic [1:0]      release_valid,    // last mask read of a pass
  input  logic [1:0][2:0] release_slot,
  output logic [1:0]      write_pending,    // a queued beat waits for macro m
  output logic [1:0]      write,
  output logic [7:0]      write_address,
  output logic [63:0]     write_data,
  output logic [15:0]     loaded            // {macro, slot}
);

  logic        push;
  logic        pop;
  logic [63:0] entry_data [2];
  logic [3:0]  entry_dest [2];
  logic [1:0]  entry_last;
  logic        head;
  logic        tail;
  logic [1:0]  entries;
  logic        expect_first;      // the next beat starts a mask
  logic [4:0]  beat_index;
  logic [3:0]  head_dest;
  logic        write_now;

  // BEAT QUEUE
  assign push = mask_tvalid && mask_tready;
  assign pop = write_now;

  // The tail entry is free whenever ready is high, so it loads then and
  // mask_tvalid stays off the enable of its flops.
  always_ff @(posedge clk) begin
    if (mask_tready) begin
      entry_data[tail] <= mask_tdata;
      entry_dest[tail] <= mask_tdest;
      entry_last[tail] <= mask_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
      tail <= 1'b0;
      entries <= '0;
      expect_first <= 1'b1;
    end else begin
      if (push)
        tail <= ~tail;
      if (pop)
        head <= ~head;
      entries <= entries + push - pop;
      if (push)
        expect_first <= mask_tlast;
    end
  end

  // SRAM WRITES
  // Slot s of a macro holds its mask at addresses 32s to 32s + 31.
  assign head_dest = entry_dest[head];
  assign write_now = entries != 0 && !read_busy[head_dest[3]];
  assign write = write_now ? (head_dest[3] ? 2'b10 : 2'b01) : 2'b00;
  assign write_pending = entries != 0 ? (head_dest[3] ? 2'b10 : 2'b01) : 2'b00;
  assign write_address = {head_dest[2:0], beat_index};
  assign write_data = entry_data[head];

  always_ff @(posedge clk) begin
    if (reset)
      beat_index <= '0;
    else if (write_now)
      beat_index <= entry_last[head] ? 5'd0 : beat_index + 1'b1;
  end

  // SLOT STATE
  // A slot becomes not loaded when the first beat of a new mask is taken and
  // loaded when its last beat is written. A mask read can delay that write
  // until the first beat of the next mask for the same slot has been taken,
  // so the write leaves the slot not loaded while that beat waits in the
  // other entry. After a last beat the other entry can only hold a first
  // beat. The count holds the accepted commands that still read the slot.
  logic [15:0]      loaded_next;
  logic [15:0][1:0] users;
  logic [15:0][1:0] users_next;
  logic [15:0]      claim_hit;
  logic             reload_queued;

  assign reload_queued = entries == 2'd2 && entry_dest[!head] == head_dest;

  always_comb begin
    loaded_next = loaded;
    if (write_now && entry_last[head] && !reload_queued)
      loaded_next[head_dest] = 1'b1;
    if (push && expect_first)
      loaded_next[mask_tdest] = 1'b0;
    for (int slot = 0; slot < 16; slot++) begin
      claim_hit[slot] = claim[slot / 8] && claim_slot[slot / 8] == 3'(slot % 8);
      users_next[slot] = users[slot];
      if (claim_hit[slot])
        users_next[slot] = users_next[slot] + 1'b1;
      if (release_valid[slot / 8] && release_slot[slot / 8] == 3'(slot % 8))
        users_next[slot] = users_next[slot] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= '0;
      users <= '0;
    end else begin
      loaded <= loaded_next;
      users <= users_next;
    end
  end

  // READY
  // A beat that opens a mask may be taken only if its slot is free of users
  // in the next cycle. Its destination is seen while it waits with ready
  // low, and AXI4-Stream keeps it unchanged until it is taken. While no slot
  // is blocked, any beat may come. The blocked set is taken wide to keep the
  // path short: a last beat that has been taken counts as written, whether
  // it is taken in this cycle or waits in either queue entry, and a release
  // in this cycle counts as not yet done.
  logic [1:0]  entry_valid;
  logic [15:0] last_queued;
  logic [15:0] loading_done;
  logic [15:0] blocked;
  logic        space;
  logic        all_free;
  logic        admit;

  assign entry_valid[0] = entries == 2'd2 || (entries == 2'd1 && !head);
  assign entry_valid[1] = entries == 2'd2 || (entries == 2'd1 && head);

  always_comb begin
    last_queued = '0;
    for (int entry = 0; entry < 2; entry++)
      if (entry_valid[entry] && entry_last[entry])
        last_queued[entry_dest[entry]] = 1'b1;
    loading_done = last_queued;
    if (push && mask_tlast)
      loading_done[mask_tdest] = 1'b1;
    for (int slot = 0; slot < 16; slot++)
      blocked[slot] = (loaded[slot] || loading_done[slot]) && (users[slot] != 0 || claim_hit[slot]);
  end

  assign space = entries - pop + mask_tready <= 1;
  assign all_free = blocked == '0 && !claim_pending;

  always_comb begin
    if (push)
      admit = !mask_tlast || all_free;
    else if (expect_first)
      admit = all_free || (mask_tvalid && !claim_pending && !blocked[mask_tdest]);
    else
      admit = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset || reset_early)
      mask_tready <= 1'b0;
    else
      mask_tready <= space && admit;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && expect_first && (loaded[mask_tdest] || last_queued[mask_tdest]) && users[mask_tdest] != 0));
      for (int slot = 0; slot < 16; slot++) begin
        assert (!(claim_hit[slot] && users[slot] == 2'd3));
        assert (!(release_valid[slot / 8] && release_slot[slot / 8] == 3'(slot % 8) && users[slot] == 2'd0));
      end
    end
  end

endmodule

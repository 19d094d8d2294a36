// Command port, wedge decode, pass start and the slot sequencer of both filter pipes.
module ifs_cmd #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_early,
  input  logic                   scan_en,
  input  logic                   stall,

  // COMMAND PORT
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [63:0]            cmd_data,

  // CONFIGURATION
  input  logic [15:0]            config_lambda,
  input  logic [LANES-1:0]       config_lane_enable,
  input  logic                   config_received,

  // LOADERS
  input  logic [3:0]             window_full,          // reference r, buffer b at bit 2r + b
  input  logic [1:0]             source_head_stored,   // per source half
  input  logic [15:0]            mask_loaded,          // {macro, slot}
  output logic [1:0]             mask_claim,
  output logic [1:0][2:0]        mask_claim_slot,
  output logic                   mask_claim_pending,

  // SLOTS
  output logic                   slot_valid,
  output logic                   slot_first,
  output logic                   slot_buffer,
  output logic [1:0]             slot_strip,
  output logic [4:0]             slot_row,
  output logic                   slot_half,

  // PASS CONTEXT
  output logic [3:0]             phase_x [2],
  output logic [3:0]             phase_y [2],
  output logic [1:0]             filter_x,
  output logic [1:0]             filter_y,
  output logic [7:0]             pass_tag,
  output logic [15:0]            pass_lambda,
  output logic [1:0]             pass_mask_use,
  output logic [1:0][2:0]        pass_mask_slot,
  output logic [LANES-1:0][1:0]  pass_lane_type,
  output logic [LANES-1:0]       pass_lane_invert,
  output logic [LANES-1:0][1:0]  pass_lane_dist_index,
  output logic [LANES-1:0]       pass_lane_mask_select,
  output logic [LANES-1:0]       pass_lane_forced,
  output logic [LANES-1:0][15:0] pass_lane_rate,
  output logic                   wedge3
);

  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam logic [1:0] TYPE_WEDGE = 2'd2;

  // INPUT REGISTER
  // A beat is registered before it is looked at, and the register loads
  // whenever cmd_ready is high, so cmd_valid and cmd_data reach only the
  // flops and the few gates that decide cmd_ready.
  logic        beat_valid;
  logic [63:0] beat;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= cmd_valid && cmd_ready;
  end

  always_ff @(posedge clk) begin
    if (cmd_ready)
      beat <= cmd_data;
  end

  // COMMAND RECEIVE
  logic                   take_header;
  logic                   take_lane;
  logic                   last_lane;
  logic                   receiving;         // a header has come, lane beats follow
  logic                   receiving_next;
  logic [COUNT_BITS-1:0]  lane_count;
  logic [COUNT_BITS-1:0]  lane_count_next;
  logic                   last_lane_coming;  // the beat taken now completes a command
  logic                   complete;          // the last lane beat was taken in stage 1
  logic                   waiting;           // decoded and waiting to start
  logic                   start;

  assign take_header = beat_valid && beat[63];
  assign take_lane = beat_valid && !beat[63] && receiving;
  assign last_lane = take_lane && lane_count == COUNT_BITS'(LANES - 1);

  always_comb begin
    receiving_next = receiving;
    lane_count_next = lane_count;
    if (take_header) begin
      receiving_next = 1'b1;
      lane_count_next = '0;
    end else if (take_lane) begin
      lane_count_next = lane_count + 1'b1;
      if (last_lane)
        receiving_next = 1'b0;
    end
  end

  assign last_lane_coming = cmd_valid && cmd_ready && !cmd_data[63] && receiving_next && lane_count_next == COUNT_BITS'(LANES - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving <= 1'b0;
      lane_count <= '0;
      complete <= 1'b0;
      waiting <= 1'b0;
    end else begin
      receiving <= receiving_next;
      lane_count <= lane_count_next;
      complete <= last_lane;
      if (complete)
        waiting <= 1'b1;
      else if (start)
        waiting <= 1'b0;
    end
  end

  // A command on its way in holds cmd_ready low until it has started.
  always_ff @(posedge clk) begin
    if (reset || reset_early)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= config_received && !(last_lane_coming || last_lane || complete || (waiting && !start));
  end

  // HEADER AND LANE FIELDS
  logic                   header_new_block;
  logic [7:0]             header_tag;
  logic [1:0]             header_filter_y;
  logic [1:0]             header_filter_x;
  logic [15:0]            header_phases;     // PHASE_Y1, PHASE_X1, PHASE_Y0, PHASE_X0
  logic [LANES-1:0][1:0]  lane_dist_index;
  logic [LANES-1:0]       lane_invert;
  logic [LANES-1:0][2:0]  lane_slot;
  logic [LANES-1:0][1:0]  lane_type;
  logic [LANES-1:0][15:0] lane_rate;

  always_ff @(posedge clk) begin
    if (take_header) begin
      header_new_block <= beat[62];
      header_tag <= beat[55:48];
      header_filter_y <= beat[19:18];
      header_filter_x <= beat[17:16];
      header_phases <= beat[15:0];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_field
    always_ff @(posedge clk) begin
      if (take_lane && lane_count == COUNT_BITS'(lane)) begin
        lane_dist_index[lane] <= beat[23:22];
        lane_invert[lane] <= beat[21];
        lane_slot[lane] <= beat[20:18];
        lane_type[lane] <= beat[17:16];
        lane_rate[lane] <= beat[15:0];
      end
    end
  end

  // WEDGE DECODE
  // The first wedge lane reads mask macro 0 and the second macro 1. A later
  // wedge lane is forced and its slot is not claimed.
  logic [1:0]            decode_use;
  logic [1:0][2:0]       decode_slot;
  logic [1:0][1:0]       decode_lane;
  logic [LANES-1:0]      decode_select;
  logic [LANES-1:0]      decode_forced;

  always_comb begin
    int wedges;
    wedges = 0;
    decode_use = '0;
    decode_slot = '0;
    decode_lane = '0;
    decode_select = '0;
    decode_forced = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_type[lane] == TYPE_WEDGE) begin
        if (wedges < 2) begin
          decode_use[wedges] = 1'b1;
          decode_slot[wedges] = lane_slot[lane];
          decode_lane[wedges] = 2'(lane);
          decode_select[lane] = wedges == 1;
        end else begin
          decode_forced[lane] = 1'b1;
        end
        wedges = wedges + 1;
      end
    end
  end

  assign mask_claim = complete ? decode_use : 2'b00;
  assign mask_claim_slot = decode_slot;
  assign mask_claim_pending = last_lane_coming || last_lane;

  logic [1:0]            waiting_use;
  logic [1:0][2:0]       waiting_slot;
  logic [1:0][1:0]       waiting_lane;
  logic [LANES-1:0]      waiting_select;
  logic [LANES-1:0]      waiting_forced;

  always_ff @(posedge clk) begin
    if (complete) begin
      waiting_use <= decode_use;
      waiting_slot <= decode_slot;
      waiting_lane <= decode_lane;
      waiting_select <= decode_select;
      waiting_forced <= decode_forced;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      wedge3 <= 1'b0;
    else if (complete && decode_forced != '0)
      wedge3 <= 1'b1;
  end

  // PASS START
  // A new sub-block needs both windows of the next buffer and the head of
  // the next source half. A wedge slot of a disabled lane is not waited for,
  // because that lane's cost is forced.
  logic       parity;          // window buffer and source half of the current sub-block
  logic       block_active;
  logic       new_block;
  logic       blocks_ready;
  logic [1:0] masks_ready;
  logic       slot_last;

  assign new_block = header_new_block || !block_active;
  assign blocks_ready = !new_block || (window_full[{1'b0, !parity}] && window_full[{1'b1, !parity}] && source_head_stored[!parity]);

  for (genvar macro = 0; macro < 2; macro++) begin : gen_mask_ready
    assign masks_ready[macro] = !waiting_use[macro] || !config_lane_enable[waiting_lane[macro]] || mask_loaded[8 * macro + waiting_slot[macro]];
  end

  assign slot_last = slot_strip == 2'd3 && slot_row == 5'd22 && slot_half;
  assign start = waiting && config_received && blocks_ready && masks_ready == 2'b11 && (!slot_valid || slot_last) && !stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= 1'b1;
      block_active <= 1'b0;
    end else if (start) begin
      parity <= parity ^ new_block;
      block_active <= 1'b1;
    end
  end

  assign slot_buffer = parity;

  // SLOT SEQUENCER
  // Strip 0 to 3, window row 0 to 22, two cycles a row: 184 slots a pass.
  logic control_clk;

  ifs_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_first <= 1'b0;
      slot_strip <= '0;
      slot_row <= '0;
      slot_half <= 1'b0;
    end else if (start) begin
      slot_valid <= 1'b1;
      slot_first <= 1'b1;
      slot_strip <= '0;
      slot_row <= '0;
      slot_half <= 1'b0;
    end else if (slot_valid) begin
      slot_first <= 1'b0;
      slot_half <= ~slot_half;
      if (slot_last)
        slot_valid <= 1'b0;
      if (slot_half) begin
        if (slot_row == 5'd22) begin
          slot_row <= '0;
          slot_strip <= slot_strip + 1'b1;
        end else begin
          slot_row <= slot_row + 1'b1;
        end
      end
    end
  end

  // PASS CONTEXT
  // Loaded only at a pass start and held until the next one. Filter code 3
  // is passed on as regular.
  logic context_clk;

  ifs_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    phase_x[0] <= header_phases[3:0];
    phase_y[0] <= header_phases[7:4];
    phase_x[1] <= header_phases[11:8];
    phase_y[1] <= header_phases[15:12];
    filter_x <= header_filter_x == 2'd3 ? 2'd0 : header_filter_x;
    filter_y <= header_filter_y == 2'd3 ? 2'd0 : header_filter_y;
    pass_tag <= header_tag;
    pass_lambda <= config_lambda;
    pass_mask_use <= waiting_use;
    pass_mask_slot <= waiting_slot;
    pass_lane_type <= lane_type;
    pass_lane_invert <= lane_invert;
    pass_lane_dist_index <= lane_dist_index;
    pass_lane_mask_select <= waiting_select;
    pass_lane_forced <= waiting_forced | ~config_lane_enable;
    pass_lane_rate <= lane_rate;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(complete && waiting));
      assert (!(beat_valid && waiting));
    end
  end

endmodule

// Source and mask reads aligned with the filter outputs, and the operand broadcast to the lanes.
module ifs_broadcast #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   stall,

  // FILTER OUTPUTS
  input  logic                   out_valid,
  input  logic                   out_first,
  input  logic                   out_last,
  input  logic [1:0]             out_strip,
  input  logic [3:0]             out_row,
  input  logic                   out_half,
  input  logic [15:0]            out_pred0 [2],
  input  logic [15:0]            out_pred1 [2],

  // PASS CONTEXT
  input  logic                   pass_parity,
  input  logic [1:0]             pass_mask_use,
  input  logic [1:0][2:0]        pass_mask_slot,
  input  logic [7:0]             pass_tag,
  input  logic [15:0]            pass_lambda,
  input  logic [LANES-1:0][1:0]  pass_lane_type,
  input  logic [LANES-1:0]       pass_lane_invert,
  input  logic [LANES-1:0][1:0]  pass_lane_dist_index,
  input  logic [LANES-1:0]       pass_lane_mask_select,
  input  logic [LANES-1:0]       pass_lane_forced,
  input  logic [LANES-1:0][15:0] pass_lane_rate,

  // SOURCE SRAM
  output logic                   source_read_request,   // held by a stall
  output logic                   source_read,
  output logic [7:0]             source_address,
  input  logic [31:0]            source_data,
  input  logic [1:0][6:0]        source_count,        // words stored per half
  output logic                   source_release,
  output logic                   source_release_half,
  output logic                   source_wait_next,

  // MASK SRAMS
  output logic [1:0]             mask_read_request,
  output logic [1:0]             mask_read,
  output logic [7:0]             mask_address [2],
  input  logic [63:0]            mask_data [2],
  output logic [1:0]             mask_release,
  output logic [1:0][2:0]        mask_release_slot,

  // LANES
  output logic                   in_valid,
  output logic                   in_first,
  output logic                   in_last,
  output logic [1:0]             in_row,
  output logic                   in_half,
  output logic [15:0]            in_pred0 [2],
  output logic [15:0]            in_pred1 [2],
  output logic [9:0]             in_source [2],
  output logic [7:0]             in_mask0 [2],
  output logic [7:0]             in_mask1 [2],
  output logic [LANES-1:0][1:0]  lane_type,
  output logic [LANES-1:0]       lane_invert,
  output logic [LANES-1:0][1:0]  lane_dist_index,
  output logic [LANES-1:0]       lane_mask_select,
  output logic [LANES-1:0]       lane_forced,
  output logic [LANES-1:0][15:0] lane_rate,
  output logic [15:0]            lambda,
  output logic                   tag_valid,
  output logic [7:0]             tag
);

  // Stages A (SRAM reads issued), B (SRAM data valid) and C (broadcast
  // registers) hold together with the filter pipes.
  logic stage_clk;

  ifs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // PAIR ORDER
  // Pair p of a pass takes source samples 2p and 2p + 1. Three samples lie
  // in a word, so pairs with p mod 3 = 0 or 1 read a word and p mod 3 = 2
  // uses the rest of the previous one. A mask word covers four pairs.
  logic [1:0] next_phase;          // p mod 3 of the next pair
  logic [6:0] next_word;           // source word of the next pair
  logic [1:0] entry_phase;
  logic [6:0] entry_word;

  assign entry_phase = out_first ? 2'd0 : next_phase;
  assign entry_word = out_first ? 7'd0 : next_word;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      next_phase <= '0;
      next_word <= '0;
    end else if (out_valid) begin
      next_phase <= entry_phase == 2'd2 ? 2'd0 : entry_phase + 1'b1;
      next_word <= entry_word + (entry_phase != 2'd2);
    end
  end

  // STAGE A
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic [1:0]  a_row;
  logic        a_half;
  logic [15:0] a_pred0 [2];
  logic [15:0] a_pred1 [2];
  logic [1:0]  a_phase;
  logic [6:0]  a_word;
  logic [4:0]  a_mask_word;
  logic [1:0]  a_mask_pair;
  logic        read_half;
  logic [1:0]  read_mask_use;
  logic [1:0][2:0] read_mask_slot;

  always_ff @(posedge stage_clk) begin
    if (reset)
      a_valid <= 1'b0;
    else
      a_valid <= out_valid;
  end

  always_ff @(posedge stage_clk) begin
    a_first <= out_first;
    a_last <= out_last;
    a_row <= out_row[1:0];
    a_half <= out_half;
    for (int column = 0; column < 2; column++) begin
      a_pred0[column] <= out_pred0[column];
      a_pred1[column] <= out_pred1[column];
    end
    a_phase <= entry_phase;
    a_word <= entry_word;
    a_mask_word <= {out_strip, out_row[3:1]};
    a_mask_pair <= {out_row[0], out_half};
  end

  // The source half and mask slots change with the first pair of a pass.
  always_ff @(posedge stage_clk) begin
    if (out_valid && out_first) begin
      read_half <= pass_parity;
      read_mask_use <= pass_mask_use;
      read_mask_slot <= pass_mask_slot;
    end
  end

  // SRAM READS
  assign source_read_request = a_valid && a_phase != 2'd2;
  assign source_read = source_read_request && !stall;
  assign source_address = {read_half, a_word};

  for (genvar macro = 0; macro < 2; macro++) begin : gen_mask_read
    assign mask_read_request[macro] = a_valid && a_mask_pair == 2'd0 && read_mask_use[macro];
    assign mask_read[macro] = mask_read_request[macro] && !stall;
    assign mask_address[macro] = {read_mask_slot[macro], a_mask_word};
    assign mask_release[macro] = mask_read[macro] && a_mask_word == 5'd31;
  end

  assign mask_release_slot = read_mask_slot;

  // SOURCE HALF RELEASE
  // The first read of a new sub-block goes to the other half, and the old
  // half returns to the loader then. The first sub-block after a reset
  // reads half 0, which releases nothing.
  logic source_half_last;

  always_ff @(posedge stage_clk) begin
    if (reset)
      source_half_last <= 1'b0;
    else if (source_read)
      source_half_last <= read_half;
  end

  assign source_release = source_read && read_half != source_half_last;
  assign source_release_half = source_half_last;

  // SOURCE WAIT
  // Computed for the pair that will be in stage A next cycle: the one there
  // now if the pipeline is held, else the filter output. The first pair of a
  // pass never waits, because a pass starts only with the head of its half.
  logic       wait_valid;
  logic [6:0] wait_word;

  always_comb begin
    if (stall) begin
      wait_valid = a_valid && a_phase != 2'd2 && !a_first;
      wait_word = a_word;
    end else begin
      wait_valid = out_valid && !out_first && next_phase != 2'd2;
      wait_word = next_word;
    end
  end

  assign source_wait_next = wait_valid && wait_word >= source_count[read_half];

  // STAGE B
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [1:0]  b_row;
  logic        b_half;
  logic [15:0] b_pred0 [2];
  logic [15:0] b_pred1 [2];
  logic [1:0]  b_phase;
  logic [1:0]  b_mask_pair;
  logic [9:0]  carry;              // third sample of a word read at p mod 3 = 0
  logic [9:0]  b_source [2];
  logic [7:0]  b_mask [2][2];

  always_ff @(posedge stage_clk) begin
    if (reset)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always_ff @(posedge stage_clk) begin
    b_first <= a_first;
    b_last <= a_last;
    b_row <= a_row;
    b_half <= a_half;
    for (int column = 0; column < 2; column++) begin
      b_pred0[column] <= a_pred0[column];
      b_pred1[column] <= a_pred1[column];
    end
    b_phase <= a_phase;
    b_mask_pair <= a_mask_pair;
  end

  always_ff @(posedge stage_clk) begin
    if (b_valid && b_phase == 2'd0)
      carry <= source_data[29:20];
  end

  always_comb begin
    case (b_phase)
      2'd0: begin
        b_source[0] = source_data[9:0];
        b_source[1] = source_data[19:10];
      end
      2'd1: begin
        b_source[0] = carry;
        b_source[1] = source_data[9:0];
      end
      default: begin
        b_source[0] = source_data[19:10];
        b_source[1] = source_data[29:20];
      end
    endcase
  end

  for (genvar macro = 0; macro < 2; macro++) begin : gen_mask_select
    assign b_mask[macro][0] = mask_data[macro][16 * b_mask_pair +: 8];
    assign b_mask[macro][1] = mask_data[macro][16 * b_mask_pair + 8 +: 8];
  end

  // STAGE C
  always_ff @(posedge stage_clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= b_valid;
  end

  always_ff @(posedge stage_clk) begin
    in_first <= b_first;
    in_last <= b_last;
    in_row <= b_row;
    in_half <= b_half;
    for (int column = 0; column < 2; column++) begin
      in_pred0[column] <= b_pred0[column];
      in_pred1[column] <= b_pred1[column];
      in_source[column] <= b_source[column];
      in_mask0[column] <= b_mask[0][column];
      in_mask1[column] <= b_mask[1][column];
    end
  end

  // LANE CONTEXT
  // Taken from the pass context as the first pair enters stage C, and held
  // for the whole pass.
  logic context_load;

  assign context_load = b_valid && b_first;
  assign tag_valid = context_load && !stall;
  assign tag = pass_tag;

  always_ff @(posedge stage_clk) begin
    if (context_load) begin
      lane_type <= pass_lane_type;
      lane_invert <= pass_lane_invert;
      lane_dist_index <= pass_lane_dist_index;
      lane_mask_select <= pass_lane_mask_select;
      lane_forced <= pass_lane_forced;
      lane_rate <= pass_lane_rate;
      lambda <= pass_lambda;
    end
  end

endmodule

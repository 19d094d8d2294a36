// Siquijor-IFS compound-prediction interpolation filter search block.
module siquijor_ifs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,
  input  logic         ref_tuser,

  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [63:0]  src_tdata,
  input  logic         src_tlast,

  input  logic         mask_tvalid,
  output logic         mask_tready,
  input  logic [63:0]  mask_tdata,
  input  logic         mask_tlast,
  input  logic [3:0]   mask_tdest,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic reset_early;
  logic reset;
  logic ring_reset_early;
  logic ring_reset;

  ifs_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_mode   (scan_mode),
    .reset_early (reset_early),
    .reset       (reset)
  );

  ifs_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_early (ring_reset_early),
    .reset       (ring_reset)
  );

  // REGISTER RING
  logic [15:0]      ring_lambda;
  logic [LANES-1:0] ring_lane_enable;
  logic             ring_config_written;
  logic             ring_status_load;
  logic [15:0]      ring_pass_count;
  logic             ring_wedge3;
  logic [15:0]      config_lambda;
  logic [LANES-1:0] config_lane_enable;
  logic             config_received;
  logic [15:0]      pass_count;
  logic             wedge3;

  ifs_ring_node #(.LANES(LANES)) u_ring_node (
    .clk               (ring_clk),
    .reset             (ring_reset),
    .reset_early       (ring_reset_early),
    .in_valid          (ring_in_valid),
    .in_data           (ring_in_data),
    .out_valid         (ring_out_valid),
    .out_data          (ring_out_data),
    .lambda            (ring_lambda),
    .lane_enable       (ring_lane_enable),
    .config_written    (ring_config_written),
    .status_load       (ring_status_load),
    .status_pass_count (ring_pass_count),
    .status_wedge3     (ring_wedge3)
  );

  ifs_config_sync #(.LANES(LANES)) u_config_sync (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .ring_lambda         (ring_lambda),
    .ring_lane_enable    (ring_lane_enable),
    .ring_config_written (ring_config_written),
    .ring_status_load    (ring_status_load),
    .ring_pass_count     (ring_pass_count),
    .ring_wedge3         (ring_wedge3),
    .clk                 (clk),
    .reset               (reset),
    .lambda              (config_lambda),
    .lane_enable         (config_lane_enable),
    .config_received     (config_received),
    .pass_count          (pass_count),
    .wedge3              (wedge3)
  );

  // STALL
  // Copies: 0 and 1 filter pipes, 2 broadcast, 3 pass control, 4 result,
  // 5 on one per lane.
  localparam int COPIES = 5 + LANES;

  logic [COPIES-1:0] stall;
  logic              source_wait_next;
  logic              result_wait_next;

  ifs_stall #(.COPIES(COPIES)) u_stall (
    .clk              (clk),
    .reset            (reset),
    .source_wait_next (source_wait_next),
    .result_wait_next (result_wait_next),
    .stall            (stall)
  );

  // COMMANDS AND PASS CONTROL
  logic [3:0]             window_full;
  logic [1:0][6:0]        source_count;
  logic [1:0]             source_head_stored;
  logic [15:0]            mask_loaded;
  logic [1:0]             mask_claim;
  logic [1:0][2:0]        mask_claim_slot;
  logic                   mask_claim_pending;
  logic                   slot_valid;
  logic                   slot_first;
  logic                   slot_buffer;
  logic [1:0]             slot_strip;
  logic [4:0]             slot_row;
  logic                   slot_half;
  logic [3:0]             phase_x [2];
  logic [3:0]             phase_y [2];
  logic [1:0]             filter_x;
  logic [1:0]             filter_y;
  logic [7:0]             pass_tag;
  logic [15:0]            pass_lambda;
  logic [1:0]             pass_mask_use;
  logic [1:0][2:0]        pass_mask_slot;
  logic [LANES-1:0][1:0]  pass_lane_type;
  logic [LANES-1:0]       pass_lane_invert;
  logic [LANES-1:0][1:0]  pass_lane_dist_index;
  logic [LANES-1:0]       pass_lane_mask_select;
  logic [LANES-1:0]       pass_lane_forced;
  logic [LANES-1:0][15:0] pass_lane_rate;

  ifs_cmd #(.LANES(LANES)) u_cmd (
    .clk                   (clk),
    .reset                 (reset),
    .reset_early           (reset_early),
    .scan_en               (scan_en),
    .stall                 (stall[3]),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_data              (cmd_data),
    .config_lambda         (config_lambda),
    .config_lane_enable    (config_lane_enable),
    .config_received       (config_received),
    .window_full           (window_full),
    .source_head_stored    (source_head_stored),
    .mask_loaded           (mask_loaded),
    .mask_claim            (mask_claim),
    .mask_claim_slot       (mask_claim_slot),
    .mask_claim_pending    (mask_claim_pending),
    .slot_valid            (slot_valid),
    .slot_first            (slot_first),
    .slot_buffer           (slot_buffer),
    .slot_strip            (slot_strip),
    .slot_row              (slot_row),
    .slot_half             (slot_half),
    .phase_x               (phase_x),
    .phase_y               (phase_y),
    .filter_x              (filter_x),
    .filter_y              (filter_y),
    .pass_tag              (pass_tag),
    .pass_lambda           (pass_lambda),
    .pass_mask_use         (pass_mask_use),
    .pass_mask_slot        (pass_mask_slot),
    .pass_lane_type        (pass_lane_type),
    .pass_lane_invert      (pass_lane_invert),
    .pass_lane_dist_index  (pass_lane_dist_index),
    .pass_lane_mask_select (pass_lane_mask_select),
    .pass_lane_forced      (pass_lane_forced),
    .pass_lane_rate        (pass_lane_rate),
    .wedge3                (wedge3)
  );

  // REFERENCE BANKS
  // Reference r has two banks that pipe r reads. The loader writes both banks
  // of a reference in one cycle.
  logic [1:0]  bank_write_pending;
  logic [1:0]  bank_write;
  logic [6:0]  bank_write_address;
  logic [63:0] bank_write_data [2];
  logic [1:0]  pipe0_read_request;
  logic [1:0]  pipe0_read;
  logic [6:0]  pipe0_address [2];
  logic [63:0] pipe0_data [2];
  logic [1:0]  pipe1_read_request;
  logic [1:0]  pipe1_read;
  logic [6:0]  pipe1_address [2];
  logic [63:0] pipe1_data [2];

  ifs_window_loader u_window_loader (
    .clk           (clk),
    .reset         (reset),
    .reset_early   (reset_early),
    .ref_tvalid    (ref_tvalid),
    .ref_tready    (ref_tready),
    .ref_tdata     (ref_tdata),
    .ref_tlast     (ref_tlast),
    .ref_tuser     (ref_tuser),
    .read_valid    (pipe0_read != 2'b00),
    .read_buffer   (pipe0_read[0] ? pipe0_address[0][6] : pipe0_address[1][6]),
    .write_pending (bank_write_pending),
    .write         (bank_write),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .full          (window_full)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    ifs_sram_regfile u_ref0 (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (scan_en),
      .read_request  (pipe0_read_request[bank]),
      .read          (pipe0_read[bank]),
      .read_address  (pipe0_address[bank]),
      .read_data     (pipe0_data[bank]),
      .write_request (bank_write_pending[0]),
      .write         (bank_write[0]),
      .write_address (bank_write_address),
      .write_data    (bank_write_data[bank])
    );

    ifs_sram_regfile u_ref1 (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (scan_en),
      .read_request  (pipe1_read_request[bank]),
      .read          (pipe1_read[bank]),
      .read_address  (pipe1_address[bank]),
      .read_data     (pipe1_data[bank]),
      .write_request (bank_write_pending[1]),
      .write         (bank_write[1]),
      .write_address (bank_write_address),
      .write_data    (bank_write_data[bank])
    );
  end

  // FILTER PIPES
  logic        pipe_valid;
  logic        pipe_first;
  logic        pipe_last;
  logic [1:0]  pipe_strip;
  logic [3:0]  pipe_row;
  logic        pipe_half;
  logic [15:0] pipe0_pred [2];
  logic [15:0] pipe1_pred [2];

  ifs_filter_pipe u_pipe0 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .stall             (stall[0]),
    .slot_valid        (slot_valid),
    .slot_first        (slot_first),
    .slot_buffer       (slot_buffer),
    .slot_strip        (slot_strip),
    .slot_row          (slot_row),
    .slot_half         (slot_half),
    .phase_x           (phase_x[0]),
    .phase_y           (phase_y[0]),
    .filter_x          (filter_x),
    .filter_y          (filter_y),
    .bank_read_request (pipe0_read_request),
    .bank_read         (pipe0_read),
    .bank_address      (pipe0_address),
    .bank_data         (pipe0_data),
    .out_valid         (pipe_valid),
    .out_first         (pipe_first),
    .out_last          (pipe_last),
    .out_strip         (pipe_strip),
    .out_row           (pipe_row),
    .out_half          (pipe_half),
    .out_pred          (pipe0_pred)
  );

  // Pipe 1 runs in lockstep with pipe 0, whose token drives the broadcast.
  ifs_filter_pipe u_pipe1 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .stall             (stall[1]),
    .slot_valid        (slot_valid),
    .slot_first        (slot_first),
    .slot_buffer       (slot_buffer),
    .slot_strip        (slot_strip),
    .slot_row          (slot_row),
    .slot_half         (slot_half),
    .phase_x           (phase_x[1]),
    .phase_y           (phase_y[1]),
    .filter_x          (filter_x),
    .filter_y          (filter_y),
    .bank_read_request (pipe1_read_request),
    .bank_read         (pipe1_read),
    .bank_address      (pipe1_address),
    .bank_data         (pipe1_data),
    .out_valid         (),
    .out_first         (),
    .out_last          (),
    .out_strip         (),
    .out_row           (),
    .out_half          (),
    .out_pred          (pipe1_pred)
  );

  // SOURCE AND MASKS
  logic        source_read_request;
  logic        source_read;
  logic [7:0]  source_read_address;
  logic [31:0] source_read_data;
  logic        source_write_pending;
  logic        source_write;
  logic [7:0]  source_write_address;
  logic [31:0] source_write_data;
  logic        source_release;
  logic        source_release_half;
  logic [1:0]  mask_read_request;
  logic [1:0]  mask_read;
  logic [7:0]  mask_read_address [2];
  logic [63:0] mask_read_data [2];
  logic [1:0]  mask_write_pending;
  logic [1:0]  mask_write;
  logic [7:0]  mask_write_address;
  logic [63:0] mask_write_data;
  logic [1:0]  mask_release;
  logic [1:0][2:0] mask_release_slot;

  ifs_source_loader u_source_loader (
    .clk           (clk),
    .reset         (reset),
    .reset_early   (reset_early),
    .src_tvalid    (src_tvalid),
    .src_tready    (src_tready),
    .src_tdata     (src_tdata),
    .src_tlast     (src_tlast),
    .read_busy     (source_read),
    .release_valid (source_release),
    .release_half  (source_release_half),
    .write_pending (source_write_pending),
    .write         (source_write),
    .write_address (source_write_address),
    .write_data    (source_write_data),
    .count         (source_count),
    .head_stored   (source_head_stored)
  );

  ifs_sram_source u_source_ram (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .read_request  (source_read_request),
    .read          (source_read),
    .read_address  (source_read_address),
    .read_data     (source_read_data),
    .write_request (source_write_pending),
    .write         (source_write),
    .write_address (source_write_address),
    .write_data    (source_write_data)
  );

  ifs_mask_loader u_mask_loader (
    .clk           (clk),
    .reset         (reset),
    .reset_early   (reset_early),
    .mask_tvalid   (mask_tvalid),
    .mask_tready   (mask_tready),
    .mask_tdata    (mask_tdata),
    .mask_tlast    (mask_tlast),
    .mask_tdest    (mask_tdest),
    .read_busy     (mask_read),
    .claim         (mask_claim),
    .claim_slot    (mask_claim_slot),
    .claim_pending (mask_claim_pending),
    .release_valid (mask_release),
    .release_slot  (mask_release_slot),
    .write_pending (mask_write_pending),
    .write         (mask_write),
    .write_address (mask_write_address),
    .write_data    (mask_write_data),
    .loaded        (mask_loaded)
  );

  for (genvar macro = 0; macro < 2; macro++) begin : gen_mask
    ifs_sram_mask u_mask_ram (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (scan_en),
      .read_request  (mask_read_request[macro]),
      .read          (mask_read[macro]),
      .read_address  (mask_read_address[macro]),
      .read_data     (mask_read_data[macro]),
      .write_request (mask_write_pending[macro]),
      .write         (mask_write[macro]),
      .write_address (mask_write_address),
      .write_data    (mask_write_data)
    );
  end

  // BROADCAST
  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic [1:0]             lane_row;
  logic                   lane_half;
  logic [15:0]            lane_pred0 [2];
  logic [15:0]            lane_pred1 [2];
  logic [9:0]             lane_source [2];
  logic [7:0]             lane_mask0 [2];
  logic [7:0]             lane_mask1 [2];
  logic [LANES-1:0][1:0]  lane_type;
  logic [LANES-1:0]       lane_invert;
  logic [LANES-1:0][1:0]  lane_dist_index;
  logic [LANES-1:0]       lane_mask_select;
  logic [LANES-1:0]       lane_forced;
  logic [LANES-1:0][15:0] lane_rate;
  logic [15:0]            lane_lambda;
  logic                   tag_valid;
  logic [7:0]             tag;

  ifs_broadcast #(.LANES(LANES)) u_broadcast (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .stall                 (stall[2]),
    .out_valid             (pipe_valid),
    .out_first             (pipe_first),
    .out_last              (pipe_last),
    .out_strip             (pipe_strip),
    .out_row               (pipe_row),
    .out_half              (pipe_half),
    .out_pred0             (pipe0_pred),
    .out_pred1             (pipe1_pred),
    .pass_parity           (slot_buffer),
    .pass_mask_use         (pass_mask_use),
    .pass_mask_slot        (pass_mask_slot),
    .pass_tag              (pass_tag),
    .pass_lambda           (pass_lambda),
    .pass_lane_type        (pass_lane_type),
    .pass_lane_invert      (pass_lane_invert),
    .pass_lane_dist_index  (pass_lane_dist_index),
    .pass_lane_mask_select (pass_lane_mask_select),
    .pass_lane_forced      (pass_lane_forced),
    .pass_lane_rate        (pass_lane_rate),
    .source_read_request   (source_read_request),
    .source_read           (source_read),
    .source_address        (source_read_address),
    .source_data           (source_read_data),
    .source_count          (source_count),
    .source_release        (source_release),
    .source_release_half   (source_release_half),
    .source_wait_next      (source_wait_next),
    .mask_read_request     (mask_read_request),
    .mask_read             (mask_read),
    .mask_address          (mask_read_address),
    .mask_data             (mask_read_data),
    .mask_release          (mask_release),
    .mask_release_slot     (mask_release_slot),
    .in_valid              (lane_valid),
    .in_first              (lane_first),
    .in_last               (lane_last),
    .in_row                (lane_row),
    .in_half               (lane_half),
    .in_pred0              (lane_pred0),
    .in_pred1              (lane_pred1),
    .in_source             (lane_source),
    .in_mask0              (lane_mask0),
    .in_mask1              (lane_mask1),
    .lane_type             (lane_type),
    .lane_invert           (lane_invert),
    .lane_dist_index       (lane_dist_index),
    .lane_mask_select      (lane_mask_select),
    .lane_forced           (lane_forced),
    .lane_rate             (lane_rate),
    .lambda                (lane_lambda),
    .tag_valid             (tag_valid),
    .tag                   (tag)
  );

  // LANES
  logic [LANES-1:0]       cost_valid;
  logic [LANES-1:0][31:0] cost;
  logic [LANES-1:0]       cost_forced;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    ifs_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .stall            (stall[5 + k]),
      .in_valid         (lane_valid),
      .in_first         (lane_first),
      .in_last          (lane_last),
      .in_row           (lane_row),
      .in_half          (lane_half),
      .in_pred0         (lane_pred0),
      .in_pred1         (lane_pred1),
      .in_source        (lane_source),
      .in_mask0         (lane_mask0),
      .in_mask1         (lane_mask1),
      .lane_type        (lane_type[k]),
      .lane_invert      (lane_invert[k]),
      .lane_dist_index  (lane_dist_index[k]),
      .lane_mask_select (lane_mask_select[k]),
      .lane_forced      (lane_forced[k]),
      .lane_rate        (lane_rate[k]),
      .lambda           (lane_lambda),
      .cost_valid       (cost_valid[k]),
      .cost             (cost[k]),
      .cost_forced      (cost_forced[k])
    );
  end

  // RESULT
  ifs_result #(.LANES(LANES)) u_result (
    .clk              (clk),
    .reset            (reset),
    .reset_early      (reset_early),
    .stall            (stall[4]),
    .cost_valid       (cost_valid),
    .cost             (cost),
    .cost_forced      (cost_forced),
    .tag_valid        (tag_valid),
    .tag              (tag),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .result_wait_next (result_wait_next),
    .pass_count       (pass_count)
  );

endmodule

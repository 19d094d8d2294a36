// Handshake crossing of lambda and the lane enables to the core, and of the status back.
module ifs_config_sync #(
  parameter int LANES = 3
) (
  // RING SIDE
  input  logic             ring_clk,
  input  logic             ring_reset,
  input  logic [15:0]      ring_lambda,
  input  logic [LANES-1:0] ring_lane_enable,
  input  logic             ring_config_written,
  output logic             ring_status_load,
  output logic [15:0]      ring_pass_count,
  output logic             ring_wedge3,

  // CORE SIDE
  input  logic             clk,
  input  logic             reset,
  output logic [15:0]      lambda,
  output logic [LANES-1:0] lane_enable,
  output logic             config_received,
  input  logic [15:0]      pass_count,
  input  logic             wedge3
);

  logic                   ring_config_toggle;
  logic [LANES+15:0]      ring_config_hold;
  logic                   ring_status_acknowledge;
  logic                   core_config_acknowledge;
  logic                   core_status_toggle;
  logic [16:0]            core_status_hold;

  // SYNCHRONIZERS
  logic ring_config_acknowledge;
  logic ring_core_received;
  logic ring_status_request;
  logic core_config_request;
  logic core_status_acknowledge;

  ifs_sync #(.WIDTH(3)) u_ring_sync (
    .clk      (ring_clk),
    .data_in  ({core_config_acknowledge, config_received, core_status_toggle}),
    .data_out ({ring_config_acknowledge, ring_core_received, ring_status_request})
  );

  ifs_sync #(.WIDTH(2)) u_core_sync (
    .clk      (clk),
    .data_in  ({ring_config_toggle, ring_status_acknowledge}),
    .data_out ({core_config_request, core_status_acknowledge})
  );

  // RING: CONFIGURATION SEND
  // A ring reset sets the dirty flag, so the reset values go out once, and
  // a core that waits for its values keeps it set. The hold register keeps
  // no reset: a core that is still taking the last word when the ring
  // resets must see it unchanged.
  logic ring_config_dirty;
  logic ring_config_load;

  assign ring_config_load = ring_config_dirty && ring_config_toggle == ring_config_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_config_toggle <= 1'b0;
      ring_config_dirty <= 1'b1;
    end else begin
      if (ring_config_load)
        ring_config_toggle <= ~ring_config_toggle;
      ring_config_dirty <= (ring_config_dirty && !ring_config_load) || ring_config_written || !ring_core_received;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_config_load)
      ring_config_hold <= {ring_lane_enable, ring_lambda};
  end

  // RING: STATUS RECEIVE
  assign ring_status_load = ring_status_request != ring_status_acknowledge;
  assign ring_pass_count = core_status_hold[15:0];
  assign ring_wedge3 = core_status_hold[16];

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_status_acknowledge <= 1'b0;
    else if (ring_status_load)
      ring_status_acknowledge <= ~ring_status_acknowledge;
  end

  // CORE: CONFIGURATION RECEIVE
  // In the first cycle after a core reset a word already waiting is
  // acknowledged and dropped, because the ring may have loaded it before a
  // write that it could not send while the core was in reset. Until the
  // next word arrives, config_received low asks the ring for the current
  // values.
  logic core_flushed;
  logic core_config_new;

  assign core_config_new = core_config_request != core_config_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_config_acknowledge <= 1'b0;
      core_flushed <= 1'b0;
      config_received <= 1'b0;
    end else begin
      core_flushed <= 1'b1;
      if (core_config_new)
        core_config_acknowledge <= ~core_config_acknowledge;
      if (core_flushed && core_config_new)
        config_received <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lambda <= 16'h0040;
      lane_enable <= '1;
    end else if (core_flushed && core_config_new) begin
      {lane_enable, lambda} <= ring_config_hold;
    end
  end

  // CORE: STATUS SEND
  // After a core reset the sender waits about 50 ns before it loads the hold
  // register again, so that a ring still taking the word sent before the
  // reset sees it unchanged.
  localparam int SETTLE_BITS = 6;

  logic [SETTLE_BITS-1:0] core_settle;
  logic                   core_status_load;

  assign core_status_load = &core_settle && core_status_toggle == core_status_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_settle <= '0;
      core_status_toggle <= 1'b0;
    end else begin
      if (!(&core_settle))
        core_settle <= core_settle + 1'b1;
      if (core_status_load)
        core_status_toggle <= ~core_status_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_status_load)
      core_status_hold <= {wedge3, pass_count};
  end

endmodule

`timescale 1ps/1ps
// Configuration crossing under random resets of either domain at any point of a handshake.
module control_config_sync_tb;
  localparam int LANES = 3;
  localparam int ACTIONS = 400;
  localparam longint SETTLE_PS = 100000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int   seed;
  int   ring_phase_ps;

  always #416 clk = ~clk;

  // The seed also sets the phase of ring_clk against clk.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1237;
    ring_phase_ps = seed % 5000;
    void'($urandom(seed));
    #(ring_phase_ps);
    forever #2500 ring_clk = ~ring_clk;
  end

  // DESIGN UNDER TEST
  logic             reset_early;
  logic             reset;
  logic             ring_reset_early;
  logic             ring_reset;
  logic             ring_in_valid = 1'b0;
  logic [15:0]      ring_in_data = '0;
  logic             ring_out_valid;
  logic [15:0]      ring_out_data;
  logic [15:0]      ring_lambda;
  logic [LANES-1:0] ring_lane_enable;
  logic             ring_config_written;
  logic             ring_status_load;
  logic [15:0]      ring_pass_count;
  logic             ring_wedge3;
  logic [15:0]      lambda;
  logic [LANES-1:0] lane_enable;
  logic             config_received;
  logic [15:0]      pass_count = '0;
  logic             wedge3 = 1'b0;

  ifs_reset_sync u_reset_sync (.clk(clk), .reset_n(rst_n), .scan_mode(1'b0), .reset_early(reset_early), .reset(reset));
  ifs_reset_sync u_ring_reset_sync (.clk(ring_clk), .reset_n(ring_rst_n), .scan_mode(1'b0), .reset_early(ring_reset_early), .reset(ring_reset));

  ifs_ring_node #(.LANES(LANES)) u_ring (
    .clk (ring_clk), .reset (ring_reset), .reset_early (ring_reset_early),
    .in_valid (ring_in_valid), .in_data (ring_in_data), .out_valid (ring_out_valid), .out_data (ring_out_data),
    .lambda (ring_lambda), .lane_enable (ring_lane_enable), .config_written (ring_config_written),
    .status_load (ring_status_load), .status_pass_count (ring_pass_count), .status_wedge3 (ring_wedge3)
  );

  ifs_config_sync #(.LANES(LANES)) u_sync (
    .ring_clk (ring_clk), .ring_reset (ring_reset), .ring_lambda (ring_lambda), .ring_lane_enable (ring_lane_enable),
    .ring_config_written (ring_config_written), .ring_status_load (ring_status_load),
    .ring_pass_count (ring_pass_count), .ring_wedge3 (ring_wedge3),
    .clk (clk), .reset (reset), .lambda (lambda), .lane_enable (lane_enable), .config_received (config_received),
    .pass_count (pass_count), .wedge3 (wedge3)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %0t ps: %s", $time, text);
  endtask

  // CORE COUNTERS
  // Stand in for the pass counter and the third-wedge flag, cleared by the
  // core reset as the real ones are.
  logic bump = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      pass_count <= '0;
      wedge3 <= 1'b0;
    end else if (bump) begin
      pass_count <= pass_count + 1'b1;
      wedge3 <= wedge3 | ($urandom % 8 == 0);
    end
  end

  // HISTORY
  // Every value pair that the ring registers and the core counters have
  // held. A value that the other side takes must be one of them, so a word
  // taken while it changed shows up.
  logic [LANES+15:0] config_seen [$];
  logic [16:0]       status_seen [$];

  function automatic bit in_config(input logic [LANES+15:0] value);
    foreach (config_seen[index])
      if (config_seen[index] == value)
        return 1;
    return 0;
  endfunction

  function automatic bit in_status(input logic [16:0] value);
    foreach (status_seen[index])
      if (status_seen[index] == value)
        return 1;
    return 0;
  endfunction

  always @(negedge ring_clk)
    if (!in_config({ring_lane_enable, ring_lambda}))
      config_seen.push_back({ring_lane_enable, ring_lambda});

  always @(negedge clk)
    if (!in_status({wedge3, pass_count}))
      status_seen.push_back({wedge3, pass_count});

  always @(posedge clk)
    if (!reset && config_received && !in_config({lane_enable, lambda}))
      fail($sformatf("core took lambda %h enables %b, which the ring never held", lambda, lane_enable));

  always @(posedge ring_clk)
    if (!ring_reset && ring_status_load && !in_status({ring_wedge3, ring_pass_count}))
      fail($sformatf("ring took status %h %b, which the core never held", ring_pass_count, ring_wedge3));

  // HELD DATA
  // A zero-delay simulation cannot take a word while it changes, so the held
  // data must be seen stable for a while before the other side takes it:
  // one ring period for the status, one core period for the values.
  longint status_changed = 0;
  longint config_changed = 0;

  always @(u_sync.core_status_hold)
    status_changed = $time;

  always @(u_sync.ring_config_hold)
    config_changed = $time;

  always @(posedge ring_clk)
    if (!ring_reset && ring_status_load && $time - status_changed < 5000)
      fail($sformatf("ring took the status %0d ps after it changed", $time - status_changed));

  always @(posedge clk)
    if (!reset && u_sync.core_flushed && u_sync.core_config_new && $time - config_changed < 833)
      fail($sformatf("core took the values %0d ps after they changed", $time - config_changed));

  // FRESHNESS
  // A pass that starts 100 ns after a write must use the written value, so
  // the core may hold only the ring's value or one that the ring dropped
  // less than 100 ns ago. A ring reset and the 100 ns after it are exempt.
  logic [LANES+15:0] recent_value [$];
  longint            recent_end [$];
  logic [LANES+15:0] ring_value_last;
  longint            ring_quiet_from = 0;

  always @(negedge ring_clk) begin
    if ({ring_lane_enable, ring_lambda} !== ring_value_last) begin
      recent_value.push_back(ring_value_last);
      recent_end.push_back($time);
      ring_value_last = {ring_lane_enable, ring_lambda};
    end
    while (recent_end.size() > 0 && $time - recent_end[0] > SETTLE_PS) begin
      void'(recent_value.pop_front());
      void'(recent_end.pop_front());
    end
  end

  always @(negedge ring_rst_n)
    ring_quiet_from = -1;

  always @(posedge ring_rst_n)
    ring_quiet_from = $time + SETTLE_PS;

  always @(posedge clk) begin
    if (!reset && config_received && ring_quiet_from >= 0 && $time > ring_quiet_from && {lane_enable, lambda} !== ring_value_last) begin
      bit found;
      found = 0;
      foreach (recent_value[index])
        if (recent_value[index] == {lane_enable, lambda})
          found = 1;
      if (!found)
        fail($sformatf("core holds lambda %h enables %b, which the ring dropped over 100 ns ago", lambda, lane_enable));
    end
  end

  // RING ACCESS
  // The data word of a read or write must leave carrying the register value.
  logic [15:0] read_back;

  task automatic ring_word(input logic [15:0] word);
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data);
    ring_word({write, 7'h12, address});
    repeat ($urandom % 3)
      @(posedge ring_clk);
    ring_word(data);
    read_back = ring_out_data;
    if (!ring_out_valid)
      fail("no data word left the node");
  endtask

  // QUIET CHECK
  // Long after the last event both sides must agree exactly.
  task automatic check_quiet(input string after);
    #(SETTLE_PS);
    if (!config_received)
      fail($sformatf("cmd values never arrived after %s", after));
    if ({lane_enable, lambda} !== {ring_lane_enable, ring_lambda})
      fail($sformatf("after %s the core holds %h %b, the ring %h %b", after, lambda, lane_enable, ring_lambda, ring_lane_enable));
    if ({u_ring.wedge3, u_ring.pass_count} !== {wedge3, pass_count})
      fail($sformatf("after %s the ring shows status %h %b, the core %h %b", after, u_ring.pass_count, u_ring.wedge3, pass_count, wedge3));
    ring_access(1'b0, 8'h00, 16'h0000);
    if (read_back !== ring_lambda || read_back !== lambda)
      fail($sformatf("LAMBDA reads %h, core %h", read_back, lambda));
    ring_access(1'b0, 8'h01, 16'h0000);
    if (read_back !== 16'(ring_lane_enable) || read_back !== 16'(lane_enable))
      fail($sformatf("LANE_ENABLE reads %h, core %b", read_back, lane_enable));
    ring_access(1'b0, 8'h02, 16'h0000);
    if (read_back !== pass_count)
      fail($sformatf("PASS_COUNT reads %h, core %h", read_back, pass_count));
  endtask

  // RESETS
  // Asserted at any picosecond, for anything from a fraction of a cycle to
  // a few hundred cycles, so every step of a handshake gets hit.
  task automatic core_reset();
    #($urandom % 5000);
    rst_n = 1'b0;
    #(1 + $urandom % ($urandom % 2 ? 2000 : 200000));
    rst_n = 1'b1;
  endtask

  // A packet cut by a ring reset would have to be sent again whole, so ring
  // words stop around a ring reset and start again once the node forwards.
  task automatic ring_reset_pulse();
    #($urandom % 5000);
    ring_rst_n = 1'b0;
    #(1 + $urandom % ($urandom % 2 ? 6000 : 400000));
    ring_rst_n = 1'b1;
    repeat (6)
      @(posedge ring_clk);
  endtask

  // RECEIVE DEADLINE
  // With the ring running, the values reach the core within 100 ns of a core
  // reset. A ring still in reset moves the start to its own release.
  longint core_release_ps = -1;

  always @(posedge rst_n)
    core_release_ps = $time;

  always @(negedge ring_reset)
    if (core_release_ps >= 0)
      core_release_ps = $time;

  always @(posedge clk) begin
    if (core_release_ps >= 0 && $time - core_release_ps > SETTLE_PS) begin
      if (!config_received && ring_rst_n && !ring_reset)
        fail("cmd values did not arrive within 100 ns of a core reset");
      if (ring_rst_n && !ring_reset)
        core_release_ps = -1;
    end
  end

  always @(negedge rst_n)
    core_release_ps = -1;

  // WRITE DEADLINE
  // A value written 100 ns ago must be in the core unless a later event
  // changed the picture.
  task automatic write_and_check(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] expected;
    ring_access(1'b1, address, data);
    expected = address == 8'h00 ? data : 16'(data[LANES-1:0]);
    if (read_back !== expected)
      fail($sformatf("write of %h to %h left as %h", data, address, read_back));
    #(SETTLE_PS);
    if (address == 8'h00 && lambda !== data)
      fail($sformatf("LAMBDA %h written 100 ns ago, core holds %h", data, lambda));
    if (address == 8'h01 && lane_enable !== data[LANES-1:0])
      fail($sformatf("LANE_ENABLE %b written 100 ns ago, core holds %b", data[LANES-1:0], lane_enable));
  endtask

  // SEQUENCE
  int core_resets = 0;
  int ring_resets = 0;

  initial begin
    #20000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    check_quiet("start");
    if (lambda !== 16'h0040 || lane_enable !== '1)
      fail("reset values did not reach the core");

    for (int action = 0; action < ACTIONS; action++) begin
      case ($urandom % 7)
        0: begin
          core_resets++;
          fork
            core_reset();
            repeat ($urandom % 3) ring_access(1'b1, 8'($urandom % 2), 16'($urandom));
          join
        end
        1: begin
          ring_resets++;
          repeat ($urandom % 3)
            ring_access(1'b1, 8'($urandom % 2), 16'($urandom));
          ring_reset_pulse();
          repeat ($urandom % 3)
            ring_access(1'b1, 8'($urandom % 2), 16'($urandom));
        end
        2: begin
          core_resets++;
          ring_resets++;
          fork
            core_reset();
            ring_reset_pulse();
          join
        end
        3:
          write_and_check(8'($urandom % 2), 16'($urandom));
        4:
          repeat (1 + $urandom % 4) ring_access(1'b1, 8'($urandom % 4), 16'($urandom));
        default: begin
          repeat ($urandom % 40) begin
            @(posedge clk);
            bump <= $urandom % 2;
          end
          bump <= 1'b0;
        end
      endcase
      if ($urandom % 3 == 0)
        check_quiet($sformatf("action %0d", action));
    end
    check_quiet("the last action");

    $display("%0d core resets, %0d ring resets, %0d config values, %0d status values", core_resets, ring_resets, config_seen.size(), status_seen.size());
    if (errors == 0)
      $display("PASS control_config_sync");
    else
      $display("FAIL control_config_sync: %0d errors", errors);
    $finish;
  end

endmodule

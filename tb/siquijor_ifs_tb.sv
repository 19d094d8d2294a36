// Self-checking top-level testbench of siquijor_ifs that replays a generated case from tests/cases.
module siquijor_ifs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;
  localparam int DEPTH = 32768;
  localparam int STREAMS = 7;
  localparam int MAX_ERRORS = 20;
  localparam real DRIVE_NS = 0.1;            // input change after the clock edge
  localparam real RING_HALF_NS = 2.5;
  localparam real RING_OFFSET_NS = 1.237;    // keeps ring_clk edges off the clk grid
  localparam real RING_SETTLE_NS = 100.0;

  // STREAM CODES
  localparam int S_CTL = 0;
  localparam int S_REF = 1;
  localparam int S_SRC = 2;
  localparam int S_MASK = 3;
  localparam int S_CMD = 4;
  localparam int S_RES = 5;
  localparam int S_RING = 6;
  localparam int S_END = 'hFF;

  // CONTROL OPERATIONS
  localparam int OP_PHASE = 'h01;
  localparam int OP_WAIT_INDEX = 'h02;
  localparam int OP_EXPECT_INDEX = 'h03;
  localparam int OP_WAIT_NS = 'h04;
  localparam int OP_WAIT_CYCLES = 'h05;
  localparam int OP_RST_ASSERT = 'h06;
  localparam int OP_RST_RELEASE = 'h07;
  localparam int OP_RING_RST_ASSERT = 'h08;
  localparam int OP_RING_RST_RELEASE = 'h09;
  localparam int OP_RES_LIMIT = 'h0A;
  localparam int OP_WAIT_RES_VALID = 'h0B;
  localparam int OP_GAPS = 'h0C;
  localparam int OP_SEED = 'h0D;
  localparam int OP_FIGURE = 'h0E;
  localparam int OP_LANES = 'h0F;
  localparam int OP_TIMEOUT = 'h10;
  localparam int OP_END = 'h11;
  localparam int OP_BURSTS = 'h12;
  localparam int OP_RES_MODE = 'h13;

  // ENTRY FLAGS
  localparam int RES_ALT = 1;
  localparam int RES_FIRST = 2;
  localparam int RING_CHECK = 1;
  localparam int RING_MAY_DROP = 2;
  localparam int RING_IN_RESET = 4;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic ref_tvalid;
  logic ref_tready;
  logic [127:0] ref_tdata;
  logic ref_tlast;
  logic ref_tuser;
  logic src_tvalid;
  logic src_tready;
  logic [63:0] src_tdata;
  logic src_tlast;
  logic mask_tvalid;
  logic mask_tready;
  logic [63:0] mask_tdata;
  logic mask_tlast;
  logic [3:0] mask_tdest;
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  siquijor_ifs dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tdata(ref_tdata),
    .ref_tlast(ref_tlast),
    .ref_tuser(ref_tuser),
    .src_tvalid(src_tvalid),
    .src_tready(src_tready),
    .src_tdata(src_tdata),
    .src_tlast(src_tlast),
    .mask_tvalid(mask_tvalid),
    .mask_tready(mask_tready),
    .mask_tdata(mask_tdata),
    .mask_tlast(mask_tlast),
    .mask_tdest(mask_tdest),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE STORAGE
  logic [191:0] entries [DEPTH];
  int first [STREAMS];
  int count [STREAMS];
  string case_name;

  function automatic int entry_stream(logic [191:0] entry);
    return int'(entry[191:184]);
  endfunction

  function automatic int entry_segment(logic [191:0] entry);
    return int'(entry[183:176]);
  endfunction

  function automatic int entry_phase(logic [191:0] entry);
    return int'(entry[175:160]);
  endfunction

  function automatic int entry_flags(logic [191:0] entry);
    return int'(entry[159:152]);
  endfunction

  function automatic int entry_aux(logic [191:0] entry);
    return int'(entry[151:128]);
  endfunction

  function automatic logic [191:0] stream_entry(int stream, int position);
    return entries[first[stream] + position];
  endfunction

  // SHARED STATE
  int errors;
  int phase;
  int segment;
  int ring_segment;
  int index [STREAMS];
  int ring_sent;
  int ring_done;
  int res_limit;
  int gap [STREAMS];
  int burst [STREAMS];        // longest gap, in cycles
  int gap_left [STREAMS];
  longint last_transfer [STREAMS];  // cycle of the latest transfer
  int res_mode;               // 1: res_ready only after res_valid was seen
  int unsigned random_state [STREAMS];
  int idle_limit;
  int total_limit;
  longint cycle;
  int idle;
  int rst_edges;
  int ring_rst_edges;
  bit armed;
  bit ring_armed;
  bit ring_open;              // ring traffic allowed after the first release settled
  bit finished;
  real period_ns;
  real low_ns;
  real high_ns;
  real release_ns;
  bit release_check;
  int release_edges;
  bit [3:0] ready_seen;

  // throughput figure
  int figure_mode;
  int figure_start;
  longint figure_start_cycle;
  longint figure_end_cycle;
  real figure_start_ns;
  real figure_end_ns;
  int figure_passes;
  bit figure_armed;
  bit figure_running;

  // alternative values of ring-write passes
  bit can_primary;
  bit can_alt;
  bit switched [256];

  task automatic report_error(string text);
    if (finished) return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
  endtask

  task automatic fatal_error(string text);
    if (finished) return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

  function automatic bit chance(int stream);
    int unsigned state;
    if (gap_left[stream] > 0) begin
      gap_left[stream]--;
      return 1'b1;
    end
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    if (int'(state[15:8]) >= gap[stream]) return 1'b0;
    if (burst[stream] > 1) gap_left[stream] = int'(state[31:16] % 16'(burst[stream]));
    return 1'b1;
  endfunction

  function automatic string result_text(logic [63:0] word);
    return $sformatf("tag %0d lane %0d winner %0d last %0d forced %0d cost 0x%08h (word 0x%016h)",
                     word[55:48], word[33:32], word[35:34], word[40], word[41], word[31:0], word);
  endfunction

  // CLOCKS
  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // STATE AT TIME ZERO
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ref_tvalid = 1'b0;
    ref_tdata = '0;
    ref_tlast = 1'b0;
    ref_tuser = 1'b0;
    src_tvalid = 1'b0;
    src_tdata = '0;
    src_tlast = 1'b0;
    mask_tvalid = 1'b0;
    mask_tdata = '0;
    mask_tlast = 1'b0;
    mask_tdest = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    res_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    phase = 0;
    segment = 0;
    ring_segment = 0;
    ring_sent = 0;
    ring_done = 0;
    res_limit = -1;
    res_mode = 0;
    idle_limit = 4000;
    total_limit = 400000;
    cycle = 0;
    idle = 0;
    rst_edges = 0;
    ring_rst_edges = 0;
    armed = 1'b0;
    ring_armed = 1'b0;
    ring_open = 1'b0;
    finished = 1'b0;
    release_ns = 0.0;
    release_check = 1'b0;
    release_edges = 0;
    ready_seen = '0;
    figure_mode = 0;
    figure_start = -1;
    figure_start_cycle = 0;
    figure_end_cycle = 0;
    figure_start_ns = 0.0;
    figure_end_ns = 0.0;
    figure_passes = 0;
    figure_armed = 1'b0;
    figure_running = 1'b0;
    can_primary = 1'b1;
    can_alt = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      index[s] = 0;
      gap[s] = 0;
      burst[s] = 1;
      gap_left[s] = 0;
      last_transfer[s] = 0;
      random_state[s] = 32'h1234_5678 + 32'(s);
      first[s] = 0;
      count[s] = 0;
    end
    for (int g = 0; g < 256; g++) begin
      switched[g] = 1'b0;
    end
  end

  // CORE CLOCK DOMAIN
  // Outputs are sampled at the rising edge, before the design's registers change, and inputs
  // change DRIVE_NS later, so that flops behind clock gates never see a new input early.
  logic [191:0] ref_entry;
  logic [191:0] src_entry;
  logic [191:0] mask_entry;
  logic [191:0] cmd_entry;
  logic [191:0] res_entry;
  logic ref_next_valid;
  logic src_next_valid;
  logic mask_next_valid;
  logic cmd_next_valid;
  logic res_next_ready;
  logic [191:0] ref_next;
  logic [191:0] src_next;
  logic [191:0] mask_next;
  logic [191:0] cmd_next;
  logic res_held;
  logic [63:0] res_held_data;

  function automatic bit offer(int stream, ref logic [191:0] chosen);
    logic [191:0] entry;
    while (index[stream] < count[stream]
           && entry_segment(stream_entry(stream, index[stream])) < segment) begin
      index[stream]++;
    end
    if (index[stream] >= count[stream]) return 1'b0;
    entry = stream_entry(stream, index[stream]);
    if (entry_segment(entry) != segment || entry_phase(entry) > phase) return 1'b0;
    // Idle cycles before an entry are counted here, since a phase change from the control task
    // would race this driver at the same edge and could not place exactly one idle cycle.
    if (cycle - last_transfer[stream] < longint'(entry_aux(entry))) return 1'b0;
    if (chance(stream)) return 1'b0;
    chosen = entry;
    return 1'b1;
  endfunction

  task automatic check_result(logic [63:0] word);
    logic [191:0] entry;
    logic [63:0] primary;
    logic [63:0] alternative;
    bit has_alt;
    int group;
    if (index[S_RES] >= count[S_RES]) begin
      report_error($sformatf("unexpected result beat: %s", result_text(word)));
      return;
    end
    entry = stream_entry(S_RES, index[S_RES]);
    primary = entry[63:0];
    alternative = entry[127:64];
    has_alt = (entry_flags(entry) & RES_ALT) != 0;
    group = entry_phase(entry);
    if ((entry_flags(entry) & RES_FIRST) != 0) begin
      can_primary = 1'b1;
      can_alt = has_alt;
    end
    can_primary &= word == primary;
    can_alt &= has_alt && word == alternative;
    if (!can_primary && !can_alt) begin
      report_error($sformatf("result beat %0d: expected %s", index[S_RES], result_text(primary)));
      if (has_alt) $display("      or with the other ring values %s", result_text(alternative));
      $display("      got %s", result_text(word));
      can_primary = 1'b1;
      can_alt = has_alt;
    end
    if (primary[40] && has_alt) begin
      if (can_alt && !can_primary) switched[group & 255] = 1'b1;
      if (can_primary && !can_alt && switched[group & 255]) begin
        report_error($sformatf("result beat %0d: pass used the old ring values after an earlier pass used the new ones",
                               index[S_RES]));
      end
    end
    // Timing starts at the last beat of the pass that holds the first result of the second
    // sub-block and counts passes ended after it, so that passes of exactly 184 cycles read 184.
    if (index[S_RES] == figure_start) figure_armed = 1'b1;
    if (figure_running && primary[40]) begin
      figure_passes++;
      figure_end_cycle = cycle;
      figure_end_ns = $realtime;
    end
    if (figure_armed && !figure_running && primary[40]) begin
      figure_running = 1'b1;
      figure_start_cycle = cycle;
      figure_start_ns = $realtime;
    end
    index[S_RES]++;
  endtask

  initial begin
    ref_entry = '0;
    src_entry = '0;
    mask_entry = '0;
    cmd_entry = '0;
    res_held = 1'b0;
    res_held_data = '0;
  end

  always @(posedge clk) begin
    cycle++;
    idle++;
    if (!rst_n) rst_edges++;
    else rst_edges = 0;
    if (rst_edges >= 3) armed = 1'b1;
    if (total_limit > 0 && cycle > longint'(total_limit)) begin
      fatal_error($sformatf("watchdog: %0d cycles passed", cycle));
    end

    // reset behaviour at the ports
    if (armed && rst_edges >= 3) begin
      if (ref_tready || src_tready || mask_tready || cmd_ready || res_valid) begin
        report_error($sformatf("core reset: ready or res_valid high %0d cycles after rst_n fell (ref %0b src %0b mask %0b cmd %0b res_valid %0b)",
                               rst_edges, ref_tready, src_tready, mask_tready, cmd_ready, res_valid));
      end
    end
    if (release_check && rst_n) begin
      release_edges++;
      ready_seen |= {cmd_ready, mask_tready, src_tready, ref_tready};
      if (release_edges == 8 && ready_seen[2:0] != 3'b111) begin
        report_error($sformatf("core reset: stream readies not all high within 8 cycles of rst_n rising (ref %0b src %0b mask %0b)",
                               ready_seen[0], ready_seen[1], ready_seen[2]));
      end
      if (!ready_seen[3] && $realtime - release_ns > RING_SETTLE_NS + 8.0 * period_ns) begin
        report_error("core reset: cmd_ready not high within 100 ns and 8 cycles of rst_n rising");
        ready_seen[3] = 1'b1;
      end
      if (release_edges >= 8 && ready_seen[3]) release_check = 1'b0;
    end

    // result port
    if (armed) begin
      if (res_held && rst_n && rst_edges == 0 && (!res_valid || res_data != res_held_data)) begin
        report_error($sformatf("res_valid fell or res_data changed while res_ready was low (held %016h, now valid %0b data %016h)",
                               res_held_data, res_valid, res_data));
      end
      if (res_valid && res_ready) begin
        idle = 0;
        check_result(res_data);
      end
      res_held = res_valid && !res_ready && rst_n;
      res_held_data = res_data;
      if (rst_edges >= 3 || rst_n) begin
        while (index[S_RES] < count[S_RES]
               && entry_segment(stream_entry(S_RES, index[S_RES])) < segment) begin
          index[S_RES]++;
          can_primary = 1'b1;
          can_alt = 1'b0;
        end
      end
    end

    // input streams
    if (armed) begin
      if (ref_tvalid && ref_tready) begin
        index[S_REF]++;
        last_transfer[S_REF] = cycle;
        idle = 0;
      end
      if (src_tvalid && src_tready) begin
        index[S_SRC]++;
        last_transfer[S_SRC] = cycle;
        idle = 0;
      end
      if (mask_tvalid && mask_tready) begin
        index[S_MASK]++;
        last_transfer[S_MASK] = cycle;
        idle = 0;
      end
      if (cmd_valid && cmd_ready) begin
        index[S_CMD]++;
        last_transfer[S_CMD] = cycle;
        idle = 0;
      end
    end
    ref_next_valid = ref_tvalid && !ref_tready;
    src_next_valid = src_tvalid && !src_tready;
    mask_next_valid = mask_tvalid && !mask_tready;
    cmd_next_valid = cmd_valid && !cmd_ready;
    ref_next = ref_entry;
    src_next = src_entry;
    mask_next = mask_entry;
    cmd_next = cmd_entry;
    if (!armed || (!rst_n && rst_edges < 3)) begin
      ref_next_valid = 1'b0;
      src_next_valid = 1'b0;
      mask_next_valid = 1'b0;
      cmd_next_valid = 1'b0;
    end
    else begin
      if (!ref_next_valid) ref_next_valid = offer(S_REF, ref_next);
      if (!src_next_valid) src_next_valid = offer(S_SRC, src_next);
      if (!mask_next_valid) mask_next_valid = offer(S_MASK, mask_next);
      if (!cmd_next_valid) cmd_next_valid = offer(S_CMD, cmd_next);
    end
    res_next_ready = armed && (res_limit < 0 || index[S_RES] < res_limit) && !chance(S_RES);
    if (res_mode == 1) res_next_ready &= res_valid && !res_ready;

    #(DRIVE_NS);
    ref_entry = ref_next;
    src_entry = src_next;
    mask_entry = mask_next;
    cmd_entry = cmd_next;
    ref_tvalid = ref_next_valid;
    ref_tdata = ref_next[127:0];
    ref_tlast = ref_next[152];
    ref_tuser = ref_next[153];
    src_tvalid = src_next_valid;
    src_tdata = src_next[63:0];
    src_tlast = src_next[152];
    mask_tvalid = mask_next_valid;
    mask_tdata = mask_next[63:0];
    mask_tlast = mask_next[152];
    mask_tdest = mask_next[156:153];
    cmd_valid = cmd_next_valid;
    cmd_data = cmd_next[63:0];
    res_ready = res_next_ready;
  end

  // RING CLOCK DOMAIN
  // Words are driven at the falling edge and checked one rising edge after the design took them.
  logic [15:0] ring_expect;
  int ring_flags;
  int ring_entry;
  bit probe_wait;
  int probe_verdict;           // 0 none, 1 passed, 2 dropped
  bit pending_valid;
  logic [15:0] pending_word;
  logic [15:0] pending_expect;
  int pending_flags;
  int pending_entry;
  bit pending_in_reset;

  initial begin
    ring_expect = '0;
    ring_flags = 0;
    ring_entry = 0;
    probe_wait = 1'b0;
    probe_verdict = 0;
    pending_valid = 1'b0;
    pending_word = '0;
    pending_expect = '0;
    pending_flags = 0;
    pending_entry = 0;
    pending_in_reset = 1'b0;
  end

  always @(negedge ring_clk) begin
    logic [191:0] entry;
    bit send;
    ring_in_valid = 1'b0;
    send = 1'b0;
    if (ring_armed && ring_open) begin
      if (probe_wait) begin
        if (probe_verdict == 1) begin
          probe_wait = 1'b0;
          ring_sent++;
        end
        else if (probe_verdict == 2) begin
          probe_wait = 1'b0;
        end
        probe_verdict = 0;
      end
      if (!probe_wait) begin
        while (ring_sent < count[S_RING]
               && entry_segment(stream_entry(S_RING, ring_sent)) < ring_segment) begin
          ring_sent++;
        end
        if (ring_sent < count[S_RING]) begin
          entry = stream_entry(S_RING, ring_sent);
          if (entry_segment(entry) == ring_segment && entry_phase(entry) <= phase) begin
            if ((entry_flags(entry) & RING_IN_RESET) != 0) send = !ring_rst_n && ring_rst_edges >= 3;
            else send = ring_rst_n && !chance(S_RING);
          end
        end
      end
    end
    if (send) begin
      ring_in_valid = 1'b1;
      ring_in_data = entry[15:0];
      ring_expect = entry[31:16];
      ring_flags = entry_flags(entry);
      ring_entry = ring_sent;
      if ((ring_flags & RING_MAY_DROP) != 0) probe_wait = 1'b1;
      else ring_sent++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_rst_edges++;
    else ring_rst_edges = 0;
    if (ring_rst_edges >= 3) ring_armed = 1'b1;
    if (ring_armed) begin
      if (!ring_rst_n && ring_rst_edges >= 3 && ring_out_valid) begin
        report_error($sformatf("ring reset: ring_out_valid high %0d ring cycles after ring_rst_n fell", ring_rst_edges));
      end
      if (pending_valid) begin
        if (pending_in_reset) begin
          if (ring_out_valid) begin
            report_error($sformatf("ring word %04h sent during the ring reset left the node as %04h",
                                   pending_word, ring_out_data));
          end
          ring_done = pending_entry + 1;
        end
        else if (!ring_out_valid) begin
          if ((pending_flags & RING_MAY_DROP) != 0) begin
            probe_verdict = 2;
            $display("ring word %0d (%04h) was dropped after the ring reset and is sent again", pending_entry, pending_word);
          end
          else report_error($sformatf("ring word %0d (%04h) did not leave one ring cycle later", pending_entry, pending_word));
        end
        else begin
          idle = 0;
          if ((pending_flags & RING_MAY_DROP) != 0) probe_verdict = 1;
          if ((pending_flags & RING_CHECK) != 0 && ring_out_data != pending_expect) begin
            report_error($sformatf("ring word %0d (%04h): expected %04h, got %04h", pending_entry, pending_word,
                                   pending_expect, ring_out_data));
          end
          ring_done = pending_entry + 1;
        end
      end
      else if (ring_out_valid && ring_rst_edges < 3 && ring_rst_n) begin
        report_error($sformatf("ring_out_valid high with no word one ring cycle before (data %04h)", ring_out_data));
      end
    end
    pending_valid = ring_armed && ring_in_valid;
    pending_word = ring_in_data;
    pending_expect = ring_expect;
    pending_flags = ring_flags;
    pending_entry = ring_entry;
    pending_in_reset = !ring_rst_n;
  end

  // CASE LOADING
  task automatic load_case();
    string test;
    string directory;
    string path;
    int seed;
    int fd;
    int stream;
    int last_stream;
    int total;
    test = "workload";
    directory = "tests/cases";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", directory));
    case_name = test;
    if ($value$plusargs("seed=%d", seed)) case_name = $sformatf("%s_%0d", test, seed);
    path = {directory, "/", case_name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fatal_error($sformatf("cannot read the case file %s", path));
    $fclose(fd);
    for (int k = 0; k < DEPTH; k++) begin
      entries[k] = '0;
    end
    $readmemh(path, entries);
    last_stream = -1;
    total = -1;
    for (int k = 0; k < DEPTH; k++) begin
      stream = entry_stream(entries[k]);
      if (stream == S_END) begin
        total = k;
        break;
      end
      if (stream >= STREAMS) fatal_error($sformatf("%s: entry %0d has stream code %0d", path, k, stream));
      if (stream != last_stream) begin
        if (count[stream] != 0) fatal_error($sformatf("%s: stream %0d is not contiguous", path, stream));
        first[stream] = k;
        last_stream = stream;
      end
      count[stream]++;
    end
    if (total < 0) fatal_error($sformatf("%s: no end mark within %0d entries", path, DEPTH));
    if (count[S_CTL] == 0 || count[S_RES] == 0) fatal_error($sformatf("%s: no control steps or no results", path));
    $display("case %s: %0d control steps, %0d ref, %0d src, %0d mask, %0d cmd beats, %0d result beats, %0d ring words",
             case_name, count[S_CTL], count[S_REF], count[S_SRC], count[S_MASK], count[S_CMD], count[S_RES],
             count[S_RING]);
  endtask

  // CONTROL
  function automatic int progress(int stream);
    if (stream == S_RING) return ring_done;
    return index[stream];
  endfunction

  task automatic wait_progress(int step, int stream, int target);
    while (progress(stream) < target) begin
      @(posedge clk);
      if (idle > idle_limit) begin
        fatal_error($sformatf("step %0d: no transfer for %0d cycles while waiting for stream %0d to reach %0d (at %0d)",
                              step, idle, stream, target, progress(stream)));
      end
    end
  endtask

  task automatic core_release();
    @(posedge clk);
    #(0.61 * period_ns);
    rst_n = 1'b1;
    release_ns = $realtime;
    release_edges = 0;
    ready_seen = '0;
    release_check = 1'b1;
  endtask

  task automatic finish_case();
    bit done;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      done = index[S_RES] >= count[S_RES] && ring_sent >= count[S_RING] && !probe_wait;
      for (int s = S_REF; s <= S_CMD; s++) begin
        if (index[s] < count[s]) done = 1'b0;
      end
      if (idle > idle_limit) begin
        fatal_error($sformatf("end: no transfer for %0d cycles; ref %0d/%0d src %0d/%0d mask %0d/%0d cmd %0d/%0d res %0d/%0d ring %0d/%0d",
                              idle, index[S_REF], count[S_REF], index[S_SRC], count[S_SRC], index[S_MASK],
                              count[S_MASK], index[S_CMD], count[S_CMD], index[S_RES], count[S_RES],
                              ring_sent, count[S_RING]));
      end
    end
    repeat (300) @(posedge clk);
    if (figure_mode != 0) begin
      if (figure_passes < 24) begin
        report_error($sformatf("throughput: only %0d passes ended after the first pass of the second sub-block", figure_passes));
      end
      else begin
        if (figure_mode == 1) $display("FIGURE pass_cycles %0.2f", real'(figure_end_cycle - figure_start_cycle) / real'(figure_passes));
        else $display("FIGURE pass_cycles_single %0.2f", real'(figure_end_cycle - figure_start_cycle) / real'(figure_passes));
        $display("FIGURE measure_start_ns %0.1f", figure_start_ns);
        $display("FIGURE measure_end_ns %0.1f", figure_end_ns);
      end
    end
    $display("%0d result beats, %0d ring words checked in %0d cycles", index[S_RES], ring_done, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

  task automatic run_control();
    logic [191:0] entry;
    logic [63:0] argument;
    int operation;
    int aux;
    for (int step = 0; step < count[S_CTL] && !finished; step++) begin
      entry = stream_entry(S_CTL, step);
      operation = entry_flags(entry);
      aux = entry_aux(entry);
      argument = entry[63:0];
      case (operation)
        OP_PHASE: phase = int'(argument);
        OP_WAIT_INDEX: wait_progress(step, aux, int'(argument));
        OP_EXPECT_INDEX: begin
          if (progress(aux) != int'(argument)) begin
            report_error($sformatf("step %0d: stream %0d is at %0d, expected %0d", step, aux, progress(aux),
                                   int'(argument)));
          end
        end
        OP_WAIT_NS: #(real'(argument));
        OP_WAIT_CYCLES: repeat (int'(argument)) @(posedge clk);
        OP_RST_ASSERT: begin
          @(posedge clk);
          #(0.37 * period_ns);
          rst_n = 1'b0;
          segment++;
          release_check = 1'b0;
        end
        OP_RST_RELEASE: core_release();
        OP_RING_RST_ASSERT: begin
          @(posedge ring_clk);
          #(1.3);
          ring_rst_n = 1'b0;
          ring_segment++;
        end
        OP_RING_RST_RELEASE: begin
          @(posedge ring_clk);
          #(0.7);
          ring_rst_n = 1'b1;
        end
        OP_RES_LIMIT: res_limit = argument == 64'hFFFF_FFFF ? -1 : int'(argument);
        OP_WAIT_RES_VALID: begin
          do begin
            @(posedge clk);
            if (idle > idle_limit) fatal_error($sformatf("step %0d: res_valid never rose", step));
          end while (!res_valid);
        end
        OP_GAPS: begin
          gap[S_REF] = int'(argument[7:0]);
          gap[S_SRC] = int'(argument[15:8]);
          gap[S_MASK] = int'(argument[23:16]);
          gap[S_CMD] = int'(argument[31:24]);
          gap[S_RES] = int'(argument[39:32]);
          gap[S_RING] = int'(argument[47:40]);
        end
        OP_SEED: begin
          for (int s = 0; s < STREAMS; s++) begin
            random_state[s] = 32'(argument) * 32'd2654435761 + 32'(s) * 32'd40503 + 32'd1;
          end
        end
        OP_FIGURE: begin
          figure_mode = aux;
          figure_start = int'(argument);
        end
        OP_LANES: if (int'(argument) != LANES) fatal_error($sformatf("case is for %0d lanes, bench for %0d", argument, LANES));
        OP_TIMEOUT: begin
          idle_limit = int'(argument[31:0]);
          total_limit = int'(argument[63:32]);
        end
        OP_BURSTS: begin
          for (int s = S_REF; s <= S_RING; s++) begin
            burst[s] = int'(argument[10 * (s - S_REF) +: 10]);
          end
        end
        OP_RES_MODE: res_mode = int'(argument);
        OP_END: finish_case();
        default: fatal_error($sformatf("step %0d: unknown control operation %0d", step, operation));
      endcase
    end
    if (!finished) fatal_error("the case has no end step");
  endtask

  initial begin
    #(0.001);
    load_case();

    // both domains start in reset, the ring leaves it first
    #(40.0);
    @(posedge ring_clk);
    #(0.9);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_open = 1'b1;
    core_release();
    run_control();
  end

  // last resort if the clocks stop
  initial begin
    #(2000000.0);
    if (!finished) fatal_error("simulation time limit");
  end
endmodule

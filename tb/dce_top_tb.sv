// Top-level testbench

module dce_top_tb;

  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 40;
  localparam int XFER_WIDTH = 529;
  localparam int XFER_PADDED = 576;
  localparam int MAX_STIMULUS = 32768;
  localparam int MAX_EXPECTED = 4096;
  localparam int POWER_ON_RESET = 8;
  localparam int RESET_DELAY = 4;
  localparam int READY_DELAY = 3;
  localparam int FLAG_DELAY = 5;
  localparam int QUIET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 64;
  localparam int DRILL_PAGE_ROWS = 8;
  localparam int DRILL_FLOW_ROWS = 8;
  localparam int OUTPUT_DRILLS = 4;
  localparam int INPUT_DRILLS = 2;

  localparam logic [3:0] IN_BEAT = 4'd0;
  localparam logic [3:0] IN_RESET = 4'd1;
  localparam logic [3:0] IN_PAUSE = 4'd2;
  localparam logic [3:0] IN_END = 4'd3;
  localparam logic [3:0] IN_CHECK = 4'd4;
  localparam logic [3:0] IN_HOLD = 4'd5;

  localparam logic [3:0] OUT_BEAT = 4'd0;
  localparam logic [3:0] OUT_SEGMENT = 4'd1;
  localparam logic [3:0] OUT_LAST = 4'd2;
  localparam logic [3:0] OUT_END = 4'd3;
  localparam logic [3:0] OUT_NONE = 4'hf;

  localparam logic [2:0] DRILL_OFF = 3'd0;
  localparam logic [2:0] DRILL_PAGE = 3'd1;
  localparam logic [2:0] DRILL_WAIT = 3'd2;
  localparam logic [2:0] DRILL_FLOW = 3'd3;
  localparam logic [2:0] DRILL_RESET = 3'd4;
  localparam logic [2:0] DRILL_END = 3'd5;

  // Design ports
  logic core_clk = 1'b0;
  logic xfer_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [2:0] m_axis_tid;
  logic [XFER_WIDTH-1:0] xfer_in = '0;
  logic [XFER_WIDTH-1:0] xfer_out;
  logic error_flag;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  dce_top dut (
    .core_clk      (core_clk),
    .xfer_clk      (xfer_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .xfer_in       (xfer_in),
    .xfer_out      (xfer_out),
    .error_flag    (error_flag),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Vectors
  logic [519:0] stimulus [MAX_STIMULUS];
  logic [515:0] expected [LANES * MAX_EXPECTED];

  // Run options
  string case_name = "";
  string case_root = "tests/cases";
  string ready_mode = "high";
  real core_period_ns = 0.90909;
  int seed = 1;
  int ready_pct = 50;
  int throttle = 4;
  int stall_after = 4;
  int stall_at = -1;
  int stall_cycles = 600;
  int stall_repeat = 1;
  int gap_pct = 0;
  int gap_max = 4;
  int timeout = 200000;
  int idle_limit = 20000;
  bit print_figures = 1'b0;
  string drill_parts = "both";

  // Random sources
  logic [63:0] core_random = 64'h0;
  logic [63:0] xfer_random = 64'h0;

  function automatic logic [63:0] step_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = step_random(core_random);
    return int'(value[62:32] % limit);
  endfunction

  // Bench state
  int tick = 0;
  int last_event_tick = 0;
  bit started = 1'b0;

  int reset_start = 1;
  int reset_length = POWER_ON_RESET;
  bit reset_counts = 1'b0;
  int reset_total = 0;
  int quiet_count = 0;

  int stimulus_index = 0;
  bit beat_active = 1'b0;
  bit beat_accepted = 1'b0;
  bit gap_drawn = 1'b0;
  int gap_left = 0;
  int pause_left = 0;
  int input_resume_tick = 1 + POWER_ON_RESET;
  bit stimulus_done = 1'b0;
  int drain_left = DRAIN_CYCLES;
  int rows_accepted = 0;
  int configs_accepted = 0;
  bit first_row_seen = 1'b0;
  int ingest_stall_cycles = 0;

  int pointer [LANES];
  int segment_beats [LANES];
  int lane_beats [LANES];
  int last_page_tick [LANES];
  int page_interval_cycles = 0;
  int beats_total = 0;
  int stall_done = 0;
  int stall_until = -1;
  int stall_mark = 0;
  int hold_until = -1;
  bit hold_pending = 1'b0;
  logic [511:0] held_data;
  logic held_last;
  logic [2:0] held_id;

  bit flag_known = 1'b0;
  logic flag_expect = 1'b0;
  int flag_settle_tick = 0;
  int flag_checks = 0;

  logic [2:0] drill_state = DRILL_OFF;
  int drill_lengths [$];
  int drill_output_steps = 0;
  int drill_step = 0;
  int drill_rows = 0;
  int drill_moved = 0;
  int drill_left = DRAIN_CYCLES;
  bit drill_row_taken = 1'b0;
  bit drill_page_closed = 1'b0;

  int xfer_count = 0;
  logic [XFER_WIDTH-1:0] xfer_history [4];

  // Report the first failure only
  bit failed = 1'b0;

  task automatic fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("tick %0d: %s", tick, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string lane_counts();
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d", lane_beats[lane])};
    return text;
  endfunction

  // Check m_axis_tvalid low after every edge from the first low sample until the core is reset
  function automatic bit output_quiet(int at);
    return at > reset_start && at < reset_start + reset_length + RESET_DELAY;
  endfunction

  // Check s_axis_tready low before every edge that resets the ingest, and before the release edge
  function automatic bit input_quiet(int at);
    return at >= reset_start + READY_DELAY && at < reset_start + reset_length + RESET_DELAY;
  endfunction

  function automatic logic [3:0] expected_kind(int lane);
    return expected[lane * MAX_EXPECTED + pointer[lane]][515:512];
  endfunction

  // Load vectors and options
  task automatic load_case();
    string path;
    int file;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("throttle=%d", throttle));
    void'($value$plusargs("stall_after=%d", stall_after));
    void'($value$plusargs("stall_at=%d", stall_at));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("stall_repeat=%d", stall_repeat));
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("gap_max=%d", gap_max));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("idle_limit=%d", idle_limit));
    if ($test$plusargs("figures"))
      print_figures = 1'b1;
    if (case_name == "") begin
      fail("no case given (+case=NAME)");
      return;
    end
    if (ready_mode != "high" && ready_mode != "random" && ready_mode != "throttle" && ready_mode != "stall") begin
      fail({"unknown ready mode ", ready_mode});
      return;
    end
    void'($value$plusargs("drill=%s", drill_parts));
    if (drill_parts != "both" && drill_parts != "output" && drill_parts != "input") begin
      fail({"unknown drill ", drill_parts});
      return;
    end
    if (throttle < 1)
      throttle = 1;
    if (gap_max < 1)
      gap_max = 1;

    core_random = 64'h9e37_79b9_7f4a_7c15 ^ {32'h0, seed};
    xfer_random = 64'hc2b2_ae3d_27d4_eb4f ^ {seed, 32'h0};
    repeat (4) begin
      void'(step_random(core_random));
      void'(step_random(xfer_random));
    end

    for (int index = 0; index < MAX_STIMULUS; index++)
      stimulus[index] = {4'hf, 516'h0};
    for (int index = 0; index < LANES * MAX_EXPECTED; index++)
      expected[index] = {OUT_NONE, 512'h0};

    path = {case_root, "/", case_name, "/top_in.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    $fclose(file);
    $readmemh(path, stimulus);

    for (int lane = 0; lane < LANES; lane++) begin
      path = {case_root, "/", case_name, "/top_out_lane", $sformatf("%0d", lane), ".hex"};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail({"cannot read ", path});
        return;
      end
      $fclose(file);
      $readmemh(path, expected, lane * MAX_EXPECTED);
      pointer[lane] = 0;
      segment_beats[lane] = 0;
      lane_beats[lane] = 0;
      last_page_tick[lane] = -1;
    end

    // Reject vectors without end words
    for (int lane = 0; lane < LANES; lane++) begin
      bit found;
      found = 1'b0;
      for (int index = 0; index < MAX_EXPECTED && !found; index++)
        found = expected[lane * MAX_EXPECTED + index][515:512] == OUT_END;
      if (!found) begin
        fail($sformatf("top_out_lane%0d.hex has no end word within %0d lines", lane, MAX_EXPECTED));
        return;
      end
    end
    begin
      bit found;
      found = 1'b0;
      for (int index = 0; index < MAX_STIMULUS && !found; index++)
        found = stimulus[index][519:516] == IN_END;
      if (!found) begin
        fail($sformatf("top_in.hex has no end word within %0d lines", MAX_STIMULUS));
        return;
      end
    end

    $display("case %s: ready %s, seed %0d, gap_pct %0d, core period %0.5f ns", case_name, ready_mode, seed, gap_pct, core_period_ns);
  endtask

  // Start clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    load_case();
    if (failed)
      $finish;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #0.37;
        forever #0.5 xfer_clk = ~xfer_clk;
      end
    join_none
  end

  // Check and drive the pass-through
  task automatic step_xfer();
    logic [XFER_PADDED-1:0] word;
    logic [XFER_PADDED-1:0] sent;
    logic [XFER_PADDED-1:0] seen;

    if (failed)
      return;
    if (xfer_count >= 2 && xfer_out != xfer_history[(xfer_count - 2) % 4]) begin
      sent = XFER_PADDED'(xfer_history[(xfer_count - 2) % 4]);
      seen = XFER_PADDED'(xfer_out);
      for (int part = 0; part < XFER_PADDED / 64; part++) begin
        if (seen[part * 64 +: 64] != sent[part * 64 +: 64]) begin
          $display("xfer cycle %0d: xfer_out bits %0d up expected %h got %h", xfer_count, part * 64,
                   sent[part * 64 +: 64], seen[part * 64 +: 64]);
          break;
        end
      end
      fail("xfer_out differs from xfer_in two xfer_clk cycles earlier");
      return;
    end

    for (int part = 0; part < XFER_PADDED / 64; part++)
      word[part * 64 +: 64] = step_random(xfer_random);
    xfer_in = word[XFER_WIDTH-1:0];
    xfer_history[xfer_count % 4] = word[XFER_WIDTH-1:0];
    xfer_count++;
  endtask

  // Drive inputs and sample outputs on falling edges, so that zero-delay netlists see no race
  always @(negedge xfer_clk)
    step_xfer();

  // Run reset sequence
  task automatic step_reset();
    core_rst_n = !(tick >= reset_start && tick < reset_start + reset_length);

    if (tick == reset_start + RESET_DELAY) begin
      started = 1'b1;
      flag_known = 1'b1;
      flag_expect = 1'b0;
      hold_pending = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        last_page_tick[lane] = -1;
      if (reset_counts) begin
        for (int lane = 0; lane < LANES; lane++) begin
          while (expected_kind(lane) == OUT_BEAT || expected_kind(lane) == OUT_LAST)
            pointer[lane]++;
          if (expected_kind(lane) != OUT_SEGMENT)
            fail($sformatf("lane %0d: expected beats have no segment end for reset %0d", lane, reset_total));
          pointer[lane]++;
          segment_beats[lane] = 0;
        end
        $display("tick %0d: reset %0d of %0d cycles reached the logic; beats per lane so far:%s",
                 tick, reset_total, reset_length, lane_counts());
      end
    end

    // Check both streams while core_rst_n takes effect
    // Edge e is the first that samples core_rst_n low, and r the first that samples it high again. A tick
    // sees what the edge before it left, so tick - reset_start - 1 names that edge.
    if (output_quiet(tick) && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is high after edge e+%0d of a %0d-cycle reset", tick - reset_start - 1,
                     reset_length));
    if (input_quiet(tick) && s_axis_tready !== 1'b0) begin
      if (tick < reset_start + reset_length + READY_DELAY)
        fail($sformatf("s_axis_tready is high before edge e+%0d of a %0d-cycle reset, at which the ingest is reset",
                       tick - reset_start, reset_length));
      else
        fail($sformatf("s_axis_tready is high before edge r+3 of a %0d-cycle reset", reset_length));
    end
    if (tick == reset_start + reset_length + RESET_DELAY && s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready is low after edge r+3 of a %0d-cycle reset", reset_length));

    if (tick >= reset_start && tick < reset_start + reset_length + RESET_DELAY)
      last_event_tick = tick;
  endtask

  // Start a reset from the stimulus
  task automatic begin_reset(int length, bit mid_traffic);
    reset_start = tick;
    reset_length = length;
    reset_counts = 1'b1;
    reset_total++;
    // Offer the next beat from the first cycle in which s_axis_tready must be low, so that every
    // mid-traffic reset tries a row at each edge that resets the ingest
    input_resume_tick = tick + READY_DELAY;
    beat_active = 1'b0;
    gap_drawn = 1'b0;
    quiet_count = 0;
    if (mid_traffic)
      $display("tick %0d: reset %0d, %0d cycles in mid-traffic", tick, reset_total, length);
    else
      $display("tick %0d: reset %0d, %0d cycles", tick, reset_total, length);
  endtask

  // Choose output ready
  function automatic logic choose_ready();
    if (stimulus_done && all_lanes_at(OUT_END))
      return 1'b1;
    if (tick < hold_until)
      return 1'b0;
    if (ready_mode == "random")
      return random_below(100) < ready_pct;
    if (ready_mode == "throttle")
      return (tick % throttle) == 0;
    if (ready_mode == "stall") begin
      if (stall_until >= 0 && tick < stall_until)
        return 1'b0;
      if (stall_done < stall_repeat
          && (stall_at >= 0 ? tick >= stall_at + stall_done * (stall_cycles + stall_after)
                            : beats_total >= stall_mark + stall_after)) begin
        stall_until = tick + stall_cycles;
        stall_done++;
        stall_mark = beats_total;
        $display("tick %0d: m_axis_tready low for %0d cycles", tick, stall_cycles);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_lanes_at(logic [3:0] kind);
    for (int lane = 0; lane < LANES; lane++)
      if (expected_kind(lane) != kind)
        return 1'b0;
    return 1'b1;
  endfunction

  // Compare one output beat
  task automatic take_beat();
    int lane;
    int slot;
    logic [515:0] word;
    logic [3:0] kind;

    if (failed)
      return;
    lane = int'(m_axis_tid);
    slot = lane * MAX_EXPECTED + pointer[lane];
    word = expected[slot];
    kind = word[515:512];
    if (kind != OUT_BEAT && kind != OUT_LAST) begin
      fail($sformatf("lane %0d: extra beat %0d after the expected beats of segment %0d (tlast %0b, first word %h)",
                     lane, segment_beats[lane], reset_total, m_axis_tlast, m_axis_tdata[63:0]));
      return;
    end
    if (m_axis_tdata != word[511:0] || m_axis_tlast != (kind == OUT_LAST)) begin
      for (int part = 0; part < 8; part++) begin
        if (m_axis_tdata[part * 64 +: 64] != word[part * 64 +: 64]) begin
          $display("lane %0d beat %0d (segment %0d): word %0d expected %h got %h", lane, segment_beats[lane],
                   reset_total, part, word[part * 64 +: 64], m_axis_tdata[part * 64 +: 64]);
          break;
        end
      end
      $display("lane %0d beat %0d: tlast expected %0b got %0b", lane, segment_beats[lane], kind == OUT_LAST, m_axis_tlast);
      fail("output beat mismatch");
      return;
    end

    if (m_axis_tlast) begin
      if (last_page_tick[lane] >= 0 && tick - last_page_tick[lane] > page_interval_cycles)
        page_interval_cycles = tick - last_page_tick[lane];
      last_page_tick[lane] = tick;
    end
    pointer[lane]++;
    segment_beats[lane]++;
    lane_beats[lane]++;
    beats_total++;
    last_event_tick = tick;
  endtask

  // Collect the output stream
  task automatic step_output();
    logic ready;

    if (!started) begin
      m_axis_tready = 1'b0;
      return;
    end
    ready = choose_ready();
    m_axis_tready = ready;
    if (!ready && m_axis_tvalid)
      last_event_tick = tick;

    if (hold_pending && !output_quiet(tick)) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the beat was taken");
      if (m_axis_tdata != held_data || m_axis_tlast != held_last || m_axis_tid != held_id)
        fail("m_axis beat changed while m_axis_tready was low");
    end
    hold_pending = m_axis_tvalid && !ready && !output_quiet(tick);
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    held_id = m_axis_tid;

    if (m_axis_tvalid && ready && !output_quiet(tick))
      take_beat();
  endtask

  // Fetch and present the input stream
  task automatic step_input();
    logic [519:0] word;
    logic [3:0] kind;

    if (beat_active && beat_accepted) begin
      beat_active = 1'b0;
      gap_drawn = 1'b0;
      stimulus_index++;
    end
    beat_accepted = 1'b0;
    s_axis_tvalid = 1'b0;

    if (!started || tick < input_resume_tick)
      return;
    if (pause_left > 0) begin
      pause_left--;
      last_event_tick = tick;
      return;
    end

    while (!beat_active && !stimulus_done) begin
      if (stimulus_index >= MAX_STIMULUS) begin
        fail("stimulus has no end word");
        return;
      end
      word = stimulus[stimulus_index];
      kind = word[519:516];
      case (kind)
        IN_BEAT: begin
          if (!gap_drawn) begin
            gap_drawn = 1'b1;
            gap_left = (gap_pct > 0 && random_below(100) < gap_pct) ? 1 + random_below(gap_max) : 0;
          end
          if (gap_left > 0) begin
            gap_left--;
            return;
          end
          beat_active = 1'b1;
          s_axis_tdata = word[511:0];
          s_axis_tlast = word[512];
          s_axis_tuser = word[513];
        end
        IN_RESET: begin
          if (tick < reset_start + reset_length + RESET_DELAY)
            return;
          if (!word[16]) begin
            if (!all_lanes_at(OUT_SEGMENT)) begin
              quiet_count = 0;
              return;
            end
            quiet_count++;
            if (quiet_count < QUIET_CYCLES)
              return;
          end
          if (word[15:0] == 16'd0) begin
            fail("reset word with zero length");
            return;
          end
          stimulus_index++;
          begin_reset(int'(word[15:0]), word[16]);
          core_rst_n = 1'b0;
          return;
        end
        IN_PAUSE: begin
          stimulus_index++;
          if (word[15:0] != 16'd0) begin
            pause_left = int'(word[15:0]) - 1;
            last_event_tick = tick;
            return;
          end
        end
        IN_END: begin
          stimulus_done = 1'b1;
          $display("tick %0d: stimulus done, %0d rows and %0d configuration beats accepted", tick,
                   rows_accepted, configs_accepted);
        end
        IN_HOLD: begin
          stimulus_index++;
          hold_until = tick + int'(word[15:0]);
          last_event_tick = tick;
          $display("tick %0d: m_axis_tready held low for %0d cycles", tick, word[15:0]);
        end
        IN_CHECK: begin
          if (tick < flag_settle_tick)
            return;
          if (error_flag !== word[0]) begin
            fail($sformatf("error_flag is %0b, expected %0b (check %0d)", error_flag, word[0], flag_checks));
            return;
          end
          flag_checks++;
          flag_known = 1'b1;
          flag_expect = word[0];
          stimulus_index++;
        end
        default: begin
          fail($sformatf("stimulus word %0d has unknown kind %0d", stimulus_index, kind));
          return;
        end
      endcase
    end

    if (!beat_active)
      return;
    s_axis_tvalid = 1'b1;
    if (first_row_seen && s_axis_tready !== 1'b1)
      ingest_stall_cycles++;
    if (s_axis_tready === 1'b1) begin
      beat_accepted = 1'b1;
      last_event_tick = tick;
      if (s_axis_tuser) begin
        configs_accepted++;
        flag_known = 1'b0;

        // Allow the flag four cycles after the accepting edge, so it is sampled in the fifth
        flag_settle_tick = tick + FLAG_DELAY;
      end else begin
        rows_accepted++;
        first_row_seen = 1'b1;
      end
    end
  endtask

  // Check the sticky error flag
  task automatic step_error_flag();
    if (started && flag_known && error_flag !== flag_expect)
      fail($sformatf("error_flag changed to %0b without a configuration beat", error_flag));
  endtask

  // Finish the run
  task automatic step_finish();
    if (failed || !stimulus_done || !all_lanes_at(OUT_END))
      return;
    if (drain_left > 0) begin
      drain_left--;
      last_event_tick = tick;
      return;
    end
    $display("tick %0d: all beats matched, per lane:%s; %0d error flag checks, %0d resets", tick,
             lane_counts(), flag_checks, reset_total);
    $display("ingest stalled %0d cycles, longest page interval %0d cycles", ingest_stall_cycles, page_interval_cycles);
    if (print_figures) begin
      if (page_interval_cycles == 0) begin
        fail("no lane finished two pages, so the page interval is not measured");
        return;
      end
      $display("FIGURE ingest_stall_cycles %0d", ingest_stall_cycles);
      $display("FIGURE page_interval_cycles %0d", page_interval_cycles);
    end
    start_drill();
  endtask

  // Queue the drill resets, those with a beat waiting first
  task automatic start_drill();
    if (drill_parts != "input")
      for (int length = 1; length <= OUTPUT_DRILLS; length++)
        drill_lengths.push_back(length);
    drill_output_steps = drill_lengths.size();
    if (drill_parts != "output")
      for (int length = 1; length <= INPUT_DRILLS; length++)
        drill_lengths.push_back(length);
    drill_step = 0;
    drill_rows = 0;
    drill_page_closed = 1'b0;
    drill_state = (drill_output_steps > 0) ? DRILL_PAGE : DRILL_FLOW;
    last_event_tick = tick;
    $display("tick %0d: reset drill, %0d resets with a beat waiting, %0d with rows held through", tick,
             drill_output_steps, drill_lengths.size() - drill_output_steps);
  endtask

  // Offer the next drill row, or keep the one not yet taken
  task automatic offer_drill_row(logic last);
    if (!s_axis_tvalid) begin
      for (int part = 0; part < 8; part++)
        s_axis_tdata[part * 64 +: 64] = step_random(core_random);
      s_axis_tlast = last;
      s_axis_tuser = 1'b0;
    end
    s_axis_tvalid = 1'b1;
  endtask

  // Start a drill reset
  task automatic begin_drill_reset();
    reset_start = tick;
    reset_length = drill_lengths[drill_step];
    reset_counts = 1'b0;
    drill_moved = 0;
    drill_page_closed = 1'b0;
    core_rst_n = 1'b0;
    drill_state = DRILL_RESET;
    if (drill_step < drill_output_steps)
      $display("tick %0d: drill reset %0d, %0d cycles with a beat waiting, m_axis_tready high from the next cycle",
               tick, drill_step + 1, reset_length);
    else
      $display("tick %0d: drill reset %0d, %0d cycles with rows held through", tick, drill_step + 1, reset_length);
  endtask

  // Drive both streams through the drill
  task automatic step_drill();
    bit sink;

    // Present a new row once the last one was taken
    if (drill_row_taken)
      s_axis_tvalid = 1'b0;
    drill_row_taken = 1'b0;
    sink = 1'b0;

    // Check the output empty from a reset until a drill page has ended
    if (m_axis_tvalid !== 1'b0 && !drill_page_closed && !output_quiet(tick))
      fail("m_axis_tvalid rose after a drill reset before a new page had ended");

    case (drill_state)
      DRILL_PAGE:
        offer_drill_row(drill_rows == DRILL_PAGE_ROWS - 1);
      DRILL_WAIT:
        if (m_axis_tvalid === 1'b1)
          begin_drill_reset();
      DRILL_FLOW: begin
        sink = 1'b1;
        if (drill_rows >= DRILL_FLOW_ROWS && drill_step == drill_lengths.size() && !s_axis_tvalid)
          drill_state = DRILL_END;
        else begin
          offer_drill_row(1'b0);
          if (drill_rows >= DRILL_FLOW_ROWS && drill_step < drill_lengths.size() && s_axis_tready === 1'b1)
            begin_drill_reset();
        end
      end
      DRILL_RESET: begin
        if (tick == reset_start + reset_length + RESET_DELAY) begin
          if (drill_step < drill_output_steps)
            $display("tick %0d: drill reset %0d released, no beat given", tick, drill_step + 1);
          else
            $display("tick %0d: drill reset %0d released, %0d rows moved at edges e to e+2 and were discarded",
                     tick, drill_step + 1, drill_moved);
          drill_step++;
          drill_rows = 0;
          if (drill_step < drill_output_steps) begin
            drill_state = DRILL_PAGE;
            offer_drill_row(1'b0);
          end else begin
            drill_state = DRILL_FLOW;
            sink = 1'b1;
            offer_drill_row(1'b0);
          end
        end else begin
          if (drill_step >= drill_output_steps)
            offer_drill_row(1'b0);

          // Hold m_axis_tready high while a beat must not be given
          sink = output_quiet(tick) || drill_step >= drill_output_steps;
          if (sink && m_axis_tvalid === 1'b1 && output_quiet(tick))
            fail("an m_axis transfer completes while core_rst_n takes effect");
        end
      end
      DRILL_END: begin
        sink = 1'b1;
        if (drill_left > 0)
          drill_left--;
        else begin
          $display("tick %0d: reset drill done, output empty after %0d resets", tick, drill_lengths.size());
          $display("BENCH PASS");
          $finish;
        end
      end
      default: ;
    endcase
    m_axis_tready = sink;

    // Account for the row that moves at the next edge
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      drill_row_taken = 1'b1;
      last_event_tick = tick;
      if (drill_state != DRILL_RESET) begin
        drill_rows++;
        if (s_axis_tlast)
          drill_page_closed = 1'b1;
        if (drill_state == DRILL_PAGE && s_axis_tlast)
          drill_state = DRILL_WAIT;
      end else if (input_quiet(tick))
        fail("an s_axis row moves at an edge at which the ingest is reset");
      else
        drill_moved++;
    end
  endtask

  // Step the bench once a core cycle
  task automatic step_core();
    if (failed)
      return;
    tick++;
    step_reset();
    if (drill_state == DRILL_OFF) begin
      step_input();
      step_output();
    end else
      step_drill();
    step_error_flag();
    if (drill_state == DRILL_OFF)
      step_finish();

    if (tick % 2000 == 0)
      $display("tick %0d: %0d rows in, beats per lane:%s", tick, rows_accepted, lane_counts());
    if (tick >= timeout)
      fail($sformatf("watchdog: %0d cycles, stimulus word %0d, beats per lane:%s", tick, stimulus_index, lane_counts()));
    if (tick - last_event_tick > idle_limit)
      fail($sformatf("watchdog: nothing moved for %0d cycles, stimulus word %0d, beats per lane:%s", idle_limit,
                     stimulus_index, lane_counts()));
  endtask

  always @(negedge core_clk)
    step_core();

endmodule

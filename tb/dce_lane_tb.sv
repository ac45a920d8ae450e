// Lane testbench

module dce_lane_tb;

  localparam int MAX_STIMULUS = 32768;
  localparam int MAX_EXPECTED = 4096;
  localparam int PAGE_VALUES = 512;
  localparam int ISSUE_STAGES = 5;
  localparam int RETURN_STAGES = 4;
  localparam int LAST_GAP = 10;
  localparam int TAKE_SPACING = 3;
  localparam int QUIET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 64;

  localparam logic [3:0] IN_VALUE = 4'd0;
  localparam logic [3:0] IN_MASK = 4'd1;
  localparam logic [3:0] IN_SEQUENCE = 4'd2;
  localparam logic [3:0] IN_END = 4'd3;
  localparam logic [3:0] IN_RESET = 4'd4;
  localparam logic [3:0] IN_PAUSE = 4'd5;

  localparam logic [3:0] OUT_BEAT = 4'd0;
  localparam logic [3:0] OUT_SEGMENT = 4'd1;
  localparam logic [3:0] OUT_LAST = 4'd2;
  localparam logic [3:0] OUT_END = 4'd3;
  localparam logic [3:0] OUT_NONE = 4'hf;

  typedef struct packed {
    logic valid;
    logic last;
    logic [63:0] value;
    logic [2:0] mask;
    logic seq_load;
    logic [15:0] seq_base;
  } slot_t;

  // Design ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [2:0] lane_id = 3'd0;
  logic [63:0] in_value = '0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [2:0] cfg_form_mask = 3'b111;
  logic [15:0] cfg_seq_base = '0;
  logic cfg_seq_load = 1'b0;
  logic in_room;
  logic in_page_free;
  logic [511:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_take = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  dce_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_id       (lane_id),
    .in_value      (in_value),
    .in_valid      (in_valid),
    .in_last       (in_last),
    .cfg_form_mask (cfg_form_mask),
    .cfg_seq_base  (cfg_seq_base),
    .cfg_seq_load  (cfg_seq_load),
    .in_room       (in_room),
    .in_page_free  (in_page_free),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_take      (out_take),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Vectors
  logic [83:0] stimulus [MAX_STIMULUS];
  logic [515:0] expected [MAX_EXPECTED];
  logic [15:0] meta [4];

  // Run options
  string case_name = "";
  string case_root = "tests/cases";
  string take_mode = "always";
  real core_period_ns = 0.90909;
  int seed = 1;
  int take_pct = 50;
  int throttle = 8;
  int stall_after = 4;
  int stall_at = -1;
  int stall_cycles = 600;
  int stall_repeat = 1;
  int timeout = 200000;
  int idle_limit = 20000;
  bit print_figures = 1'b0;
  int page_trials = 6;
  int shift_rounds = 4;
  int shift_cycles = 32;

  // Random source
  logic [63:0] random_state = 64'h0;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[62:32] % limit);
  endfunction

  // Random source of the start sequence
  // It is kept apart from the one above, so that every run keeps its take pattern.
  logic [63:0] start_state = 64'h0;

  function automatic logic [63:0] start_random();
    start_state = start_state ^ (start_state << 13);
    start_state = start_state ^ (start_state >> 7);
    start_state = start_state ^ (start_state << 17);
    return start_state;
  endfunction

  // Bench state
  bit failed = 1'b0;
  string stimulus_error = "";
  int tick = 0;
  int last_event_tick = 0;
  bit started = 1'b0;

  // Start sequence state
  typedef enum {START_RESET, START_SETTLE, START_PAGE, START_WAIT, START_SHIFT, START_GAP, START_DONE} start_step_t;

  localparam int SHIFT_GAP = 2;
  localparam int SETTLE_CYCLES = 8;
  localparam int BEAT_WAIT_LIMIT = 200;

  start_step_t start_step = START_RESET;
  int step_left = 0;
  int trial = 0;
  int page_tick = 0;
  int beat_delay = 0;
  int rounds_done = 0;
  int start_reset_tick = -10;
  int start_take_tick = -100;

  int reset_start = 1;
  int reset_length = 1;
  bit reset_counts = 1'b0;
  int reset_total = 0;
  int quiet_count = 0;

  slot_t issue_pipe [ISSUE_STAGES];
  logic room_pipe [RETURN_STAGES];
  logic free_pipe [RETURN_STAGES];
  logic room_previous = 1'b1;
  logic free_previous = 1'b1;
  logic [2:0] mask_level = 3'b111;

  int stimulus_index = 0;
  bit stimulus_done = 1'b0;
  int pause_left = 0;
  int gap_left = 0;
  bit wait_free = 1'b0;
  int page_position = 0;
  int values_issued = 0;
  bit first_value_seen = 1'b0;
  int ingest_stall_cycles = 0;
  int drain_left = DRAIN_CYCLES;

  int pointer = 0;
  int segment_beats = 0;
  int beats_total = 0;
  int pages_total = 0;
  int last_take_tick = -100;
  int last_page_tick = -1;
  int page_interval_cycles = 0;
  bit hold_check = 1'b0;
  logic [511:0] held_data;
  logic held_last;
  int stall_done = 0;
  int stall_until = -1;
  int stall_mark = 0;

  task automatic fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("tick %0d: %s", tick, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [3:0] expected_kind();
    return expected[pointer][515:512];
  endfunction

  function automatic bit in_reset_port(int at);
    return at >= reset_start && at < reset_start + reset_length;
  endfunction

  // Lane registers are reset one cycle after the port is sampled low
  function automatic bit in_reset_quiet(int at);
    return at >= reset_start + 2 && at < reset_start + reset_length + 2;
  endfunction

  function automatic bit pipe_empty();
    for (int stage = 0; stage < ISSUE_STAGES; stage++)
      if (issue_pipe[stage].valid || issue_pipe[stage].seq_load)
        return 1'b0;
    return 1'b1;
  endfunction

  // Load vectors and options
  task automatic load_case();
    string path;
    string run_text;
    int file;
    bit found;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("take=%s", take_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("take_pct=%d", take_pct));
    void'($value$plusargs("throttle=%d", throttle));
    void'($value$plusargs("stall_after=%d", stall_after));
    void'($value$plusargs("stall_at=%d", stall_at));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("stall_repeat=%d", stall_repeat));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("idle_limit=%d", idle_limit));
    void'($value$plusargs("page_trials=%d", page_trials));
    void'($value$plusargs("shift_rounds=%d", shift_rounds));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    if ($test$plusargs("figures"))
      print_figures = 1'b1;
    if (case_name == "") begin
      fail("no case given (+case=NAME)");
      return;
    end
    if (take_mode != "always" && take_mode != "random" && take_mode != "throttle" && take_mode != "stall") begin
      fail({"unknown take mode ", take_mode});
      return;
    end
    if (throttle < TAKE_SPACING)
      throttle = TAKE_SPACING;

    random_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h0, seed};
    repeat (4)
      void'(random_below(2));

    // Run the case alone after a reset of eight cycles where figures are printed
    // That run also gives the workload's power, which the start sequence's shifting would raise.
    if (print_figures) begin
      start_step = START_DONE;
      reset_length = 8;
      core_rst_n = 1'b0;
    end

    // Seed the start sequence from every run option, so that runs of one case differ
    run_text = $sformatf("%s %s %0d %0d %0d %0d %0d", case_name, take_mode, seed, throttle, stall_after, stall_at,
                         stall_repeat);
    start_state = 64'hd1b5_4a32_d192_ed03;
    foreach (run_text[index])
      start_state = (start_state << 5) ^ (start_state >> 59) ^ 64'(run_text[index]);
    repeat (4)
      void'(start_random());

    for (int index = 0; index < MAX_STIMULUS; index++)
      stimulus[index] = {4'hf, 80'h0};
    for (int index = 0; index < MAX_EXPECTED; index++)
      expected[index] = {OUT_NONE, 512'h0};
    meta[0] = 16'hffff;

    path = {case_root, "/", case_name, "/lane_in.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    $fclose(file);
    $readmemh(path, stimulus);

    path = {case_root, "/", case_name, "/lane_out.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    $fclose(file);
    $readmemh(path, expected);

    path = {case_root, "/", case_name, "/lane_meta.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    $fclose(file);
    $readmemh(path, meta);
    if (meta[0] == 16'hffff) begin
      fail("lane_meta.hex holds no lane number");
      return;
    end
    lane_id = meta[0][2:0];

    // Reject vectors without end words
    found = 1'b0;
    for (int index = 0; index < MAX_STIMULUS && !found; index++)
      found = stimulus[index][83:80] == IN_END;
    if (!found) begin
      fail($sformatf("lane_in.hex has no end word within %0d lines", MAX_STIMULUS));
      return;
    end
    found = 1'b0;
    for (int index = 0; index < MAX_EXPECTED && !found; index++)
      found = expected[index][515:512] == OUT_END;
    if (!found) begin
      fail($sformatf("lane_out.hex has no end word within %0d lines", MAX_EXPECTED));
      return;
    end

    for (int stage = 0; stage < ISSUE_STAGES; stage++)
      issue_pipe[stage] = '{valid: 1'b0, last: 1'b0, value: 64'h0, mask: 3'b111, seq_load: 1'b0, seq_base: 16'h0};
    for (int stage = 0; stage < RETURN_STAGES; stage++) begin
      room_pipe[stage] = 1'b1;
      free_pipe[stage] = 1'b1;
    end

    $display("case %s: lane %0d, take %s, seed %0d, core period %0.5f ns", case_name, lane_id, take_mode, seed,
             core_period_ns);
  endtask

  // Start the clock
  //
  // Inputs are driven and outputs sampled on falling edges, so that zero-delay netlists see no race.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    load_case();
    if (failed)
      $finish;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Issue one slot as the top's row register would load it
  //
  // The row register and four channel registers stand between this point and the lane port, and
  // in_room and in_page_free come back through four registers, so at most nine values reach the
  // lane after the edge at which it lowers in_room.
  function automatic slot_t issue(logic room_seen, logic free_seen);
    slot_t slot;
    logic [83:0] word;

    slot = '{valid: 1'b0, last: 1'b0, value: 64'h0, mask: mask_level, seq_load: 1'b0, seq_base: 16'h0};
    if (stimulus_done)
      return slot;
    if (pause_left > 0) begin
      pause_left--;
      last_event_tick = tick;
      return slot;
    end
    if (gap_left > 0) begin
      gap_left--;
      if (first_value_seen && stimulus[stimulus_index][83:80] == IN_VALUE)
        ingest_stall_cycles++;
      return slot;
    end
    if (wait_free) begin
      if (!free_seen) begin
        if (first_value_seen && stimulus[stimulus_index][83:80] == IN_VALUE)
          ingest_stall_cycles++;
        return slot;
      end
      wait_free = 1'b0;
    end

    forever begin
      word = stimulus[stimulus_index];
      case (word[83:80])
        IN_VALUE: begin
          if (!room_seen) begin
            if (first_value_seen)
              ingest_stall_cycles++;
            return slot;
          end
          slot.valid = 1'b1;
          slot.last = word[64];
          slot.value = word[63:0];
          stimulus_index++;
          values_issued++;
          first_value_seen = 1'b1;
          last_event_tick = tick;
          page_position++;
          if (word[64] || page_position == PAGE_VALUES) begin
            if (page_position < PAGE_VALUES) begin
              gap_left = LAST_GAP;
              wait_free = 1'b1;
            end
            page_position = 0;
          end
          return slot;
        end
        IN_MASK: begin
          mask_level = word[2:0];
          slot.mask = mask_level;
          stimulus_index++;
          return slot;
        end
        IN_SEQUENCE: begin
          slot.seq_load = 1'b1;
          slot.seq_base = word[15:0];
          stimulus_index++;
          return slot;
        end
        IN_PAUSE: begin
          stimulus_index++;
          if (word[15:0] != 16'd0) begin
            pause_left = int'(word[15:0]) - 1;
            last_event_tick = tick;
            return slot;
          end
        end
        IN_END: begin
          stimulus_done = 1'b1;
          $display("tick %0d: stimulus done, %0d values issued", tick, values_issued);
          return slot;
        end
        IN_RESET:
          return slot;
        default: begin
          stimulus_error = $sformatf("stimulus word %0d has unknown kind %0d", stimulus_index, word[83:80]);
          return slot;
        end
      endcase
    end
    return slot;
  endfunction

  // Start a reset from the stimulus
  task automatic begin_reset(int length, bit mid_traffic);
    reset_start = tick;
    reset_length = length;
    reset_counts = 1'b1;
    reset_total++;
    quiet_count = 0;
    if (mid_traffic)
      $display("tick %0d: reset %0d, %0d cycles in mid-traffic; beats so far %0d", tick, reset_total, length, beats_total);
    else
      $display("tick %0d: reset %0d, %0d cycles; beats so far %0d", tick, reset_total, length, beats_total);
    while (expected_kind() == OUT_BEAT || expected_kind() == OUT_LAST)
      pointer++;
    if (expected_kind() != OUT_SEGMENT)
      fail($sformatf("expected beats have no segment end for reset %0d", reset_total));
    pointer++;
    segment_beats = 0;
    last_page_tick = -1;
  endtask

  // Run reset sequence and decide on resets from the stimulus
  task automatic step_reset();
    logic [83:0] word;

    word = stimulus[stimulus_index];
    if (started && !stimulus_done && word[83:80] == IN_RESET && tick >= reset_start + reset_length + 2) begin
      if (!word[16] && expected_kind() == OUT_SEGMENT && pipe_empty())
        quiet_count++;
      else
        quiet_count = 0;
      if (word[16] || quiet_count >= QUIET_CYCLES) begin
        if (word[15:0] == 16'd0) begin
          fail("reset word with zero length");
          return;
        end
        stimulus_index++;
        begin_reset(int'(word[15:0]), word[16]);
      end
    end

    core_rst_n = !in_reset_port(tick);
    if (tick == reset_start + 2)
      started = 1'b1;
    if (in_reset_quiet(tick) && out_valid !== 1'b0)
      fail("out_valid is high while the lane is in reset");
    if (tick >= reset_start && tick <= reset_start + reset_length + 1)
      last_event_tick = tick;
  endtask

  // Move values through the top's registers, and drive the lane port from the last one
  task automatic step_issue();
    if (tick >= reset_start && tick <= reset_start + reset_length) begin
      for (int stage = 0; stage < ISSUE_STAGES; stage++)
        issue_pipe[stage] = '{valid: 1'b0, last: 1'b0, value: 64'h0, mask: 3'b111, seq_load: 1'b0, seq_base: 16'h0};
      for (int stage = 0; stage < RETURN_STAGES; stage++) begin
        room_pipe[stage] = 1'b1;
        free_pipe[stage] = 1'b1;
      end
      room_previous = 1'b1;
      free_previous = 1'b1;
      mask_level = 3'b111;
      pause_left = 0;
      gap_left = 0;
      wait_free = 1'b0;
      page_position = 0;

      // Fill the registers behind the lane port so that a value meets the first cycle after reset
      if (tick == reset_start + reset_length)
        for (int stage = ISSUE_STAGES - 2; stage >= 0; stage--)
          issue_pipe[stage] = issue(1'b1, 1'b1);
    end else begin
      logic room_seen;
      logic free_seen;
      room_seen = room_pipe[RETURN_STAGES - 1];
      free_seen = free_pipe[RETURN_STAGES - 1];
      for (int stage = RETURN_STAGES - 1; stage > 0; stage--) begin
        room_pipe[stage] = room_pipe[stage - 1];
        free_pipe[stage] = free_pipe[stage - 1];
      end
      room_pipe[0] = room_previous;
      free_pipe[0] = free_previous;
      for (int stage = ISSUE_STAGES - 1; stage > 0; stage--)
        issue_pipe[stage] = issue_pipe[stage - 1];
      issue_pipe[0] = issue(room_seen, free_seen);
      room_previous = in_room;
      free_previous = in_page_free;
    end

    in_valid = issue_pipe[ISSUE_STAGES - 1].valid;
    in_last = issue_pipe[ISSUE_STAGES - 1].last;
    in_value = issue_pipe[ISSUE_STAGES - 1].value;
    cfg_form_mask = issue_pipe[ISSUE_STAGES - 1].mask;
    cfg_seq_load = issue_pipe[ISSUE_STAGES - 1].seq_load;
    cfg_seq_base = issue_pipe[ISSUE_STAGES - 1].seq_base;
  endtask

  // Choose whether to take a shown beat
  function automatic bit choose_take();
    if (stimulus_done && expected_kind() == OUT_END)
      return 1'b1;
    if (take_mode == "random")
      return random_below(100) < take_pct;
    if (take_mode == "throttle")
      return tick - last_take_tick >= throttle;
    if (take_mode == "stall") begin
      if (stall_until >= 0 && tick < stall_until)
        return 1'b0;
      if (stall_done < stall_repeat
          && (stall_at >= 0 ? tick >= stall_at + stall_done * (stall_cycles + stall_after)
                            : beats_total >= stall_mark + stall_after)) begin
        stall_until = tick + stall_cycles;
        stall_done++;
        stall_mark = beats_total;
        $display("tick %0d: no take for %0d cycles", tick, stall_cycles);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Compare one taken beat
  task automatic take_beat();
    logic [515:0] word;
    logic [3:0] kind;

    if (failed)
      return;
    word = expected[pointer];
    kind = word[515:512];
    if (kind != OUT_BEAT && kind != OUT_LAST) begin
      fail($sformatf("extra beat %0d after the expected beats of segment %0d (last %0b, first word %h)",
                     segment_beats, reset_total, out_last, out_data[63:0]));
      return;
    end
    if (out_data != word[511:0] || out_last != (kind == OUT_LAST)) begin
      for (int part = 0; part < 8; part++) begin
        if (out_data[part * 64 +: 64] != word[part * 64 +: 64]) begin
          $display("lane %0d beat %0d (segment %0d): word %0d expected %h got %h", lane_id, segment_beats,
                   reset_total, part, word[part * 64 +: 64], out_data[part * 64 +: 64]);
          break;
        end
      end
      $display("lane %0d beat %0d: out_last expected %0b got %0b", lane_id, segment_beats, kind == OUT_LAST, out_last);
      fail("output beat mismatch");
      return;
    end

    if (out_last) begin
      if (last_page_tick >= 0 && tick - last_page_tick > page_interval_cycles)
        page_interval_cycles = tick - last_page_tick;
      last_page_tick = tick;
      pages_total++;
    end
    pointer++;
    segment_beats++;
    beats_total++;
    last_event_tick = tick;
  endtask

  // Run the take handshake
  task automatic step_output();
    bit took_previous;
    bit take;

    took_previous = last_take_tick == tick - 1;
    if (hold_check && !in_reset_quiet(tick)) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before the beat was taken or in the cycle after the take");
      if (out_data != held_data || out_last != held_last)
        fail("out_data changed before the beat was taken or in the cycle after the take");
    end

    take = 1'b0;
    if (started && out_valid === 1'b1 && tick - last_take_tick >= TAKE_SPACING
        && !(tick >= reset_start && tick <= reset_start + reset_length + 1))
      take = choose_take();
    if (!take && out_valid === 1'b1)
      last_event_tick = tick;
    out_take = take;
    if (take) begin
      last_take_tick = tick;
      take_beat();
    end

    hold_check = started && out_valid === 1'b1 && !took_previous && !in_reset_quiet(tick);
    held_data = out_data;
    held_last = out_last;
  endtask

  // Finish the run
  task automatic step_finish();
    if (failed || !stimulus_done || expected_kind() != OUT_END || !pipe_empty())
      return;
    if (drain_left > 0) begin
      drain_left--;
      last_event_tick = tick;
      return;
    end
    $display("tick %0d: all %0d beats matched (%0d pages), %0d values, %0d resets", tick, beats_total, pages_total,
             values_issued, reset_total);
    $display("ingest stalled %0d cycles, longest page interval %0d cycles", ingest_stall_cycles, page_interval_cycles);
    if (print_figures) begin
      if (page_interval_cycles == 0) begin
        fail("the lane did not finish two pages, so the page interval is not measured");
        return;
      end
      $display("FIGURE ingest_stall_cycles %0d", ingest_stall_cycles);
      $display("FIGURE page_interval_cycles %0d", page_interval_cycles);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Drive the lane's inputs at rest, taking any beat that is shown
  task automatic start_rest();
    in_valid = 1'b0;
    in_last = 1'b0;
    in_value = '0;
    cfg_form_mask = 3'b111;
    cfg_seq_load = 1'b0;
    cfg_seq_base = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    core_rst_n = 1'b1;
    out_take = out_valid === 1'b1 && tick - start_take_tick >= TAKE_SPACING && tick - start_reset_tick > 2;
    if (out_take)
      start_take_tick = tick;
  endtask

  // Drive every input at random, as the top's registers drive them while they shift
  task automatic start_shift();
    logic [63:0] word;

    word = start_random();
    scan_en = 1'b1;
    test_mode = 1'b1;
    core_rst_n = word[63:60] != 4'h0;
    in_valid = word[0];
    in_last = word[5:1] == 5'd0;
    cfg_form_mask = word[8:6];
    cfg_seq_load = word[11:9] == 3'd0;
    cfg_seq_base = word[27:12];
    out_take = word[28];
    scan_in = word[32:29];
    in_value = start_random();
  endtask

  // Reset the lane for one cycle, the specification's minimum
  task automatic start_reset(string reason);
    $display("tick %0d: reset of one cycle %s", tick, reason);
    core_rst_n = 1'b0;
    start_reset_tick = tick;
    start_step = START_SETTLE;
    step_left = SETTLE_CYCLES;
  endtask

  // Choose the step after a reset has settled
  task automatic start_next();
    if (trial <= page_trials) begin
      start_step = START_PAGE;
    end else if (rounds_done < shift_rounds) begin
      start_step = START_SHIFT;
      step_left = shift_cycles;
      $display("tick %0d: scan shift %0d of %0d, %0d cycles", tick + 1, rounds_done + 1, shift_rounds, shift_cycles);
    end else begin
      start_step = START_DONE;
      reset_start = tick + 1;
    end
  endtask

  // Drive the start sequence
  //
  // One-row pages follow the first reset. The first measures when its beat shows, and each later
  // one is cut by a reset of one cycle 1, 2, 3 and more cycles before that, so that one of these
  // resets meets the packer pushing the beat. Each scan round then shifts with every input random,
  // core_rst_n included, which leaves the registers in arbitrary states, and a reset follows two
  // cycles after the shift. The last round's reset is the case's own.
  task automatic step_start();
    if (start_step == START_SHIFT)
      start_shift();
    else
      start_rest();
    if (tick == start_reset_tick + 2 && out_valid !== 1'b0)
      fail("out_valid is high while the lane is in reset");

    case (start_step)
      START_RESET:
        start_reset(rounds_done > 0 ? "after the shift" : "at power-up");
      START_SETTLE: begin
        step_left--;
        if (step_left == 0)
          start_next();
      end
      START_PAGE: begin
        in_valid = 1'b1;
        in_last = 1'b1;
        in_value = start_random();
        page_tick = tick;
        trial++;
        start_step = START_WAIT;
      end
      START_WAIT: begin
        if (trial == 1) begin
          if (out_valid === 1'b1) begin
            beat_delay = tick - page_tick;
            $display("tick %0d: the beat of a one-row page shows %0d cycles after its value", tick, beat_delay);
            if (beat_delay <= page_trials)
              fail("the beat shows too early to be cut by every reset");
            start_step = START_SETTLE;
            step_left = SETTLE_CYCLES;
          end else if (tick - page_tick > BEAT_WAIT_LIMIT) begin
            fail($sformatf("no beat within %0d cycles of a one-row page", BEAT_WAIT_LIMIT));
          end
        end else if (tick == page_tick + beat_delay - (trial - 1)) begin
          start_reset($sformatf("%0d cycles ahead of a one-row page's beat", trial - 1));
        end
      end
      START_SHIFT: begin
        step_left--;
        if (step_left == 0) begin
          start_step = START_GAP;
          step_left = SHIFT_GAP;
        end
      end
      START_GAP: begin
        step_left--;
        if (step_left == 0) begin
          rounds_done++;
          if (rounds_done < shift_rounds) begin
            start_step = START_RESET;
          end else begin
            $display("tick %0d: reset of one cycle after the shift, then the case", tick + 1);
            start_next();
          end
        end
      end
      default: ;
    endcase
    last_event_tick = tick;
  endtask

  // Step the bench once a cycle
  task automatic step_core();
    if (failed)
      return;
    tick++;
    if (start_step != START_DONE) begin
      step_start();
      return;
    end
    step_reset();
    step_issue();
    step_output();
    step_finish();

    if (stimulus_error != "")
      fail(stimulus_error);
    if (tick % 2000 == 0)
      $display("tick %0d: %0d values in, %0d beats taken, %0d pages", tick, values_issued, beats_total, pages_total);
    if (tick >= timeout)
      fail($sformatf("watchdog: %0d cycles, stimulus word %0d, %0d beats taken", tick, stimulus_index, beats_total));
    if (tick - last_event_tick > idle_limit)
      fail($sformatf("watchdog: nothing moved for %0d cycles, stimulus word %0d, %0d beats taken", idle_limit,
                     stimulus_index, beats_total));
  endtask

  always @(negedge core_clk)
    step_core();

endmodule

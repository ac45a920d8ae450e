// Lane page control

module dce_lane_page_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        value_valid,
  input  logic        value_last,
  input  logic [2:0]  cfg_form_mask,
  input  logic [15:0] cfg_seq_base,
  input  logic        cfg_seq_load,
  input  logic        drain_busy,

  output logic        page_start,
  output logic [8:0]  fill_position,
  output logic        fill_pair,

  output logic        l1_valid,
  output logic        l1_first,
  output logic        l2_valid,
  output logic        l2_first,
  output logic        l2_last,
  output logic [8:0]  l2_position,
  output logic        l2_pair,

  output logic        handoff,
  output logic        handoff_pair,
  output logic [2:0]  handoff_form_mask,
  output logic [15:0] handoff_sequence,

  output logic        in_room,
  output logic        in_page_free
);

  logic        page_end;
  logic        near_end;
  logic        l1_last;
  logic [8:0]  l1_position;
  logic        l1_pair;
  logic [15:0] next_sequence;
  logic [15:0] start_sequence;
  logic [2:0]  l1_form_mask;
  logic [15:0] l1_sequence;
  logic [2:0]  l2_form_mask;
  logic [15:0] l2_sequence;
  logic        page_done;

  // Locate the value in its page
  assign page_start = value_valid & (fill_position == 9'd0);

  assign page_end = value_last | (fill_position == 9'd511);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_position <= 9'd0;
      fill_pair <= 1'b0;
    end else if (value_valid) begin
      fill_position <= page_end ? 9'd0 : fill_position + 9'd1;
      fill_pair <= fill_pair ^ page_end;
    end
  end

  // Carry position and page marks along L1 and L2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      l1_valid <= value_valid;
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_first <= fill_position == 9'd0;
    l1_last <= page_end;
    l1_position <= fill_position;
    l1_pair <= fill_pair;
    l2_first <= l1_first;
    l2_last <= l1_last;
    l2_position <= l1_position;
    l2_pair <= l1_pair;
  end

  // Number pages and take a new base at the next page start
  assign start_sequence = cfg_seq_load ? cfg_seq_base : next_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sequence <= 16'd0;
    end else if (page_start) begin
      next_sequence <= start_sequence + 16'd1;
    end else if (cfg_seq_load) begin
      next_sequence <= cfg_seq_base;
    end
  end

  // Carry the settings along L1 and L2 and keep those of the page's first value
  always_ff @(posedge clk) begin
    l1_form_mask <= cfg_form_mask;
    l1_sequence <= start_sequence;
    l2_form_mask <= l1_form_mask;
    l2_sequence <= l1_sequence;
  end

  always_ff @(posedge clk) begin
    if (l2_valid & l2_first) begin
      handoff_form_mask <= l2_form_mask;
      handoff_sequence <= l2_sequence;
    end
    if (l2_valid) begin
      handoff_pair <= l2_pair;
    end
  end

  // Hold a finished page until the drain is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_done <= 1'b0;
    end else begin
      page_done <= (l2_valid & l2_last) | (page_done & drain_busy);
    end
  end

  assign handoff = page_done & ~drain_busy;

  // Withdraw room 16 values before the page end while the drain is busy
  assign near_end = fill_position[8:4] == 5'b11111;

  // Report a page that still waits for its hand-off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_room <= 1'b1;
      in_page_free <= 1'b1;
    end else begin
      in_room <= ~(near_end & drain_busy);
      in_page_free <= ~((value_valid & page_end) | (l1_valid & l1_last) | (l2_valid & l2_last) | (page_done & drain_busy));
    end
  end

  // Check from a reset on, and not from scan shift until the next reset
  // Registers start random, and shift runs the logic with every clock gate
  // open. The checks are armed in an assertion's action block, which every
  // build that runs assertions keeps; a simulator that counts no user
  // coverage drops a cover's action block.
  bit checking = 1'b0;

  arm_checks: assert property (@(posedge clk) 1'b1) begin
    if ($sampled(dce_lane.scan_en))
      checking = 1'b0;
    else if (!$sampled(rst_n))
      checking = 1'b1;
  end

  handoff_when_free: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !handoff || !drain_busy);

  next_page_after_handoff: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !(l2_valid && l2_first && page_done) || handoff);

endmodule

// Drain output queue

module dce_lane_out_queue #(
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       push,
  input  logic [511:0]               push_data,
  input  logic                       push_last,
  input  logic                       take,
  output logic [$clog2(DEPTH+1)-1:0] occupancy,
  output logic [511:0]               out_data,
  output logic                       out_valid,
  output logic                       out_last
);

  // Entry 0 is the beat shown at the lane port, the others move down on a take
  // The fill marks steer only the wide entry multiplexers and out_valid. The
  // enables and the issue credit use the entry count, which keeps them off the
  // marks' buffer trees.
  logic [DEPTH:0]   filled;
  logic [DEPTH-1:0] filled_before;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] write;
  logic [511:0]     entry_data [DEPTH+1];
  logic [DEPTH:0]   entry_last;

  assign filled[DEPTH]     = 1'b0;
  assign entry_data[DEPTH] = '0;
  assign entry_last[DEPTH] = 1'b0;
  assign filled_before     = {filled[DEPTH-2:0], 1'b1};

  // Count the entries held
  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= '0;
    else if (take && !push)
      occupancy <= occupancy - 1'b1;
    else if (push && !take)
      occupancy <= occupancy + 1'b1;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [511:0] stored_data;
    logic         stored_last;

    // Load from the entry above on a take, else from the packer
    // An entry is written from the packer only while the entry above is
    // empty, so the data select is the fill mark of that entry alone.
    assign shift[i] = take & occupancy > ($clog2(DEPTH+1))'(i + 1);
    assign write[i] = push & (take ? occupancy == ($clog2(DEPTH+1))'(i + 1) : occupancy == ($clog2(DEPTH+1))'(i));

    dce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (shift[i] | write[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // Copy the data select for every 64-bit word
    // The copies are kept apart in synthesis, so each drives a short buffer
    // tree instead of one mark driving all 512 multiplexers.
    logic [7:0] load_above;

    if (i < DEPTH - 1) begin : g_load_above
      for (genvar w = 0; w < 8; w++) begin : g_word
        (* keep *) always_ff @(posedge clk) begin
          if (!rst_n)
            load_above[w] <= 1'b0;
          else if (take && !push)
            load_above[w] <= filled[i+2];
          else if (push && !take)
            load_above[w] <= filled_before[i+1];
        end
      end
    end else begin : g_load_top
      assign load_above = '0;
    end

    always_ff @(posedge entry_clk) begin
      for (int w = 0; w < 8; w++)
        stored_data[64*w +: 64] <= load_above[w] ? entry_data[i+1][64*w +: 64] : push_data[64*w +: 64];
      stored_last <= filled[i+1] ? entry_last[i+1] : push_last;
    end

    // Select copies are checked after the entries

    assign entry_data[i] = stored_data;
    assign entry_last[i] = stored_last;

    // Update the fill marks
    always_ff @(posedge clk) begin
      if (!rst_n)
        filled[i] <= 1'b0;
      else if (take && !push)
        filled[i] <= filled[i+1];
      else if (push && !take)
        filled[i] <= filled_before[i];
    end
  end

  assign out_data  = entry_data[0];
  assign out_valid = filled[0];
  assign out_last  = entry_last[0];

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

  for (genvar i = 0; i < DEPTH; i++) begin : g_check
    select_copies: assert property (@(posedge clk) disable iff (!rst_n || !checking)
      g_entry[i].load_above == {8{filled[i+1]}});
  end

  marks_match_count: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    filled[DEPTH-1:0] == DEPTH'((1 << occupancy) - 1));

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checking) !(push && !take) || !filled[DEPTH-1]);

  write_below_empty: assert property (@(posedge clk) disable iff (!rst_n || !checking) (write & filled[DEPTH:1]) == '0);

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !checking) !take || filled[0]);

endmodule

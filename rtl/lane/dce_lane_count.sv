// Dictionary count update

module dce_lane_count (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        l1_valid,
  input  logic [63:0] count_word,
  input  logic [3:0]  match,
  input  logic [3:0]  forward_select,
  input  logic [3:0]  write_select,
  input  logic        hit,
  input  logic        allocate,

  output logic        count_write_enable,
  output logic [63:0] count_write_data,
  output logic [63:0] count_write_mask,
  output logic [9:0]  l2_count
);

  logic [9:0] incremented [4];
  logic [9:0] hit_count;
  logic [9:0] new_count;

  // Increment every way, taking the forwarded way's count from the last result
  always_comb begin
    for (int way_index = 0; way_index < 4; way_index++) begin
      if (forward_select[way_index]) begin
        incremented[way_index] = l2_count + 10'd1;
      end else begin
        incremented[way_index] = count_word[16*way_index +: 10] + 10'd1;
      end
    end
  end

  // Select the hit way's count
  always_comb begin
    hit_count = 10'd0;
    for (int way_index = 0; way_index < 4; way_index++) begin
      hit_count = hit_count | (incremented[way_index] & {10{match[way_index]}});
    end
  end

  assign new_count = hit ? hit_count : 10'd1;

  // Write the count into bits 9:0 of its way field
  assign count_write_enable = l1_valid & (hit | allocate);

  assign count_write_data = {4{6'b0, new_count}};

  always_comb begin
    for (int way_index = 0; way_index < 4; way_index++) begin
      count_write_mask[16*way_index +: 16] = {6'b0, {10{write_select[way_index]}}};
    end
  end

  always_ff @(posedge clk) begin
    l2_count <= new_count;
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

  count_limit: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !count_write_enable || new_count <= 10'd512);

endmodule

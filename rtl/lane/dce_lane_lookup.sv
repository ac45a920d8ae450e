// Dictionary lookup and allocation

module dce_lane_lookup (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         value_valid,
  input  logic         page_start,
  input  logic [63:0]  value,
  input  logic [6:0]   set,

  input  logic         l1_valid,
  input  logic         l1_first,
  input  logic         l2_valid,
  input  logic [255:0] way_values,

  output logic [63:0]  l1_value,
  output logic [6:0]   l1_set,
  output logic [3:0]   match,
  output logic [3:0]   forward_select,
  output logic [3:0]   write_select,
  output logic         hit,
  output logic         allocate,
  output logic [3:0]   value_write_enable,

  output logic [63:0]  l2_value,
  output logic [6:0]   l2_set,
  output logic [1:0]   l2_way,
  output logic         l2_hit,
  output logic         l2_has_slot
);

  logic [3:0] valid_flags [128];
  logic       l1_same_value;
  logic       l1_same_set;
  logic       forward_valid;
  logic [15:0] l1_set_high;
  logic [7:0]  l1_set_low;
  logic [3:0] stored_flags;
  logic [3:0] set_flags;
  logic       flag_write;
  logic [3:0] free;
  logic [3:0] allocate_select;
  logic [1:0] hit_way;
  logic [1:0] allocate_way;
  logic [1:0] way;

  // Compare with the previous value and its set
  always_ff @(posedge clk) begin
    if (value_valid) begin
      l1_value <= value;
      l1_set <= set;
    end
    l1_same_value <= value == l1_value;
    l1_same_set <= set == l1_set;
  end

  // Decode the set for the flag read in L2
  always_ff @(posedge clk) begin
    if (value_valid) begin
      l1_set_high <= 16'd1 << set[6:3];
      l1_set_low <= 8'd1 << set[2:0];
    end
  end

  // Read the valid flags of the set, with the forwarded way occupied
  always_comb begin
    stored_flags = 4'b0000;
    for (int set_index = 0; set_index < 128; set_index++) begin
      if (l1_set_high[set_index/8] & l1_set_low[set_index%8]) begin
        stored_flags = stored_flags | valid_flags[set_index];
      end
    end
  end

  always_comb begin
    for (int way_index = 0; way_index < 4; way_index++) begin
      forward_select[way_index] = forward_valid & l1_same_set & (l2_way == 2'(way_index));
    end
  end

  assign set_flags = stored_flags | forward_select;

  // Compare ways, taking the forwarded way's match from L1
  always_comb begin
    for (int way_index = 0; way_index < 4; way_index++) begin
      if (forward_select[way_index]) begin
        match[way_index] = l1_same_value;
      end else begin
        match[way_index] = stored_flags[way_index] & (way_values[64*way_index +: 64] == l1_value);
      end
    end
  end

  assign hit = |match;

  // Allocate the lowest free way
  assign free = ~set_flags;

  assign allocate_select[0] = free[0];
  assign allocate_select[1] = free[1] & ~free[0];
  assign allocate_select[2] = free[2] & ~|free[1:0];
  assign allocate_select[3] = free[3] & ~|free[2:0];

  assign allocate = ~hit & |free;

  assign write_select = hit ? match : allocate_select;

  // Encode the hit and allocated ways apart to keep the way off the mask load
  assign hit_way = {match[3] | match[2], match[3] | match[1]};

  assign allocate_way = {allocate_select[3] | allocate_select[2], allocate_select[3] | allocate_select[1]};

  assign way = hit ? hit_way : allocate_way;

  assign value_write_enable = allocate_select & {4{l1_valid & allocate}};

  // Set the valid flag one cycle after the allocation
  // The write is dropped when the value behind it starts a page, because the flags were cleared under it.
  assign flag_write = l2_valid & l2_has_slot & ~(l1_valid & l1_first);

  always_ff @(posedge clk) begin
    if (!rst_n || page_start) begin
      for (int set_index = 0; set_index < 128; set_index++) begin
        valid_flags[set_index] <= 4'b0000;
      end
    end else if (flag_write) begin
      valid_flags[l2_set][l2_way] <= 1'b1;
    end
  end

  // Forward the last result to the next value; a page start clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= l1_valid & (hit | allocate) & ~page_start;
    end
  end

  always_ff @(posedge clk) begin
    l2_value <= l1_value;
    l2_set <= l1_set;
    l2_way <= way;
    l2_hit <= hit;
    l2_has_slot <= hit | allocate;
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

  single_match: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !l1_valid || (match & (match - 4'd1)) == 4'd0);

endmodule

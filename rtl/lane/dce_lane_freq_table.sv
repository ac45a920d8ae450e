// Frequency table of the most referenced entries

module dce_lane_freq_table #(
  parameter int FREQ_DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     update_valid,
  input  logic                     page_first,
  input  logic [63:0]              value,
  input  logic [8:0]               slot,
  input  logic [9:0]               count,

  output logic [64*FREQ_DEPTH-1:0] table_values,
  output logic [9*FREQ_DEPTH-1:0]  table_slots,
  output logic [4:0]               table_count,
  output logic                     table_change,
  output logic                     table_grow
);

  logic [FREQ_DEPTH-1:0][63:0] entry_value;
  logic [FREQ_DEPTH-1:0][8:0]  entry_slot;
  logic [FREQ_DEPTH-1:0][9:0]  entry_count;
  logic [FREQ_DEPTH-1:0] occupied;
  logic [FREQ_DEPTH-1:0] at_least;
  logic [FREQ_DEPTH-1:0] holds;
  logic [FREQ_DEPTH-1:0] at_or_ahead_of_hole;
  logic [FREQ_DEPTH-1:0] insert;
  logic [FREQ_DEPTH-1:1] shift;
  logic                  present;

  // Compare every entry with the new count and the slot
  always_comb begin
    for (int entry = 0; entry < FREQ_DEPTH; entry++) begin
      at_least[entry] = occupied[entry] & (entry_count[entry] >= count);
      holds[entry] = occupied[entry] & (entry_slot[entry] == slot);
    end
  end

  // Mark the entries up to the one that holds the slot
  always_comb begin
    at_or_ahead_of_hole[FREQ_DEPTH-1] = holds[FREQ_DEPTH-1];
    for (int entry = FREQ_DEPTH - 2; entry >= 0; entry--) begin
      at_or_ahead_of_hole[entry] = at_or_ahead_of_hole[entry+1] | holds[entry];
    end
  end

  assign present = at_or_ahead_of_hole[0];

  // Change the table when the entry is in it or beats the last position
  assign table_change = update_valid & ~at_least[FREQ_DEPTH-1];

  assign table_grow = table_change & ~present & ~occupied[FREQ_DEPTH-1];

  // Insert behind every entry of at least the new count and shift the rest down to the hole
  always_comb begin
    insert[0] = table_change & ~at_least[0];
    for (int entry = 1; entry < FREQ_DEPTH; entry++) begin
      insert[entry] = table_change & ~at_least[entry] & at_least[entry-1];
      shift[entry] = table_change & ~at_least[entry-1] & (at_or_ahead_of_hole[entry] | ~present);
    end
  end

  // Update entries; a page's first value empties the table
  always_ff @(posedge clk) begin
    if (insert[0] || page_first) begin
      entry_value[0] <= value;
      entry_slot[0] <= slot;
      entry_count[0] <= count;
    end
    for (int entry = 1; entry < FREQ_DEPTH; entry++) begin
      if (insert[entry]) begin
        entry_value[entry] <= value;
        entry_slot[entry] <= slot;
        entry_count[entry] <= count;
      end else if (shift[entry]) begin
        entry_value[entry] <= entry_value[entry-1];
        entry_slot[entry] <= entry_slot[entry-1];
        entry_count[entry] <= entry_count[entry-1];
      end
    end
  end

  // Occupy positions from the front
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (page_first) begin
      occupied <= FREQ_DEPTH'(1);
    end else if (table_grow) begin
      occupied <= {occupied[FREQ_DEPTH-2:0], 1'b1};
    end
  end

  // Count the entries
  always_ff @(posedge clk) begin
    if (page_first) begin
      table_count <= 5'd1;
    end else if (table_grow) begin
      table_count <= table_count + 5'd1;
    end
  end

  // Hand the table out with entry 0 first
  assign table_values = entry_value;

  assign table_slots = entry_slot;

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

  for (genvar entry = 1; entry < FREQ_DEPTH; entry++) begin : g_order
    count_order: assert property (@(posedge clk) disable iff (!rst_n || !checking)
      !occupied[entry] || (occupied[entry-1] && entry_count[entry-1] >= entry_count[entry]));
  end

  for (genvar entry = 0; entry < FREQ_DEPTH; entry++) begin : g_present
    present_count: assert property (@(posedge clk) disable iff (!rst_n || !checking)
      !(update_valid && !page_first && holds[entry]) || entry_count[entry] + 10'd1 == count);
  end

  entry_total: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    occupied == '0 || {1'b0, occupied} == (FREQ_DEPTH+1)'((33'd1 << table_count) - 33'd1));

endmodule

// Frequency table lookup by slot

module dce_lane_table_lookup #(
  parameter int FREQ_DEPTH = 8
) (
  input  logic                          has_slot,
  input  logic [8:0]                    slot,
  input  logic [9*FREQ_DEPTH-1:0]       table_slot,
  input  logic [FREQ_DEPTH-1:0]         entry_valid,
  output logic                          found,
  output logic [$clog2(FREQ_DEPTH)-1:0] index
);

  localparam int INDEX_BITS = $clog2(FREQ_DEPTH);

  logic [FREQ_DEPTH-1:0] match;

  // Compare with every entry in the table
  always_comb begin
    for (int i = 0; i < FREQ_DEPTH; i++)
      match[i] = entry_valid[i] && table_slot[9*i +: 9] == slot;
  end

  // Encode the match, slots in the table are distinct
  always_comb begin
    index = '0;
    for (int i = 0; i < FREQ_DEPTH; i++)
      index = index | ({INDEX_BITS{match[i]}} & INDEX_BITS'(i));
  end

  assign found = has_slot && match != '0;

endmodule

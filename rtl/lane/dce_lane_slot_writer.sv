// Slot entry writer

module dce_lane_slot_writer (
  input  logic        clk,

  input  logic        l2_valid,
  input  logic        l2_last,
  input  logic [8:0]  l2_position,
  input  logic        l2_pair,
  input  logic [6:0]  l2_set,
  input  logic [1:0]  l2_way,
  input  logic        l2_hit,
  input  logic        l2_has_slot,

  output logic [1:0]  write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  logic [15:0] entry;
  logic [15:0] even_entry;
  logic        write;

  // Build the entry: slot, hit, has_slot
  assign entry = {5'b0, l2_has_slot, l2_hit, l2_set, l2_way};

  // Hold an even value's entry until its odd partner
  always_ff @(posedge clk) begin
    if (l2_valid & ~l2_position[0]) begin
      even_entry <= entry;
    end
  end

  // Write both entries, or the even one alone at an odd-length page end
  assign write = l2_valid & (l2_position[0] | l2_last);

  assign write_enable = {write & l2_pair, write & ~l2_pair};

  assign write_address = l2_position[8:1];

  assign write_data = l2_position[0] ? {entry, even_entry} : {16'b0, entry};

endmodule

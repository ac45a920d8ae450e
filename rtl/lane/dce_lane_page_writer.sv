// Page buffer write select

module dce_lane_page_writer (
  input  logic       value_valid,
  input  logic [8:0] fill_position,
  input  logic       fill_pair,
  output logic [1:0] write_even,
  output logic [1:0] write_odd,
  output logic [7:0] write_address
);

  logic [1:0] pair_select;

  // Decode pair and macro from the value's page position
  assign pair_select = {fill_pair, ~fill_pair};

  assign write_even = pair_select & {2{value_valid & ~fill_position[0]}};

  assign write_odd = pair_select & {2{value_valid & fill_position[0]}};

  assign write_address = fill_position[8:1];

endmodule

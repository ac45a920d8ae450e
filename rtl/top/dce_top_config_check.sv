// Configuration beat check

module dce_top_config_check (
  input  logic [511:0] beat,
  output logic [2:0]   command
);

  logic       upper_clear;
  logic       middle_clear;
  logic       lower_clear;
  logic [7:0] mask_set;

  // Check reserved ranges
  assign upper_clear = ~|beat[511:136];
  assign middle_clear = ~|beat[135:32];
  assign lower_clear = ~|beat[31:8];

  // Check every lane's form mask
  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      mask_set[lane] = |beat[8 + 3 * lane +: 3];
  end

  // Decode well-formed commands
  // command[0] form mask, command[1] error clear, command[2] sequence base, all low on an erroneous beat
  assign command[0] = (beat[7:0] == 8'h01) & upper_clear & middle_clear & (&mask_set);
  assign command[1] = (beat[7:0] == 8'h02) & upper_clear & middle_clear & lower_clear;
  assign command[2] = (beat[7:0] == 8'h03) & upper_clear;

endmodule

// Dictionary set hash

module dce_lane_hash (
  input  logic [63:0] value,
  output logic [6:0]  set
);

  // Fold the value into seven bits
  assign set = value[6:0]
             ^ value[13:7]
             ^ value[20:14]
             ^ value[27:21]
             ^ value[34:28]
             ^ value[41:35]
             ^ value[48:42]
             ^ value[55:49]
             ^ value[62:56]
             ^ {6'b0, value[63]};

endmodule

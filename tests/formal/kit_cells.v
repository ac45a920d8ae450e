// Kit cells as black boxes

(* blackbox *)
module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
endmodule

(* blackbox *)
module INVx2_ASAP7_75t_R (
  output wire Y,
  input  wire A
);
endmodule

(* blackbox *)
module AO22x2_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);
endmodule

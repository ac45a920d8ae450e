// Core reset pipeline

module dce_top_reset (
  input  logic clk,
  input  logic core_rst_n,
  output logic pin_n,
  output logic reset_n
);

  logic pin_q;
  logic distribution_q;

  // Register the pin, then distribute
  // Every unit and lane adds its own input register as the third stage.
  always_ff @(posedge clk) begin
    pin_q <= core_rst_n;
    distribution_q <= pin_q;
  end

  assign pin_n = pin_q;
  assign reset_n = distribution_q;

endmodule

// Pass-through register stage

module dce_xfer_stage (
  input  logic         clk,
  input  logic [528:0] data_in,
  output logic [528:0] data_out
);

  // Load every cycle with no reset, because no bit of the bus has a meaning here
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule

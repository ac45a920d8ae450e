// Zigzag delta width tracker

module dce_lane_delta (
  input  logic        clk,

  input  logic [63:0] value,
  input  logic [63:0] previous_value,
  input  logic        l1_valid,
  input  logic        l1_first,

  output logic [6:0]  width_max
);

  logic [63:0] l1_delta;
  logic [63:0] zigzag;
  logic [6:0]  width;

  // Subtract the page's previous value
  always_ff @(posedge clk) begin
    l1_delta <= value - previous_value;
  end

  // Code the delta in zigzag form
  assign zigzag = {l1_delta[62:0], 1'b0} ^ {64{l1_delta[63]}};

  // Find the width of the zigzag code
  always_comb begin
    width = 7'd0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (zigzag[bit_index]) begin
        width = 7'(bit_index + 1);
      end
    end
  end

  // Keep the widest delta of the page; the first value has none
  always_ff @(posedge clk) begin
    if (l1_valid) begin
      if (l1_first) begin
        width_max <= 7'd0;
      end else if (width > width_max) begin
        width_max <= width;
      end
    end
  end

endmodule

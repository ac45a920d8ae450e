// Page size estimators

module dce_lane_estimate #(
  parameter int FREQ_DEPTH = 8
) (
  input  logic        clk,

  input  logic        l2_valid,
  input  logic        l2_first,
  input  logic [8:0]  l2_position,
  input  logic        l2_hit,
  input  logic [6:0]  width_max,
  input  logic        table_change,
  input  logic        table_grow,

  output logic [9:0]  page_count,
  output logic [6:0]  page_width,
  output logic [15:0] delta_bits,
  output logic [15:0] dict_bits,
  output logic [15:0] freq_bits
);

  localparam int INDEX_WIDTH = (FREQ_DEPTH > 16) ? 5 : ((FREQ_DEPTH > 8) ? 4 : 3);
  localparam logic [15:0] LITERAL_BITS = 16'd65;
  localparam logic [15:0] HIT_BITS = 16'd10;
  localparam logic [15:0] TABLE_STEP = 16'(1 + INDEX_WIDTH);
  localparam logic [15:0] GROW_STEP = 16'(65 + INDEX_WIDTH);

  // Count values and keep the page's widest delta
  always_ff @(posedge clk) begin
    if (l2_valid) begin
      page_count <= {1'b0, l2_position} + 10'd1;
      page_width <= width_max;
    end
  end

  // Size the delta form: 64 + (n - 1) W
  always_ff @(posedge clk) begin
    if (l2_valid) begin
      delta_bits <= 16'd64 + 16'(l2_position) * 16'(width_max);
    end
  end

  // Size the dictionary form: 65 a literal, 10 a hit
  always_ff @(posedge clk) begin
    if (l2_valid) begin
      if (l2_first) begin
        dict_bits <= LITERAL_BITS;
      end else if (l2_hit) begin
        dict_bits <= dict_bits + HIT_BITS;
      end else begin
        dict_bits <= dict_bits + LITERAL_BITS;
      end
    end
  end

  // Size the frequency form: 64 K + (1 + R) S + 65 (n - S), one step a value
  always_ff @(posedge clk) begin
    if (l2_valid) begin
      if (l2_first) begin
        freq_bits <= GROW_STEP;
      end else if (table_grow) begin
        freq_bits <= freq_bits + GROW_STEP;
      end else if (table_change) begin
        freq_bits <= freq_bits + TABLE_STEP;
      end else begin
        freq_bits <= freq_bits + LITERAL_BITS;
      end
    end
  end

endmodule

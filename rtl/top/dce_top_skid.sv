// Two-entry skid buffer

module dce_top_skid #(
  parameter int WIDTH = 516
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_space,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The writer raises in_valid only while in_space is high, so a write never meets a full spill entry.

  logic             main_valid_q;
  logic             spill_valid_q;
  logic [WIDTH-1:0] main_q;
  logic [WIDTH-1:0] spill_q;
  logic             main_free;
  logic             main_load;
  logic             spill_load;
  logic             main_clk;
  logic             spill_clk;

  // Load main when it empties, spill when main holds
  assign main_free = ~main_valid_q | out_ready;
  assign main_load = main_free & (spill_valid_q | in_valid);
  assign spill_load = in_valid & ~main_free;

  // Track entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid_q <= 1'b0;
      spill_valid_q <= 1'b0;
    end else begin
      main_valid_q <= ~main_free | spill_valid_q | in_valid;
      spill_valid_q <= ~main_free & (spill_valid_q | in_valid);
    end
  end

  // Gate data clocks
  dce_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  dce_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_load),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  // Store data
  always_ff @(posedge main_clk) begin
    main_q <= spill_valid_q ? spill_q : in_data;
  end

  always_ff @(posedge spill_clk) begin
    spill_q <= in_data;
  end

  assign in_space = ~spill_valid_q;
  assign out_valid = main_valid_q;
  assign out_data = main_q;

endmodule

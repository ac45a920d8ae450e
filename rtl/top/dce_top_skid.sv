// Two-entry skid buffer

module dce_top_skid #(
  parameter int WIDTH = 516,
  parameter bit READY_GATES_CLOCK = 1'b1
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
  logic             spill_clk;

  // Load main when it empties
  assign main_free = ~main_valid_q | out_ready;
  assign main_load = main_free & (spill_valid_q | in_valid);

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

  if (READY_GATES_CLOCK) begin : g_ready_gated
    // Load spill when main holds, and gate both data clocks
    logic main_clk;

    assign spill_load = in_valid & ~main_free;

    dce_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk) begin
      main_q <= spill_valid_q ? spill_q : in_data;
    end
  end else begin : g_ready_selects
    // Load spill on every write, and select main's hold by multiplexer
    // Here out_ready comes from a port. A clock gate's enable must settle a
    // gate setup time ahead of a clock that leads its registers' clock, which
    // the port's budget does not leave. A spill entry written while main is
    // free is never read, since spill_valid_q stays low.
    assign spill_load = in_valid;

    always_ff @(posedge clk) begin
      if (main_load)
        main_q <= spill_valid_q ? spill_q : in_data;
    end
  end

  // Gate the spill clock
  dce_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_load),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_q <= in_data;
  end

  assign in_space = ~spill_valid_q;
  assign out_valid = main_valid_q;
  assign out_data = main_q;

endmodule

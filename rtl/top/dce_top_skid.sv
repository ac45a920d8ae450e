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

  // main_valid_q: at least one entry is held; spill_valid_q: both are.
  logic             main_valid_q;
  logic             spill_valid_q;
  logic             main_free;

  // Free the first entry when it is read or empty
  assign main_free = ~main_valid_q | out_ready;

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
    // Load main when it empties, load spill when main holds, and gate both
    // data clocks
    logic [WIDTH-1:0] main_q;
    logic [WIDTH-1:0] spill_q;
    logic             main_load;
    logic             spill_load;
    logic             main_clk;
    logic             spill_clk;

    assign main_load = main_free & (spill_valid_q | in_valid);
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

    assign out_data = main_q;
  end else begin : g_ready_pointers
    // Write the two entries in turn and read them in turn
    // Here out_ready comes from a port. Fed to the data registers, as a clock
    // gate's enable or as the select of a hold multiplexer on each bit, it
    // reaches over a thousand pins through a buffer tree, and the port's budget
    // does not leave that time (a clock gate's enable must also settle a gate
    // setup time ahead of a clock that leads its registers' clock). Here each
    // entry is written only from the input side, and out_ready reaches just
    // the two count registers and the read pointer. The read pointer selects
    // the entry that drives out_data. The entry counts, in_space and out_valid
    // are the same as with a main and a spill register, so the stream sees no
    // difference.
    logic write_q;
    logic read_q;
    logic entry0_clk;
    logic entry1_clk;
    logic [WIDTH-1:0] entry0_q;
    logic [WIDTH-1:0] entry1_q;

    // Advance the pointers on each write and each read
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_q <= 1'b0;
        read_q <= 1'b0;
      end else begin
        write_q <= write_q ^ in_valid;
        read_q <= read_q ^ (main_valid_q & out_ready);
      end
    end

    // Gate each entry's clock by the write pointer
    dce_clock_gate u_entry0_gate (
      .clk         (clk),
      .enable      (in_valid & ~write_q),
      .test_enable (scan_en),
      .gated_clk   (entry0_clk)
    );

    dce_clock_gate u_entry1_gate (
      .clk         (clk),
      .enable      (in_valid & write_q),
      .test_enable (scan_en),
      .gated_clk   (entry1_clk)
    );

    always_ff @(posedge entry0_clk) begin
      entry0_q <= in_data;
    end

    always_ff @(posedge entry1_clk) begin
      entry1_q <= in_data;
    end

    assign out_data = read_q ? entry1_q : entry0_q;
  end

  assign in_space = ~spill_valid_q;
  assign out_valid = main_valid_q;

endmodule

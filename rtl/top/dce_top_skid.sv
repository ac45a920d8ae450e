// Two-entry skid buffer

module dce_top_skid #(
  parameter int WIDTH = 516
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             clear_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_space,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The writer raises in_valid only while in_space is high, so a write never
  // meets a full buffer.
  //
  // The two entries are written in turn and read in turn. The entry that the
  // write pointer names is free whenever the buffer is not full, and its clock
  // runs in every such cycle: it takes in_data whether in_valid is high or
  // not, and the write pointer moves on only when in_valid is high, so a beat
  // stays in its entry and a cycle without one leaves nothing counted. The
  // clock gates' enables therefore come from registers alone. in_valid and
  // out_ready, which in a collector stage come through the lanes' out_valid
  // and the pick logic, and at the output skid from the port m_axis_tready,
  // reach only the two count registers and the pointers. The read pointer
  // selects the entry that drives out_data.

  // main_valid_q: at least one entry is held; spill_valid_q: both are.
  // clear_n empties the count alone, for one edge ahead of a reset.
  logic             main_valid_q;
  logic             spill_valid_q;
  logic             main_free;
  logic             write_q;
  logic             read_q;
  logic             entry0_clk;
  logic             entry1_clk;
  logic [WIDTH-1:0] entry0_q;
  logic [WIDTH-1:0] entry1_q;

  // Free the older entry when it is read or empty
  assign main_free = ~main_valid_q | out_ready;

  // Count entries and advance the pointers on each write and each read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid_q <= 1'b0;
      spill_valid_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      main_valid_q <= clear_n & (~main_free | spill_valid_q | in_valid);
      spill_valid_q <= ~main_free & (spill_valid_q | in_valid);
      write_q <= write_q ^ in_valid;
      read_q <= read_q ^ (main_valid_q & out_ready);
    end
  end

  // Clock the entry under the write pointer while the buffer is not full
  dce_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (~write_q & ~spill_valid_q),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  dce_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (write_q & ~spill_valid_q),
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
  assign in_space = ~spill_valid_q;
  assign out_valid = main_valid_q;

endmodule

// Drain output queue

module dce_lane_out_queue #(
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       push,
  input  logic [511:0]               push_data,
  input  logic                       push_last,
  input  logic                       take,
  output logic [$clog2(DEPTH+1)-1:0] occupancy,
  output logic [511:0]               out_data,
  output logic                       out_valid,
  output logic                       out_last
);

  // Entry 0 is the beat shown at the lane port, the others move down on a take
  logic [DEPTH:0]   filled;
  logic [DEPTH-1:0] filled_before;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] write;
  logic [511:0]     entry_data [DEPTH+1];
  logic [DEPTH:0]   entry_last;

  assign filled[DEPTH]     = 1'b0;
  assign entry_data[DEPTH] = '0;
  assign entry_last[DEPTH] = 1'b0;
  assign filled_before     = {filled[DEPTH-2:0], 1'b1};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [511:0] stored_data;
    logic         stored_last;

    // Load from the entry above on a take, else from the packer
    assign shift[i] = take & filled[i+1];
    assign write[i] = push & (take ? (filled[i] & !filled[i+1]) : (!filled[i] & filled_before[i]));

    dce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (shift[i] | write[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= shift[i] ? entry_data[i+1] : push_data;
      stored_last <= shift[i] ? entry_last[i+1] : push_last;
    end

    assign entry_data[i] = stored_data;
    assign entry_last[i] = stored_last;

    // Update the fill marks
    always_ff @(posedge clk) begin
      if (!rst_n)
        filled[i] <= 1'b0;
      else if (take && !push)
        filled[i] <= filled[i+1];
      else if (push && !take)
        filled[i] <= filled_before[i];
    end
  end

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < DEPTH; i++)
      occupancy = occupancy + ($clog2(DEPTH+1))'(filled[i]);
  end

  assign out_data  = entry_data[0];
  assign out_valid = filled[0];
  assign out_last  = entry_last[0];

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !take) || !filled[DEPTH-1]);

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !take || filled[0]);

endmodule

// Output skid buffer

module dce_top_output (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         up_valid,
  input  logic [515:0] up_beat,
  output logic         up_space,

  output logic [511:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tid
);

  logic         rst_q;
  logic [515:0] out_beat;

  // Register reset
  always_ff @(posedge clk) begin
    rst_q <= core_rst_n;
  end

  // Drive the stream from the skid registers
  dce_top_skid #(
    .WIDTH             (516),
    .READY_GATES_CLOCK (1'b0)
  ) u_skid (
    .clk       (clk),
    .reset_n   (rst_q),
    .scan_en   (scan_en),
    .in_valid  (up_valid),
    .in_data   (up_beat),
    .in_space  (up_space),
    .out_valid (m_axis_tvalid),
    .out_data  (out_beat),
    .out_ready (m_axis_tready)
  );

  assign m_axis_tid = out_beat[515:513];
  assign m_axis_tlast = out_beat[512];
  assign m_axis_tdata = out_beat[511:0];

endmodule

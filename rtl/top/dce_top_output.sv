// Output hop and skid buffer

module dce_top_output (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         pin_rst_n,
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
  logic         skid_rst_n;
  logic         hop_valid;
  logic [515:0] hop_beat;
  logic         skid_space;
  logic [515:0] out_beat;

  // Register reset
  always_ff @(posedge clk) begin
    rst_q <= core_rst_n;
  end

  // Register the last collector stage's beat in the channel
  // The skid's registers stand at their pins, about 100 um north of the
  // channel. Fed straight from the last stage, the lanes' out_valid (389 ps
  // after the lane's clock pin) ran through the pick logic, two select nets
  // of 36 and 87 loads, the beat multiplexers and that wire in one cycle, and
  // the routed top missed setup there by 55.8 ps at SS (76 of its 78 failing
  // endpoints). This hop, like the collector stages' own, cuts the path at
  // the last stage; the beat leaves one cycle later, and no rate changes.
  // The hop passes a beat whenever the skid has space, as a collector stage
  // passes its upstream beat only with down_space.
  dce_top_skid #(
    .WIDTH (516)
  ) u_hop (
    .clk       (clk),
    .reset_n   (rst_q),
    .clear_n   (1'b1),
    .scan_en   (scan_en),
    .in_valid  (up_valid),
    .in_data   (up_beat),
    .in_space  (up_space),
    .out_valid (hop_valid),
    .out_data  (hop_beat),
    .out_ready (skid_space)
  );

  // Empty the skid from the edge that samples core_rst_n low
  // m_axis_tvalid must be low in every cycle of a reset, from the cycle after
  // the first edge that samples core_rst_n low. The port clears the skid's
  // count at that edge; the reset unit's pin and distribution registers
  // (core_rst_n here) reset the skid at the next two, and this unit's own
  // register from then on. The port reaches the count register alone, since
  // it arrives late from the south edge.
  assign skid_rst_n = pin_rst_n & core_rst_n & rst_q;

  // Drive the stream from the skid registers
  dce_top_skid #(
    .WIDTH (516)
  ) u_skid (
    .clk       (clk),
    .reset_n   (skid_rst_n),
    .clear_n   (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (hop_valid & skid_space),
    .in_data   (hop_beat),
    .in_space  (skid_space),
    .out_valid (m_axis_tvalid),
    .out_data  (out_beat),
    .out_ready (m_axis_tready)
  );

  assign m_axis_tid = out_beat[515:513];
  assign m_axis_tlast = out_beat[512];
  assign m_axis_tdata = out_beat[511:0];

endmodule

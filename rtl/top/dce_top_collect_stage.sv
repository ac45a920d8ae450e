// Page collector stage

module dce_top_collect_stage #(
  parameter int COLUMN = 2
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         up_valid,
  input  logic [515:0] up_beat,
  output logic         up_space,

  input  logic         north_valid,
  input  logic [511:0] north_data,
  input  logic         north_last,
  output logic         north_take,

  input  logic         south_valid,
  input  logic [511:0] south_data,
  input  logic         south_last,
  output logic         south_take,

  output logic         down_valid,
  output logic [515:0] down_beat,
  input  logic         down_space
);

  // Beats are {lane, last, data}. Column c holds lanes c - 1 (north) and c + 3 (south), and the
  // upstream carries the 2(c - 1) lanes west of it, hence its weight.
  localparam logic [2:0] NORTH_LANE = 3'(COLUMN - 1);
  localparam logic [2:0] SOUTH_LANE = 3'(COLUMN + 3);
  localparam logic [2:0] UP_WEIGHT = 3'(2 * (COLUMN - 1));

  logic         rst_q;
  logic         hop_valid;
  logic [515:0] hop_beat;
  logic         north_take_q;
  logic         north_hold_q;
  logic         south_take_q;
  logic         south_hold_q;
  logic [2:0]   up_credit_q;
  logic         north_credit_q;
  logic         south_credit_q;
  logic         north_ready;
  logic         south_ready;
  logic         round_end;
  logic         up_pick;
  logic         north_pick;
  logic         south_pick;
  logic         up_grant;
  logic         north_grant;
  logic         south_grant;
  logic         grant;

  // Register reset
  always_ff @(posedge clk) begin
    rst_q <= core_rst_n;
  end

  // Buffer the upstream beats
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
    .out_ready (up_grant)
  );

  // Skip a lane in the two cycles after a take
  // The lane still shows the taken beat until two cycles after out_take.
  assign north_ready = north_valid & ~north_take_q & ~north_hold_q;
  assign south_ready = south_valid & ~south_take_q & ~south_hold_q;

  // Pick by weighted round robin
  // A round ends when no ready source has credit left, and the next grant reloads every credit.
  assign round_end = ~((hop_valid & (up_credit_q != 3'd0)) | (north_ready & north_credit_q) | (south_ready & south_credit_q));
  assign up_pick = hop_valid & ((up_credit_q != 3'd0) | round_end);
  assign north_pick = north_ready & (north_credit_q | round_end);
  assign south_pick = south_ready & (south_credit_q | round_end);

  assign north_grant = down_space & north_pick;
  assign south_grant = down_space & south_pick & ~north_pick;
  assign up_grant = down_space & up_pick & ~north_pick & ~south_pick;
  assign grant = north_grant | south_grant | up_grant;

  // Count credits and takes
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      north_take_q <= 1'b0;
      north_hold_q <= 1'b0;
      south_take_q <= 1'b0;
      south_hold_q <= 1'b0;
      up_credit_q <= UP_WEIGHT;
      north_credit_q <= 1'b1;
      south_credit_q <= 1'b1;
    end else begin
      north_take_q <= north_grant;
      north_hold_q <= north_take_q;
      south_take_q <= south_grant;
      south_hold_q <= south_take_q;
      if (grant) begin
        up_credit_q <= (round_end ? UP_WEIGHT : up_credit_q) - 3'(up_grant);
        north_credit_q <= (round_end | north_credit_q) & ~north_grant;
        south_credit_q <= (round_end | south_credit_q) & ~south_grant;
      end
    end
  end

  // Pass the picked beat, valid when granted
  // The beat is selected by the picks alone, without down_space: on the routed top the skid's
  // space flag reached every bit of the output skid's spill and main registers through the
  // grants (-51.6 ps at SS, 294 endpoints). The downstream stage reads the beat only when
  // down_valid is high, when the grant equals the pick.
  assign down_valid = grant;
  assign down_beat = ({516{north_pick}} & {NORTH_LANE, north_last, north_data})
                   | ({516{south_pick & ~north_pick}} & {SOUTH_LANE, south_last, south_data})
                   | ({516{up_pick & ~north_pick & ~south_pick}} & hop_beat);

  assign north_take = north_take_q;
  assign south_take = south_take_q;

endmodule

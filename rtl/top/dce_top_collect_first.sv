// Page collector, first column

module dce_top_collect_first (
  input  logic         clk,
  input  logic         core_rst_n,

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

  // Beats are {lane, last, data}. Column 1 holds lanes 0 (north) and 4 (south).
  localparam logic [2:0] NORTH_LANE = 3'd0;
  localparam logic [2:0] SOUTH_LANE = 3'd4;

  logic rst_q;
  logic north_take_q;
  logic north_hold_q;
  logic south_take_q;
  logic south_hold_q;
  logic south_turn_q;
  logic north_ready;
  logic south_ready;
  logic north_grant;
  logic south_grant;

  // Register reset
  always_ff @(posedge clk) begin
    rst_q <= core_rst_n;
  end

  // Skip a lane in the two cycles after a take
  // The lane still shows the taken beat until two cycles after out_take.
  assign north_ready = north_valid & ~north_take_q & ~north_hold_q;
  assign south_ready = south_valid & ~south_take_q & ~south_hold_q;

  // Alternate between the lanes
  assign north_grant = down_space & north_ready & (~south_ready | ~south_turn_q);
  assign south_grant = down_space & south_ready & (~north_ready | south_turn_q);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      north_take_q <= 1'b0;
      north_hold_q <= 1'b0;
      south_take_q <= 1'b0;
      south_hold_q <= 1'b0;
      south_turn_q <= 1'b0;
    end else begin
      north_take_q <= north_grant;
      north_hold_q <= north_take_q;
      south_take_q <= south_grant;
      south_hold_q <= south_take_q;
      if (north_grant)
        south_turn_q <= 1'b1;
      else if (south_grant)
        south_turn_q <= 1'b0;
    end
  end

  // Pass the granted beat
  assign down_valid = north_grant | south_grant;
  assign down_beat = ({516{north_grant}} & {NORTH_LANE, north_last, north_data})
                   | ({516{south_grant}} & {SOUTH_LANE, south_last, south_data});

  assign north_take = north_take_q;
  assign south_take = south_take_q;

endmodule

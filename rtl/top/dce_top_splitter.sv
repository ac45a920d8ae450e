// Row splitter

module dce_top_splitter (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         row_valid,
  input  logic         row_last,
  input  logic [511:0] row_data,
  input  logic [23:0]  form_mask,
  input  logic [127:0] seq_base,
  input  logic         seq_load,

  output logic [7:0]   lane_valid,
  output logic [7:0]   lane_last,
  output logic [511:0] lane_value,
  output logic [23:0]  lane_form_mask,
  output logic [127:0] lane_seq_base,
  output logic [7:0]   lane_seq_load,

  input  logic [7:0]   lane_room,
  input  logic [7:0]   lane_page_free,
  output logic         room_all,
  output logic         page_free_all
);

  // Index c of a per-column vector is lane column c + 1, which holds lanes c (north) and c + 4 (south).
  //
  // In-flight values after a lane in column c lowers in_room at edge E: room_q reaches column 1 at
  // E + c, so the issue stage still loads the row register at edges E + 1 to E + c (c rows), and
  // the row register and the c channel registers up to the lane already hold one row each at E.
  // That gives k = 2c + 1, 9 for column 4.

  logic [3:0] rst_q;
  logic [3:0] valid_q;
  logic [3:0] last_q;
  logic [3:0] seq_load_q;
  logic [3:0] room_q;
  logic [3:0] page_free_q;
  logic [3:0] valid_in;
  logic [3:0] last_in;
  logic [3:0] seq_load_in;
  logic [3:0] room_in;
  logic [3:0] page_free_in;

  // Register reset in each column
  always_ff @(posedge clk) begin
    rst_q <= {4{core_rst_n}};
  end

  // Shift row control east
  assign valid_in = {valid_q[2:0], row_valid};
  assign last_in = {last_q[2:0], row_last};
  assign seq_load_in = {seq_load_q[2:0], seq_load};

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (!rst_q[column]) begin
        valid_q[column] <= 1'b0;
        seq_load_q[column] <= 1'b0;
      end else begin
        valid_q[column] <= valid_in[column];
        seq_load_q[column] <= seq_load_in[column];
      end
    end
  end

  always_ff @(posedge clk) begin
    last_q <= last_in;
  end

  // Shift fields and settings east
  // Lane k passes column k mod 4 + 1, one register in every column on the way.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    localparam int COLUMNS = lane % 4 + 1;

    logic [63:0] value_q [COLUMNS];
    logic [2:0]  mask_q [COLUMNS];
    logic [15:0] base_q [COLUMNS];

    always_ff @(posedge clk) begin
      value_q[0] <= row_data[64 * lane +: 64];
      mask_q[0] <= form_mask[3 * lane +: 3];
      base_q[0] <= seq_base[16 * lane +: 16];
      for (int column = 1; column < COLUMNS; column++) begin
        value_q[column] <= value_q[column - 1];
        mask_q[column] <= mask_q[column - 1];
        base_q[column] <= base_q[column - 1];
      end
    end

    assign lane_value[64 * lane +: 64] = value_q[COLUMNS - 1];
    assign lane_form_mask[3 * lane +: 3] = mask_q[COLUMNS - 1];
    assign lane_seq_base[16 * lane +: 16] = base_q[COLUMNS - 1];
    assign lane_valid[lane] = valid_q[COLUMNS - 1];
    assign lane_last[lane] = last_q[COLUMNS - 1];
    assign lane_seq_load[lane] = seq_load_q[COLUMNS - 1];
  end

  // Return room and page state west
  // Reset to high, the state of an empty lane, so that no stale level from before reset is used.
  assign room_in = {1'b1, room_q[3:1]} & lane_room[3:0] & lane_room[7:4];
  assign page_free_in = {1'b1, page_free_q[3:1]} & lane_page_free[3:0] & lane_page_free[7:4];

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (!rst_q[column]) begin
        room_q[column] <= 1'b1;
        page_free_q[column] <= 1'b1;
      end else begin
        room_q[column] <= room_in[column];
        page_free_q[column] <= page_free_in[column];
      end
    end
  end

  assign room_all = room_q[0];
  assign page_free_all = page_free_q[0];

endmodule

// Row issue stage

module dce_top_issue (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [511:0] head_data,
  input  logic         head_last,
  input  logic         head_user,
  output logic         head_read,
  output logic         config_take,

  input  logic         room_all,
  input  logic         page_free_all,

  output logic         row_valid,
  output logic         row_last,
  output logic [511:0] row_data
);

  // Hold rows for 10 cycles after a tlast row: four channel registers out to column 4, the lane's
  // input and in_page_free registers, and four channel registers back (2 x 4 + 2).
  localparam logic [3:0] LAST_WAIT = 4'd10;

  logic         rst_q;
  logic [3:0]   wait_q;
  logic         free_wait_q;
  logic         row_valid_q;
  logic         row_last_q;
  logic [511:0] row_data_q;
  logic         issue;
  logic         row_clk;

  // Register reset
  always_ff @(posedge clk) begin
    rst_q <= core_rst_n;
  end

  // Issue a row or take a configuration beat
  // Configuration beats never wait, because they deliver no value to a lane.
  assign issue = head_valid & ~head_user & room_all & (wait_q == 4'd0) & (~free_wait_q | page_free_all);
  assign config_take = head_valid & head_user;
  assign head_read = issue | config_take;

  // Count the tlast wait
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      row_valid_q <= 1'b0;
      wait_q <= 4'd0;
      free_wait_q <= 1'b0;
    end else begin
      row_valid_q <= issue;
      if (issue & head_last)
        wait_q <= LAST_WAIT;
      else if (wait_q != 4'd0)
        wait_q <= wait_q - 4'd1;
      if (issue)
        free_wait_q <= head_last;
    end
  end

  // Load the row register
  dce_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_last_q <= head_last;
    row_data_q <= head_data;
  end

  assign row_valid = row_valid_q;
  assign row_last = row_last_q;
  assign row_data = row_data_q;

endmodule

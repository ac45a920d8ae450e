// Four-state reset bench of the top

`timescale 1ns/1ps

module four_state_top_tb;

  localparam int RESET_STAGES = 3;
  localparam int CHECK_CYCLES = 64;

  logic         core_clk = 1'b0;
  logic         xfer_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [511:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic [511:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tid;
  logic [528:0] xfer_in = '0;
  logic [528:0] xfer_out;
  logic         error_flag;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  int           unknown_ready;
  int           unknown_valid;
  int           unknown_error;
  int           unknown_last;
  int           unknown_id;

  // Clocks at their sign-off periods
  always #0.4545 core_clk = ~core_clk;
  always #0.5 xfer_clk = ~xfer_clk;
  always #5.0 scan_clk = ~scan_clk;

  dce_top dut (
    .core_clk      (core_clk),
    .xfer_clk      (xfer_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .xfer_in       (xfer_in),
    .xfer_out      (xfer_out),
    .error_flag    (error_flag),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    // Run from the unknown start state with reset released
    repeat (4) @(posedge core_clk);
    $display("top: %0d cycles from the unknown state, s_axis_tready=%b m_axis_tvalid=%b error_flag=%b",
             4, s_axis_tready, m_axis_tvalid, error_flag);

    // Hold core_rst_n low for exactly one rising edge
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("top: core_rst_n low for one cycle at %0t ps", $time);

    // Wait for the reset pipeline to reach the logic
    repeat (RESET_STAGES) @(negedge core_clk);
    $display("top: reset reached the logic, checking %0d cycles", CHECK_CYCLES);

    // Sample every output between rising edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if ($isunknown(s_axis_tready)) unknown_ready++;
      if ($isunknown(m_axis_tvalid)) unknown_valid++;
      if ($isunknown(error_flag)) unknown_error++;
      if ($isunknown(m_axis_tlast)) unknown_last++;
      if ($isunknown(m_axis_tid)) unknown_id++;
      if (cycle == 0)
        $display("top: first cycle s_axis_tready=%b m_axis_tvalid=%b error_flag=%b m_axis_tlast=%b m_axis_tid=%b",
                 s_axis_tready, m_axis_tvalid, error_flag, m_axis_tlast, m_axis_tid);
      @(negedge core_clk);
    end

    $display("top: last cycle s_axis_tready=%b m_axis_tvalid=%b error_flag=%b",
             s_axis_tready, m_axis_tvalid, error_flag);
    $display("top: s_axis_tready unknown in %0d of %0d cycles", unknown_ready, CHECK_CYCLES);
    $display("top: m_axis_tvalid unknown in %0d of %0d cycles", unknown_valid, CHECK_CYCLES);
    $display("top: error_flag unknown in %0d of %0d cycles", unknown_error, CHECK_CYCLES);
    $display("top: m_axis_tlast unknown in %0d of %0d cycles (not reset, qualified by m_axis_tvalid)", unknown_last, CHECK_CYCLES);
    $display("top: m_axis_tid unknown in %0d of %0d cycles (not reset, qualified by m_axis_tvalid)", unknown_id, CHECK_CYCLES);
    if (unknown_ready + unknown_valid + unknown_error == 0)
      $display("top: RESULT PASS");
    else
      $display("top: RESULT FAIL");
    $finish;
  end

endmodule

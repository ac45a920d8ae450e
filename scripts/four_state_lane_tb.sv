// Four-state reset bench of the lane

`timescale 1ns/1ps

module four_state_lane_tb;

  localparam int RESET_STAGES = 1;
  localparam int CHECK_CYCLES = 64;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [63:0]  in_value = '0;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  logic         in_room;
  logic         in_page_free;
  logic [511:0] out_data;
  logic         out_valid;
  logic         out_last;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  int           unknown_room;
  int           unknown_free;
  int           unknown_valid;
  int           unknown_last;

  always #0.4545 core_clk = ~core_clk;

  dce_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_id       (3'd5),
    .in_value      (in_value),
    .in_valid      (in_valid),
    .in_last       (in_last),
    .cfg_form_mask (3'b111),
    .cfg_seq_base  (16'd0),
    .cfg_seq_load  (1'b0),
    .in_room       (in_room),
    .in_page_free  (in_page_free),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_take      (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    // Run from the unknown start state with reset released
    repeat (4) @(posedge core_clk);
    $display("lane: %0d cycles from the unknown state, in_room=%b in_page_free=%b out_valid=%b",
             4, in_room, in_page_free, out_valid);

    // Hold core_rst_n low for exactly one rising edge
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("lane: core_rst_n low for one cycle at %0t ps", $time);

    // Wait for the lane's input register to pass the reset on
    repeat (RESET_STAGES) @(negedge core_clk);
    $display("lane: reset reached the logic, checking %0d cycles", CHECK_CYCLES);

    // Sample every output between rising edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if ($isunknown(in_room)) unknown_room++;
      if ($isunknown(in_page_free)) unknown_free++;
      if ($isunknown(out_valid)) unknown_valid++;
      if ($isunknown(out_last)) unknown_last++;
      if (cycle == 0)
        $display("lane: first cycle in_room=%b in_page_free=%b out_valid=%b out_last=%b",
                 in_room, in_page_free, out_valid, out_last);
      @(negedge core_clk);
    end

    $display("lane: last cycle in_room=%b in_page_free=%b out_valid=%b",
             in_room, in_page_free, out_valid);
    $display("lane: in_room unknown in %0d of %0d cycles", unknown_room, CHECK_CYCLES);
    $display("lane: in_page_free unknown in %0d of %0d cycles", unknown_free, CHECK_CYCLES);
    $display("lane: out_valid unknown in %0d of %0d cycles", unknown_valid, CHECK_CYCLES);
    $display("lane: out_last unknown in %0d of %0d cycles (qualified by out_valid)", unknown_last, CHECK_CYCLES);
    if (unknown_room + unknown_free + unknown_valid == 0)
      $display("lane: RESULT PASS");
    else
      $display("lane: RESULT FAIL");
    $finish;
  end

endmodule

// Ingest skid buffer

module dce_top_ingest (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic         head_valid,
  output logic [511:0] head_data,
  output logic         head_last,
  output logic         head_user,
  input  logic         head_read,

  output logic         spill_valid,
  output logic [511:0] spill_data,
  output logic         landed_config
);

  logic         rst_q;
  logic         ready_q;
  logic         main_valid_q;
  logic         spill_valid_q;
  logic         landed_config_q;
  logic [513:0] main_q;
  logic [513:0] spill_q;
  logic         write;
  logic         main_free;
  logic         main_load;
  logic         spill_load;
  logic         spill_next;
  logic         main_clk;
  logic         spill_clk;

  // Register reset
  always_ff @(posedge clk) begin
    rst_q <= core_rst_n;
  end

  // Accept into main when it empties, else into spill
  assign write = s_axis_tvalid & ready_q;
  assign main_free = ~main_valid_q | head_read;
  assign main_load = main_free & (spill_valid_q | write);
  assign spill_load = write & ~main_free;
  assign spill_next = ~main_free & (spill_valid_q | write);

  // Track entries and ready
  // A separate ready register keeps s_axis_tready low through reset, when the spill entry reads empty.
  // It reads the distribution register (core_rst_n here), so it falls one
  // edge ahead of the entries and no row moves at an edge at which rst_q
  // resets them.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_q <= 1'b0;
      main_valid_q <= 1'b0;
      spill_valid_q <= 1'b0;
      landed_config_q <= 1'b0;
    end else begin
      ready_q <= ~spill_next & core_rst_n;
      main_valid_q <= ~main_free | spill_valid_q | write;
      spill_valid_q <= spill_next;
      landed_config_q <= write & s_axis_tuser;
    end
  end

  // Gate data clocks
  dce_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  dce_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_load),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  // Store beats
  always_ff @(posedge main_clk) begin
    main_q <= spill_valid_q ? spill_q : {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  end

  always_ff @(posedge spill_clk) begin
    spill_q <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  end

  assign s_axis_tready = ready_q;
  assign head_valid = main_valid_q;
  assign head_data = main_q[511:0];
  assign head_last = main_q[512];
  assign head_user = main_q[513];

  // Expose the beat accepted at the last edge
  // A beat accepted at the last edge lies in spill when spill is valid, because spill was empty when it came.
  assign spill_valid = spill_valid_q;
  assign spill_data = spill_q[511:0];
  assign landed_config = landed_config_q;

endmodule

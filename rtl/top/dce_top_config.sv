// Configuration decoder

module dce_top_config (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [511:0] head_data,
  input  logic         config_take,
  input  logic         spill_valid,
  input  logic [511:0] spill_data,
  input  logic         landed_config,

  output logic [23:0]  form_mask,
  output logic [127:0] seq_base,
  output logic         seq_load,
  output logic         error_flag
);

  logic         rst_q;
  logic [2:0]   head_command;
  logic [2:0]   spill_command;
  logic [2:0]   landed_command;
  logic         base_write;
  logic         base_clk;
  logic [23:0]  form_mask_q;
  logic [127:0] seq_base_q;
  logic         seq_load_q;
  logic         error_q;

  // Register reset
  always_ff @(posedge clk) begin
    rst_q <= core_rst_n;
  end

  // Check the head beat and the spill beat
  dce_top_config_check u_head_check (
    .beat    (head_data),
    .command (head_command)
  );

  dce_top_config_check u_spill_check (
    .beat    (spill_data),
    .command (spill_command)
  );

  // Apply settings in stream order
  // Settings leave with the rows through the splitter, so each lane meets them at its next page start.
  assign base_write = config_take & head_command[2];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      form_mask_q <= '1;
      seq_load_q <= 1'b0;
    end else begin
      if (config_take & head_command[0])
        form_mask_q <= head_data[31:8];
      seq_load_q <= base_write;
    end
  end

  dce_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_write),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    seq_base_q <= head_data[135:8];
  end

  // Update the error flag at acceptance
  // The flag follows each beat in the cycle after the beat is accepted, even while rows ahead of it wait.
  assign landed_command = spill_valid ? spill_command : head_command;

  always_ff @(posedge clk) begin
    if (!rst_q)
      error_q <= 1'b0;
    else if (landed_config & ~|landed_command)
      error_q <= 1'b1;
    else if (landed_config & landed_command[1])
      error_q <= 1'b0;
  end

  assign form_mask = form_mask_q;
  assign seq_base = seq_base_q;
  assign seq_load = seq_load_q;
  assign error_flag = error_q;

endmodule

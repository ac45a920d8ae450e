// Page pair and slot RAM ownership

module dce_lane_ram_owner #(
  parameter logic PAIR = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drain_busy,
  input  logic        drain_pair,

  input  logic        page_write_even,
  input  logic        page_write_odd,
  input  logic [7:0]  page_write_address,
  input  logic        page_read_enable,
  input  logic [7:0]  page_read_address,

  input  logic        slot_write_enable,
  input  logic [7:0]  slot_write_address,
  input  logic        slot_read_enable,
  input  logic [7:0]  slot_read_address,

  output logic        even_enable,
  output logic        odd_enable,
  output logic [7:0]  page_address,
  output logic        slot_enable,
  output logic [7:0]  slot_address
);

  logic drain_owns;

  // Give the pair to the drain from its hand-off until the drain is done
  assign drain_owns = drain_busy & (drain_pair == PAIR);

  // Select page buffer port
  assign even_enable = page_write_even | (drain_owns & page_read_enable);

  assign odd_enable = page_write_odd | (drain_owns & page_read_enable);

  assign page_address = drain_owns ? page_read_address : page_write_address;

  // Select slot RAM port
  assign slot_enable = slot_write_enable | (drain_owns & slot_read_enable);

  assign slot_address = drain_owns ? slot_read_address : slot_write_address;

  // Check from a reset on, and not from scan shift until the next reset
  // Registers start random, and shift runs the logic with every clock gate
  // open. The checks are armed in an assertion's action block, which every
  // build that runs assertions keeps; a simulator that counts no user
  // coverage drops a cover's action block.
  bit checking = 1'b0;

  arm_checks: assert property (@(posedge clk) 1'b1) begin
    if ($sampled(dce_lane.scan_en))
      checking = 1'b0;
    else if (!$sampled(rst_n))
      checking = 1'b1;
  end

  writer_keeps_out: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !(page_write_even || page_write_odd || slot_write_enable) || !drain_owns);

endmodule

// Packer merge mask check

// The drain is driven as the lane drives it: scan enable low, as the lane's
// sign-off configuration holds it, a hand-off only while the drain is free, and
// a take only while a beat is shown. Zigzag codes are assumed to fit the page
// width W, at most 64, which the fill side measures out of the drain's sight.
// The merge mask below feeds beat_data alone, so a pass means that the mutant's
// output queue loads the same beats as the design's.
module packer_merge_check #(
  parameter int FREQ_DEPTH = 8,
  parameter int FORCED_WORD = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     handoff,
  input  logic                     handoff_pair,
  input  logic [9:0]               handoff_count,
  input  logic [15:0]              handoff_delta_bits,
  input  logic [15:0]              handoff_dict_bits,
  input  logic [15:0]              handoff_freq_bits,
  input  logic [6:0]               handoff_width,
  input  logic [4:0]               handoff_table_count,
  input  logic [64*FREQ_DEPTH-1:0] handoff_table_value,
  input  logic [9*FREQ_DEPTH-1:0]  handoff_table_slot,
  input  logic [2:0]               handoff_form_mask,
  input  logic [15:0]              handoff_sequence,
  input  logic [2:0]               lane_id,
  input  logic [63:0]              page_even_data,
  input  logic [63:0]              page_odd_data,
  input  logic [31:0]              slot_read_data,
  input  logic                     out_take,
  output logic [511:0]             out_data,
  output logic                     out_valid,
  output logic                     out_last
);

  localparam int DEPTH = 4;

  logic       drain_busy;
  logic       drain_pair;
  logic       page_read_enable;
  logic [7:0] page_read_address;
  logic       slot_read_enable;
  logic [7:0] slot_read_address;

  dce_lane_drain #(
    .FREQ_DEPTH (FREQ_DEPTH)
  ) u_drain (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .handoff             (handoff & ~drain_busy),
    .handoff_pair        (handoff_pair),
    .handoff_count       (handoff_count),
    .handoff_delta_bits  (handoff_delta_bits),
    .handoff_dict_bits   (handoff_dict_bits),
    .handoff_freq_bits   (handoff_freq_bits),
    .handoff_width       (handoff_width),
    .handoff_table_count (handoff_table_count),
    .handoff_table_value (handoff_table_value),
    .handoff_table_slot  (handoff_table_slot),
    .handoff_form_mask   (handoff_form_mask),
    .handoff_sequence    (handoff_sequence),
    .lane_id             (lane_id),
    .drain_busy          (drain_busy),
    .drain_pair          (drain_pair),
    .page_read_enable    (page_read_enable),
    .page_read_address   (page_read_address),
    .page_even_data      (page_even_data),
    .page_odd_data       (page_odd_data),
    .slot_read_enable    (slot_read_enable),
    .slot_read_address   (slot_read_address),
    .slot_read_data      (slot_read_data),
    .out_take            (out_take & out_valid),
    .out_data            (out_data),
    .out_valid           (out_valid),
    .out_last            (out_last)
  );

  // Fit zigzag codes to their width, which is at most 64
  always_comb begin
    assume (handoff_width <= 7'd64);
    if (u_drain.u_packer.word_a_zigzag)
      assume ((u_drain.u_packer.code_a_next >> u_drain.u_packer.word_a_width) == 65'd0);
    if (u_drain.u_packer.word_b_zigzag)
      assume ((u_drain.u_packer.code_b_next >> u_drain.u_packer.word_b_width) == 65'd0);
  end

  // Form the mutant's beat
  logic [511:0] forced_below;
  logic [511:0] mutant_beat;

  assign forced_below = u_drain.u_packer.below | (512'({64{1'b1}}) << (64 * FORCED_WORD));
  assign mutant_beat  = (forced_below & u_drain.u_packer.open_beat) | (~forced_below & u_drain.u_packer.rotated);

  // Mark the words that each queue entry loads from the packer
  logic [7:0] loads_beat [DEPTH];

  assign loads_beat[0] = {8{u_drain.u_out_queue.shift[0] | u_drain.u_out_queue.write[0]}} & ~u_drain.u_out_queue.g_entry[0].load_above;
  assign loads_beat[1] = {8{u_drain.u_out_queue.shift[1] | u_drain.u_out_queue.write[1]}} & ~u_drain.u_out_queue.g_entry[1].load_above;
  assign loads_beat[2] = {8{u_drain.u_out_queue.shift[2] | u_drain.u_out_queue.write[2]}} & ~u_drain.u_out_queue.g_entry[2].load_above;
  assign loads_beat[3] = {8{u_drain.u_out_queue.shift[3] | u_drain.u_out_queue.write[3]}} & ~u_drain.u_out_queue.g_entry[3].load_above;

  // Mark the steps in each stage from issue to the packer's fill
  logic [6:0] stage_valid;
  logic [6:0] stage_final;
  logic [3:0] steps_in_flight;
  logic       stages_empty;
  logic       issuing_phase;

  assign stage_valid = {u_drain.u_packer.chunk_valid, u_drain.u_packer.bits_valid, u_drain.u_packer.code_valid,
                        u_drain.word_valid,
                        u_drain.u_coder.read_header | u_drain.u_coder.read_table | u_drain.u_coder.read_values,
                        u_drain.step1_header | u_drain.step1_table | u_drain.step1_values,
                        u_drain.step0_header | u_drain.step0_table | u_drain.step0_values};
  assign stage_final = {u_drain.u_packer.chunk_final, u_drain.u_packer.bits_final, u_drain.u_packer.code_final,
                        u_drain.word_final, u_drain.u_coder.read_final, u_drain.step1_final, u_drain.step0_final};

  always_comb begin
    steps_in_flight = '0;
    for (int stage = 0; stage < 7; stage++)
      steps_in_flight = steps_in_flight + 4'(stage_valid[stage]);
  end

  assign stages_empty  = stage_valid == '0;
  assign issuing_phase = u_drain.phase == 3'd3 || u_drain.phase == 3'd4;

  // Track the bit offset of each stage's first code from the fill position
  logic [2:0] chunk_offset;
  logic [2:0] bits_offset;
  logic [2:0] code_offset;
  logic [2:0] word_offset;
  logic       final_past_word;

  assign chunk_offset = u_drain.u_packer.fill[2:0];
  assign bits_offset  = chunk_offset + (u_drain.u_packer.chunk_valid ? u_drain.u_packer.chunk_width[2:0] : 3'd0);
  assign code_offset  = bits_offset + (u_drain.u_packer.bits_valid ? u_drain.u_packer.bits_width[2:0] : 3'd0);
  assign word_offset  = code_offset + (u_drain.u_packer.code_valid ? u_drain.u_packer.code_width[2:0] : 3'd0);

  assign final_past_word = u_drain.flush_pending | |(stage_valid[6:4] & stage_final[6:4]);

  // Check after the first reset
  logic reset_done = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_done <= 1'b1;

  always_comb begin
    if (reset_done) begin
      // Compare every word that the queue loads from the packer
      for (int entry = 0; entry < DEPTH; entry++)
        for (int word = 0; word < 8; word++)
          if (loads_beat[entry][word])
            assert (u_drain.u_packer.beat_data[64*word +: 64] == mutant_beat[64*word +: 64]);

      // Count every step in flight
      assert (u_drain.in_flight == steps_in_flight);

      // Issue nothing behind a page's last step until its remainder has left
      for (int stage = 0; stage < 7; stage++)
        if (stage_final[stage])
          assert (stage_valid[stage] && !issuing_phase && (stage_valid & ((7'd1 << stage) - 7'd1)) == '0);
      if (u_drain.flush_pending)
        assert (stages_empty && !issuing_phase);

      // Keep each stage's offset on the fill position
      if (u_drain.u_packer.chunk_valid)
        assert (u_drain.u_packer.chunk_position == chunk_offset);
      if (u_drain.u_packer.bits_valid)
        assert (u_drain.u_packer.bits_position == bits_offset);
      if (u_drain.u_packer.code_valid)
        assert (u_drain.u_packer.code_a_shift == code_offset);
      assert (u_drain.u_packer.position == (final_past_word ? 3'd0 : word_offset));
      assert (u_drain.u_packer.fill_byte == 8'd1 << u_drain.u_packer.fill[5:3]);

      // Keep the queue's credit: every step in flight may add 130 bits
      if (u_drain.phase != 3'd0 || stage_valid[3:0] != '0)
        assert (u_drain.drain_busy);
      if (u_drain.drain_busy)
        assert (u_drain.page_width <= 7'd64);
      if (u_drain.word_valid)
        assert (u_drain.code_a_width <= 7'd65 && u_drain.code_b_width <= 7'd65);
      if (u_drain.u_packer.code_valid)
        assert (u_drain.u_packer.code_width <= 8'd130);
      if (u_drain.u_packer.bits_valid)
        assert (u_drain.u_packer.bits_width <= 8'd130);
      if (u_drain.u_packer.chunk_valid)
        assert (u_drain.u_packer.chunk_width <= 8'd130);
      assert (u_drain.reserved_bits == 11'd130 * ({7'd0, u_drain.in_flight} + 11'd2));
      assert (4'(u_drain.u_out_queue.occupancy) + 4'(u_drain.beat_push)
              + 4'((12'(u_drain.u_packer.fill) + 12'd130 * 12'(u_drain.in_flight)) >> 9) <= 4'(DEPTH));
      if (u_drain.credit_ok)
        assert (4'(u_drain.u_out_queue.occupancy) + 4'(u_drain.beat_push)
                + 4'((12'(u_drain.u_packer.fill) + 12'd130 * (12'(u_drain.in_flight) + 12'd1)) >> 9) <= 4'(DEPTH));

      // Keep the queue's fill marks and select copies on its count
      assert (u_drain.u_out_queue.occupancy <= 3'(DEPTH));
      assert (u_drain.u_out_queue.filled[DEPTH-1:0] == DEPTH'((1 << u_drain.u_out_queue.occupancy) - 1));
      assert (u_drain.u_out_queue.g_entry[0].load_above == {8{u_drain.u_out_queue.filled[1]}});
      assert (u_drain.u_out_queue.g_entry[1].load_above == {8{u_drain.u_out_queue.filled[2]}});
      assert (u_drain.u_out_queue.g_entry[2].load_above == {8{u_drain.u_out_queue.filled[3]}});
    end
  end

  // Reach a push that the forced word changes, also after a zigzag code
  logic forced_word_pushed;
  logic zigzag_packed = 1'b0;

  assign forced_word_pushed = reset_done && u_drain.beat_push && !u_drain.u_packer.word_below[FORCED_WORD]
                              && (loads_beat[0][FORCED_WORD] || loads_beat[1][FORCED_WORD]
                                  || loads_beat[2][FORCED_WORD] || loads_beat[3][FORCED_WORD]);

  always_ff @(posedge clk)
    if (reset_done && u_drain.word_valid
        && (u_drain.word_a_zigzag && u_drain.code_a_width != 7'd0 || u_drain.word_b_zigzag && u_drain.code_b_width != 7'd0))
      zigzag_packed <= 1'b1;

  always_comb begin
    cover (forced_word_pushed);
    cover (forced_word_pushed && zigzag_packed);
  end

endmodule

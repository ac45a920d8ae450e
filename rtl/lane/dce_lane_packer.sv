// Drain bit packer

module dce_lane_packer #(
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  word_valid,
  input  logic                  word_final,
  input  logic [63:0]           word_a,
  input  logic [63:0]           word_b,
  input  logic                  word_a_zigzag,
  input  logic                  word_b_zigzag,
  input  logic                  word_a_literal,
  input  logic                  word_b_literal,
  input  logic                  word_a_table,
  input  logic                  word_b_table,
  input  logic [INDEX_BITS-1:0] word_a_index,
  input  logic [INDEX_BITS-1:0] word_b_index,
  input  logic [63:0]           delta_a,
  input  logic [63:0]           delta_b,
  input  logic [63:16]          delta_a_less,
  input  logic [63:16]          delta_b_less,
  input  logic [2:1]            delta_a_borrow_in,
  input  logic [2:1]            delta_b_borrow_in,
  input  logic [1:0]            delta_a_borrow_out,
  input  logic [1:0]            delta_b_borrow_out,
  input  logic [6:0]            word_a_width,
  input  logic [6:0]            word_b_width,
  input  logic                  queue_room,
  output logic                  chunk_valid,
  output logic [8:0]            fill,
  output logic                  flush_pending,
  output logic                  beat_push,
  output logic                  beat_last,
  output logic [511:0]          beat_data
);

  // Resolve the borrow into the top block of a delta
  function automatic logic [63:0] delta_of(input logic [63:0] difference, input logic [63:16] less,
                                           input logic [2:1] borrow_in, input logic [1:0] borrow_out);
    logic [3:1]  block_borrow;
    logic [63:0] delta;
    block_borrow = {borrow_out[borrow_in[2]], borrow_in};
    delta[15:0]  = difference[15:0];
    for (int i = 1; i < 4; i++)
      delta[16*i +: 16] = block_borrow[i] ? less[16*i +: 16] : difference[16*i +: 16];
    return delta;
  endfunction

  // Form the codes
  function automatic logic [64:0] code_of(input logic [63:0] word, input logic zigzag, input logic literal,
                                          input logic table_code, input logic [INDEX_BITS-1:0] index,
                                          input logic [63:0] delta);
    if (zigzag)
      return {1'b0, delta[62:0], 1'b0} ^ {1'b0, {64{delta[63]}}};
    else if (literal)
      return {word, 1'b1};
    else if (table_code)
      return {(64 - INDEX_BITS)'(0), index, 1'b0};
    else
      return {1'b0, word};
  endfunction

  logic [64:0] code_a_next;
  logic [64:0] code_b_next;

  assign code_a_next = code_of(word_a, word_a_zigzag, word_a_literal, word_a_table, word_a_index,
                               delta_of(delta_a, delta_a_less, delta_a_borrow_in, delta_a_borrow_out));
  assign code_b_next = code_of(word_b, word_b_zigzag, word_b_literal, word_b_table, word_b_index,
                               delta_of(delta_b, delta_b_less, delta_b_borrow_in, delta_b_borrow_out));

  // Track the bit offset of the next code within a byte
  logic [2:0] position;
  logic [6:0] second_position;

  assign second_position = {4'd0, position} + word_a_width;

  always_ff @(posedge clk) begin
    if (!rst_n)
      position <= 3'd0;
    else if (word_valid && word_final)
      position <= 3'd0;
    else if (word_valid)
      position <= second_position[2:0] + word_b_width[2:0];
  end

  // Register the codes and their offsets
  // The byte offset of the second code is kept one-hot so that the join needs
  // no decoder in front of its widest multiplexer.
  logic        code_valid;
  logic        code_final;
  logic [64:0] code_a;
  logic [64:0] code_b;
  logic [2:0]  code_a_shift;
  logic [2:0]  code_b_shift;
  logic [9:0]  code_b_byte;
  logic [7:0]  code_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_final <= 1'b0;
    end else begin
      code_valid <= word_valid;
      code_final <= word_final;
    end
  end

  always_ff @(posedge clk) begin
    code_a       <= code_a_next;
    code_b       <= code_b_next;
    code_a_shift <= position;
    code_b_shift <= second_position[2:0];
    code_width   <= {1'b0, word_a_width} + {1'b0, word_b_width};
    for (int k = 0; k < 10; k++)
      code_b_byte[k] <= second_position[6:3] == 4'(k);
  end

  // Shift both codes within a byte
  logic        bits_valid;
  logic        bits_final;
  logic [71:0] bits_a;
  logic [71:0] bits_b;
  logic [9:0]  bits_b_byte;
  logic [7:0]  bits_width;
  logic [2:0]  bits_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_valid <= 1'b0;
      bits_final <= 1'b0;
    end else begin
      bits_valid <= code_valid;
      bits_final <= code_final;
    end
  end

  always_ff @(posedge clk) begin
    bits_a        <= {7'd0, code_a} << code_a_shift;
    bits_b        <= {7'd0, code_b} << code_b_shift;
    bits_b_byte   <= code_b_byte;
    bits_width    <= code_width;
    bits_position <= code_a_shift;
  end

  // Join the two codes into one chunk
  logic         chunk_final;
  logic [136:0] chunk;
  logic [136:0] bits_b_placed;
  logic [7:0]   chunk_width;
  logic [2:0]   chunk_position;

  always_comb begin
    bits_b_placed = '0;
    for (int k = 0; k < 10; k++)
      bits_b_placed = bits_b_placed | ({137{bits_b_byte[k]}} & ({65'd0, bits_b} << (8 * k)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk_final <= 1'b0;
    end else begin
      chunk_valid <= bits_valid;
      chunk_final <= bits_final;
    end
  end

  always_ff @(posedge clk) begin
    chunk          <= {65'd0, bits_a} | bits_b_placed;
    chunk_width    <= bits_width;
    chunk_position <= bits_position;
  end

  // Advance the fill position
  // The remainder of a page's last chunk leaves as a beat of its own once the
  // queue has room, so the issue credit does not have to reserve a beat for it.
  logic [9:0] fill_sum;
  logic       flush;
  logic       push_next;
  logic [7:0] fill_byte;

  assign fill_sum  = {1'b0, fill} + {2'b00, chunk_width};
  assign flush     = flush_pending & queue_room;
  assign push_next = flush | (chunk_valid & fill_sum[9]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= 9'd0;
      fill_byte     <= 8'd1;
      flush_pending <= 1'b0;
      beat_push     <= 1'b0;
    end else begin
      beat_push <= push_next;
      if (flush) begin
        fill          <= 9'd0;
        fill_byte     <= 8'd1;
        flush_pending <= 1'b0;
      end else if (chunk_valid) begin
        fill          <= fill_sum[8:0];
        fill_byte     <= 8'd1 << fill_sum[5:3];
        flush_pending <= chunk_final & (fill_sum[8:0] != 9'd0);
      end
    end
  end

  // Shift the chunk by whole bytes within a 64-bit word
  logic [192:0] shifted_next;
  logic [192:0] shifted;

  always_comb begin
    shifted_next = '0;
    for (int k = 0; k < 8; k++)
      shifted_next = shifted_next | ({193{fill_byte[k]}} & ({56'd0, chunk} << (8 * k)));
  end

  always_ff @(posedge clk) begin
    shifted   <= shifted_next;
    beat_last <= flush | (chunk_final & fill_sum == 10'd512);
  end

  // Decode the start position for the merge
  // A source word is selected only where the chunk reaches it. The reach term
  // also keeps the 32 selects distinct, so each one drives a single 64-bit word
  // and its buffer tree stays shallow. For the same reason the open beat has
  // its own word masks, which already drop the bits of a beat being pushed.
  logic [8:0]  reach;
  logic [31:0] source_select;
  logic [7:0]  word_below;
  logic [7:0]  word_equal;
  logic [7:0]  keep_below;
  logic [7:0]  keep_equal;
  logic [63:0] bit_below;

  assign reach = {3'd0, fill[5:0]} + {1'b0, chunk_width};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 4; j++)
        source_select[4*k + j] <= fill[8:6] == 3'((k - j) & 7) && reach > 9'(64 * j);
    for (int i = 0; i < 8; i++) begin
      word_below[i] <= 3'(i) < fill[8:6];
      word_equal[i] <= 3'(i) == fill[8:6];
      keep_below[i] <= 3'(i) < fill[8:6] && !push_next;
      keep_equal[i] <= 3'(i) == fill[8:6] && !push_next;
    end
    for (int j = 0; j < 64; j++)
      bit_below[j] <= 6'(j) < fill[5:0];
  end

  // Rotate by whole words to the start position
  logic [255:0] shifted_words;
  logic [511:0] rotated;

  assign shifted_words = {63'd0, shifted};

  always_comb begin
    rotated = '0;
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 4; j++)
        rotated[64*k +: 64] = rotated[64*k +: 64] | ({64{source_select[4*k + j]}} & shifted_words[64*j +: 64]);
  end

  // Merge into the open beat
  logic [511:0] below;
  logic [511:0] keep;
  logic [511:0] open_beat;

  always_comb begin
    for (int k = 0; k < 512; k++) begin
      below[k] = word_below[k/64] | (word_equal[k/64] & bit_below[k%64]);
      keep[k]  = keep_below[k/64] | (keep_equal[k/64] & bit_below[k%64]);
    end
  end

  assign beat_data = (below & open_beat) | (~below & rotated);

  always_ff @(posedge clk) begin
    open_beat <= (keep & open_beat) | (~keep & rotated);
  end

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

  fill_byte_one_hot: assert property (@(posedge clk) disable iff (!rst_n || !checking) fill_byte == 8'd1 << fill[5:3]);

  // The merge masks have no reset, so they agree from the second edge after it
  keep_on_push: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    $past(rst_n) |-> keep == (beat_push ? '0 : below));

  chunk_at_fill: assert property (@(posedge clk) disable iff (!rst_n || !checking) !chunk_valid || chunk_position == fill[2:0]);

endmodule

// Drain bit packer

module dce_lane_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic         word_final,
  input  logic [63:0]  word_a,
  input  logic [63:0]  word_b,
  input  logic         word_a_zigzag,
  input  logic         word_b_zigzag,
  input  logic         word_a_literal,
  input  logic         word_b_literal,
  input  logic [31:0]  word_a_subtrahend,
  input  logic [31:0]  word_b_subtrahend,
  input  logic         word_a_borrow,
  input  logic         word_b_borrow,
  input  logic [6:0]   word_a_width,
  input  logic [6:0]   word_b_width,
  input  logic         queue_room,
  output logic         chunk_valid,
  output logic [8:0]   fill,
  output logic         flush_pending,
  output logic         beat_push,
  output logic         beat_last,
  output logic [511:0] beat_data
);

  // Form the codes, finishing the high half of a delta
  function automatic logic [64:0] code_of(input logic [63:0] word, input logic zigzag, input logic literal,
                                          input logic [31:0] subtrahend, input logic borrow);
    logic [63:0] delta;
    delta = {word[63:32] - subtrahend - {31'd0, borrow}, word[31:0]};
    if (zigzag)
      return {1'b0, delta[62:0], 1'b0} ^ {1'b0, {64{delta[63]}}};
    else if (literal)
      return {word, 1'b1};
    else
      return {1'b0, word};
  endfunction

  logic        code_valid;
  logic        code_final;
  logic [64:0] code_a;
  logic [64:0] code_b;
  logic [6:0]  code_a_width;
  logic [6:0]  code_b_width;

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
    code_a       <= code_of(word_a, word_a_zigzag, word_a_literal, word_a_subtrahend, word_a_borrow);
    code_b       <= code_of(word_b, word_b_zigzag, word_b_literal, word_b_subtrahend, word_b_borrow);
    code_a_width <= word_a_width;
    code_b_width <= word_b_width;
  end

  // Join the two codes into one chunk
  logic         chunk_final;
  logic [129:0] chunk;
  logic [7:0]   chunk_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk_final <= 1'b0;
    end else begin
      chunk_valid <= code_valid;
      chunk_final <= code_final;
    end
  end

  always_ff @(posedge clk) begin
    chunk       <= {65'd0, code_a} | ({65'd0, code_b} << code_a_width);
    chunk_width <= {1'b0, code_a_width} + {1'b0, code_b_width};
  end

  // Advance the fill position
  // The remainder of a page's last chunk leaves as a beat of its own once the
  // queue has room, so the issue credit does not have to reserve a beat for it.
  logic [9:0] fill_sum;
  logic       flush;

  assign fill_sum = {1'b0, fill} + {2'b00, chunk_width};
  assign flush    = flush_pending & queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= 9'd0;
      flush_pending <= 1'b0;
      beat_push     <= 1'b0;
    end else begin
      beat_push <= flush | (chunk_valid & fill_sum[9]);
      if (flush) begin
        fill          <= 9'd0;
        flush_pending <= 1'b0;
      end else if (chunk_valid) begin
        fill          <= fill_sum[8:0];
        flush_pending <= chunk_final & (fill_sum[8:0] != 9'd0);
      end
    end
  end

  // Shift the chunk within a 64-bit word
  logic [192:0] shifted;
  logic [8:0]   start;

  always_ff @(posedge clk) begin
    shifted   <= {63'd0, chunk} << fill[5:0];
    start     <= fill;
    beat_last <= flush | (chunk_final & fill_sum == 10'd512);
  end

  // Rotate by whole words to the start position
  logic [511:0] rotate_stage [4];

  assign rotate_stage[0] = {319'd0, shifted};

  for (genvar k = 0; k < 3; k++) begin : g_rotate
    assign rotate_stage[k+1] = start[6+k]
                             ? {rotate_stage[k][511-64*2**k:0], rotate_stage[k][511:512-64*2**k]}
                             : rotate_stage[k];
  end

  // Decode the bits below the start position
  logic [7:0]   high_below;
  logic [7:0]   high_equal;
  logic [7:0]   middle_below;
  logic [7:0]   middle_equal;
  logic [7:0]   low_below;
  logic [63:0]  inner_below;
  logic [511:0] below;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      high_below[i]   = 3'(i) < start[8:6];
      high_equal[i]   = 3'(i) == start[8:6];
      middle_below[i] = 3'(i) < start[5:3];
      middle_equal[i] = 3'(i) == start[5:3];
      low_below[i]    = 3'(i) < start[2:0];
    end
    for (int j = 0; j < 64; j++)
      inner_below[j] = middle_below[j/8] | (middle_equal[j/8] & low_below[j%8]);
    for (int k = 0; k < 512; k++)
      below[k] = high_below[k/64] | (high_equal[k/64] & inner_below[k%64]);
  end

  // Merge into the open beat
  logic [511:0] open_beat;

  assign beat_data = (below & open_beat) | (~below & rotate_stage[3]);

  always_ff @(posedge clk) begin
    if (beat_push)
      open_beat <= rotate_stage[3];
    else
      open_beat <= beat_data;
  end

endmodule

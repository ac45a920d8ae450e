// Drain code words

module dce_lane_coder #(
  parameter int FREQ_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               form,
  input  logic [6:0]               width,
  input  logic [4:0]               table_count,
  input  logic [64*FREQ_DEPTH-1:0] table_value,
  input  logic [9*FREQ_DEPTH-1:0]  table_slot,
  input  logic [63:0]              header,
  input  logic                     step_header,
  input  logic                     step_table,
  input  logic                     step_values,
  input  logic                     step_final,
  input  logic [7:0]               step_index,
  input  logic                     step_has_b,
  input  logic [63:0]              even_data,
  input  logic [63:0]              odd_data,
  input  logic [31:0]              slot_data,
  output logic                     code_valid,
  output logic                     code_final,
  output logic [63:0]              word_a,
  output logic [63:0]              word_b,
  output logic                     word_a_zigzag,
  output logic                     word_b_zigzag,
  output logic                     word_a_literal,
  output logic                     word_b_literal,
  output logic [31:0]              word_a_subtrahend,
  output logic [31:0]              word_b_subtrahend,
  output logic                     word_a_borrow,
  output logic                     word_b_borrow,
  output logic [6:0]               code_a_width,
  output logic [6:0]               code_b_width
);

  localparam int INDEX_BITS = $clog2(FREQ_DEPTH);
  localparam int PAIRS = (FREQ_DEPTH + 1) / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam logic [6:0] TABLE_CODE_WIDTH = 7'(INDEX_BITS + 1);

  localparam logic [1:0] FORM_DELTA = 2'd0;
  localparam logic [1:0] FORM_DICT  = 2'd1;

  // Read data and step registers
  logic        read_header;
  logic        read_table;
  logic        read_values;
  logic        read_final;
  logic [7:0]  read_index;
  logic        read_has_b;
  logic [63:0] even;
  logic [63:0] odd;
  // Bits 15:11 and 31:27 of a slot word are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] slots;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_header <= 1'b0;
      read_table  <= 1'b0;
      read_values <= 1'b0;
      read_final  <= 1'b0;
    end else begin
      read_header <= step_header;
      read_table  <= step_table;
      read_values <= step_values;
      read_final  <= step_final;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= step_index;
    read_has_b <= step_has_b;
    even       <= even_data;
    odd        <= odd_data;
    slots      <= slot_data;
  end

  logic step_valid;

  assign step_valid = read_header | read_table | read_values;

  // Keep the previous odd value for the next even delta
  logic [63:0] previous_odd;

  always_ff @(posedge clk) begin
    if (read_values)
      previous_odd <= odd;
  end

  // Low halves of the deltas
  // The high halves are subtracted in the packer's code stage with the borrow,
  // to keep a full 64-bit subtraction out of one cycle.
  logic        first;
  logic [32:0] even_delta_low;
  logic [32:0] odd_delta_low;

  assign first          = read_index == 8'd0;
  assign even_delta_low = {1'b0, even[31:0]} - {1'b0, previous_odd[31:0]};
  assign odd_delta_low  = {1'b0, odd[31:0]} - {1'b0, even[31:0]};

  // Select the table pair
  logic [128*PAIRS-1:0] table_pairs;
  logic [63:0]          table_a;
  logic [63:0]          table_b;

  assign table_pairs = (128*PAIRS)'(table_value);

  always_comb begin
    table_a = '0;
    table_b = '0;
    for (int j = 0; j < PAIRS; j++) begin
      table_a = table_a | ({64{read_index[PAIR_BITS-1:0] == PAIR_BITS'(j)}} & table_pairs[128*j +: 64]);
      table_b = table_b | ({64{read_index[PAIR_BITS-1:0] == PAIR_BITS'(j)}} & table_pairs[128*j + 64 +: 64]);
    end
  end

  // Look up both slot entries in the table
  logic [FREQ_DEPTH-1:0]  entry_valid;
  logic [10:0]            slot_a;
  logic [10:0]            slot_b;
  logic                   found_a;
  logic                   found_b;
  logic [INDEX_BITS-1:0]  index_a;
  logic [INDEX_BITS-1:0]  index_b;

  always_comb begin
    for (int i = 0; i < FREQ_DEPTH; i++)
      entry_valid[i] = 5'(i) < table_count;
  end

  assign slot_a = slots[10:0];
  assign slot_b = slots[26:16];

  dce_lane_table_lookup #(
    .FREQ_DEPTH (FREQ_DEPTH)
  ) u_lookup_a (
    .has_slot    (slot_a[10]),
    .slot        (slot_a[8:0]),
    .table_slot  (table_slot),
    .entry_valid (entry_valid),
    .found       (found_a),
    .index       (index_a)
  );

  dce_lane_table_lookup #(
    .FREQ_DEPTH (FREQ_DEPTH)
  ) u_lookup_b (
    .has_slot    (slot_b[10]),
    .slot        (slot_b[8:0]),
    .table_slot  (table_slot),
    .entry_valid (entry_valid),
    .found       (found_b),
    .index       (index_b)
  );

  // Select the words of both codes
  logic [63:0] word_a_next;
  logic [63:0] word_b_next;
  logic        word_a_zigzag_next;
  logic        word_b_zigzag_next;
  logic        word_a_literal_next;
  logic        word_b_literal_next;
  logic [6:0]  code_a_width_next;
  logic [6:0]  code_b_width_next;

  always_comb begin
    word_a_next         = '0;
    word_b_next         = '0;
    word_a_zigzag_next  = 1'b0;
    word_b_zigzag_next  = 1'b0;
    word_a_literal_next = 1'b0;
    word_b_literal_next = 1'b0;
    code_a_width_next   = 7'd0;
    code_b_width_next   = 7'd0;

    if (read_header) begin
      word_a_next       = header;
      code_a_width_next = 7'd64;
    end

    if (read_table) begin
      word_a_next       = table_a;
      code_a_width_next = 7'd64;
      if (read_has_b) begin
        word_b_next       = table_b;
        code_b_width_next = 7'd64;
      end
    end

    if (read_values) begin
      if (form == FORM_DELTA) begin
        if (first) begin
          word_a_next       = even;
          code_a_width_next = 7'd64;
        end else begin
          word_a_next        = {even[63:32], even_delta_low[31:0]};
          word_a_zigzag_next = 1'b1;
          code_a_width_next  = width;
        end
        if (read_has_b) begin
          word_b_next        = {odd[63:32], odd_delta_low[31:0]};
          word_b_zigzag_next = 1'b1;
          code_b_width_next  = width;
        end
      end else if (form == FORM_DICT) begin
        if (slot_a[9]) begin
          word_a_next       = {54'd0, slot_a[1:0], slot_a[8:2], 1'b0};
          code_a_width_next = 7'd10;
        end else begin
          word_a_next         = even;
          word_a_literal_next = 1'b1;
          code_a_width_next   = 7'd65;
        end
        if (read_has_b) begin
          if (slot_b[9]) begin
            word_b_next       = {54'd0, slot_b[1:0], slot_b[8:2], 1'b0};
            code_b_width_next = 7'd10;
          end else begin
            word_b_next         = odd;
            word_b_literal_next = 1'b1;
            code_b_width_next   = 7'd65;
          end
        end
      end else begin
        if (found_a) begin
          word_a_next       = {(63 - INDEX_BITS)'(0), index_a, 1'b0};
          code_a_width_next = TABLE_CODE_WIDTH;
        end else begin
          word_a_next         = even;
          word_a_literal_next = 1'b1;
          code_a_width_next   = 7'd65;
        end
        if (read_has_b) begin
          if (found_b) begin
            word_b_next       = {(63 - INDEX_BITS)'(0), index_b, 1'b0};
            code_b_width_next = TABLE_CODE_WIDTH;
          end else begin
            word_b_next         = odd;
            word_b_literal_next = 1'b1;
            code_b_width_next   = 7'd65;
          end
        end
      end
    end
  end

  // Word registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_final <= 1'b0;
    end else begin
      code_valid <= step_valid;
      code_final <= read_final;
    end
  end

  always_ff @(posedge clk) begin
    word_a         <= word_a_next;
    word_b         <= word_b_next;
    word_a_zigzag  <= word_a_zigzag_next;
    word_b_zigzag  <= word_b_zigzag_next;
    word_a_literal <= word_a_literal_next;
    word_b_literal <= word_b_literal_next;
    code_a_width   <= code_a_width_next;
    code_b_width   <= code_b_width_next;
  end

  always_ff @(posedge clk) begin
    word_a_subtrahend <= previous_odd[63:32];
    word_b_subtrahend <= even[63:32];
    word_a_borrow     <= even_delta_low[32];
    word_b_borrow     <= odd_delta_low[32];
  end

endmodule

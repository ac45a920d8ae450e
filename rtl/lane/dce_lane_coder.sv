// Drain code words

module dce_lane_coder #(
  parameter int FREQ_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    form,
  input  logic [6:0]                    width,
  input  logic [4:0]                    table_count,
  input  logic [64*FREQ_DEPTH-1:0]      table_value,
  input  logic [9*FREQ_DEPTH-1:0]       table_slot,
  input  logic [63:0]                   header,
  input  logic                          step_header,
  input  logic                          step_table,
  input  logic                          step_values,
  input  logic                          step_final,
  input  logic [7:0]                    step_index,
  input  logic                          step_has_b,
  input  logic [63:0]                   even_data,
  input  logic [63:0]                   odd_data,
  input  logic [31:0]                   slot_data,
  output logic                          code_valid,
  output logic                          code_final,
  output logic [63:0]                   word_a,
  output logic [63:0]                   word_b,
  output logic                          word_a_zigzag,
  output logic                          word_b_zigzag,
  output logic                          word_a_literal,
  output logic                          word_b_literal,
  output logic                          word_a_table,
  output logic                          word_b_table,
  output logic [$clog2(FREQ_DEPTH)-1:0] word_a_index,
  output logic [$clog2(FREQ_DEPTH)-1:0] word_b_index,
  output logic [63:0]                   delta_a,
  output logic [63:0]                   delta_b,
  output logic [63:16]                  delta_a_less,
  output logic [63:16]                  delta_b_less,
  output logic [2:1]                    delta_a_borrow_in,
  output logic [2:1]                    delta_b_borrow_in,
  output logic [1:0]                    delta_a_borrow_out,
  output logic [1:0]                    delta_b_borrow_out,
  output logic [6:0]                    code_a_width,
  output logic [6:0]                    code_b_width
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
  logic        read_first;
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
    read_first <= step_index == 8'd0;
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

  // Subtract in 16-bit blocks
  // Every block above the lowest is also formed one less, for a borrow from
  // below. The borrows into the two lower blocks are resolved here and the
  // one into the top block in the packer's code stage, so no carry ripples
  // across more than 32 bits in either stage.
  logic [63:0]  even_difference;
  logic [63:0]  odd_difference;
  logic [63:16] even_less;
  logic [63:16] odd_less;
  logic [2:0]   even_borrow;
  logic [2:0]   odd_borrow;
  logic [2:1]   even_less_borrow;
  logic [2:1]   odd_less_borrow;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [16:0] even_block;
      logic [16:0] odd_block;
      logic [16:0] even_block_less;
      logic [16:0] odd_block_less;

      even_block      = {1'b0, even[16*i +: 16]} - {1'b0, previous_odd[16*i +: 16]};
      odd_block       = {1'b0, odd[16*i +: 16]} - {1'b0, even[16*i +: 16]};
      even_block_less = {1'b0, even[16*i +: 16]} + {1'b0, ~previous_odd[16*i +: 16]};
      odd_block_less  = {1'b0, odd[16*i +: 16]} + {1'b0, ~even[16*i +: 16]};

      even_difference[16*i +: 16] = even_block[15:0];
      odd_difference[16*i +: 16]  = odd_block[15:0];
      if (i > 0) begin
        even_less[16*i +: 16] = even_block_less[15:0];
        odd_less[16*i +: 16]  = odd_block_less[15:0];
      end
      if (i < 3) begin
        even_borrow[i] = even_block[16];
        odd_borrow[i]  = odd_block[16];
      end
      if (i > 0 && i < 3) begin
        even_less_borrow[i] = !even_block_less[16];
        odd_less_borrow[i]  = !odd_block_less[16];
      end
    end
  end

  // Decode the word sources a cycle ahead
  // Each source gets a select register of its own, so that no decoder sits
  // behind the step registers in front of the 64-bit word multiplexers.
  logic             use_table_b;
  logic             use_even;
  logic             use_odd;
  logic             use_dict_a;
  logic             use_dict_b;
  logic [PAIRS-1:0] use_pair [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_table_b <= 1'b0;
      use_even    <= 1'b0;
      use_odd     <= 1'b0;
      use_dict_a  <= 1'b0;
      use_dict_b  <= 1'b0;
    end else begin
      use_table_b <= step_table & step_has_b;
      use_even    <= step_values & (form == FORM_DELTA ? step_index == 8'd0 : form != FORM_DICT);
      use_odd     <= step_values & step_has_b & form != FORM_DELTA & form != FORM_DICT;
      use_dict_a  <= step_values & form == FORM_DICT;
      use_dict_b  <= step_values & step_has_b & form == FORM_DICT;
    end
  end

  // Copy the pair select for every 32 bits of a pair
  // The copies are kept apart in synthesis, so each drives a short buffer
  // tree.
  for (genvar c = 0; c < 4; c++) begin : g_pair_copy
    logic [PAIRS-1:0] pair_select;

    for (genvar j = 0; j < PAIRS; j++) begin : g_pair
      (* keep *) always_ff @(posedge clk) begin
        pair_select[j] <= step_index[PAIR_BITS-1:0] == PAIR_BITS'(j);
      end
    end

    assign use_pair[c] = pair_select;
  end

  // Select the table pair
  logic [128*PAIRS-1:0] table_pairs;
  logic [63:0]          table_a;
  logic [63:0]          table_b;

  assign table_pairs = (128*PAIRS)'(table_value);

  always_comb begin
    table_a = '0;
    table_b = '0;
    for (int j = 0; j < PAIRS; j++) begin
      table_a[31:0]  = table_a[31:0] | ({32{use_pair[0][j]}} & table_pairs[128*j +: 32]);
      table_a[63:32] = table_a[63:32] | ({32{use_pair[1][j]}} & table_pairs[128*j + 32 +: 32]);
      table_b[31:0]  = table_b[31:0] | ({32{use_pair[2][j]}} & table_pairs[128*j + 64 +: 32]);
      table_b[63:32] = table_b[63:32] | ({32{use_pair[3][j]}} & table_pairs[128*j + 96 +: 32]);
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
  logic [63:0] hit_code_a;
  logic [63:0] hit_code_b;
  logic [63:0] word_a_next;
  logic [63:0] word_b_next;

  assign hit_code_a = {54'd0, slot_a[1:0], slot_a[8:2], 1'b0};
  assign hit_code_b = {54'd0, slot_b[1:0], slot_b[8:2], 1'b0};

  assign word_a_next = ({64{read_header}} & header)
                     | ({64{read_table}} & table_a)
                     | ({64{use_even | (use_dict_a & !slot_a[9])}} & even)
                     | ({64{use_dict_a & slot_a[9]}} & hit_code_a);
  assign word_b_next = ({64{use_table_b}} & table_b)
                     | ({64{use_odd | (use_dict_b & !slot_b[9])}} & odd)
                     | ({64{use_dict_b & slot_b[9]}} & hit_code_b);

  // Mark the code kinds and widths
  logic        word_a_zigzag_next;
  logic        word_b_zigzag_next;
  logic        word_a_literal_next;
  logic        word_b_literal_next;
  logic        word_a_table_next;
  logic        word_b_table_next;
  logic [6:0]  code_a_width_next;
  logic [6:0]  code_b_width_next;

  always_comb begin
    word_a_zigzag_next  = 1'b0;
    word_b_zigzag_next  = 1'b0;
    word_a_literal_next = 1'b0;
    word_b_literal_next = 1'b0;
    word_a_table_next   = 1'b0;
    word_b_table_next   = 1'b0;
    code_a_width_next   = 7'd0;
    code_b_width_next   = 7'd0;

    if (read_header)
      code_a_width_next = 7'd64;

    if (read_table) begin
      code_a_width_next = 7'd64;
      if (read_has_b)
        code_b_width_next = 7'd64;
    end

    if (read_values) begin
      if (form == FORM_DELTA) begin
        if (read_first) begin
          code_a_width_next = 7'd64;
        end else begin
          word_a_zigzag_next = 1'b1;
          code_a_width_next  = width;
        end
        if (read_has_b) begin
          word_b_zigzag_next = 1'b1;
          code_b_width_next  = width;
        end
      end else if (form == FORM_DICT) begin
        if (slot_a[9]) begin
          code_a_width_next = 7'd10;
        end else begin
          word_a_literal_next = 1'b1;
          code_a_width_next   = 7'd65;
        end
        if (read_has_b) begin
          if (slot_b[9]) begin
            code_b_width_next = 7'd10;
          end else begin
            word_b_literal_next = 1'b1;
            code_b_width_next   = 7'd65;
          end
        end
      end else begin
        // Keep the value as the word, the packer turns a found slot into its table code
        if (found_a) begin
          word_a_table_next = 1'b1;
          code_a_width_next = TABLE_CODE_WIDTH;
        end else begin
          word_a_literal_next = 1'b1;
          code_a_width_next   = 7'd65;
        end
        if (read_has_b) begin
          if (found_b) begin
            word_b_table_next = 1'b1;
            code_b_width_next = TABLE_CODE_WIDTH;
          end else begin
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
    word_a_table   <= word_a_table_next;
    word_b_table   <= word_b_table_next;
    word_a_index   <= index_a;
    word_b_index   <= index_b;
    code_a_width   <= code_a_width_next;
    code_b_width   <= code_b_width_next;
  end

  always_ff @(posedge clk) begin
    delta_a             <= even_difference;
    delta_b             <= odd_difference;
    delta_a_less        <= even_less;
    delta_b_less        <= odd_less;
    delta_a_borrow_in   <= {even_borrow[0] ? even_less_borrow[1] : even_borrow[1], even_borrow[0]};
    delta_b_borrow_in   <= {odd_borrow[0] ? odd_less_borrow[1] : odd_borrow[1], odd_borrow[0]};
    delta_a_borrow_out  <= {even_less_borrow[2], even_borrow[2]};
    delta_b_borrow_out  <= {odd_less_borrow[2], odd_borrow[2]};
  end

endmodule

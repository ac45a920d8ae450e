// Majalengka-DCE lane

module dce_lane #(
  parameter int FREQ_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   lane_id,

  input  logic [63:0]  in_value,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [2:0]   cfg_form_mask,
  input  logic [15:0]  cfg_seq_base,
  input  logic         cfg_seq_load,
  output logic         in_room,
  output logic         in_page_free,

  output logic [511:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_take,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan and test mode are connected when scan is inserted
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic         rst_n;
  logic [2:0]   lane_id_q;
  logic [63:0]  l0_value;
  logic         l0_valid;
  logic         l0_last;
  logic [2:0]   cfg_form_mask_q;
  logic [15:0]  cfg_seq_base_q;
  logic         cfg_seq_load_q;
  logic         out_take_q;

  logic         page_start;
  logic [8:0]   fill_position;
  logic         fill_pair;
  logic         l1_valid;
  logic         l1_first;
  logic         l2_valid;
  logic         l2_first;
  logic         l2_last;
  logic [8:0]   l2_position;
  logic         l2_pair;

  logic [6:0]   l0_set;
  logic [255:0] way_values;
  logic [63:0]  l1_value;
  logic [6:0]   l1_set;
  logic [3:0]   match;
  logic [3:0]   forward_select;
  logic [3:0]   write_select;
  logic         hit;
  logic         allocate;
  logic [3:0]   value_write_enable;
  logic [63:0]  l2_value;
  logic [6:0]   l2_set;
  logic [1:0]   l2_way;
  logic         l2_hit;
  logic         l2_has_slot;

  // verilator lint_off UNUSEDSIGNAL
  // Bits 15:10 of every way field are never read
  logic [63:0]  count_word;
  // verilator lint_on UNUSEDSIGNAL
  logic         count_write_enable;
  logic [63:0]  count_write_data;
  logic [63:0]  count_write_mask;
  logic [9:0]   l2_count;

  logic [6:0]   width_max;
  logic [64*FREQ_DEPTH-1:0] table_values;
  logic [9*FREQ_DEPTH-1:0]  table_slots;
  logic [4:0]   table_count;
  logic         table_change;
  logic         table_grow;
  logic [9:0]   page_count;
  logic [6:0]   page_width;
  logic [15:0]  delta_bits;
  logic [15:0]  dict_bits;
  logic [15:0]  freq_bits;

  logic         handoff;
  logic         handoff_pair;
  logic [2:0]   handoff_form_mask;
  logic [15:0]  handoff_sequence;

  logic         drain_busy;
  logic         drain_pair;
  logic         page_read_enable;
  logic [7:0]   page_read_address;
  logic         slot_read_enable;
  logic [7:0]   slot_read_address;

  logic [1:0]   page_write_even;
  logic [1:0]   page_write_odd;
  logic [7:0]   page_write_address;
  logic [1:0]   slot_write_enable;
  logic [7:0]   slot_write_address;
  logic [31:0]  slot_write_data;

  logic [1:0]   even_enable;
  logic [1:0]   odd_enable;
  logic [7:0]   page_address [2];
  logic [1:0]   slot_enable;
  logic [7:0]   slot_address [2];
  logic [63:0]  even_data [2];
  logic [63:0]  odd_data [2];
  logic [31:0]  slot_data [2];

  // Register the reset
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Register the inputs (L0)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l0_valid <= 1'b0;
      cfg_seq_load_q <= 1'b0;
      out_take_q <= 1'b0;
    end else begin
      l0_valid <= in_valid;
      cfg_seq_load_q <= cfg_seq_load;
      out_take_q <= out_take;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_id_q <= lane_id;
    l0_value <= in_value;
    l0_last <= in_last;
    cfg_form_mask_q <= cfg_form_mask;
    cfg_seq_base_q <= cfg_seq_base;
  end

  // Control pages, room and hand-off
  dce_lane_page_control u_page_control (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .value_valid      (l0_valid),
    .value_last       (l0_last),
    .cfg_form_mask    (cfg_form_mask_q),
    .cfg_seq_base     (cfg_seq_base_q),
    .cfg_seq_load     (cfg_seq_load_q),
    .drain_busy       (drain_busy),
    .page_start       (page_start),
    .fill_position    (fill_position),
    .fill_pair        (fill_pair),
    .l1_valid         (l1_valid),
    .l1_first         (l1_first),
    .l2_valid         (l2_valid),
    .l2_first         (l2_first),
    .l2_last          (l2_last),
    .l2_position      (l2_position),
    .l2_pair          (l2_pair),
    .handoff          (handoff),
    .handoff_pair     (handoff_pair),
    .handoff_form_mask(handoff_form_mask),
    .handoff_sequence (handoff_sequence),
    .in_room          (in_room),
    .in_page_free     (in_page_free)
  );

  // Hash the value (L1)
  dce_lane_hash u_hash (
    .value(l0_value),
    .set  (l0_set)
  );

  // Look up and allocate (L1, L2)
  dce_lane_lookup u_lookup (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .value_valid       (l0_valid),
    .page_start        (page_start),
    .value             (l0_value),
    .set               (l0_set),
    .l1_valid          (l1_valid),
    .l1_first          (l1_first),
    .l2_valid          (l2_valid),
    .way_values        (way_values),
    .l1_value          (l1_value),
    .l1_set            (l1_set),
    .match             (match),
    .forward_select    (forward_select),
    .write_select      (write_select),
    .hit               (hit),
    .allocate          (allocate),
    .value_write_enable(value_write_enable),
    .l2_value          (l2_value),
    .l2_set            (l2_set),
    .l2_way            (l2_way),
    .l2_hit            (l2_hit),
    .l2_has_slot       (l2_has_slot)
  );

  // Update the count (L2)
  dce_lane_count u_count (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .l1_valid          (l1_valid),
    .count_word        (count_word),
    .match             (match),
    .forward_select    (forward_select),
    .write_select      (write_select),
    .hit               (hit),
    .allocate          (allocate),
    .count_write_enable(count_write_enable),
    .count_write_data  (count_write_data),
    .count_write_mask  (count_write_mask),
    .l2_count          (l2_count)
  );

  // Dictionary memories
  for (genvar way = 0; way < 4; way++) begin : g_dict_way
    dce_dict_ram u_dict_way (
      .clk          (core_clk),
      .read_enable  (l0_valid),
      .read_address (l0_set),
      .read_data    (way_values[64*way +: 64]),
      .write_enable (value_write_enable[way]),
      .write_address(l1_set),
      .write_data   (l1_value),
      .write_mask   ({64{1'b1}})
    );
  end

  dce_dict_ram u_dict_count (
    .clk          (core_clk),
    .read_enable  (l0_valid),
    .read_address (l0_set),
    .read_data    (count_word),
    .write_enable (count_write_enable),
    .write_address(l1_set),
    .write_data   (count_write_data),
    .write_mask   (count_write_mask)
  );

  // Track delta widths (L1, L2)
  dce_lane_delta u_delta (
    .clk           (core_clk),
    .value         (l0_value),
    .previous_value(l1_value),
    .l1_valid      (l1_valid),
    .l1_first      (l1_first),
    .width_max     (width_max)
  );

  // Order the most referenced entries (L3)
  dce_lane_freq_table #(
    .FREQ_DEPTH(FREQ_DEPTH)
  ) u_freq_table (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .update_valid(l2_valid & l2_has_slot),
    .page_first  (l2_valid & l2_first),
    .value       (l2_value),
    .slot        ({l2_set, l2_way}),
    .count       (l2_count),
    .table_values(table_values),
    .table_slots (table_slots),
    .table_count (table_count),
    .table_change(table_change),
    .table_grow  (table_grow)
  );

  // Size the three forms (L3)
  dce_lane_estimate #(
    .FREQ_DEPTH(FREQ_DEPTH)
  ) u_estimate (
    .clk         (core_clk),
    .l2_valid    (l2_valid),
    .l2_first    (l2_first),
    .l2_position (l2_position),
    .l2_hit      (l2_hit),
    .width_max   (width_max),
    .table_change(table_change),
    .table_grow  (table_grow),
    .page_count  (page_count),
    .page_width  (page_width),
    .delta_bits  (delta_bits),
    .dict_bits   (dict_bits),
    .freq_bits   (freq_bits)
  );

  // Write values and slot entries
  dce_lane_page_writer u_page_writer (
    .value_valid  (l0_valid),
    .fill_position(fill_position),
    .fill_pair    (fill_pair),
    .write_even   (page_write_even),
    .write_odd    (page_write_odd),
    .write_address(page_write_address)
  );

  dce_lane_slot_writer u_slot_writer (
    .clk          (core_clk),
    .l2_valid     (l2_valid),
    .l2_last      (l2_last),
    .l2_position  (l2_position),
    .l2_pair      (l2_pair),
    .l2_set       (l2_set),
    .l2_way       (l2_way),
    .l2_hit       (l2_hit),
    .l2_has_slot  (l2_has_slot),
    .write_enable (slot_write_enable),
    .write_address(slot_write_address),
    .write_data   (slot_write_data)
  );

  // Share each pair between writer and drain
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    dce_lane_ram_owner #(
      .PAIR(1'(pair))
    ) u_owner (
      .clk               (core_clk),
      .rst_n             (rst_n),
      .drain_busy        (drain_busy),
      .drain_pair        (drain_pair),
      .page_write_even   (page_write_even[pair]),
      .page_write_odd    (page_write_odd[pair]),
      .page_write_address(page_write_address),
      .page_read_enable  (page_read_enable),
      .page_read_address (page_read_address),
      .slot_write_enable (slot_write_enable[pair]),
      .slot_write_address(slot_write_address),
      .slot_read_enable  (slot_read_enable),
      .slot_read_address (slot_read_address),
      .even_enable       (even_enable[pair]),
      .odd_enable        (odd_enable[pair]),
      .page_address      (page_address[pair]),
      .slot_enable       (slot_enable[pair]),
      .slot_address      (slot_address[pair])
    );
  end

  // Page buffers and slot RAMs
  dce_page_ram u_page_even0 (
    .clk         (core_clk),
    .enable      (even_enable[0]),
    .write_enable(page_write_even[0]),
    .address     (page_address[0]),
    .write_data  (l0_value),
    .read_data   (even_data[0])
  );

  dce_page_ram u_page_odd0 (
    .clk         (core_clk),
    .enable      (odd_enable[0]),
    .write_enable(page_write_odd[0]),
    .address     (page_address[0]),
    .write_data  (l0_value),
    .read_data   (odd_data[0])
  );

  dce_page_ram u_page_even1 (
    .clk         (core_clk),
    .enable      (even_enable[1]),
    .write_enable(page_write_even[1]),
    .address     (page_address[1]),
    .write_data  (l0_value),
    .read_data   (even_data[1])
  );

  dce_page_ram u_page_odd1 (
    .clk         (core_clk),
    .enable      (odd_enable[1]),
    .write_enable(page_write_odd[1]),
    .address     (page_address[1]),
    .write_data  (l0_value),
    .read_data   (odd_data[1])
  );

  dce_slot_ram u_slot0 (
    .clk         (core_clk),
    .enable      (slot_enable[0]),
    .write_enable(slot_write_enable[0]),
    .address     (slot_address[0]),
    .write_data  (slot_write_data),
    .read_data   (slot_data[0])
  );

  dce_slot_ram u_slot1 (
    .clk         (core_clk),
    .enable      (slot_enable[1]),
    .write_enable(slot_write_enable[1]),
    .address     (slot_address[1]),
    .write_data  (slot_write_data),
    .read_data   (slot_data[1])
  );

  // Drain the handed-off page
  dce_lane_drain #(
    .FREQ_DEPTH(FREQ_DEPTH)
  ) u_drain (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .handoff            (handoff),
    .handoff_pair       (handoff_pair),
    .handoff_count      (page_count),
    .handoff_delta_bits (delta_bits),
    .handoff_dict_bits  (dict_bits),
    .handoff_freq_bits  (freq_bits),
    .handoff_width      (page_width),
    .handoff_table_count(table_count),
    .handoff_table_value(table_values),
    .handoff_table_slot (table_slots),
    .handoff_form_mask  (handoff_form_mask),
    .handoff_sequence   (handoff_sequence),
    .lane_id            (lane_id_q),
    .drain_busy         (drain_busy),
    .drain_pair         (drain_pair),
    .page_read_enable   (page_read_enable),
    .page_read_address  (page_read_address),
    .page_even_data     (drain_pair ? even_data[1] : even_data[0]),
    .page_odd_data      (drain_pair ? odd_data[1] : odd_data[0]),
    .slot_read_enable   (slot_read_enable),
    .slot_read_address  (slot_read_address),
    .slot_read_data     (drain_pair ? slot_data[1] : slot_data[0]),
    .out_take           (out_take_q),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_last           (out_last)
  );

  assign scan_out = 4'b0000;

endmodule

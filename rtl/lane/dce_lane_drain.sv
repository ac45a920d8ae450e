// Lane drain

module dce_lane_drain #(
  parameter int FREQ_DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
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
  output logic                     drain_busy,
  output logic                     drain_pair,
  output logic                     page_read_enable,
  output logic [7:0]               page_read_address,
  input  logic [63:0]              page_even_data,
  input  logic [63:0]              page_odd_data,
  output logic                     slot_read_enable,
  output logic [7:0]               slot_read_address,
  input  logic [31:0]              slot_read_data,
  input  logic                     out_take,
  output logic [511:0]             out_data,
  output logic                     out_valid,
  output logic                     out_last
);

  localparam int INDEX_BITS = $clog2(FREQ_DEPTH);
  localparam int QUEUE_DEPTH = 4;
  localparam int OCCUPANCY_BITS = $clog2(QUEUE_DEPTH + 1);

  localparam logic [1:0] FORM_DELTA = 2'd0;
  localparam logic [1:0] FORM_DICT  = 2'd1;
  localparam logic [1:0] FORM_FREQ  = 2'd2;

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_SETUP  = 3'd1;
  localparam logic [2:0] PHASE_HEADER = 3'd2;
  localparam logic [2:0] PHASE_TABLE  = 3'd3;
  localparam logic [2:0] PHASE_VALUES = 3'd4;

  // Snapshot, loaded only at hand-off
  logic                     snapshot_clk;
  logic                     page_pair;
  logic [9:0]               page_count;
  logic [15:0]              page_delta_bits;
  logic [15:0]              page_dict_bits;
  logic [15:0]              page_freq_bits;
  logic [6:0]               page_width;
  logic [4:0]               page_table_count;
  logic [64*FREQ_DEPTH-1:0] page_table_value;
  logic [9*FREQ_DEPTH-1:0]  page_table_slot;
  logic [2:0]               page_form_mask;
  logic [15:0]              page_sequence;
  logic [2:0]               page_lane;

  dce_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    page_pair        <= handoff_pair;
    page_count       <= handoff_count;
    page_delta_bits  <= handoff_delta_bits;
    page_dict_bits   <= handoff_dict_bits;
    page_freq_bits   <= handoff_freq_bits;
    page_width       <= handoff_width;
    page_table_count <= handoff_table_count;
    page_table_value <= handoff_table_value;
    page_table_slot  <= handoff_table_slot;
    page_form_mask   <= handoff_form_mask;
    page_sequence    <= handoff_sequence;
    page_lane        <= lane_id;
  end

  assign drain_pair = page_pair;

  // Choose the form, smallest enabled size, ties to the lower number
  logic       pick_delta;
  logic       pick_dict;
  logic [1:0] form_choice;
  logic [1:0] form;
  logic [2:0] phase;

  assign pick_delta = page_form_mask[0]
                    & (!page_form_mask[1] || page_delta_bits <= page_dict_bits)
                    & (!page_form_mask[2] || page_delta_bits <= page_freq_bits);
  assign pick_dict  = page_form_mask[1]
                    & (!page_form_mask[2] || page_dict_bits <= page_freq_bits);
  assign form_choice = pick_delta ? FORM_DELTA : (pick_dict ? FORM_DICT : FORM_FREQ);

  always_ff @(posedge clk) begin
    if (phase == PHASE_SETUP)
      form <= form_choice;
  end

  // Page header
  logic [15:0] payload_bits;
  logic [6:0]  header_parameter;
  logic [63:0] header;

  always_comb begin
    payload_bits     = page_delta_bits;
    header_parameter = page_width;
    if (form == FORM_DICT) begin
      payload_bits     = page_dict_bits;
      header_parameter = 7'd0;
    end
    if (form == FORM_FREQ) begin
      payload_bits     = page_freq_bits;
      header_parameter = {2'b00, page_table_count};
    end
  end

  assign header = {10'd0, page_lane, page_sequence, payload_bits, header_parameter, page_count, form};

  // Step sequencer
  logic [7:0] step_index;
  logic [7:0] last_pair;
  logic [7:0] last_address;
  logic       table_end;
  logic       values_end;
  logic       credit_ok;
  logic       packer_quiet;
  logic       issue_header;
  logic       issue_table;
  logic       issue_values;

  assign last_pair    = ({3'd0, page_table_count} - 8'd1) >> 1;
  assign last_address = 8'((page_count - 10'd1) >> 1);
  assign table_end    = step_index == last_pair;
  assign values_end   = step_index == last_address;

  assign issue_header = (phase == PHASE_HEADER) & credit_ok & packer_quiet;
  assign issue_table  = (phase == PHASE_TABLE) & credit_ok;
  assign issue_values = (phase == PHASE_VALUES) & credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_SETUP:
          phase <= PHASE_HEADER;
        PHASE_HEADER:
          if (issue_header)
            phase <= (form == FORM_FREQ) ? PHASE_TABLE : PHASE_VALUES;
        PHASE_TABLE:
          if (issue_table && table_end)
            phase <= PHASE_VALUES;
        PHASE_VALUES:
          if (issue_values && values_end)
            phase <= PHASE_IDLE;
        default:
          if (handoff)
            phase <= PHASE_SETUP;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_header || (issue_table && table_end))
      step_index <= 8'd0;
    else if (issue_table || issue_values)
      step_index <= step_index + 8'd1;
  end

  // Issue stage, drives the page and slot RAM reads
  logic       step0_header;
  logic       step0_table;
  logic       step0_values;
  logic       step0_final;
  logic [7:0] step0_index;
  logic       step0_has_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step0_header <= 1'b0;
      step0_table  <= 1'b0;
      step0_values <= 1'b0;
      step0_final  <= 1'b0;
    end else begin
      step0_header <= issue_header;
      step0_table  <= issue_table;
      step0_values <= issue_values;
      step0_final  <= issue_values & values_end;
    end
  end

  always_ff @(posedge clk) begin
    step0_index <= step_index;
    if (phase == PHASE_TABLE)
      step0_has_b <= !(table_end && page_table_count[0]);
    else
      step0_has_b <= !(values_end && page_count[0]);
  end

  assign page_read_enable  = step0_values;
  assign page_read_address = step0_index;
  assign slot_read_enable  = step0_values;
  assign slot_read_address = step0_index;

  // RAM access stage
  logic       step1_header;
  logic       step1_table;
  logic       step1_values;
  logic       step1_final;
  logic [7:0] step1_index;
  logic       step1_has_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step1_header <= 1'b0;
      step1_table  <= 1'b0;
      step1_values <= 1'b0;
      step1_final  <= 1'b0;
    end else begin
      step1_header <= step0_header;
      step1_table  <= step0_table;
      step1_values <= step0_values;
      step1_final  <= step0_final;
    end
  end

  always_ff @(posedge clk) begin
    step1_index <= step0_index;
    step1_has_b <= step0_has_b;
  end

  // Code words
  logic                  word_valid;
  logic                  word_final;
  logic [63:0]           word_a;
  logic [63:0]           word_b;
  logic                  word_a_zigzag;
  logic                  word_b_zigzag;
  logic                  word_a_literal;
  logic                  word_b_literal;
  logic                  word_a_table;
  logic                  word_b_table;
  logic [INDEX_BITS-1:0] word_a_index;
  logic [INDEX_BITS-1:0] word_b_index;
  logic [63:0]           delta_a;
  logic [63:0]           delta_b;
  logic [63:16]          delta_a_less;
  logic [63:16]          delta_b_less;
  logic [2:1]            delta_a_borrow_in;
  logic [2:1]            delta_b_borrow_in;
  logic [1:0]            delta_a_borrow_out;
  logic [1:0]            delta_b_borrow_out;
  logic [6:0]            code_a_width;
  logic [6:0]            code_b_width;

  dce_lane_coder #(
    .FREQ_DEPTH (FREQ_DEPTH)
  ) u_coder (
    .clk                (clk),
    .rst_n              (rst_n),
    .form               (form),
    .width              (page_width),
    .table_count        (page_table_count),
    .table_value        (page_table_value),
    .table_slot         (page_table_slot),
    .header             (header),
    .step_header        (step1_header),
    .step_table         (step1_table),
    .step_values        (step1_values),
    .step_final         (step1_final),
    .step_index         (step1_index),
    .step_has_b         (step1_has_b),
    .even_data          (page_even_data),
    .odd_data           (page_odd_data),
    .slot_data          (slot_read_data),
    .code_valid         (word_valid),
    .code_final         (word_final),
    .word_a             (word_a),
    .word_b             (word_b),
    .word_a_zigzag      (word_a_zigzag),
    .word_b_zigzag      (word_b_zigzag),
    .word_a_literal     (word_a_literal),
    .word_b_literal     (word_b_literal),
    .word_a_table       (word_a_table),
    .word_b_table       (word_b_table),
    .word_a_index       (word_a_index),
    .word_b_index       (word_b_index),
    .delta_a            (delta_a),
    .delta_b            (delta_b),
    .delta_a_less       (delta_a_less),
    .delta_b_less       (delta_b_less),
    .delta_a_borrow_in  (delta_a_borrow_in),
    .delta_b_borrow_in  (delta_b_borrow_in),
    .delta_a_borrow_out (delta_a_borrow_out),
    .delta_b_borrow_out (delta_b_borrow_out),
    .code_a_width       (code_a_width),
    .code_b_width       (code_b_width)
  );

  // Busy until the page's last code enters the packer
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_busy <= 1'b0;
    else if (handoff)
      drain_busy <= 1'b1;
    else if (word_final)
      drain_busy <= 1'b0;
  end

  // Bit packer
  logic         chunk_valid;
  logic [8:0]   fill;
  logic         flush_pending;
  logic         queue_room;
  logic         beat_push;
  logic         beat_last;
  logic [511:0] beat_data;

  dce_lane_packer #(
    .INDEX_BITS (INDEX_BITS)
  ) u_packer (
    .clk                (clk),
    .rst_n              (rst_n),
    .word_valid         (word_valid),
    .word_final         (word_final),
    .word_a             (word_a),
    .word_b             (word_b),
    .word_a_zigzag      (word_a_zigzag),
    .word_b_zigzag      (word_b_zigzag),
    .word_a_literal     (word_a_literal),
    .word_b_literal     (word_b_literal),
    .word_a_table       (word_a_table),
    .word_b_table       (word_b_table),
    .word_a_index       (word_a_index),
    .word_b_index       (word_b_index),
    .delta_a            (delta_a),
    .delta_b            (delta_b),
    .delta_a_less       (delta_a_less),
    .delta_b_less       (delta_b_less),
    .delta_a_borrow_in  (delta_a_borrow_in),
    .delta_b_borrow_in  (delta_b_borrow_in),
    .delta_a_borrow_out (delta_a_borrow_out),
    .delta_b_borrow_out (delta_b_borrow_out),
    .word_a_width       (code_a_width),
    .word_b_width       (code_b_width),
    .queue_room         (queue_room),
    .chunk_valid        (chunk_valid),
    .fill               (fill),
    .flush_pending      (flush_pending),
    .beat_push          (beat_push),
    .beat_last          (beat_last),
    .beat_data          (beat_data)
  );

  // Output queue
  logic [OCCUPANCY_BITS-1:0] occupancy;

  dce_lane_out_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_out_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (beat_push),
    .push_data   (beat_data),
    .push_last   (beat_last),
    .take        (out_take),
    .occupancy   (occupancy),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_last    (out_last)
  );

  // Issue credit for the next cycle
  // Every step in flight and the two that may issue now and next cycle can add
  // 130 bits each. A page's padded remainder waits for room of its own.
  // A step stays in flight for seven cycles, from issue to the fill position.
  localparam int MOST_IN_FLIGHT = 7;

  logic [3:0]  in_flight;
  logic [10:0] reserved_bits;
  logic [1:0]  beats_ahead;
  logic [3:0]  beats_needed;
  logic        issue;

  // Count the steps between issue and the fill position
  assign issue = issue_header | issue_table | issue_values;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight     <= 4'd0;
      reserved_bits <= 11'd260;
    end else if (issue && !chunk_valid) begin
      in_flight     <= in_flight + 4'd1;
      reserved_bits <= reserved_bits + 11'd130;
    end else if (chunk_valid && !issue) begin
      in_flight     <= in_flight - 4'd1;
      reserved_bits <= reserved_bits - 11'd130;
    end
  end

  assign beats_ahead  = 2'(({2'b00, fill} + reserved_bits) >> 9);
  assign beats_needed = 4'(occupancy) + {3'b000, beat_push} + {2'b00, beats_ahead};
  assign queue_room   = 4'(occupancy) + {3'b000, beat_push} < 4'(QUEUE_DEPTH);
  assign packer_quiet = in_flight == 4'd0 && !beat_push && !flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_ok <= 1'b0;
    else
      credit_ok <= beats_needed <= 4'(QUEUE_DEPTH);
  end

  // Payload size check
  logic        counted_valid;
  logic        counted_final;
  logic [7:0]  counted_bits;
  logic [15:0] emitted_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
      counted_final <= 1'b0;
    end else begin
      counted_valid <= word_valid;
      counted_final <= word_final;
    end
  end

  always_ff @(posedge clk) begin
    counted_bits <= {1'b0, code_a_width} + {1'b0, code_b_width};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counted_final)
      emitted_bits <= 16'd0;
    else if (counted_valid)
      emitted_bits <= emitted_bits + 16'(counted_bits);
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

  in_flight_bound: assert property (@(posedge clk) disable iff (!rst_n || !checking) in_flight <= 4'(MOST_IN_FLIGHT));

  reserved_per_step: assert property (@(posedge clk) disable iff (!rst_n || !checking)
    reserved_bits == 11'd130 * ({7'd0, in_flight} + 11'd2));

  payload_size_exact: assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    !counted_final || emitted_bits + 16'(counted_bits) == payload_bits + 16'd64
  );

endmodule

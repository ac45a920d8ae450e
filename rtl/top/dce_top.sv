// Majalengka-DCE top level

module dce_top (
  input  logic         core_clk,
  input  logic         xfer_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic [511:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tid,

  input  logic [528:0] xfer_in,
  output logic [528:0] xfer_out,

  output logic         error_flag,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 32 to 39 are stitched by scan insertion
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  logic               core_tree_clk;
  logic               xfer_tree_clk;
  logic               reset_pin_n;
  logic               reset_n;

  logic               head_valid;
  logic [511:0]       head_data;
  logic               head_last;
  logic               head_user;
  logic               head_read;
  logic               spill_valid;
  logic [511:0]       spill_data;
  logic               landed_config;
  logic               config_take;

  logic               row_valid;
  logic               row_last;
  logic [511:0]       row_data;
  logic [23:0]        form_mask;
  logic [127:0]       seq_base;
  logic               seq_load;
  logic               room_all;
  logic               page_free_all;

  logic [7:0]         lane_valid;
  logic [7:0]         lane_last;
  logic [511:0]       lane_value;
  logic [23:0]        lane_form_mask;
  logic [127:0]       lane_seq_base;
  logic [7:0]         lane_seq_load;
  logic [7:0]         lane_room;
  logic [7:0]         lane_page_free;
  logic [7:0][511:0]  lane_out_data;
  logic [7:0]         lane_out_valid;
  logic [7:0]         lane_out_last;
  logic [7:0]         lane_out_take;

  logic [4:1]         collect_valid;
  logic [4:1][515:0]  collect_beat;
  logic [4:1]         collect_space;

  logic [528:0]       xfer_stage1;

  // Select clocks at the tree roots
  dce_clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (core_tree_clk)
  );

  dce_clock_mux u_xfer_clock_mux (
    .clk_func    (xfer_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (xfer_tree_clk)
  );

  // Pipeline the core reset
  dce_top_reset u_reset (
    .clk        (core_tree_clk),
    .core_rst_n (core_rst_n),
    .pin_n      (reset_pin_n),
    .reset_n    (reset_n)
  );

  // Take ingest beats
  dce_top_ingest u_ingest (
    .clk           (core_tree_clk),
    .core_rst_n    (reset_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_user     (head_user),
    .head_read     (head_read),
    .spill_valid   (spill_valid),
    .spill_data    (spill_data),
    .landed_config (landed_config)
  );

  // Issue rows
  dce_top_issue u_issue (
    .clk           (core_tree_clk),
    .core_rst_n    (reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_user     (head_user),
    .head_read     (head_read),
    .config_take   (config_take),
    .room_all      (room_all),
    .page_free_all (page_free_all),
    .row_valid     (row_valid),
    .row_last      (row_last),
    .row_data      (row_data)
  );

  // Decode configuration beats
  dce_top_config u_config (
    .clk           (core_tree_clk),
    .core_rst_n    (reset_n),
    .scan_en       (scan_en),
    .head_data     (head_data),
    .config_take   (config_take),
    .spill_valid   (spill_valid),
    .spill_data    (spill_data),
    .landed_config (landed_config),
    .form_mask     (form_mask),
    .seq_base      (seq_base),
    .seq_load      (seq_load),
    .error_flag    (error_flag)
  );

  // Split rows into lane values
  dce_top_splitter u_splitter (
    .clk            (core_tree_clk),
    .core_rst_n     (reset_n),
    .row_valid      (row_valid),
    .row_last       (row_last),
    .row_data       (row_data),
    .form_mask      (form_mask),
    .seq_base       (seq_base),
    .seq_load       (seq_load),
    .lane_valid     (lane_valid),
    .lane_last      (lane_last),
    .lane_value     (lane_value),
    .lane_form_mask (lane_form_mask),
    .lane_seq_base  (lane_seq_base),
    .lane_seq_load  (lane_seq_load),
    .lane_room      (lane_room),
    .lane_page_free (lane_page_free),
    .room_all       (room_all),
    .page_free_all  (page_free_all)
  );

  // Connect the lanes
  dce_lane u_lane0 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (reset_n),
    .lane_id       (3'd0),
    .in_value      (lane_value[63:0]),
    .in_valid      (lane_valid[0]),
    .in_last       (lane_last[0]),
    .cfg_form_mask (lane_form_mask[2:0]),
    .cfg_seq_base  (lane_seq_base[15:0]),
    .cfg_seq_load  (lane_seq_load[0]),
    .in_room       (lane_room[0]),
    .in_page_free  (lane_page_free[0]),
    .out_data      (lane_out_data[0]),
    .out_valid     (lane_out_valid[0]),
    .out_last      (lane_out_last[0]),
    .out_take      (lane_out_take[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  dce_lane u_lane1 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (reset_n),
    .lane_id       (3'd1),
    .in_value      (lane_value[127:64]),
    .in_valid      (lane_valid[1]),
    .in_last       (lane_last[1]),
    .cfg_form_mask (lane_form_mask[5:3]),
    .cfg_seq_base  (lane_seq_base[31:16]),
    .cfg_seq_load  (lane_seq_load[1]),
    .in_room       (lane_room[1]),
    .in_page_free  (lane_page_free[1]),
    .out_data      (lane_out_data[1]),
    .out_valid     (lane_out_valid[1]),
    .out_last      (lane_out_last[1]),
    .out_take      (lane_out_take[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  dce_lane u_lane2 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (reset_n),
    .lane_id       (3'd2),
    .in_value      (lane_value[191:128]),
    .in_valid      (lane_valid[2]),
    .in_last       (lane_last[2]),
    .cfg_form_mask (lane_form_mask[8:6]),
    .cfg_seq_base  (lane_seq_base[47:32]),
    .cfg_seq_load  (lane_seq_load[2]),
    .in_room       (lane_room[2]),
    .in_page_free  (lane_page_free[2]),
    .out_data      (lane_out_data[2]),
    .out_valid     (lane_out_valid[2]),
    .out_last      (lane_out_last[2]),
    .out_take      (lane_out_take[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  dce_lane u_lane3 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (reset_n),
    .lane_id       (3'd3),
    .in_value      (lane_value[255:192]),
    .in_valid      (lane_valid[3]),
    .in_last       (lane_last[3]),
    .cfg_form_mask (lane_form_mask[11:9]),
    .cfg_seq_base  (lane_seq_base[63:48]),
    .cfg_seq_load  (lane_seq_load[3]),
    .in_room       (lane_room[3]),
    .in_page_free  (lane_page_free[3]),
    .out_data      (lane_out_data[3]),
    .out_valid     (lane_out_valid[3]),
    .out_last      (lane_out_last[3]),
    .out_take      (lane_out_take[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  dce_lane u_lane4 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (reset_n),
    .lane_id       (3'd4),
    .in_value      (lane_value[319:256]),
    .in_valid      (lane_valid[4]),
    .in_last       (lane_last[4]),
    .cfg_form_mask (lane_form_mask[14:12]),
    .cfg_seq_base  (lane_seq_base[79:64]),
    .cfg_seq_load  (lane_seq_load[4]),
    .in_room       (lane_room[4]),
    .in_page_free  (lane_page_free[4]),
    .out_data      (lane_out_data[4]),
    .out_valid     (lane_out_valid[4]),
    .out_last      (lane_out_last[4]),
    .out_take      (lane_out_take[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  dce_lane u_lane5 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (reset_n),
    .lane_id       (3'd5),
    .in_value      (lane_value[383:320]),
    .in_valid      (lane_valid[5]),
    .in_last       (lane_last[5]),
    .cfg_form_mask (lane_form_mask[17:15]),
    .cfg_seq_base  (lane_seq_base[95:80]),
    .cfg_seq_load  (lane_seq_load[5]),
    .in_room       (lane_room[5]),
    .in_page_free  (lane_page_free[5]),
    .out_data      (lane_out_data[5]),
    .out_valid     (lane_out_valid[5]),
    .out_last      (lane_out_last[5]),
    .out_take      (lane_out_take[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  dce_lane u_lane6 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (reset_n),
    .lane_id       (3'd6),
    .in_value      (lane_value[447:384]),
    .in_valid      (lane_valid[6]),
    .in_last       (lane_last[6]),
    .cfg_form_mask (lane_form_mask[20:18]),
    .cfg_seq_base  (lane_seq_base[111:96]),
    .cfg_seq_load  (lane_seq_load[6]),
    .in_room       (lane_room[6]),
    .in_page_free  (lane_page_free[6]),
    .out_data      (lane_out_data[6]),
    .out_valid     (lane_out_valid[6]),
    .out_last      (lane_out_last[6]),
    .out_take      (lane_out_take[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  dce_lane u_lane7 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (reset_n),
    .lane_id       (3'd7),
    .in_value      (lane_value[511:448]),
    .in_valid      (lane_valid[7]),
    .in_last       (lane_last[7]),
    .cfg_form_mask (lane_form_mask[23:21]),
    .cfg_seq_base  (lane_seq_base[127:112]),
    .cfg_seq_load  (lane_seq_load[7]),
    .in_room       (lane_room[7]),
    .in_page_free  (lane_page_free[7]),
    .out_data      (lane_out_data[7]),
    .out_valid     (lane_out_valid[7]),
    .out_last      (lane_out_last[7]),
    .out_take      (lane_out_take[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // Collect lane beats
  dce_top_collect_first u_collect1 (
    .clk         (core_tree_clk),
    .core_rst_n  (reset_n),
    .north_valid (lane_out_valid[0]),
    .north_data  (lane_out_data[0]),
    .north_last  (lane_out_last[0]),
    .north_take  (lane_out_take[0]),
    .south_valid (lane_out_valid[4]),
    .south_data  (lane_out_data[4]),
    .south_last  (lane_out_last[4]),
    .south_take  (lane_out_take[4]),
    .down_valid  (collect_valid[1]),
    .down_beat   (collect_beat[1]),
    .down_space  (collect_space[1])
  );

  dce_top_collect_stage #(
    .COLUMN (2)
  ) u_collect2 (
    .clk         (core_tree_clk),
    .core_rst_n  (reset_n),
    .scan_en     (scan_en),
    .up_valid    (collect_valid[1]),
    .up_beat     (collect_beat[1]),
    .up_space    (collect_space[1]),
    .north_valid (lane_out_valid[1]),
    .north_data  (lane_out_data[1]),
    .north_last  (lane_out_last[1]),
    .north_take  (lane_out_take[1]),
    .south_valid (lane_out_valid[5]),
    .south_data  (lane_out_data[5]),
    .south_last  (lane_out_last[5]),
    .south_take  (lane_out_take[5]),
    .down_valid  (collect_valid[2]),
    .down_beat   (collect_beat[2]),
    .down_space  (collect_space[2])
  );

  dce_top_collect_stage #(
    .COLUMN (3)
  ) u_collect3 (
    .clk         (core_tree_clk),
    .core_rst_n  (reset_n),
    .scan_en     (scan_en),
    .up_valid    (collect_valid[2]),
    .up_beat     (collect_beat[2]),
    .up_space    (collect_space[2]),
    .north_valid (lane_out_valid[2]),
    .north_data  (lane_out_data[2]),
    .north_last  (lane_out_last[2]),
    .north_take  (lane_out_take[2]),
    .south_valid (lane_out_valid[6]),
    .south_data  (lane_out_data[6]),
    .south_last  (lane_out_last[6]),
    .south_take  (lane_out_take[6]),
    .down_valid  (collect_valid[3]),
    .down_beat   (collect_beat[3]),
    .down_space  (collect_space[3])
  );

  dce_top_collect_stage #(
    .COLUMN (4)
  ) u_collect4 (
    .clk         (core_tree_clk),
    .core_rst_n  (reset_n),
    .scan_en     (scan_en),
    .up_valid    (collect_valid[3]),
    .up_beat     (collect_beat[3]),
    .up_space    (collect_space[3]),
    .north_valid (lane_out_valid[3]),
    .north_data  (lane_out_data[3]),
    .north_last  (lane_out_last[3]),
    .north_take  (lane_out_take[3]),
    .south_valid (lane_out_valid[7]),
    .south_data  (lane_out_data[7]),
    .south_last  (lane_out_last[7]),
    .south_take  (lane_out_take[7]),
    .down_valid  (collect_valid[4]),
    .down_beat   (collect_beat[4]),
    .down_space  (collect_space[4])
  );

  // Drive the output stream
  dce_top_output u_output (
    .clk           (core_tree_clk),
    .core_rst_n    (reset_n),
    .port_rst_n    (core_rst_n),
    .pin_rst_n     (reset_pin_n),
    .scan_en       (scan_en),
    .up_valid      (collect_valid[4]),
    .up_beat       (collect_beat[4]),
    .up_space      (collect_space[4]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid)
  );

  // Carry the pass-through bus
  dce_xfer_stage u_xfer_stage1 (
    .clk      (xfer_tree_clk),
    .data_in  (xfer_in),
    .data_out (xfer_stage1)
  );

  dce_xfer_stage u_xfer_stage2 (
    .clk      (xfer_tree_clk),
    .data_in  (xfer_stage1),
    .data_out (xfer_out)
  );

  // Tie off the top's chains until scan insertion
  assign scan_out[39:32] = 8'd0;

endmodule

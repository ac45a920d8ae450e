{
  "top": "dce_top",
  "files": [
    "rtl/common/dce_clock_gate.sv",
    "rtl/common/dce_clock_mux.sv",
    "rtl/common/dce_dict_ram.sv",
    "rtl/common/dce_page_ram.sv",
    "rtl/common/dce_slot_ram.sv",
    "rtl/lane/dce_lane.sv",
    "rtl/lane/dce_lane_coder.sv",
    "rtl/lane/dce_lane_count.sv",
    "rtl/lane/dce_lane_delta.sv",
    "rtl/lane/dce_lane_drain.sv",
    "rtl/lane/dce_lane_estimate.sv",
    "rtl/lane/dce_lane_freq_table.sv",
    "rtl/lane/dce_lane_hash.sv",
    "rtl/lane/dce_lane_lookup.sv",
    "rtl/lane/dce_lane_out_queue.sv",
    "rtl/lane/dce_lane_packer.sv",
    "rtl/lane/dce_lane_page_control.sv",
    "rtl/lane/dce_lane_page_writer.sv",
    "rtl/lane/dce_lane_ram_owner.sv",
    "rtl/lane/dce_lane_slot_writer.sv",
    "rtl/lane/dce_lane_table_lookup.sv",
    "rtl/top/dce_top.sv",
    "rtl/top/dce_top_collect_first.sv",
    "rtl/top/dce_top_collect_stage.sv",
    "rtl/top/dce_top_config.sv",
    "rtl/top/dce_top_config_check.sv",
    "rtl/top/dce_top_ingest.sv",
    "rtl/top/dce_top_issue.sv",
    "rtl/top/dce_top_output.sv",
    "rtl/top/dce_top_reset.sv",
    "rtl/top/dce_top_skid.sv",
    "rtl/top/dce_top_splitter.sv",
    "rtl/top/dce_xfer_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "xfer_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dce_top_tb",
    "files": [
      "tb/dce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +ready=high +figures",
      "+case=backpressure +ready=stall +stall_at=450 +stall_cycles=600",
      "+case=backpressure +ready=stall +stall_after=30 +stall_cycles=600 +stall_repeat=3 +gap_pct=5 +seed=2",
      "+case=short_pages +ready=stall +stall_after=1000 +stall_cycles=1000",
      "+case=incompressible +ready=high +figures",
      "+case=room +ready=throttle +throttle=6",
      "+case=reset +ready=high",
      "+case=reset +ready=random +gap_pct=20 +seed=3",
      "+case=config +ready=random +seed=4",
      "+case=random +ready=random +gap_pct=25 +seed=1",
      "+case=random +ready=random +ready_pct=30 +gap_pct=10 +seed=2",
      "+case=corners +ready=high"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "dce_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/dce_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

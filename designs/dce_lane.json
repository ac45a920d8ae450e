{
  "top": "dce_lane",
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
    "rtl/lane/dce_lane_table_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dce_lane_tb",
    "files": [
      "tb/dce_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=lane_workload +take=always +figures",
      "+case=r1 +take=random +seed=1",
      "+case=collide +take=random +seed=2",
      "+case=collide +take=throttle +throttle=5",
      "+case=forms +take=always",
      "+case=forms +take=random +seed=6",
      "+case=lane_short_pages +take=random +seed=3",
      "+case=lane_backpressure +take=stall +stall_at=450 +stall_cycles=600",
      "+case=lane_backpressure +take=stall +stall_after=4 +stall_cycles=600 +stall_repeat=2",
      "+case=lane_room +take=throttle +throttle=12",
      "+case=lane_reset +take=random +seed=4",
      "+case=lane_reset +take=always"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/sdc/dce_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

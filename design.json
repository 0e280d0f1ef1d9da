{
  "top": "pru_top",
  "files": [
    "rtl/common/pru_pkg.sv",
    "rtl/common/pru_clock_gate.sv",
    "rtl/common/pru_port_gate.sv",
    "rtl/common/pru_reset_sync.sv",
    "rtl/common/pru_sram_256x32.sv",
    "rtl/common/pru_sram_256x64.sv",
    "rtl/common/pru_sync.sv",
    "rtl/lane/pru_lane.sv",
    "rtl/lane/pru_lane_access.sv",
    "rtl/lane/pru_lane_attribute_fill.sv",
    "rtl/lane/pru_lane_color.sv",
    "rtl/lane/pru_lane_color_product.sv",
    "rtl/lane/pru_lane_geometry.sv",
    "rtl/lane/pru_lane_geometry_fill.sv",
    "rtl/lane/pru_lane_memories.sv",
    "rtl/lane/pru_lane_queue.sv",
    "rtl/lane/pru_lane_scan.sv",
    "rtl/top/pru_config.sv",
    "rtl/top/pru_config_stage.sv",
    "rtl/top/pru_distributor.sv",
    "rtl/top/pru_fetcher.sv",
    "rtl/top/pru_fifo.sv",
    "rtl/top/pru_fill_job.sv",
    "rtl/top/pru_free_sync.sv",
    "rtl/top/pru_gated_register.sv",
    "rtl/top/pru_merge_queue.sv",
    "rtl/top/pru_merger.sv",
    "rtl/top/pru_output_select.sv",
    "rtl/top/pru_output_slot.sv",
    "rtl/top/pru_pass_stage.sv",
    "rtl/top/pru_read_tracker.sv",
    "rtl/top/pru_ring.sv",
    "rtl/top/pru_tag_fifo.sv",
    "rtl/top/pru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "bus_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pru_tb",
    "files": [
      "tb/pru_tb_pkg.sv",
      "tb/pru_axi_slave.sv",
      "tb/pru_ring_master.sv",
      "tb/pru_point_sink.sv",
      "tb/pru_pass_channel.sv",
      "tb/pru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/mixed",
      "tests/cases/resets",
      "tests/cases/config",
      "tests/cases/shapes",
      "tests/cases/limits"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=gaps +seed=3",
      "+test=gaps +seed=7",
      "+test=reset_core +seed=4",
      "+test=reset_bus +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_all +seed=7",
      "+test=config +seed=8",
      "+test=shapes +seed=9",
      "+test=limits +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pru_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "pru_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pru_top/config.mk",
    "sdc": [
      "constraints/pru_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

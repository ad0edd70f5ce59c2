{
  "top": "ivfs_top",
  "files": [
    "rtl/common/ivfs_pkg.sv",
    "rtl/common/ivfs_clock_gate.sv",
    "rtl/common/ivfs_reset_sync.sv",
    "rtl/common/ivfs_sync.sv",
    "rtl/group/ivfs_code_input.sv",
    "rtl/group/ivfs_drain.sv",
    "rtl/group/ivfs_filter.sv",
    "rtl/group/ivfs_gated_fifo.sv",
    "rtl/group/ivfs_group.sv",
    "rtl/group/ivfs_heap_bank.sv",
    "rtl/group/ivfs_heap_ram.sv",
    "rtl/group/ivfs_lane.sv",
    "rtl/group/ivfs_lane_control.sv",
    "rtl/group/ivfs_table_ram.sv",
    "rtl/top/ivfs_batch_control.sv",
    "rtl/top/ivfs_directory.sv",
    "rtl/top/ivfs_directory_ram.sv",
    "rtl/top/ivfs_fill.sv",
    "rtl/top/ivfs_group_feed.sv",
    "rtl/top/ivfs_mask_ram.sv",
    "rtl/top/ivfs_mask_table.sv",
    "rtl/top/ivfs_port_isolation.sv",
    "rtl/top/ivfs_port_stage.sv",
    "rtl/top/ivfs_probe.sv",
    "rtl/top/ivfs_queue.sv",
    "rtl/top/ivfs_read_issue.sv",
    "rtl/top/ivfs_register_file.sv",
    "rtl/top/ivfs_register_port.sv",
    "rtl/top/ivfs_slice.sv",
    "rtl/top/ivfs_stream_buffer.sv",
    "rtl/top/ivfs_stream_ram.sv",
    "rtl/top/ivfs_top.sv",
    "rtl/top/ivfs_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivfs_tb",
    "files": [
      "tb/ivfs_tb_pkg.sv",
      "tb/ivfs_tb_scoreboard.sv",
      "tb/ivfs_tb_memory.sv",
      "tb/ivfs_tb_dma.sv",
      "tb/ivfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/scan"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=ties",
      "+test=lengths",
      "+test=batches",
      "+test=registers",
      "+test=dma",
      "+test=reset_core",
      "+test=reset_others",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=case",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ivfs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "ivfs_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ivfs_top/config.mk",
    "sdc": [
      "constraints/ivfs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

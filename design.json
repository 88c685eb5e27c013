{
  "top": "terrapin_lar",
  "files": [
    "rtl/terrapin_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_forward.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_fifo.sv",
    "rtl/burst_parser.sv",
    "rtl/tag_allocator.sv",
    "rtl/command_queue.sv",
    "rtl/engine_crossbar.sv",
    "rtl/dispatch.sv",
    "rtl/result_crossbar.sv",
    "rtl/tag_scoreboard.sv",
    "rtl/reorder_bank.sv",
    "rtl/retire_arbiter.sv",
    "rtl/tx_framer.sv",
    "rtl/backend.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/terrapin_lar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rxa_clk",
      "period_ns": 1.0664,
      "target_ns": 1.0664
    },
    {
      "port": "rxb_clk",
      "period_ns": 1.0664,
      "target_ns": 1.0664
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
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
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
    "top": "terrapin_lar_tb",
    "files": [
      "tb/terrapin_lar_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/crc_vectors.hex"],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=errors +seed=3",
      "+test=stall +seed=4",
      "+test=rx_reset +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring +seed=7",
      "+test=tx_loss +seed=8",
      "+test=ppm +ppm_a=200 +ppm_b=-200 +seed=9",
      "+test=ppm +ppm_a=-200 +ppm_b=200 +seed=10",
      "+test=retire +seed=11"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/plan.rst",
  "model": "model/terrapin_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

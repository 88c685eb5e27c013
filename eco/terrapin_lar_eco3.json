{
  "top": "terrapin_lar",
  "files": [
    "build/eco3/src/rtl/terrapin_pkg.sv",
    "build/eco3/src/rtl/sram_256x64.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/sync_bit.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/clock_forward.sv",
    "build/eco3/src/rtl/lane_capture.sv",
    "build/eco3/src/rtl/lane_fifo.sv",
    "build/eco3/src/rtl/burst_parser.sv",
    "build/eco3/src/rtl/tag_allocator.sv",
    "build/eco3/src/rtl/command_queue.sv",
    "build/eco3/src/rtl/engine_crossbar.sv",
    "build/eco3/src/rtl/dispatch.sv",
    "build/eco3/src/rtl/result_crossbar.sv",
    "build/eco3/src/rtl/tag_scoreboard.sv",
    "build/eco3/src/rtl/reorder_bank.sv",
    "build/eco3/src/rtl/retire_arbiter.sv",
    "build/eco3/src/rtl/tx_framer.sv",
    "build/eco3/src/rtl/backend.sv",
    "build/eco3/src/rtl/ring_node.sv",
    "build/eco3/src/rtl/config_regs.sv",
    "build/eco3/src/rtl/terrapin_lar.sv"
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
      "build/eco3/src/tb/terrapin_lar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc_vectors.hex"
    ],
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
      "+test=retire +seed=11",
      "+test=ring_check +seed=12"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/terrapin_model.py",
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

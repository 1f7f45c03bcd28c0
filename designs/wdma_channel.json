{
  "top": "wdma_channel",
  "files": [
    "rtl/wdma_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/tile_walker.sv",
    "rtl/micro_tlb.sv",
    "rtl/stream_input.sv",
    "rtl/combine_buffer.sv",
    "rtl/write_tracker.sv",
    "rtl/axi_write_port.sv",
    "rtl/channel_ring_node.sv",
    "rtl/wdma_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdma_tb",
    "files": [
      "rtl/sram_1p_64x256.sv",
      "rtl/sram_1p_32x46.sv",
      "rtl/translation_cache.sv",
      "rtl/descriptor_queue.sv",
      "rtl/commit_sequencer.sv",
      "rtl/flush_control.sv",
      "rtl/top_ring_node.sv",
      "rtl/wdma.sv",
      "tb/wdma_model_pkg.sv",
      "tb/wdma_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=deep +seed=1",
      "+test=partial +seed=1",
      "+test=rewrite +seed=1",
      "+test=shared +seed=1",
      "+test=errors +seed=1",
      "+test=faults +seed=1",
      "+test=flush +seed=1",
      "+test=sets +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=clock_ratio +seed=1"
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/wdma_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wdma_channel.settings.tcl",
    "sdc": [
      "constraints/wdma_channel_func.sdc",
      "constraints/wdma_channel_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
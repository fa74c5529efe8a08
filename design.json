{
  "top": "vtx_top",
  "files": [
    "rtl/vtx_pkg.sv",
    "rtl/common/vtx_clock_gate.sv",
    "rtl/common/vtx_reset_sync.sv",
    "rtl/common/vtx_sram_256x34.sv",
    "rtl/common/vtx_sram_64x28.sv",
    "rtl/tile/vtx_tile.sv",
    "rtl/tile/vtx_tile_accumulator.sv",
    "rtl/tile/vtx_tile_buffers.sv",
    "rtl/tile/vtx_tile_bus.sv",
    "rtl/tile/vtx_tile_carry_save.sv",
    "rtl/tile/vtx_tile_chain.sv",
    "rtl/tile/vtx_tile_cross.sv",
    "rtl/tile/vtx_tile_intersect.sv",
    "rtl/tile/vtx_tile_normalize.sv",
    "rtl/tile/vtx_tile_reciprocal.sv",
    "rtl/tile/vtx_tile_scale.sv",
    "rtl/tile/vtx_tile_select.sv",
    "rtl/tile/vtx_tile_sequencer.sv",
    "rtl/tile/vtx_tile_vote_delay.sv",
    "rtl/top/vtx_top.sv",
    "rtl/top/vtx_top_assembler.sv",
    "rtl/top/vtx_top_bus_driver.sv",
    "rtl/top/vtx_top_candidate_output.sv",
    "rtl/top/vtx_top_column_adder.sv",
    "rtl/top/vtx_top_config.sv",
    "rtl/top/vtx_top_counters.sv",
    "rtl/top/vtx_top_event_info.sv",
    "rtl/top/vtx_top_link_input.sv",
    "rtl/top/vtx_top_link_receiver.sv",
    "rtl/top/vtx_top_peak_finder.sv",
    "rtl/top/vtx_top_registers.sv",
    "rtl/top/vtx_top_reset.sv",
    "rtl/top/vtx_top_sequencer.sv",
    "rtl/top/vtx_top_slot_table.sv",
    "rtl/top/vtx_top_tile_array.sv",
    "rtl/top/vtx_top_write_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtx_tb",
    "files": [
      "tb/vtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vertex7",
      "+test=burst",
      "+test=errors",
      "+test=release",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=mask",
      "+test=commit",
      "+test=registers",
      "+test=precision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vtx_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_64x28",
    "vtx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vtx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

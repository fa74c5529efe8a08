{
  "top": "vtx_top",
  "files": [
    "build/vtx_top_eco1/src/rtl/vtx_pkg.sv",
    "build/vtx_top_eco1/src/rtl/common/vtx_clock_gate.sv",
    "build/vtx_top_eco1/src/rtl/common/vtx_reset_sync.sv",
    "build/vtx_top_eco1/src/rtl/common/vtx_sram_256x34.sv",
    "build/vtx_top_eco1/src/rtl/common/vtx_sram_64x28.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_accumulator.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_buffers.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_bus.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_carry_save.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_chain.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_cross.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_intersect.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_normalize.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_reciprocal.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_scale.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_select.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_sequencer.sv",
    "build/vtx_top_eco1/src/rtl/tile/vtx_tile_vote_delay.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_assembler.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_bus_driver.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_candidate_output.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_column_adder.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_config.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_counters.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_event_info.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_link_input.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_link_receiver.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_peak_finder.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_registers.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_reset.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_sequencer.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_slot_table.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_tile_array.sv",
    "build/vtx_top_eco1/src/rtl/top/vtx_top_write_fifo.sv"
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
      "build/vtx_top_eco1/src/tb/vtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vtx_top_eco1/src/tests/cases"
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
  "model": "build/vtx_top_eco1/src/model/vtx_model.py",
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

{
  "top": "mahogany_tgp",
  "files": [
    "rtl/mtgp_sync.sv",
    "rtl/mtgp_reset_sync.sv",
    "rtl/mtgp_clock_gate.sv",
    "rtl/mtgp_sram_256x128.sv",
    "rtl/mtgp_sram_256x64.sv",
    "rtl/mtgp_symbol_input.sv",
    "rtl/mtgp_cdf_store.sv",
    "rtl/mtgp_adapt.sv",
    "rtl/mtgp_range_coder.sv",
    "rtl/mtgp_byte_output.sv",
    "rtl/mtgp_superblock_control.sv",
    "rtl/mtgp_tile_buffer.sv",
    "rtl/mtgp_lane.sv",
    "rtl/mtgp_axis_skid.sv",
    "rtl/mtgp_packetizer.sv",
    "rtl/mtgp_ring_node.sv",
    "rtl/mtgp_config_transfer.sv",
    "rtl/mtgp_bist.sv",
    "rtl/mahogany_tgp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "mahogany_tgp_tb",
    "files": [
      "tb/mahogany_tgp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/golden_symbols.hex",
      "tests/cases/golden_stream.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=rollback",
      "+test=forward",
      "+test=loads",
      "+test=mtu",
      "+test=ring",
      "+test=bist_refused",
      "+test=resets",
      "+test=bist",
      "+test=bist +fault_macro=g_lane[0].u_lane.u_cdf_store.cdf_even +fault_kind=stuck1",
      "+test=adapt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtgp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

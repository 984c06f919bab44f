{
  "top": "oswego_zcp",
  "files": [
    "rtl/zcp_pkg.sv",
    "rtl/oswego_zcp.sv",
    "rtl/zcp_address_gen.sv",
    "rtl/zcp_byte_shifter.sv",
    "rtl/zcp_clock_gate.sv",
    "rtl/zcp_clock_mux.sv",
    "rtl/zcp_clock_reset.sv",
    "rtl/zcp_config.sv",
    "rtl/zcp_event_port.sv",
    "rtl/zcp_hole_map.sv",
    "rtl/zcp_ingress.sv",
    "rtl/zcp_lane.sv",
    "rtl/zcp_lane_fifo.sv",
    "rtl/zcp_miss_handler.sv",
    "rtl/zcp_parser.sv",
    "rtl/zcp_phase_reg.sv",
    "rtl/zcp_reset_mux.sv",
    "rtl/zcp_reset_sync.sv",
    "rtl/zcp_splitter.sv",
    "rtl/zcp_sram_256x32.sv",
    "rtl/zcp_sram_512x32.sv",
    "rtl/zcp_staging.sv",
    "rtl/zcp_write_master.sv",
    "rtl/zcp_xlate_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.928,
      "target_ns": 8.928
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcie_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zcp_tb",
    "files": [
      "tb/zcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_por",
      "+test=reset_mac",
      "+test=reset_pcie",
      "+test=reset_mgmt",
      "+test=backpressure",
      "+test=misaligned",
      "+test=placement",
      "+test=errors",
      "+test=translation",
      "+test=frames",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/zcp_ref.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

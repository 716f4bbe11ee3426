{
  "top": "ofe",
  "files": [
    "rtl/ofe_sync.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_sram_256x128.sv",
    "rtl/ofe_sram_256x64.sv",
    "rtl/ofe_stream_in.sv",
    "rtl/ofe_pyramid_filter.sv",
    "rtl/ofe_pyramid.sv",
    "rtl/ofe_tile_loader_record.sv",
    "rtl/ofe_tile_loader_flow.sv",
    "rtl/ofe_tile_loader.sv",
    "rtl/ofe_tile_mem.sv",
    "rtl/ofe_lane_step.sv",
    "rtl/ofe_lane_datapath.sv",
    "rtl/ofe_lane_turn.sv",
    "rtl/ofe_lane_unload.sv",
    "rtl/ofe_lane.sv",
    "rtl/ofe_divider.sv",
    "rtl/ofe_background.sv",
    "rtl/ofe_stream_out.sv",
    "rtl/ofe_ctrl.sv",
    "rtl/ofe_regs.sv",
    "rtl/ofe_reg_port.sv",
    "rtl/ofe.sv"
  ],
  "inc": [],
  "defines": {
    "OFE_LANES": 3
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "tb/ofe_tb_pkg.sv",
      "tb/ofe_tb_source.sv",
      "tb/ofe_tb_sink.sv",
      "tb/ofe_tb_reg_host.sv",
      "tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=pyramid",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=back_to_back",
      "+test=boundary",
      "+test=skip",
      "+test=zero_residual",
      "+test=start_reset",
      "+test=clear",
      "+test=power_up"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 99.4 fps Optical Flow Estimation Processor with Image Tiling for Action Recognition in Mobile Devices"
    ]
  }
}

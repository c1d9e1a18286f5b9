{
  "top": "csi_engine",
  "files": [
    "build/csi_engine_eco/source/rtl/rsqrt_coefficients_pkg.sv",
    "build/csi_engine_eco/source/rtl/mi_table_pkg.sv",
    "build/csi_engine_eco/source/rtl/csi_front_pkg.sv",
    "build/csi_engine_eco/source/rtl/hypothesis_schedule_pkg.sv",
    "build/csi_engine_eco/source/rtl/clock_gate.sv",
    "build/csi_engine_eco/source/rtl/covariance_set.sv",
    "build/csi_engine_eco/source/rtl/cqi_search.sv",
    "build/csi_engine_eco/source/rtl/csi_engine.sv",
    "build/csi_engine_eco/source/rtl/csi_front.sv",
    "build/csi_engine_eco/source/rtl/factor_unit.sv",
    "build/csi_engine_eco/source/rtl/front_sequencer.sv",
    "build/csi_engine_eco/source/rtl/hypothesis_array.sv",
    "build/csi_engine_eco/source/rtl/hypothesis_dispatch.sv",
    "build/csi_engine_eco/source/rtl/hypothesis_engine.sv",
    "build/csi_engine_eco/source/rtl/hypothesis_geff.sv",
    "build/csi_engine_eco/source/rtl/hypothesis_magnitude.sv",
    "build/csi_engine_eco/source/rtl/hypothesis_product.sv",
    "build/csi_engine_eco/source/rtl/hypothesis_scale.sv",
    "build/csi_engine_eco/source/rtl/mac_array.sv",
    "build/csi_engine_eco/source/rtl/mac_lane.sv",
    "build/csi_engine_eco/source/rtl/mi_mapper.sv",
    "build/csi_engine_eco/source/rtl/register_file.sv",
    "build/csi_engine_eco/source/rtl/register_port.sv",
    "build/csi_engine_eco/source/rtl/report_back.sv",
    "build/csi_engine_eco/source/rtl/report_control.sv",
    "build/csi_engine_eco/source/rtl/report_formatter.sv",
    "build/csi_engine_eco/source/rtl/reset_sync.sv",
    "build/csi_engine_eco/source/rtl/round_shift_saturate.sv",
    "build/csi_engine_eco/source/rtl/rsqrt_unit.sv",
    "build/csi_engine_eco/source/rtl/selector.sv",
    "build/csi_engine_eco/source/rtl/sram_pair.sv",
    "build/csi_engine_eco/source/rtl/stream_input.sv",
    "build/csi_engine_eco/source/rtl/synchronizer.sv",
    "build/csi_engine_eco/source/rtl/whiten_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csi_engine_tb",
    "files": [
      "build/csi_engine_eco/source/tb/csi_engine_tb_pkg.sv",
      "build/csi_engine_eco/source/tb/csi_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=errors",
      "+test=extremes",
      "+test=back_to_back"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/csi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "report_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Complexity Inverse Approximation for Baseband Matrix Operations, ISRN Signal Processing, 2011"
    ]
  }
}

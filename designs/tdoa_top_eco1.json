{
  "top": "tdoa_top",
  "files": [
    "build/eco1/src/rtl/common/tdoa_clock_gate.sv",
    "build/eco1/src/rtl/common/tdoa_handshake.sv",
    "build/eco1/src/rtl/common/tdoa_regfile_128x64.sv",
    "build/eco1/src/rtl/common/tdoa_reset_sync.sv",
    "build/eco1/src/rtl/common/tdoa_sram_256x128.sv",
    "build/eco1/src/rtl/common/tdoa_sram_64x28.sv",
    "build/eco1/src/rtl/common/tdoa_sync.sv",
    "build/eco1/src/rtl/panel/tdoa_panel.sv",
    "build/eco1/src/rtl/panel/tdoa_panel_config.sv",
    "build/eco1/src/rtl/panel/tdoa_panel_delay.sv",
    "build/eco1/src/rtl/panel/tdoa_panel_fifo.sv",
    "build/eco1/src/rtl/panel/tdoa_panel_phase.sv",
    "build/eco1/src/rtl/panel/tdoa_panel_picker.sv",
    "build/eco1/src/rtl/panel/tdoa_panel_ring.sv",
    "build/eco1/src/rtl/panel/tdoa_panel_rotator.sv",
    "build/eco1/src/rtl/panel/tdoa_panel_status.sv",
    "build/eco1/src/rtl/top/tdoa_bus_stages.sv",
    "build/eco1/src/rtl/top/tdoa_calibration_results.sv",
    "build/eco1/src/rtl/top/tdoa_capture_mux.sv",
    "build/eco1/src/rtl/top/tdoa_capture_writer.sv",
    "build/eco1/src/rtl/top/tdoa_fit.sv",
    "build/eco1/src/rtl/top/tdoa_fit_convert.sv",
    "build/eco1/src/rtl/top/tdoa_fit_cordic.sv",
    "build/eco1/src/rtl/top/tdoa_fit_cordic_stage.sv",
    "build/eco1/src/rtl/top/tdoa_fit_divider.sv",
    "build/eco1/src/rtl/top/tdoa_fit_moments.sv",
    "build/eco1/src/rtl/top/tdoa_fit_multiplier.sv",
    "build/eco1/src/rtl/top/tdoa_fit_solver.sv",
    "build/eco1/src/rtl/top/tdoa_fit_terms.sv",
    "build/eco1/src/rtl/top/tdoa_fit_twiddle.sv",
    "build/eco1/src/rtl/top/tdoa_ifft.sv",
    "build/eco1/src/rtl/top/tdoa_ifft_lane.sv",
    "build/eco1/src/rtl/top/tdoa_ifft_multiply.sv",
    "build/eco1/src/rtl/top/tdoa_path_divider.sv",
    "build/eco1/src/rtl/top/tdoa_path_search.sv",
    "build/eco1/src/rtl/top/tdoa_profile_power.sv",
    "build/eco1/src/rtl/top/tdoa_profile_writer.sv",
    "build/eco1/src/rtl/top/tdoa_ring_node_top.sv",
    "build/eco1/src/rtl/top/tdoa_search.sv",
    "build/eco1/src/rtl/top/tdoa_sequencer.sv",
    "build/eco1/src/rtl/top/tdoa_sounding_results.sv",
    "build/eco1/src/rtl/top/tdoa_term_buffer.sv",
    "build/eco1/src/rtl/top/tdoa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "pnl_clk0",
      "period_ns": 1.017252,
      "target_ns": 1.017252
    },
    {
      "port": "pnl_clk1",
      "period_ns": 1.017252,
      "target_ns": 1.017252
    },
    {
      "port": "pnl_clk2",
      "period_ns": 1.017252,
      "target_ns": 1.017252
    },
    {
      "port": "pnl_clk3",
      "period_ns": 1.017252,
      "target_ns": 1.017252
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
      "port": "pnl_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "pnl_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "pnl_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "pnl_rst_n3",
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
    "top": "tdoa_tb",
    "files": [
      "build/eco1/src/tb/tdoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=span",
      "+test=faults",
      "+test=late",
      "+test=calfail",
      "+test=abandon",
      "+test=range",
      "+test=combfast",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring",
      "+test=sweep +verilator+rand+reset+2 +verilator+seed+3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/tdoa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "tdoa_panel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdoa_top.tcl",
    "sdc": [
      "constraints/tdoa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

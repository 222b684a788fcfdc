{
  "top": "tdoa_panel",
  "files": [
    "rtl/common/tdoa_clock_gate.sv",
    "rtl/common/tdoa_handshake.sv",
    "rtl/common/tdoa_reset_sync.sv",
    "rtl/common/tdoa_sync.sv",
    "rtl/panel/tdoa_panel.sv",
    "rtl/panel/tdoa_panel_config.sv",
    "rtl/panel/tdoa_panel_delay.sv",
    "rtl/panel/tdoa_panel_fifo.sv",
    "rtl/panel/tdoa_panel_phase.sv",
    "rtl/panel/tdoa_panel_picker.sv",
    "rtl/panel/tdoa_panel_ring.sv",
    "rtl/panel/tdoa_panel_rotator.sv",
    "rtl/panel/tdoa_panel_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "pnl_clk",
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
      "port": "pnl_rst_n",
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
      "rtl/common/tdoa_regfile_128x64.sv",
      "rtl/common/tdoa_sram_256x128.sv",
      "rtl/common/tdoa_sram_64x28.sv",
      "rtl/top/tdoa_bus_stages.sv",
      "rtl/top/tdoa_calibration_results.sv",
      "rtl/top/tdoa_capture_mux.sv",
      "rtl/top/tdoa_capture_writer.sv",
      "rtl/top/tdoa_fit.sv",
      "rtl/top/tdoa_fit_convert.sv",
      "rtl/top/tdoa_fit_cordic.sv",
      "rtl/top/tdoa_fit_cordic_stage.sv",
      "rtl/top/tdoa_fit_divider.sv",
      "rtl/top/tdoa_fit_moments.sv",
      "rtl/top/tdoa_fit_multiplier.sv",
      "rtl/top/tdoa_fit_solver.sv",
      "rtl/top/tdoa_fit_terms.sv",
      "rtl/top/tdoa_fit_twiddle.sv",
      "rtl/top/tdoa_ifft.sv",
      "rtl/top/tdoa_ifft_lane.sv",
      "rtl/top/tdoa_ifft_multiply.sv",
      "rtl/top/tdoa_path_divider.sv",
      "rtl/top/tdoa_path_search.sv",
      "rtl/top/tdoa_profile_power.sv",
      "rtl/top/tdoa_profile_writer.sv",
      "rtl/top/tdoa_ring_node_top.sv",
      "rtl/top/tdoa_search.sv",
      "rtl/top/tdoa_sequencer.sv",
      "rtl/top/tdoa_sounding_results.sv",
      "rtl/top/tdoa_term_buffer.sv",
      "rtl/top/tdoa_top.sv",
      "tb/tdoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_panel0"
  },
  "spec": "doc/specification.rst",
  "model": "model/tdoa_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdoa_panel.tcl",
    "sdc": [
      "constraints/tdoa_panel.func.sdc"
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

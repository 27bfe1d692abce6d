{
  "top": "dalkey_ddc",
  "files": [
    "build/dalkey_ddc_eco1/src/rtl/ddc_pkg.sv",
    "build/dalkey_ddc_eco1/src/rtl/halfband_coefficients_pkg.sv",
    "build/dalkey_ddc_eco1/src/rtl/sync_cell.sv",
    "build/dalkey_ddc_eco1/src/rtl/reset_sync.sv",
    "build/dalkey_ddc_eco1/src/rtl/clock_gate.sv",
    "build/dalkey_ddc_eco1/src/rtl/sram_256x32.sv",
    "build/dalkey_ddc_eco1/src/rtl/sram_256x64.sv",
    "build/dalkey_ddc_eco1/src/rtl/sram_64x256.sv",
    "build/dalkey_ddc_eco1/src/rtl/lane_rx.sv",
    "build/dalkey_ddc_eco1/src/rtl/cdc_fifo.sv",
    "build/dalkey_ddc_eco1/src/rtl/backlog.sv",
    "build/dalkey_ddc_eco1/src/rtl/nco_table.sv",
    "build/dalkey_ddc_eco1/src/rtl/nco.sv",
    "build/dalkey_ddc_eco1/src/rtl/mixer.sv",
    "build/dalkey_ddc_eco1/src/rtl/halfband.sv",
    "build/dalkey_ddc_eco1/src/rtl/farrow.sv",
    "build/dalkey_ddc_eco1/src/rtl/timing_loop.sv",
    "build/dalkey_ddc_eco1/src/rtl/agc.sv",
    "build/dalkey_ddc_eco1/src/rtl/engine.sv",
    "build/dalkey_ddc_eco1/src/rtl/output_buffer.sv",
    "build/dalkey_ddc_eco1/src/rtl/context_sequencer.sv",
    "build/dalkey_ddc_eco1/src/rtl/cfg_port.sv",
    "build/dalkey_ddc_eco1/src/rtl/cfg_regs.sv",
    "build/dalkey_ddc_eco1/src/rtl/dalkey_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk_a",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "fclk_b",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "ctl_clk",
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
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_b_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dalkey_ddc_tb",
    "files": [
      "build/dalkey_ddc_eco1/src/tb/dalkey_ddc_tb_pkg.sv",
      "build/dalkey_ddc_eco1/src/tb/dalkey_ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=decimation",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=reset_timing +seed=1",
      "+test=reset_timing +seed=2",
      "+test=withdrawn_reset",
      "+test=lane_clock",
      "+test=switching"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "build/dalkey_ddc_eco1/src/constraints/func.sdc",
      "build/dalkey_ddc_eco1/src/constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

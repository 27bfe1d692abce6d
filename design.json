{
  "top": "dalkey_ddc",
  "files": [
    "rtl/ddc_pkg.sv",
    "rtl/halfband_coefficients_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/lane_rx.sv",
    "rtl/cdc_fifo.sv",
    "rtl/backlog.sv",
    "rtl/nco_table.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/halfband.sv",
    "rtl/farrow.sv",
    "rtl/timing_loop.sv",
    "rtl/agc.sv",
    "rtl/engine.sv",
    "rtl/output_buffer.sv",
    "rtl/context_sequencer.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/dalkey_ddc.sv"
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
      "tb/dalkey_ddc_tb_pkg.sv",
      "tb/dalkey_ddc_tb.sv"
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
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ceq",
  "files": [
    "rtl/ceq_sram_256x32.sv",
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_sync.sv",
    "rtl/ceq_reset_sync.sv",
    "rtl/ceq_scrambler.sv",
    "rtl/ceq_ovsf.sv",
    "rtl/ceq_sample_fifo.sv",
    "rtl/ceq_chip_writer.sv",
    "rtl/ceq_product_csa.sv",
    "rtl/ceq_mac_lane.sv",
    "rtl/ceq_nlms_lane.sv",
    "rtl/ceq_fir.sv",
    "rtl/ceq_search_correlator.sv",
    "rtl/ceq_search_energy.sv",
    "rtl/ceq_searcher.sv",
    "rtl/ceq_despreader.sv",
    "rtl/ceq_output.sv",
    "rtl/ceq_command.sv",
    "rtl/ceq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "clk_smp",
      "period_ns": 130.2,
      "target_ns": 130.2
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceq_tb",
    "files": [
      "tb/ceq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=forced",
      "+test=eq_fast",
      "+test=eq_slow",
      "+test=eq_phase",
      "+test=resets",
      "+test=gaps",
      "+test=fullscale",
      "+test=backpressure",
      "+test=commands"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ceq_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_chip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

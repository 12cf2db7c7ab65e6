{
  "top": "dpde",
  "files": [
    "rtl/dpde_pkg.sv",
    "rtl/dpde.sv",
    "rtl/dpde_accum_seq.sv",
    "rtl/dpde_basis.sv",
    "rtl/dpde_capture.sv",
    "rtl/dpde_coef_cache.sv",
    "rtl/dpde_coef_link.sv",
    "rtl/dpde_control.sv",
    "rtl/dpde_cycle_counter.sv",
    "rtl/dpde_datapath.sv",
    "rtl/dpde_gram_lane.sv",
    "rtl/dpde_gram_port.sv",
    "rtl/dpde_icg.sv",
    "rtl/dpde_mbist.sv",
    "rtl/dpde_mem_1r1w.sv",
    "rtl/dpde_mem_1rw.sv",
    "rtl/dpde_multiplier.sv",
    "rtl/dpde_product_sum.sv",
    "rtl/dpde_read_fanin.sv",
    "rtl/dpde_reflect_lane.sv",
    "rtl/dpde_regs.sv",
    "rtl/dpde_reset_sync.sv",
    "rtl/dpde_solver.sv",
    "rtl/dpde_solver_fadd.sv",
    "rtl/dpde_solver_fmul.sv",
    "rtl/dpde_solver_frecip.sv",
    "rtl/dpde_solver_itof.sv",
    "rtl/dpde_solver_q12.sv",
    "rtl/dpde_sync.sv",
    "rtl/dpde_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpde_tb",
    "files": [
      "tb/dpde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=cases",
      "+test=counts",
      "+test=link",
      "+test=resets",
      "+test=collisions",
      "+test=arbiter",
      "+test=tap",
      "+test=scan",
      "+test=shift_power +period_ns=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpde_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "macros/fakeram7_256x32.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "macros/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dpde_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capture_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

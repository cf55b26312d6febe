{
  "top": "rsch",
  "files": [
    "rtl/rsch_apb.sv",
    "rtl/rsch_arbiter.sv",
    "rtl/rsch_clock_gate.sv",
    "rtl/rsch_clock_mux.sv",
    "rtl/rsch_cmd_port.sv",
    "rtl/rsch_completion.sv",
    "rtl/rsch_credit.sv",
    "rtl/rsch_ingress.sv",
    "rtl/rsch_mbist.sv",
    "rtl/rsch_ready_queue.sv",
    "rtl/rsch_regs.sv",
    "rtl/rsch_reset_sync.sv",
    "rtl/rsch_rf_128x64.sv",
    "rtl/rsch_rf_64x64.sv",
    "rtl/rsch_sram_256x64.sv",
    "rtl/rsch_sram_64x256.sv",
    "rtl/rsch_staging.sv",
    "rtl/rsch_sync.sv",
    "rtl/rsch_tlp_builder.sv",
    "rtl/rsch_tlp_job_queue.sv",
    "rtl/rsch_tlp_reader.sv",
    "rtl/rsch_tlp_sender.sv",
    "rtl/rsch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsch_tb",
    "files": [
      "tb/rsch_tb_pkg.sv",
      "tb/rsch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=split",
      "+test=credits",
      "+test=cq",
      "+test=wrr",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=mbist",
      "+test=interleave",
      "+test=random +seed=1",
      "+test=contract"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsch_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsch/setup.tcl",
    "sdc": [
      "constraints/rsch_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

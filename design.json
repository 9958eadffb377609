{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_arbiter.sv",
    "rtl/sf_cam.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_csr.sv",
    "rtl/sf_dir_bank.sv",
    "rtl/sf_ecc_dec.sv",
    "rtl/sf_ecc_enc.sv",
    "rtl/sf_evict_buf.sv",
    "rtl/sf_home_out.sv",
    "rtl/sf_init.sv",
    "rtl/sf_lookup.sv",
    "rtl/sf_ord_out.sv",
    "rtl/sf_req_port.sv",
    "rtl/sf_reset_pipe.sv",
    "rtl/sf_rsp_in.sv",
    "rtl/sf_serialize.sv",
    "rtl/sf_slice.sv",
    "rtl/sf_sram_256x128.sv",
    "rtl/sf_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sf_tb",
    "files": [
      "tb/sf_ref_model.sv",
      "tb/sf_bench.sv",
      "tb/sf_tb.sv",
      "tb/fakeram_256x128.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=evict_bound",
      "+test=latency",
      "+test=resets",
      "+test=ecc",
      "+test=pressure",
      "+test=registers",
      "+test=review",
      "+test=cases",
      "+test=slow_home",
      "+test=random +seed=1",
      "+test=random_pressure +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

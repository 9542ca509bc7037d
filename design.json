{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_mux.sv",
    "rtl/sf_clock_buffer.sv",
    "rtl/sf_clock_divider_flop.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_clock_reset.sv",
    "rtl/sf_sram_dir.sv",
    "rtl/sf_sram_payload.sv",
    "rtl/sf_secded_encode.sv",
    "rtl/sf_secded_decode.sv",
    "rtl/sf_plru_tree.sv",
    "rtl/sf_dir_action.sv",
    "rtl/sf_dir_pipe.sv",
    "rtl/sf_intake.sv",
    "rtl/sf_tracker.sv",
    "rtl/sf_trk_first_one.sv",
    "rtl/sf_trk_snoop_port.sv",
    "rtl/sf_snoop_build.sv",
    "rtl/sf_completion.sv",
    "rtl/sf_core_csr.sv",
    "rtl/sf_core.sv",
    "rtl/sf_port.sv",
    "rtl/sf_axi_regs.sv",
    "rtl/sf_ras.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "defines": {
    "SF_TRACKER_ENTRIES": "48"
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sf_slice_tb",
    "files": [
      "tb/sf_ref_pkg.sv",
      "tb/sf_tb_pkg.sv",
      "tb/sf_tb_home_agent.sv",
      "tb/sf_tb_ccix_partner.sv",
      "tb/sf_tb_axi_master.sv",
      "tb/sf_tb_ras_sink.sv",
      "tb/sf_tb_monitor.sv",
      "tb/sf_tb_completion_order.sv",
      "tb/sf_slice_tb.sv"
    ],
    "inc": [],
    "defines": {
      "SF_TRACKER_ENTRIES": "48"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=hotset",
      "+test=credits",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_div2",
      "+test=reset_div4",
      "+test=reset_all",
      "+test=scenarios",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sf_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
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

{
  "top": "rdm_slice",
  "files": [
    "rtl/common/rdm_pkg.sv",
    "rtl/common/rdm_icg.sv",
    "rtl/common/rdm_sram_256x64.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rdm_tb",
    "files": [
      "rtl/front/*.sv",
      "rtl/top/*.sv",
      "tb/rdm_ref_pkg.sv",
      "tb/rdm_tb_pkg.sv",
      "tb/rdm_tb_axil.sv",
      "tb/rdm_tb_decoder.sv",
      "tb/rdm_tb_demapper.sv",
      "tb/rdm_tb_descriptors.sv",
      "tb/rdm_tb_harq_store.sv",
      "tb/rdm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=qm_sweep",
      "+test=small_buffers",
      "+test=lbrm",
      "+test=back_to_back",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=illegal",
      "+test=small_burst",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rdm_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdm_slice/config.mk",
    "sdc": [
      "constraints/rdm_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.212, section 5.4.2 (bit selection and bit interleaving)"
    ]
  }
}

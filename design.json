{
  "top": "vxu",
  "files": [
    "rtl/vxu_sync.sv",
    "rtl/vxu_reset_stage.sv",
    "rtl/vxu_clock_gate.sv",
    "rtl/vxu_sram.sv",
    "rtl/vxu_secded_encode.sv",
    "rtl/vxu_secded_decode.sv",
    "rtl/vxu_shifter.sv",
    "rtl/vxu_booth_encode.sv",
    "rtl/vxu_booth_tree.sv",
    "rtl/vxu_q15.sv",
    "rtl/vxu_lane.sv",
    "rtl/vxu_csr_handshake.sv",
    "rtl/vxu_csr_ahb.sv",
    "rtl/vxu_csr.sv",
    "rtl/vxu_check_select.sv",
    "rtl/vxu_lsu.sv",
    "rtl/vxu_seq_injector.sv",
    "rtl/vxu_seq_completion.sv",
    "rtl/vxu_seq.sv",
    "rtl/vxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vxu_tb",
    "files": [
      "model/vxu_model.sv",
      "tb/vxu_tb_if.sv",
      "tb/vxu_bench_pkg.sv",
      "tb/vxu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=mismatch +seed=3",
      "+test=ecc +seed=4",
      "+test=store_fail +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_fabric +seed=7",
      "+test=reset_both +seed=8",
      "+test=ahb +seed=9",
      "+test=ecc_sweep +seed=10",
      "+test=inject_order +seed=11",
      "+test=inject_squash +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vxu_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vxu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_op",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "kmte_tile",
  "files": [
    "rtl/kmte_pkg.sv",
    "rtl/kmte_clock_gate.sv",
    "rtl/kmte_sram_sp.sv",
    "rtl/kmte_sram_tp.sv",
    "rtl/kmte_sbuf.sv",
    "rtl/kmte_wbuf.sv",
    "rtl/kmte_obank.sv",
    "rtl/kmte_load.sv",
    "rtl/kmte_drain.sv",
    "rtl/kmte_pe.sv",
    "rtl/kmte_nest.sv",
    "rtl/kmte_stream_xbar.sv",
    "rtl/kmte_stat_xbar.sv",
    "rtl/kmte_birrd_switch.sv",
    "rtl/kmte_birrd.sv",
    "rtl/kmte_addr_gen.sv",
    "rtl/kmte_seq.sv",
    "rtl/kmte_desc_port.sv",
    "rtl/kmte_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kmte_tb",
    "files": [
      "rtl/kmte_reset_sync.sv",
      "rtl/kmte_ingress.sv",
      "rtl/kmte_cfg_decode.sv",
      "rtl/kmte_issue.sv",
      "rtl/kmte_load_dist.sv",
      "rtl/kmte_station.sv",
      "rtl/kmte_egress.sv",
      "rtl/kmte_status.sv",
      "rtl/kmte_cluster.sv",
      "tb/kmte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=layouts",
      "+test=r1_issue",
      "+test=r2_bank",
      "+test=r3_swap",
      "+test=edges +cases=r6_collision:r7_multirow:edges:sparse_fill:s5_overlap",
      "+test=r8_two_layer",
      "+test=illegal +ahead=power_stream:clear_write:cut_header:scan_shift +verilator+rand+reset+2",
      "+test=reset",
      "+test=backpressure +cases=random_1:sp2_credits",
      "+test=random_2",
      "+test=swap_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kmte_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kmte_tile/config.mk",
    "sdc": [
      "constraints/kmte_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MINISA: A Minimal Instruction Set Architecture for Next-Generation Reconfigurable Inference Accelerators"
    ]
  }
}

{
  "top": "fcib_tx",
  "files": [
    "rtl/fcib_pkg.sv",
    "rtl/fcib_sync.sv",
    "rtl/fcib_ckmux.sv",
    "rtl/fcib_cg.sv",
    "rtl/fcib_sram_256x64.sv",
    "rtl/fcib_sram_256x34.sv",
    "rtl/fcib_rf_64x64.sv",
    "rtl/fcib_clkrst.sv",
    "rtl/fcib_ingress.sv",
    "rtl/fcib_stg_pages.sv",
    "rtl/fcib_stg_reader.sv",
    "rtl/fcib_staging.sv",
    "rtl/fcib_xqe_dsc_in.sv",
    "rtl/fcib_xqe_dsc_out.sv",
    "rtl/fcib_xqe.sv",
    "rtl/fcib_pkt_fifo.sv",
    "rtl/fcib_icrc.sv",
    "rtl/fcib_pktbld.sv",
    "rtl/fcib_egress.sv",
    "rtl/fcib_ring_counter.sv",
    "rtl/fcib_ring_engine.sv",
    "rtl/fcib_ring_node.sv",
    "rtl/fcib_ring.sv",
    "rtl/fcib_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_f",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcib_tx_tb",
    "files": [
      "tb/fcib_tb_fc_mac.sv",
      "tb/fcib_tb_cmd_proc.sv",
      "tb/fcib_tb_link.sv",
      "tb/fcib_tb_ib_check.sv",
      "tb/fcib_tb_dsc_check.sv",
      "tb/fcib_tb_ring.sv",
      "tb/fcib_tb_reset.sv",
      "tb/fcib_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=mtu",
      "+test=xfer",
      "+test=send",
      "+test=setup",
      "+test=errors",
      "+test=flow",
      "+test=ring",
      "+test=queues",
      "+test=testmode",
      "+test=resets +seed=1",
      "+test=reset_timing +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fcib_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fcib_tx.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

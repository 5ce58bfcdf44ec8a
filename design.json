{
  "top": "fpk",
  "files": [
    "rtl/fpk_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/occ.sv",
    "rtl/clock_reset.sv",
    "rtl/crc64.sv",
    "rtl/sram_256x256.sv",
    "rtl/regfile_64x64.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_packer.sv",
    "rtl/tx_replay.sv",
    "rtl/tx_phy_out.sv",
    "rtl/rx_front.sv",
    "rtl/rx_ebuf.sv",
    "rtl/rx_unpack.sv",
    "rtl/link_ctl.sv",
    "rtl/csr_axi.sv",
    "rtl/fpk.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lclk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "rclk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "lrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rrst_n", "active": "low", "sync": false},
    {"port": "arst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fpk_tb",
    "files": ["tb/fpk_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/rx_flits.hex", "tests/cases/rx_messages.hex", "tests/cases/rx_credits.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=link_rate",
      "+test=errors",
      "+test=resets",
      "+test=standby",
      "+test=fabric",
      "+test=latency",
      "+test=split",
      "+test=registers",
      "+test=cases",
      "+test=link_rules"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fpk_ref.py",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tx_cycles_per_flit", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": ["High-level synthesis in production: calorimeter firmware"]}
}

{
  "top": "dcu",
  "files": [
    "rtl/dcu_pkg.sv",
    "rtl/dcu_reset_sync.sv",
    "rtl/dcu_clock_gate.sv",
    "rtl/dcu_port_select.sv",
    "rtl/dcu_revision_ties.sv",
    "rtl/dcu_sram_clock_gate.sv",
    "rtl/dcu_sram_256x64.sv",
    "rtl/dcu_frontend.sv",
    "rtl/dcu_group_lookup.sv",
    "rtl/dcu_knot_store.sv",
    "rtl/dcu_weight_gen.sv",
    "rtl/dcu_rotator.sv",
    "rtl/dcu_bank_mac.sv",
    "rtl/dcu_blend.sv",
    "rtl/dcu_out_fifo.sv",
    "rtl/dcu_axi_slave.sv",
    "rtl/dcu_table_writer.sv",
    "rtl/dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "clk_axi", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_axi_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dcu_tb",
    "files": ["tb/dcu_tb.sv"],
    "inc": ["tb"],
    "data": [
      "tests/cases/model_group.hex",
      "tests/cases/model_knots.hex",
      "tests/cases/model_regs.hex",
      "tests/cases/model_pixels.hex",
      "tests/cases/model_regs_off.hex",
      "tests/cases/model_pixels_off.hex",
      "tests/cases/bank_map_pixels.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=backpressure",
      "+test=tables",
      "+test=datapath",
      "+test=settings",
      "+test=resets",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=bank_map"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcu_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dcu.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

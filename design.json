{
  "top": "sawatch_dpu",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/port_mux.sv",
    "rtl/reg_port.sv",
    "rtl/reg_core.sv",
    "rtl/ingest.sv",
    "rtl/edge_sort.sv",
    "rtl/union_find.sv",
    "rtl/tree_sequencer.sv",
    "rtl/pair_align.sv",
    "rtl/pair_add.sv",
    "rtl/pair_sum.sv",
    "rtl/pair_mul.sv",
    "rtl/aggregation.sv",
    "rtl/divider.sv",
    "rtl/output_stage.sv",
    "rtl/tile_control.sv",
    "rtl/sawatch_dpu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sawatch_dpu_tb",
    "files": ["tb/sawatch_dpu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=paced",
      "+test=commit",
      "+test=reset_core,reset_counts",
      "+test=reset_reg,reset_reg_access",
      "+test=reset_both",
      "+test=reset_xfer",
      "+test=framing",
      "+test=adversarial,overflow",
      "+test=regs,reset_status"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpu_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_tile", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Multirate Digital Systems"]}
}

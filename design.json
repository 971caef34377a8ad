{
  "top": "neman_pu",
  "files": ["rtl/sram_64x64.sv", "rtl/clock_gate.sv", "rtl/reset_sync.sv",
            "rtl/input_stage.sv", "rtl/window_unit.sv", "rtl/seed_sorter.sv", "rtl/density_unit.sv",
            "rtl/event_store.sv", "rtl/seed_accumulator.sv", "rtl/jet_builder.sv", "rtl/output_stage.sv",
            "rtl/neman_pu.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.128, "target_ns": 7.128}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "neman_pu_tb", "files": ["tb/neman_pu_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=reset", "+test=malformed", "+test=packets", "+test=corners",
                         "+test=dr1", "+test=dr2", "+test=dr4", "+test=dr16", "+test=dr17", "+test=dr9",
                         "+test=density"]},
  "spec": "doc/interface.rst", "model": "model/neman_pu_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"], "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_event", "claimed": null}, "lineage": {"kind": "own", "documents": []}
}

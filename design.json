{
  "top": "kano_grd",
  "files": [
    "rtl/kano_clock_gate.sv",
    "rtl/kano_sync.sv",
    "rtl/kano_prefix_adder.sv",
    "rtl/kano_booth_recode.sv",
    "rtl/kano_carry_save_multiplier.sv",
    "rtl/kano_ingress.sv",
    "rtl/kano_walker.sv",
    "rtl/kano_kfetch.sv",
    "rtl/kano_ktable.sv",
    "rtl/kano_row.sv",
    "rtl/kano_lane.sv",
    "rtl/kano_rotator.sv",
    "rtl/kano_accum.sv",
    "rtl/kano_bank.sv",
    "rtl/kano_flush.sv",
    "rtl/kano_counters.sv",
    "rtl/kano_apb.sv",
    "rtl/kano_cdc.sv",
    "rtl/kano_grd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "kano_grd_tb",
    "files": ["tb/kano_grd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=forward",
      "+test=edges",
      "+test=rounding",
      "+test=kernel",
      "+test=flush",
      "+test=framing",
      "+test=main_reset",
      "+test=apb_reset",
      "+test=hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kano_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_channel_cycles", "claimed": 8},
  "lineage": {"kind": "own", "documents": []}
}

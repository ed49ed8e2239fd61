{
  "top": "vox",
  "files": [
    "rtl/vox_pkg.sv",
    "rtl/vox_clock_gate.sv",
    "rtl/vox_sram_256x128.sv",
    "rtl/vox_sram_128x64.sv",
    "rtl/vox_axi.sv",
    "rtl/vox_regs_word.sv",
    "rtl/vox_regs_bank.sv",
    "rtl/vox_regs.sv",
    "rtl/vox_bin_count.sv",
    "rtl/vox_bin_partial.sv",
    "rtl/vox_bin_multiply.sv",
    "rtl/vox_bin.sv",
    "rtl/vox_win_bitmap.sv",
    "rtl/vox_win_slots.sv",
    "rtl/vox_win.sv",
    "rtl/vox_enc_recip.sv",
    "rtl/vox_enc_feature.sv",
    "rtl/vox_enc_lane.sv",
    "rtl/vox_enc_requant.sv",
    "rtl/vox_enc_pool.sv",
    "rtl/vox_enc.sv",
    "rtl/vox_scat_out.sv",
    "rtl/vox_scat.sv",
    "rtl/vox_mbist.sv",
    "rtl/vox.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "vox_tb",
    "files": ["tb/models/vox_sram_fault.sv", "tb/vox_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic_1101",
      "+test=traffic_random +seed=1",
      "+test=axi +seed=2",
      "+test=commit",
      "+test=wrap",
      "+test=slot",
      "+test=resets +seed=3",
      "+test=bist +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vox_model.py",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/vox_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

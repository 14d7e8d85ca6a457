{
  "top": "prescott",
  "files": ["rtl/buffer_ram.v", "rtl/buffer_reader.v", "rtl/clock_gate.v", "rtl/gray_decode.v",
            "rtl/link_receiver.v",
            "rtl/match_fifo.v", "rtl/merge.v", "rtl/pattern_term.v", "rtl/prefix_adder.v", "rtl/prescott.v",
            "rtl/register_file.v", "rtl/register_port.v", "rtl/reset_sync.v", "rtl/sequencer.v",
            "rtl/state_vector.v", "rtl/sync_cell.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "lclk0",    "period_ns": 10,    "target_ns": 10},
    {"port": "lclk1",    "period_ns": 10,    "target_ns": 10},
    {"port": "lclk2",    "period_ns": 10,    "target_ns": 10},
    {"port": "lclk3",    "period_ns": 10,    "target_ns": 10},
    {"port": "reg_clk",  "period_ns": 20,    "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link0_rst_n", "active": "low", "sync": false},
    {"port": "link1_rst_n", "active": "low", "sync": false},
    {"port": "link2_rst_n", "active": "low", "sync": false},
    {"port": "link3_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n",   "active": "low", "sync": false}
  ],
  "bench": {
    "top": "prescott_tb",
    "files": ["model/prescott_model.sv", "tb/prescott_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=ready", "+test=regreset", "+test=coincident",
                 "+test=wrap", "+test=linkreset", "+test=ended", "+test=resets",
                 "+test=registers", "+test=sequencer", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/prescott_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk",
           "sdc": ["constraints/prescott_func.sdc", "constraints/prescott_shift.sdc"]},
  "goal": {"figure": "bench_merge_mrecords_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "rre",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_core.sv",
    "rtl/rre_drain.sv",
    "rtl/rre_fetch_issue.sv",
    "rtl/rre_fetch_lists.sv",
    "rtl/rre_fifo.sv",
    "rtl/rre_fill.sv",
    "rtl/rre_intake.sv",
    "rtl/rre_mbist.sv",
    "rtl/rre_regfile_128x64.sv",
    "rtl/rre_reset.sv",
    "rtl/rre_reset_sync.sv",
    "rtl/rre_rob.sv",
    "rtl/rre_rob_bank.sv",
    "rtl/rre_rotator.sv",
    "rtl/rre_scheduler.sv",
    "rtl/rre_segmenter.sv",
    "rtl/rre_sram_256x128.sv",
    "rtl/rre_sram_256x32.sv",
    "rtl/rre_sram_256x64.sv",
    "rtl/rre_sync.sv",
    "rtl/rre_tag_alloc.sv",
    "rtl/rre_tag_state.sv",
    "rtl/rre_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rre_tb",
    "files": [
      "tb/rre_tb_pkg.sv",
      "tb/rre_tb_host.sv",
      "tb/rre_tb.sv",
      "tb/rre_tb_rules.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=resident",
      "+test=latency",
      "+test=random",
      "+test=config",
      "+test=errors",
      "+test=onebank",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+2",
      "+test=mbist",
      "+test=tap",
      "+test=cases +cases=continued.txt,credits_small.txt,disabled_qp.txt,host_error.txt,mtu_change.txt,mtu_sweep.txt,murphi_shapes.txt,random_mix.txt,readback.txt,readback_continued.txt,rules_idle_gap.txt,rules_readback_chain.txt,stale_header.txt,status_idle.txt,straddle.txt,unaligned_4k.txt,zero_length.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

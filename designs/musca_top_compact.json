{
  "top": "musca_top",
  "files": [
    "build/lp/sram_gates/src/rtl/common/musca_pkg.sv",
    "build/lp/sram_gates/src/rtl/common/musca_clock_gate.sv",
    "build/lp/sram_gates/src/rtl/common/musca_sync.sv",
    "build/lp/sram_gates/src/rtl/tile/musca_codebook_gram.sv",
    "build/lp/sram_gates/src/rtl/tile/musca_jacobian_acc.sv",
    "build/lp/sram_gates/src/rtl/tile/musca_link_stage.sv",
    "build/lp/sram_gates/src/rtl/tile/musca_pair_lane.sv",
    "build/lp/sram_gates/src/rtl/tile/musca_subband_sums.sv",
    "build/lp/sram_gates/src/rtl/tile/musca_tile_ctrl.sv",
    "build/lp/sram_gates/src/rtl/tile/musca_tile.sv",
    "build/lp/sram_gates/src/rtl/top/musca_collector.sv",
    "build/lp/sram_gates/src/rtl/top/musca_formatter.sv",
    "build/lp/sram_gates/src/rtl/top/musca_gram.sv",
    "build/lp/sram_gates/src/rtl/top/musca_ingress.sv",
    "build/lp/sram_gates/src/rtl/top/musca_link_turn.sv",
    "build/lp/sram_gates/src/rtl/top/musca_regs.sv",
    "build/lp/sram_gates/src/rtl/top/musca_selector.sv",
    "build/lp/sram_gates/src/rtl/top/musca_sequencer.sv",
    "build/lp/sram_gates/src/rtl/top/musca_sram_256x128.sv",
    "build/lp/sram_gates/src/rtl/top/musca_sram_256x64.sv",
    "build/lp/sram_gates/src/rtl/top/musca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "musca_tb",
    "files": [
      "build/lp/sram_gates/src/tb/musca_est_source.sv",
      "build/lp/sram_gates/src/tb/musca_report_checker.sv",
      "build/lp/sram_gates/src/tb/musca_port_checker.sv",
      "build/lp/sram_gates/src/tb/musca_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/sram_gates/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 45,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=held +seed=2",
      "+test=config +seed=3",
      "+test=rst_clk +seed=4",
      "+test=rst_cfg +seed=5",
      "+test=first_cycle +seed=6",
      "+test=framing +seed=7",
      "+test=overlap +seed=8",
      "+test=backoff +seed=9",
      "+test=backoff_phase +seed=10",
      "+test=backoff_read +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/sram_gates/src/model/musca_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "musca_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/musca_top.sdc"
    ]
  },
  "goal": {
    "figure": "report_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

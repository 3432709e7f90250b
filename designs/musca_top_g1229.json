{
  "top": "musca_top",
  "files": [
    "build/g1229/eco/src/rtl/common/musca_pkg.sv",
    "build/g1229/eco/src/rtl/common/musca_clock_gate.sv",
    "build/g1229/eco/src/rtl/common/musca_sync.sv",
    "build/g1229/eco/src/rtl/tile/musca_codebook_gram.sv",
    "build/g1229/eco/src/rtl/tile/musca_jacobian_acc.sv",
    "build/g1229/eco/src/rtl/tile/musca_link_stage.sv",
    "build/g1229/eco/src/rtl/tile/musca_pair_lane.sv",
    "build/g1229/eco/src/rtl/tile/musca_subband_sums.sv",
    "build/g1229/eco/src/rtl/tile/musca_tile_ctrl.sv",
    "build/g1229/eco/src/rtl/tile/musca_tile.sv",
    "build/g1229/eco/src/rtl/top/musca_collector.sv",
    "build/g1229/eco/src/rtl/top/musca_formatter.sv",
    "build/g1229/eco/src/rtl/top/musca_gram.sv",
    "build/g1229/eco/src/rtl/top/musca_ingress.sv",
    "build/g1229/eco/src/rtl/top/musca_link_turn.sv",
    "build/g1229/eco/src/rtl/top/musca_regs.sv",
    "build/g1229/eco/src/rtl/top/musca_selector.sv",
    "build/g1229/eco/src/rtl/top/musca_sequencer.sv",
    "build/g1229/eco/src/rtl/top/musca_sram_256x128.sv",
    "build/g1229/eco/src/rtl/top/musca_sram_256x64.sv",
    "build/g1229/eco/src/rtl/top/musca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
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
      "build/g1229/eco/src/tb/musca_est_source.sv",
      "build/g1229/eco/src/tb/musca_report_checker.sv",
      "build/g1229/eco/src/tb/musca_port_checker.sv",
      "build/g1229/eco/src/tb/musca_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/g1229/eco/src/tests/cases"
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
  "model": "build/g1229/eco/src/model/musca_model.py",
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

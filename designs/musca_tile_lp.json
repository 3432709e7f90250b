{
  "top": "musca_tile",
  "files": [
    "rtl/common/musca_pkg.sv",
    "rtl/common/musca_clock_gate.sv",
    "rtl/common/musca_sync.sv",
    "rtl/tile/musca_codebook_gram.sv",
    "rtl/tile/musca_jacobian_acc.sv",
    "rtl/tile/musca_link_stage.sv",
    "rtl/tile/musca_pair_lane.sv",
    "rtl/tile/musca_subband_sums.sv",
    "rtl/tile/musca_tile_ctrl.sv",
    "rtl/tile/musca_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "musca_tile_tb",
    "files": [
      "tb/musca_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rst_mid +seed=2",
      "+test=wake_late +seed=3",
      "+test=corners +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/musca_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/musca_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

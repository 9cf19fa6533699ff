{
  "top": "compositor_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/tile_colour.sv",
    "rtl/tile_compare.sv",
    "rtl/tile_coordinates.sv",
    "rtl/tile_delay.sv",
    "rtl/tile_depth.sv",
    "rtl/tile_footprint.sv",
    "rtl/tile_layer.sv",
    "rtl/tile_lerp.sv",
    "rtl/tile_order.sv",
    "rtl/tile_over.sv",
    "rtl/tile_product.sv",
    "rtl/tile_round.sv",
    "rtl/tile_scale.sv",
    "rtl/compositor_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "compositor_tile_tb",
    "files": [
      "tb/compositor_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=tile_random",
      "+test=tile_directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/compositor_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/compositor_tile/config.mk",
    "sdc": [
      "constraints/compositor_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
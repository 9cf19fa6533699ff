{
  "top": "compositor",
  "files": [
    "rtl/anchor_scale.sv",
    "rtl/band_writer.sv",
    "rtl/bank_port.sv",
    "rtl/bank_reader.sv",
    "rtl/clock_gate.sv",
    "rtl/collector.sv",
    "rtl/composite_bank.sv",
    "rtl/composite_store.sv",
    "rtl/compositor.sv",
    "rtl/compositor_tile.sv",
    "rtl/fifo_bank.sv",
    "rtl/input_fifo.sv",
    "rtl/input_port.sv",
    "rtl/lane_prefix.sv",
    "rtl/layer_bank.sv",
    "rtl/packet_decoder.sv",
    "rtl/pass_loader.sv",
    "rtl/reciprocal.sv",
    "rtl/reset_control.sv",
    "rtl/slot_reader.sv",
    "rtl/span_sequencer.sv",
    "rtl/span_table.sv",
    "rtl/sync_2ff.sv",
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
    "rtl/warp_unit.sv",
    "rtl/window_trunk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "compositor_tb",
    "files": [
      "tb/compositor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=layers",
      "+test=steps",
      "+test=edges",
      "+test=toggle",
      "+test=random_ready",
      "+test=long_stall",
      "+test=gaps",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=idle_end",
      "+test=short_reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/compositor_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "compositor_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/compositor/config.mk",
    "sdc": [
      "constraints/compositor.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_screen_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalability Study of Polymorphic Register Files"
    ]
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
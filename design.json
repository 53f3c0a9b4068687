{
  "top": "pechora_mme",
  "files": [
    "rtl/pechora_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_decode.sv",
    "rtl/tile_align.sv",
    "rtl/tile_accumulate.sv",
    "rtl/tile_context.sv",
    "rtl/tile_select.sv",
    "rtl/tile_lzc.sv",
    "rtl/tile_convert.sv",
    "rtl/tile_fp_add.sv",
    "rtl/tile_accumulator.sv",
    "rtl/tile_input.sv",
    "rtl/tile_control.sv",
    "rtl/pechora_tile.sv",
    "rtl/regfile_128x64.sv",
    "rtl/ram_256x64.sv",
    "rtl/mme_reset.sv",
    "rtl/mme_ingress.sv",
    "rtl/mme_buffer.sv",
    "rtl/mme_result_credit.sv",
    "rtl/mme_decoder.sv",
    "rtl/mme_scale_banks.sv",
    "rtl/mme_sequencer.sv",
    "rtl/mme_feeder.sv",
    "rtl/mme_drain.sv",
    "rtl/pechora_mme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pechora_mme_tb",
    "files": [
      "tb/pechora_mme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=special",
      "+test=bitwalk",
      "+test=groups",
      "+test=masks",
      "+test=misframe",
      "+test=reset",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pechora_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "pechora_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pechora_mme/config.mk",
    "sdc": [
      "constraints/pechora_mme.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_share",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

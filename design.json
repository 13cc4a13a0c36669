{
  "top": "txd",
  "files": [
    "rtl/txd_pkg.sv",
    "rtl/txd_decode_pkg.sv",
    "rtl/txd_lane_pkg.sv",
    "rtl/txd_async_fifo.sv",
    "rtl/txd_bank.sv",
    "rtl/txd_clock_gate.sv",
    "rtl/txd_extract.sv",
    "rtl/txd_fill.sv",
    "rtl/txd_fill_convert.sv",
    "rtl/txd_lane.sv",
    "rtl/txd_part.sv",
    "rtl/txd_part_index.sv",
    "rtl/txd_part_ise.sv",
    "rtl/txd_part_table.sv",
    "rtl/txd_req.sv",
    "rtl/txd_req_fill_buffer.sv",
    "rtl/txd_req_miss.sv",
    "rtl/txd_req_output.sv",
    "rtl/txd_req_queue.sv",
    "rtl/txd_reset_sync.sv",
    "rtl/txd_ring.sv",
    "rtl/txd_seq.sv",
    "rtl/txd_sram_bank.sv",
    "rtl/txd_sram_tags.sv",
    "rtl/txd_sram_ucode.sv",
    "rtl/txd_sync.sv",
    "rtl/txd_unquant.sv",
    "rtl/txd_unquant_bc6h.sv",
    "rtl/txd_unquant_cem.sv",
    "rtl/txd_unquant_colour.sv",
    "rtl/txd_unquant_eac.sv",
    "rtl/txd_unquant_etc2.sv",
    "rtl/txd_unquant_grid.sv",
    "rtl/txd_unquant_weight.sv",
    "rtl/txd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txd_tb",
    "files": [
      "tb/txd_tb_l1.sv",
      "tb/txd_tb_filter.sv",
      "tb/txd_tb_ring.sv",
      "tb/txd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bc +seed=1",
      "+test=etc +seed=2",
      "+test=astc +seed=3",
      "+test=stress +seed=4",
      "+test=stress +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=ring +seed=8",
      "+test=invalidate +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txd_model/decode.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func/txd.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

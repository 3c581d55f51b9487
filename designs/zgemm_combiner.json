{
  "top": "zgemm_combiner",
  "files": [
    "rtl/zgemm_combiner.v",
    "rtl/combiner_accumulate.v",
    "rtl/combiner_align.v",
    "rtl/combiner_compress.v",
    "rtl/combiner_leading_zeros.v",
    "rtl/combiner_merge.v",
    "rtl/combiner_result_fifo.v",
    "rtl/combiner_round.v",
    "rtl/combiner_term.v",
    "rtl/sram_64x256.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zgemm_tile_tb",
    "files": [
      "rtl/cfg_regs.v",
      "rtl/engine_lane.v",
      "rtl/engine_multiply.v",
      "rtl/engine_reduce.v",
      "rtl/issue.v",
      "rtl/issue_job.v",
      "rtl/link.v",
      "rtl/op_input.v",
      "rtl/operand_stream.v",
      "rtl/regfile_128x64.v",
      "rtl/reset_sync.v",
      "rtl/result_port.v",
      "rtl/stream_convert.v",
      "rtl/stream_exponent.v",
      "rtl/stream_slicer.v",
      "rtl/stream_staging.v",
      "rtl/synchronizer.v",
      "rtl/zgemm_engine.v",
      "rtl/zgemm_tile.v",
      "tb/zgemm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_combiner",
    "plusargs": [
      "+test=workload",
      "+test=columns",
      "+test=merge",
      "+test=special",
      "+test=backpressure",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=limits",
      "+test=deep",
      "+test=random",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zgemm_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zgemm_combiner/config.mk",
    "sdc": [
      "constraints/zgemm_combiner.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

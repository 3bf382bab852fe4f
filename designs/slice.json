{
  "top": "qldpc_slice",
  "files": [
    "rtl/qldpc_pkg.sv",
    "rtl/qldpc_clock_gate.sv",
    "rtl/qldpc_ram128x64.sv",
    "rtl/qldpc_ram256x32.sv",
    "rtl/qldpc_ram64x256.sv",
    "rtl/qldpc_rf128x64.sv",
    "rtl/qldpc_rf64x64.sv",
    "rtl/slice/qldpc_slice.sv",
    "rtl/slice/qldpc_slice_message.sv",
    "rtl/slice/qldpc_slice_minimum.sv",
    "rtl/slice/qldpc_slice_rotate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "qldpc_tb",
    "files": [
      "rtl/core_pll.sv",
      "rtl/qldpc_clock_mux.sv",
      "rtl/qldpc_clock_out.sv",
      "rtl/qldpc_reset_sync.sv",
      "rtl/qldpc_sync.sv",
      "rtl/spine/qldpc_spine.sv",
      "rtl/spine/qldpc_spine_centre_lane.sv",
      "rtl/spine/qldpc_spine_merge.sv",
      "rtl/spine/qldpc_spine_readout.sv",
      "rtl/spine/qldpc_spine_row_lane.sv",
      "rtl/spine/qldpc_spine_sequencer.sv",
      "rtl/spine/qldpc_spine_syndrome.sv",
      "rtl/top/qldpc_axi.sv",
      "rtl/top/qldpc_clocking.sv",
      "rtl/top/qldpc_decoder.sv",
      "rtl/top/qldpc_load_fifo.sv",
      "rtl/top/qldpc_load_path.sv",
      "tb/qldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ref_period_ns=10",
      "+test=bound +ref_period_ns=10",
      "+test=basic +ref_period_ns=10",
      "+test=cases +ref_period_ns=10",
      "+test=unbalanced +ref_period_ns=10",
      "+test=core_reset +ref_period_ns=10",
      "+test=axi_reset +ref_period_ns=10",
      "+test=both_resets +ref_period_ns=10",
      "+test=lock_loss +ref_period_ns=10",
      "+test=never_lock +ref_period_ns=10",
      "+test=cdc_resets +ref_period_ns=10",
      "+test=stalls +ref_period_ns=10"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/qldpc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice.sdc"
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

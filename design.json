{
  "top": "qldpc_decoder",
  "files": [
    "rtl/qldpc_pkg.sv",
    "rtl/core_pll.sv",
    "rtl/qldpc_clock_gate.sv",
    "rtl/qldpc_clock_mux.sv",
    "rtl/qldpc_clock_out.sv",
    "rtl/qldpc_ram128x64.sv",
    "rtl/qldpc_ram256x32.sv",
    "rtl/qldpc_ram64x256.sv",
    "rtl/qldpc_reset_sync.sv",
    "rtl/qldpc_rf128x64.sv",
    "rtl/qldpc_rf64x64.sv",
    "rtl/qldpc_sync.sv",
    "rtl/slice/qldpc_slice.sv",
    "rtl/slice/qldpc_slice_message.sv",
    "rtl/slice/qldpc_slice_minimum.sv",
    "rtl/slice/qldpc_slice_rotate.sv",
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
    "rtl/top/qldpc_load_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.4815,
      "target_ns": 1.4815
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qldpc_tb",
    "files": [
      "tb/qldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bound",
      "+test=basic",
      "+test=cases",
      "+test=unbalanced",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=lock_loss",
      "+test=never_lock",
      "+test=cdc_resets",
      "+test=stalls"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/qldpc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "core_pll",
    "qldpc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/decoder/config.mk",
    "sdc": [
      "constraints/decoder.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_cycles_at_64_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

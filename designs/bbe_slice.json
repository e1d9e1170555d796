{
  "top": "bbe_slice",
  "files": [
    "rtl/bbe_clock_gate.sv",
    "rtl/bbe_slice_bias.sv",
    "rtl/bbe_slice_boolean.sv",
    "rtl/bbe_slice_entry.sv",
    "rtl/bbe_slice_max3.sv",
    "rtl/bbe_slice_raster.sv",
    "rtl/bbe_slice_regfile.sv",
    "rtl/bbe_slice_seam.sv",
    "rtl/bbe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bbe_tb",
    "files": [
      "rtl/bbe_config.sv",
      "rtl/bbe_edge_gen.sv",
      "rtl/bbe_feeder.sv",
      "rtl/bbe_feeder_edge.sv",
      "rtl/bbe_loader.sv",
      "rtl/bbe_out_buffer.sv",
      "rtl/bbe_pairing.sv",
      "rtl/bbe_repeater.sv",
      "rtl/bbe_scan_bank.sv",
      "rtl/bbe_scan_list.sv",
      "rtl/bbe_scanner.sv",
      "rtl/bbe_sequencer.sv",
      "rtl/bbe_sequencer_config.sv",
      "rtl/bbe_sram_256x128.sv",
      "rtl/bbe_sram_256x64.sv",
      "rtl/bbe_sync.sv",
      "rtl/bbe.sv",
      "tb/bbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=reset_core +seed=1",
      "+test=reset_cfg +seed=2",
      "+test=backpressure +seed=3",
      "+test=commit_switch +seed=4",
      "+test=commit_reset +seed=5",
      "+test=stripes +seed=6",
      "+test=limits +seed=7",
      "+test=scan_cost",
      "+test=edges +seed=9",
      "+test=programs +seed=10",
      "+test=bias +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bbe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bbe_slice/config.mk",
    "sdc": [
      "constraints/bbe_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

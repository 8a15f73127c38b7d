{
  "top": "entropy_encoder",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/histogram_ram.sv",
    "rtl/symbol_ram.sv",
    "rtl/size_ram.sv",
    "rtl/skid_buffer.sv",
    "rtl/bin_updater.sv",
    "rtl/coefficient_input.sv",
    "rtl/run_length_coder.sv",
    "rtl/symbol_writer.sv",
    "rtl/histogram_unit.sv",
    "rtl/table_builder_buckets.sv",
    "rtl/table_builder_large.sv",
    "rtl/table_builder_queue.sv",
    "rtl/table_builder_lengths.sv",
    "rtl/table_builder.sv",
    "rtl/second_pass.sv",
    "rtl/bit_packer.sv",
    "rtl/packed_store.sv",
    "rtl/table_assembler.sv",
    "rtl/lane_output.sv",
    "rtl/encoder_lane.sv",
    "rtl/size_msb_bins.sv",
    "rtl/size_unit.sv",
    "rtl/payload_arbiter.sv",
    "rtl/config_registers.sv",
    "rtl/entropy_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "entropy_encoder_tb",
    "files": [
      "tb/coefficient_driver.sv",
      "tb/payload_scoreboard.sv",
      "tb/axi_lite_master.sv",
      "tb/entropy_encoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=table_build",
      "+test=dense_in_step",
      "+test=density",
      "+test=mixed_layer",
      "+test=resets",
      "+test=registers",
      "+test=framing",
      "+test=backpressure",
      "+test=size_field",
      "+test=edge_tiles",
      "+test=packing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/entropy_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
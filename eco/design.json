{
  "top": "fellhorn_mdm",
  "files": [
    "build/eco2/src/rtl/acs_array.sv",
    "build/eco2/src/rtl/acs_unit.sv",
    "build/eco2/src/rtl/async_fifo.sv",
    "build/eco2/src/rtl/branch_metric.sv",
    "build/eco2/src/rtl/burst_framer.sv",
    "build/eco2/src/rtl/burst_scheduler.sv",
    "build/eco2/src/rtl/capture.sv",
    "build/eco2/src/rtl/cic_decimator.sv",
    "build/eco2/src/rtl/clock_controller.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/combiner.sv",
    "build/eco2/src/rtl/control.sv",
    "build/eco2/src/rtl/control_registers.sv",
    "build/eco2/src/rtl/conv_encoder.sv",
    "build/eco2/src/rtl/cordic.sv",
    "build/eco2/src/rtl/correlator_bank.sv",
    "build/eco2/src/rtl/correlator_lane.sv",
    "build/eco2/src/rtl/decoder.sv",
    "build/eco2/src/rtl/detector.sv",
    "build/eco2/src/rtl/detector_multiplier.sv",
    "build/eco2/src/rtl/fellhorn_mdm.sv",
    "build/eco2/src/rtl/frontend.sv",
    "build/eco2/src/rtl/gmsk_modulator.sv",
    "build/eco2/src/rtl/host_bridge.sv",
    "build/eco2/src/rtl/interleaver.sv",
    "build/eco2/src/rtl/jam_detector.sv",
    "build/eco2/src/rtl/llr_scaler.sv",
    "build/eco2/src/rtl/matched_filter.sv",
    "build/eco2/src/rtl/packet_builder.sv",
    "build/eco2/src/rtl/packet_parser.sv",
    "build/eco2/src/rtl/peak_sorter.sv",
    "build/eco2/src/rtl/phase_tracker.sv",
    "build/eco2/src/rtl/pilot_estimator.sv",
    "build/eco2/src/rtl/radio_control.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/search_sequencer.sv",
    "build/eco2/src/rtl/sram_32x256.sv",
    "build/eco2/src/rtl/sram_32x512.sv",
    "build/eco2/src/rtl/sram_8x1024.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/traceback.sv",
    "build/eco2/src/rtl/transmit.sv",
    "build/eco2/src/rtl/viterbi_decoder.sv",
    "build/eco2/src/rtl/viterbi_llr_reader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "clk_fe",
      "period_ns": 102.56,
      "target_ns": 102.56
    },
    {
      "port": "clk_host",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fellhorn_mdm_tb",
    "files": [
      "build/eco2/src/tb/fellhorn_mdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=uplink_reject",
      "+test=same_word",
      "+test=missing_jammed",
      "+test=overrun",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_fe",
      "+test=idle",
      "+test=telegram_room"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco2/src/doc/specification.rst",
  "model": "build/eco2/src/model/fellhorn/modem.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

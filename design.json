{
  "top": "fellhorn_mdm",
  "files": [
    "rtl/acs_array.sv",
    "rtl/acs_unit.sv",
    "rtl/async_fifo.sv",
    "rtl/branch_metric.sv",
    "rtl/burst_framer.sv",
    "rtl/burst_scheduler.sv",
    "rtl/capture.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/control.sv",
    "rtl/control_registers.sv",
    "rtl/conv_encoder.sv",
    "rtl/cordic.sv",
    "rtl/correlator_bank.sv",
    "rtl/correlator_lane.sv",
    "rtl/decoder.sv",
    "rtl/detector.sv",
    "rtl/detector_multiplier.sv",
    "rtl/fellhorn_mdm.sv",
    "rtl/frontend.sv",
    "rtl/gmsk_modulator.sv",
    "rtl/host_bridge.sv",
    "rtl/interleaver.sv",
    "rtl/jam_detector.sv",
    "rtl/llr_scaler.sv",
    "rtl/matched_filter.sv",
    "rtl/packet_builder.sv",
    "rtl/packet_parser.sv",
    "rtl/peak_sorter.sv",
    "rtl/phase_tracker.sv",
    "rtl/pilot_estimator.sv",
    "rtl/radio_control.sv",
    "rtl/reset_sync.sv",
    "rtl/search_sequencer.sv",
    "rtl/sram_32x256.sv",
    "rtl/sram_32x512.sv",
    "rtl/sram_8x1024.sv",
    "rtl/sync_2ff.sv",
    "rtl/traceback.sv",
    "rtl/transmit.sv",
    "rtl/viterbi_decoder.sv",
    "rtl/viterbi_llr_reader.sv"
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
      "tb/fellhorn_mdm_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CASES_FOLDER": "\"tests/cases\""
    },
    "data": [
      "tests/cases"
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
  "spec": "doc/specification.rst",
  "model": "model/fellhorn/modem.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/standard.sdc"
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

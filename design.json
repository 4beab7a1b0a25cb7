{
  "top": "ddc",
  "files": [
    "rtl/ddc_pkg.sv",
    "rtl/ddc_sync.sv",
    "rtl/ddc_reset_sync.sv",
    "rtl/ddc_clock_mux.sv",
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_sram_256x32.sv",
    "rtl/ddc_sram_512x32.sv",
    "rtl/ddc_ctrl_rx.sv",
    "rtl/ddc_config_mirror.sv",
    "rtl/ddc_timebase_ref.sv",
    "rtl/ddc_timebase_adc.sv",
    "rtl/ddc_clock_monitor.sv",
    "rtl/ddc_ephemeris.sv",
    "rtl/ddc_sequencer.sv",
    "rtl/ddc_nco.sv",
    "rtl/ddc_mixer.sv",
    "rtl/ddc_cic.sv",
    "rtl/ddc_cfir.sv",
    "rtl/ddc_farrow.sv",
    "rtl/ddc_channel.sv",
    "rtl/ddc_carrier_loop.sv",
    "rtl/ddc_packetizer.sv",
    "rtl/ddc_packet_fifo.sv",
    "rtl/ddc_stream_tx.sv",
    "rtl/ddc_monitor_pipe.sv",
    "rtl/ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "clk_pkt",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_ref",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_adc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddc_tb",
    "files": [
      "tb/ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=restart +then=gap_pair",
      "+test=resets +then=taps_during_pass",
      "+test=reset_min +seed=1 +then=evaluation_snapshot",
      "+test=reset_min +seed=2 +then=stop_at_first_sample",
      "+test=decim256 +then=stop_at_jump",
      "+test=tables +then=stopped_bank_load",
      "+test=carrier_loop +then=stop_at_lower_r",
      "+test=fifo +then=stop_at_publish",
      "+test=delay_ramp +then=delay_jump",
      "+test=delay_ramp +case=delay_fall +then=repeat_timing",
      "+test=far_epoch +then=slip_capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ddc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_r_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

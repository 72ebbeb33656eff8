{
  "top": "gatehouse_crx",
  "files": [
    "rtl/crx_sync.sv",
    "rtl/crx_reset_sync.sv",
    "rtl/crx_clock_mux.sv",
    "rtl/crx_clock_gate.sv",
    "rtl/crx_sram_2p256x32.sv",
    "rtl/crx_sram_1p64x64.sv",
    "rtl/crx_clock_reset.sv",
    "rtl/crx_input_fifo.sv",
    "rtl/crx_pfb_fir.sv",
    "rtl/crx_fft_twiddle_table.sv",
    "rtl/crx_fft_twiddle.sv",
    "rtl/crx_fft_butterfly.sv",
    "rtl/crx_fft_delay.sv",
    "rtl/crx_fft64.sv",
    "rtl/crx_bin_dispatch.sv",
    "rtl/crx_synthesis_filter.sv",
    "rtl/crx_lane_angle.sv",
    "rtl/crx_gfsk_lane.sv",
    "rtl/crx_oqpsk_lane.sv",
    "rtl/crx_framer_stream.sv",
    "rtl/crx_capture_framer.sv",
    "rtl/crx_revision_tie.sv",
    "rtl/crx_ring_node.sv",
    "rtl/crx_ring_registers.sv",
    "rtl/crx_register_ring.sv",
    "rtl/crx_mbist.sv",
    "rtl/gatehouse_crx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "adc_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gatehouse_crx_tb",
    "files": [
      "tb/gatehouse_crx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ble +then=gfsk_quiet",
      "+test=oqpsk +then=oqpsk_drift",
      "+test=core_reset",
      "+test=adc_reset",
      "+test=ring_reset",
      "+test=backpressure +then=room",
      "+test=config",
      "+test=bist +then=bist_traffic",
      "+test=shift_mode",
      "+test=chip_errors",
      "+test=stop +watchdog_us=12000 +then=mask"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/crx_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_140_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 2GHz Digital Filterbank Correlator (Ferris, Bunton and Stuber), section Polyphase Digital Filterbanks"
    ]
  }
}

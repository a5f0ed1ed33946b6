{
  "_generated": "Written by scripts/grade_design.py from design_b.json; edit design.json and run make grade-design",
  "top": "whitney_gmp",
  "files": [
    "build/b/eco/src/rtl/gmp_pkg.sv",
    "build/b/eco/src/rtl/axi_lite_slave.sv",
    "build/b/eco/src/rtl/client_compactor.sv",
    "build/b/eco/src/rtl/clock_gate.sv",
    "build/b/eco/src/rtl/core_registers.sv",
    "build/b/eco/src/rtl/counter_history.sv",
    "build/b/eco/src/rtl/delay_line.sv",
    "build/b/eco/src/rtl/domain_handshake_axi.sv",
    "build/b/eco/src/rtl/domain_handshake_core.sv",
    "build/b/eco/src/rtl/egress.sv",
    "build/b/eco/src/rtl/error_injector.sv",
    "build/b/eco/src/rtl/eth_fcs_check.sv",
    "build/b/eco/src/rtl/event_counters.sv",
    "build/b/eco/src/rtl/frame_capture.sv",
    "build/b/eco/src/rtl/gmp_overhead.sv",
    "build/b/eco/src/rtl/gmp_positions.sv",
    "build/b/eco/src/rtl/ingress.sv",
    "build/b/eco/src/rtl/pcs_block_sync.sv",
    "build/b/eco/src/rtl/pcs_decoder.sv",
    "build/b/eco/src/rtl/pcs_descrambler.sv",
    "build/b/eco/src/rtl/regfile_128x64.sv",
    "build/b/eco/src/rtl/regfile_32x46.sv",
    "build/b/eco/src/rtl/reset_sync.sv",
    "build/b/eco/src/rtl/rx_lane.sv",
    "build/b/eco/src/rtl/scan_out_gate.sv",
    "build/b/eco/src/rtl/sram_256x128.sv",
    "build/b/eco/src/rtl/sram_256x32.sv",
    "build/b/eco/src/rtl/sram_256x64.sv",
    "build/b/eco/src/rtl/tx_clock_forward.sv",
    "build/b/eco/src/rtl/whitney_gmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "whitney_gmp_tb",
    "files": [
      "build/b/eco/src/tb/whitney_gmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gapped +rx_phase0=150 +rx_phase1=450 +rx_delay0=450 +rx_delay1=120",
      "+test=inject +rx_phase0=450 +rx_phase1=150 +rx_delay0=120 +rx_delay1=450",
      "+test=playback +rx_phase0=150 +rx_phase1=150 +rx_delay0=120 +rx_delay1=120 +axi_delay=120",
      "+test=resets +rx_phase0=450 +rx_phase1=450 +rx_delay0=450 +rx_delay1=450 +axi_delay=450",
      "+test=capture +rx_phase0=200 +rx_phase1=400 +axi_delay=120",
      "+test=schedule +rx_phase0=350 +rx_phase1=250 +axi_delay=450",
      "+test=decode +rx_phase0=450 +rx_phase1=150 +rx_delay0=450 +rx_delay1=450",
      "+test=registers +rx_phase0=150 +rx_phase1=450 +axi_delay=450",
      "+test=gapped +seed=7 +rx_phase0=450 +rx_phase1=450 +rx_delay0=120 +rx_delay1=120",
      "+test=case +case=c01_clean,c02_rate_inject,c03_rowgap_inject,c04_overhead,c05_lock,c06_markers,c07_two_frames,c08_every_inject,c09_burst_inject +rx_phase0=300 +rx_phase1=150",
      "+test=trigger +rx_phase0=150 +rx_phase1=300 +rx_delay0=450 +rx_delay1=120 +axi_delay=200"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/b/eco/src/model/whitney_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": 128.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  },
  "defines": [
    "CAPTURE_256X128"
  ]
}

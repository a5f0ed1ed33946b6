{
  "_generated": "Written by scripts/grade_design.py from eco/design.json; edit design.json and run make grade-design",
  "top": "whitney_gmp",
  "files": [
    "build/eco/src/rtl/gmp_pkg.sv",
    "build/eco/src/rtl/axi_lite_slave.sv",
    "build/eco/src/rtl/client_compactor.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/core_registers.sv",
    "build/eco/src/rtl/counter_history.sv",
    "build/eco/src/rtl/delay_line.sv",
    "build/eco/src/rtl/domain_handshake_axi.sv",
    "build/eco/src/rtl/domain_handshake_core.sv",
    "build/eco/src/rtl/egress.sv",
    "build/eco/src/rtl/error_injector.sv",
    "build/eco/src/rtl/eth_fcs_check.sv",
    "build/eco/src/rtl/event_counters.sv",
    "build/eco/src/rtl/frame_capture.sv",
    "build/eco/src/rtl/gmp_overhead.sv",
    "build/eco/src/rtl/gmp_positions.sv",
    "build/eco/src/rtl/ingress.sv",
    "build/eco/src/rtl/pcs_block_sync.sv",
    "build/eco/src/rtl/pcs_decoder.sv",
    "build/eco/src/rtl/pcs_descrambler.sv",
    "build/eco/src/rtl/regfile_128x64.sv",
    "build/eco/src/rtl/regfile_32x46.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/rx_lane.sv",
    "build/eco/src/rtl/scan_out_gate.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/tx_clock_forward.sv",
    "build/eco/src/rtl/whitney_gmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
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
      "build/eco/src/tb/whitney_gmp_tb.sv"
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
  "model": "build/eco/src/model/whitney_model.py",
  "macros": [
    "fakeram_256x64",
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
    "claimed": 140.8
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}

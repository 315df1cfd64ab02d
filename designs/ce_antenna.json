{
  "top": "ce_antenna",
  "files": [
    "rtl/ce_pkg.sv",
    "rtl/ce_antenna.sv",
    "rtl/ce_antenna_banks.sv",
    "rtl/ce_antenna_seq.sv",
    "rtl/ce_ingest.sv",
    "rtl/ce_gold.sv",
    "rtl/ce_readback.sv",
    "rtl/ce_fft.sv",
    "rtl/ce_fft_butterfly.sv",
    "rtl/ce_fft_multiplier.sv",
    "rtl/ce_fft_twiddle.sv",
    "rtl/ce_fft_twiddle_rom.sv",
    "rtl/ce_window.sv",
    "rtl/ihp/ce_ram_2p_256x32.sv",
    "rtl/ihp/ce_clock_gate.sv",
    "rtl/ihp/ce_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shuksan_ce_tb",
    "files": [
      "rtl/ce_tone_pipe.sv",
      "rtl/ce_cinit.sv",
      "rtl/ce_regs.sv",
      "rtl/ce_regs_jump.sv",
      "rtl/ce_ring_node.sv",
      "rtl/ce_ring_link.sv",
      "rtl/ce_ring_access.sv",
      "rtl/ce_sched.sv",
      "rtl/ce_sched_ingest.sv",
      "rtl/ce_sched_stream.sv",
      "rtl/ce_xbar.sv",
      "rtl/ce_interp.sv",
      "rtl/ce_interp_pair.sv",
      "rtl/ce_interp_compressor.sv",
      "rtl/ce_coef_bank.sv",
      "rtl/ce_out.sv",
      "rtl/ce_dse.sv",
      "rtl/ce_dse_lane.sv",
      "rtl/ce_dse_decision.sv",
      "rtl/ce_logmul.sv",
      "rtl/ihp/ce_ram_1p_256x64.sv",
      "rtl/ihp/ce_sync.sv",
      "rtl/shuksan_ce.sv",
      "tb/ring_master.sv",
      "tb/shuksan_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_ant0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=enables",
      "+test=registers +seed=1",
      "+test=registers +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=broken +seed=1",
      "+test=broken +seed=2",
      "+test=ring",
      "+test=coefficients"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/shuksan_model/estimator.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ce_antenna/config.mk",
    "sdc": [
      "constraints/ce_antenna.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

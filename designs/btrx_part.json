{
  "top": "btrx_part",
  "files": [
    "rtl/btrx_pkg.sv",
    "rtl/btrx_clock_gate.sv",
    "rtl/btrx_sram_1024x64.sv",
    "rtl/btrx_sram_256x64.sv",
    "rtl/btrx_popcount.sv",
    "rtl/btrx_energy.sv",
    "rtl/btrx_discriminator.sv",
    "rtl/btrx_correlator.sv",
    "rtl/btrx_front.sv",
    "rtl/btrx_part_cfg.sv",
    "rtl/btrx_free_map.sv",
    "rtl/btrx_next_table.sv",
    "rtl/btrx_bank.sv",
    "rtl/btrx_ring.sv",
    "rtl/btrx_alloc.sv",
    "rtl/btrx_buffer.sv",
    "rtl/btrx_cordic.sv",
    "rtl/btrx_reciprocal.sv",
    "rtl/btrx_estimator.sv",
    "rtl/btrx_phase_acc.sv",
    "rtl/btrx_midpoint.sv",
    "rtl/btrx_read_seq.sv",
    "rtl/btrx_demod.sv",
    "rtl/btrx_sync_align.sv",
    "rtl/btrx_edr_detect.sv",
    "rtl/btrx_rec_pack.sv",
    "rtl/btrx_slicer.sv",
    "rtl/btrx_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "btrx_tb",
    "files": [
      "rtl/btrx_sync.sv",
      "rtl/btrx_reset_sync.sv",
      "rtl/btrx_skid.sv",
      "rtl/btrx_ingest.sv",
      "rtl/btrx_dist.sv",
      "rtl/btrx_cfg_dec.sv",
      "rtl/btrx_merger.sv",
      "rtl/btrx_hdr_check.sv",
      "rtl/btrx_sym_map.sv",
      "rtl/btrx_top.sv",
      "tb/btrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke+case_late+case_lone",
      "+test=edr+case_centre+case_evidence+case_eighth",
      "+test=ring+case_margin+case_list+case_young+case_errors",
      "+test=config+case_word+case_groups+case_axis+case_limit",
      "+test=reset_smp+case_pending+case_held+case_order",
      "+test=reset_core+case_pulse+case_spent+case_lower",
      "+test=backpressure",
      "+test=overfill",
      "+test=workload",
      "+test=directed+case_corners+case_copies+case_steps",
      "+test=case_merge+case_noise+case_gap+case_carry",
      "+test=case_timing+case_dqpsk+case_quarter+case_shortage"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/btrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/btrx_part/config.mk",
    "sdc": [
      "flow/btrx_part/btrx_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA: Waves, pipelined CORDIC",
      "FPGA: Waves, phase accumulator"
    ]
  }
}

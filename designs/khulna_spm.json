{
  "top": "khulna_spm",
  "files": [
    "rtl/spm_pkg.sv",
    "rtl/spm_clock_gate.sv",
    "rtl/spm_sync.sv",
    "rtl/spm_reset_sync.sv",
    "rtl/spm_bank_sram.sv",
    "rtl/spm_sub_sram.sv",
    "rtl/spm_core_port.sv",
    "rtl/spm_port_xbar.sv",
    "rtl/spm_bank.sv",
    "rtl/spm_pending.sv",
    "rtl/spm_uplink.sv",
    "rtl/spm_dn_dist.sv",
    "rtl/spm_partition.sv",
    "rtl/spm_lookup.sv",
    "rtl/spm_sequencer.sv",
    "rtl/spm_xbar.sv",
    "rtl/spm_ring.sv",
    "rtl/spm_status.sv",
    "rtl/spm_fill_pipe.sv",
    "rtl/khulna_spm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fill_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_khulna_spm",
    "files": [
      "tb/spm_ref_model.sv",
      "tb/tb_khulna_spm.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=races",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_fabric",
      "+test=reset_ring_fill",
      "+test=long_stream",
      "+test=window",
      "+test=message_cases",
      "+test=merge_cases",
      "+test=shared_banks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/spm_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "spm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/khulna_spm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "bobbin_tpf",
  "files": [
    "rtl/tpf_sync.sv",
    "rtl/tpf_reset_sync.sv",
    "rtl/tpf_clock_gate.sv",
    "rtl/tpf_sram_64x64.sv",
    "rtl/tpf_lane_desc_fifo.sv",
    "rtl/tpf_lane_buffer.sv",
    "rtl/tpf_lane_crc.sv",
    "rtl/tpf_lane_framer.sv",
    "rtl/tpf_lane_encoder.sv",
    "rtl/tpf_lane_scrambler.sv",
    "rtl/tpf_lane_marker.sv",
    "rtl/tpf_lane_gearbox.sv",
    "rtl/tpf_lane.sv",
    "rtl/tpf_input_buffer.sv",
    "rtl/tpf_packer_group_compress.sv",
    "rtl/tpf_packer_align.sv",
    "rtl/tpf_frame_packer.sv",
    "rtl/tpf_stripe_bus.sv",
    "rtl/tpf_bond_ctrl.sv",
    "rtl/tpf_regs_crossing.sv",
    "rtl/tpf_regs_counter.sv",
    "rtl/tpf_regs.sv",
    "rtl/bobbin_tpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_phy",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_phy_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bobbin_tpf_tb",
    "files": [
      "tb/tpf_tb_pkg.sv",
      "tb/tpf_tb_model_pkg.sv",
      "tb/tpf_tb_rx_pkg.sv",
      "tb/bobbin_tpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tlast_every +seed=2",
      "+test=burst +seed=3",
      "+test=bursty +seed=4",
      "+test=link_hold +seed=5",
      "+test=lane_drop +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8",
      "+test=reset_transfer +seed=9",
      "+test=short_frames +seed=10",
      "+test=skew +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tpf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "tpf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bobbin_tpf/config.mk",
    "sdc": [
      "constraints/bobbin_tpf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_beats_per_1000_cycles",
    "claimed": 875
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "How to make an AXI FIFO in block RAM using the ready/valid handshake"
    ]
  }
}

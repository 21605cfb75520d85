{
  "top": "bobbin_tpf",
  "files": [
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_sync.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_reset_sync.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_clock_gate.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_sram_64x64.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_lane_desc_fifo.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_lane_buffer.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_lane_crc.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_lane_framer.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_lane_encoder.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_lane_scrambler.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_lane_marker.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_lane_gearbox.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_lane.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_input_buffer.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_packer_group_compress.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_packer_align.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_frame_packer.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_stripe_bus.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_bond_ctrl.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_regs_crossing.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_regs_counter.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/tpf_regs.sv",
    "build/bobbin_tpf_1200_eco2/src/rtl/bobbin_tpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_phy",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "build/bobbin_tpf_1200_eco2/src/tb/tpf_tb_pkg.sv",
      "build/bobbin_tpf_1200_eco2/src/tb/tpf_tb_model_pkg.sv",
      "build/bobbin_tpf_1200_eco2/src/tb/tpf_tb_rx_pkg.sv",
      "build/bobbin_tpf_1200_eco2/src/tb/bobbin_tpf_tb.sv"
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
      "+test=ready_drop +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8",
      "+test=reset_transfer +seed=9",
      "+test=short_frames +seed=10",
      "+test=skew +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bobbin_tpf_1200_eco2/src/model/tpf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "tpf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bobbin_tpf_1200_eco2/config.mk",
    "sdc": [
      "constraints/grade_1200/bobbin_tpf.sdc"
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

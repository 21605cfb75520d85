{
  "top": "tpf_lane",
  "files": [
    "rtl/tpf_sync.sv",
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
    "rtl/tpf_lane.sv"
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
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_phy_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tpf_lane_tb",
    "files": [
      "tb/tpf_lane_tb_pkg.sv",
      "tb/tpf_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +lane=3 +seed=1",
      "+test=depth +lane=0 +seed=2",
      "+test=depth +lane=6 +seed=3 +core_ratio=100",
      "+test=banks +lane=1 +seed=4",
      "+test=banks +lane=5 +seed=5",
      "+test=short +lane=7 +seed=6",
      "+test=short +lane=2 +seed=7",
      "+test=partial +lane=0 +seed=8",
      "+test=descriptors +lane=4 +seed=9",
      "+test=resets +lane=5 +seed=10",
      "+test=resets +lane=1 +seed=11 +space_delay=2",
      "+test=retrain +lane=6 +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tpf_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tpf_lane_1200_spares/config.mk",
    "sdc": [
      "constraints/grade_1200/tpf_lane_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_buffer_words",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "How to make an AXI FIFO in block RAM using the ready/valid handshake"
    ]
  }
}

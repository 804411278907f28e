{
  "top": "epimac",
  "files": [
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/config_regs.sv",
    "rtl/crc32_beat.sv",
    "rtl/crc8_block.sv",
    "rtl/scrambler.sv",
    "rtl/lane_buffer_ram.sv",
    "rtl/frame_store_ram.sv",
    "rtl/gate_list_ram.sv",
    "rtl/descriptor_ram.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_buffer.sv",
    "rtl/rx_align.sv",
    "rtl/rx_decode.sv",
    "rtl/rx_event_counter.sv",
    "rtl/rx_frame.sv",
    "rtl/tx_ingress.sv",
    "rtl/frame_store.sv",
    "rtl/queue_manager.sv",
    "rtl/gate_scheduler.sv",
    "rtl/replay_control.sv",
    "rtl/tx_framer.sv",
    "rtl/marker_spacing.sv",
    "rtl/lane_tx.sv",
    "rtl/epimac.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.969697, "target_ns": 0.969697},
    {"port": "rx_clk0", "period_ns": 1.241212, "target_ns": 1.241212},
    {"port": "rx_clk1", "period_ns": 1.241212, "target_ns": 1.241212},
    {"port": "rx_clk2", "period_ns": 1.241212, "target_ns": 1.241212},
    {"port": "rx_clk3", "period_ns": 1.241212, "target_ns": 1.241212},
    {"port": "scan_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "epimac_tb",
    "files": [
      "tb/epimac_tb_pkg.sv",
      "tb/lane_gearbox.sv",
      "tb/lane_partner.sv",
      "tb/fabric_model.sv",
      "tb/axi_master.sv",
      "tb/epimac_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=replay",
      "+test=gate",
      "+test=preempt",
      "+test=skew",
      "+test=backpressure",
      "+test=short_frames",
      "+test=registers",
      "+test=line_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epimac_ref.py",
  "macros": ["fakeregfile_32x46", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/epimac_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_kbeat", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "digne_orr",
  "files": [
    "rtl/acq_broadcast.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_delay_line.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_squarer.sv",
    "rtl/apb_slave.sv",
    "rtl/bridge_initiator.sv",
    "rtl/bridge_target.sv",
    "rtl/carrier_filter.sv",
    "rtl/carrier_nco.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_mixer.sv",
    "rtl/cordic_atan.sv",
    "rtl/crossing_reset.sv",
    "rtl/gated_register.sv",
    "rtl/gray_to_binary.sv",
    "rtl/heartbeat.sv",
    "rtl/orr_acq.sv",
    "rtl/orr_apb.sv",
    "rtl/orr_carrier.sv",
    "rtl/orr_code_port.sv",
    "rtl/orr_frontend.sv",
    "rtl/orr_snap.sv",
    "rtl/orr_time.sv",
    "rtl/orr_track.sv",
    "rtl/pay_regs.sv",
    "rtl/record_capture.sv",
    "rtl/record_fifo_read.sv",
    "rtl/record_fifo_write.sv",
    "rtl/record_link.sv",
    "rtl/ref_regs.sv",
    "rtl/reset_sync.sv",
    "rtl/resweep_control.sv",
    "rtl/serial_divider.sv",
    "rtl/sincos_table.sv",
    "rtl/smp_regs.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/stop_monitor.sv",
    "rtl/sync_cell.sv",
    "rtl/sync_detector.sv",
    "rtl/time_counter.sv",
    "rtl/time_receiver.sv",
    "rtl/track_correlator.sv",
    "rtl/track_dll.sv",
    "rtl/digne_orr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 12.2,
      "target_ns": 12.2
    },
    {
      "port": "clk_ref",
      "period_ns": 24.4,
      "target_ns": 24.4
    },
    {
      "port": "clk_pay",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_apb",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pay_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "digne_orr_tb",
    "files": [
      "model/orr_model_pkg.sv",
      "model/orr_receiver_pkg.sv",
      "tb/orr_bench_pkg.sv",
      "tb/orr_signal_source.sv",
      "tb/orr_record_sink.sv",
      "tb/orr_apb_master.sv",
      "tb/digne_orr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=1",
      "+test=bridges +seed=1",
      "+test=resets +seed=1",
      "+test=stop_smp +seed=1",
      "+test=stop_ref +seed=1",
      "+test=stop_pay +seed=1",
      "+test=stop_apb +seed=1",
      "+test=acquisition +seed=1",
      "+test=tracking +seed=1",
      "+test=snapshot +seed=1",
      "+test=strong_beat +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/orr_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/digne_orr_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "condor_urr",
  "files": [
    "rtl/common/urr_pkg.sv",
    "rtl/common/urr_icg.sv",
    "rtl/common/urr_rst_sync.sv",
    "rtl/common/urr_sram.sv",
    "rtl/common/urr_sync.sv",
    "rtl/slice/urr_arbiter.sv",
    "rtl/slice/urr_bank.sv",
    "rtl/slice/urr_intake.sv",
    "rtl/slice/urr_lki_queue.sv",
    "rtl/slice/urr_lw_rx.sv",
    "rtl/slice/urr_merge.sv",
    "rtl/slice/urr_out_queue.sv",
    "rtl/slice/urr_position_check.sv",
    "rtl/slice/urr_rpt_merge.sv",
    "rtl/slice/urr_slice.sv",
    "rtl/slice/urr_sweep.sv",
    "rtl/top/condor_urr.sv",
    "rtl/top/urr_cmd_core.sv",
    "rtl/top/urr_distributor.sv",
    "rtl/top/urr_ev_port.sv",
    "rtl/top/urr_link_crossbar.sv",
    "rtl/top/urr_notice_collector.sv",
    "rtl/top/urr_reg_port.sv",
    "rtl/top/urr_reset.sv",
    "rtl/top/urr_rpt_buffer.sv",
    "rtl/top/urr_rpt_collector.sv",
    "rtl/top/urr_rpt_fifo.sv",
    "rtl/top/urr_rpt_output.sv",
    "rtl/top/urr_rpt_station.sv",
    "rtl/top/urr_rr_arbiter.sv",
    "rtl/top/urr_sync_noreset.sv",
    "rtl/top/urr_time_base.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "condor_urr_tb",
    "files": [
      "rtl/model/ICGx1_ASAP7_75t_R.sv",
      "tb/urr_ref_model.sv",
      "tb/condor_urr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=latency",
      "+test=sweep",
      "+test=linked",
      "+test=regs",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reg_reset +seed=2",
      "+test=both_resets",
      "+test=wrap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/urr_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "urr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/condor_urr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
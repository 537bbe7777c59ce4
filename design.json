{
  "top": "iseo_dss",
  "files": [
    "rtl/iseo_address_fifo.sv",
    "rtl/iseo_clock_gate.sv",
    "rtl/iseo_compressor.sv",
    "rtl/iseo_core_cdc.sv",
    "rtl/iseo_datapath.sv",
    "rtl/iseo_framer.sv",
    "rtl/iseo_gated_register.sv",
    "rtl/iseo_generation_step.sv",
    "rtl/iseo_generations.sv",
    "rtl/iseo_harvest.sv",
    "rtl/iseo_lowest_set.sv",
    "rtl/iseo_output_buffer.sv",
    "rtl/iseo_pack_level.sv",
    "rtl/iseo_picker.sv",
    "rtl/iseo_regs.sv",
    "rtl/iseo_request.sv",
    "rtl/iseo_reset_seen.sv",
    "rtl/iseo_reset_sync.sv",
    "rtl/iseo_return.sv",
    "rtl/iseo_round_control.sv",
    "rtl/iseo_round_robin.sv",
    "rtl/iseo_scan_lookup.sv",
    "rtl/iseo_sram_256x32.sv",
    "rtl/iseo_sram_64x256.sv",
    "rtl/iseo_staging.sv",
    "rtl/iseo_stream_port.sv",
    "rtl/iseo_sync2.sv",
    "rtl/iseo_table_read.sv",
    "rtl/iseo_tag_bank.sv",
    "rtl/iseo_update_lane.sv",
    "rtl/iseo_word_classifier.sv",
    "rtl/iseo_dss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iseo_dss_tb",
    "files": [
      "tb/iseo_dss_model.sv",
      "tb/iseo_ready_pattern.sv",
      "tb/iseo_update_agent.sv",
      "tb/iseo_memory_agent.sv",
      "tb/iseo_dma_agent.sv",
      "tb/iseo_apb_agent.sv",
      "tb/iseo_scoreboard.sv",
      "tb/iseo_apb_monitor.sv",
      "tb/iseo_bench_steps.sv",
      "tb/iseo_traffic_runs.sv",
      "tb/iseo_reset_runs.sv",
      "tb/iseo_dss_tb.sv"
    ],
    "inc": [],
    "data": null,
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +pattern=pulse",
      "+test=lanes",
      "+test=masks,wrap",
      "+test=power_core,core_reset,apb_reset,reset_traffic +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_min,reset_first +verilator+rand+reset+2 +verilator+seed+5",
      "+test=returns,slow_read",
      "+test=stamp_start",
      "+test=power_apb,reset_start +verilator+rand+reset+2 +verilator+seed+4",
      "+test=abort_beat",
      "+test=latency,scan_skew"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iseo_dss_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

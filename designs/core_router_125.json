{
  "top": "core_router",
  "files": [
    "rtl/common/er_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/core/spike_input.sv",
    "rtl/core/source_lookup.sv",
    "rtl/core/event_queue.sv",
    "rtl/core/tag_queue.sv",
    "rtl/core/tag_lookup.sv",
    "rtl/core/synapse_output.sv",
    "rtl/core/core_config.sv",
    "rtl/core/core_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pleione_er_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_1024x32.sv",
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/register_fifo.sv",
      "rtl/top/mesh_router.sv",
      "rtl/top/event_inject.sv",
      "rtl/top/ingress_lookup.sv",
      "rtl/top/event_delivery.sv",
      "rtl/top/top_registers.sv",
      "rtl/top/reg_port.sv",
      "rtl/top/pleione_er.sv",
      "tb/er_tb_pkg.sv",
      "tb/ref/er_ref_reg_side.sv",
      "tb/ref/er_ref_core.sv",
      "tb/ref/er_ref_model.sv",
      "tb/er_array.sv",
      "tb/er_host.sv",
      "tb/er_mesh_partner.sv",
      "tb/pleione_er_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossing +verilator+rand+reset+2 +verilator+seed+3 +seed=3",
      "+test=backpressure",
      "+test=slots",
      "+test=ingress",
      "+test=offmesh",
      "+test=rowreset",
      "+test=wrap,regreset_stall,source_wait,tag_wait",
      "+test=model",
      "+test=fence,fence_change,fence_return,fence_reload"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_core0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref/er_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/core_router/config.mk",
    "sdc": [
      "constraints/grade_125.sdc",
      "constraints/core_router_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tag_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
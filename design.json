{
  "top": "void_engine",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/reg_file.sv",
    "rtl/voxel_input.sv",
    "rtl/morph_stage.sv",
    "rtl/mask_output.sv",
    "rtl/label_scan.sv",
    "rtl/union_find.sv",
    "rtl/accum_terms.sv",
    "rtl/feature_accum.sv",
    "rtl/record_output.sv",
    "rtl/slice_resolver.sv",
    "rtl/void_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "vrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "void_engine_tb",
    "files": [
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
      "tb/gate_cell.sv",
      "tb/apb_master.sv",
      "tb/mask_checker.sv",
      "tb/port_checker.sv",
      "tb/record_checker.sv",
      "tb/voxel_source.sv",
      "tb/void_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 50,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=throughput",
      "+test=stream +case=directed:0-2,directed:4-8,random,entries +seed=1",
      "+test=stream +case=review,unions +seed=2",
      "+test=stream +case=malformed,labels +seed=3",
      "+test=backpressure +case=stress,records +seed=4",
      "+test=registers +case=random:5 +check_case=directed:0 +seed=5",
      "+test=vreset +case=random:1,unions,joins +check_case=directed:0 +seed=6",
      "+test=preset +case=random:5 +check_case=directed:0 +seed=7",
      "+test=cfgsweep +case=directed:0 +seed=8",
      "+test=stream +case=merges,banks,bypass +seed=9",
      "+test=stream +case=survivors,heads,splits,slots +seed=11",
      "+test=workload +case=bars"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/void_engine_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/void_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

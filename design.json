{
  "top": "ingoda_tae",
  "files": [
    "rtl/ingoda_tae_pkg.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/bit_synchronizer_no_reset.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/message_crossing.sv",
    "rtl/snapshot_crossing.sv",
    "rtl/time_crossing.sv",
    "rtl/local_time.sv",
    "rtl/register_ring.sv",
    "rtl/ingress_parser.sv",
    "rtl/rate_table.sv",
    "rtl/timestamp_mapper.sv",
    "rtl/sequence_checker.sv",
    "rtl/write_controller.sv",
    "rtl/sample_buffer.sv",
    "rtl/epoch_scheduler.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/output_stage.sv",
    "rtl/ingoda_tae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_pkt",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ref",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ingoda_tae_tb",
    "files": [
      "tb/ingoda_tae_reference_pkg.sv",
      "tb/ingoda_tae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring,time_set_refused,reset_first_cycle,rearm_after_apply",
      "+test=single_stream",
      "+test=rounding",
      "+test=sequence,dropped_mu",
      "+test=zero_fill",
      "+test=enable,rate_race",
      "+test=time,pps_tolerance",
      "+test=reset_alone",
      "+test=reset_minimum,ring_reset_in_use",
      "+test=reset_sweep",
      "+test=ingress,cut_then_next"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ingoda_tae_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ingoda_tae_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_aggregate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

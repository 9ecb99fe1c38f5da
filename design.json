{
  "top": "omegna_acq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_ctrl.sv",
    "rtl/reset_ctrl.sv",
    "rtl/snap_ram.sv",
    "rtl/psum_ram.sv",
    "rtl/grid_ram.sv",
    "rtl/adc_frontend.sv",
    "rtl/snapshot_buffer.sv",
    "rtl/replay.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_gen.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_bank.sv",
    "rtl/psum_buffer.sv",
    "rtl/fft16.sv",
    "rtl/bin_magnitude.sv",
    "rtl/grid_accum.sv",
    "rtl/peak_sort.sv",
    "rtl/search_ctrl.sv",
    "rtl/verify_seq.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/omegna_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adc_clk",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "omegna_acq_tb",
    "files": [
      "tb/omegna_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lock +grid_rows=512",
      "+test=nolock +grid_rows=512",
      "+test=spi",
      "+test=framing",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=sweep",
      "+test=buffers",
      "+test=lastpass +grid_rows=512",
      "+test=decim +grid_rows=512",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "search_cost",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

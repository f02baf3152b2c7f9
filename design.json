{
  "top": "mxu",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu.sv",
    "rtl/mxu_checker.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_drain_port.sv",
    "rtl/mxu_feeder.sv",
    "rtl/mxu_host.sv",
    "rtl/mxu_host_ahb.sv",
    "rtl/mxu_host_config.sv",
    "rtl/mxu_host_start.sv",
    "rtl/mxu_host_status.sv",
    "rtl/mxu_link.sv",
    "rtl/mxu_link_stage.sv",
    "rtl/mxu_load.sv",
    "rtl/mxu_out.sv",
    "rtl/mxu_predictor.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_resets.sv",
    "rtl/mxu_seq.sv",
    "rtl/mxu_sram_256x256.sv",
    "rtl/mxu_sram_256x32.sv",
    "rtl/mxu_sram_256x64.sv",
    "rtl/mxu_sram_port.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_tile_channel.sv",
    "rtl/mxu_tile_config.sv",
    "rtl/mxu_tile_drain.sv",
    "rtl/mxu_tile_port.sv",
    "rtl/mxu_tile_requant.sv",
    "rtl/mxu_weight_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "fab_clk",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_tb",
    "files": [
      "model/mxu_model_pkg.sv",
      "tb/mxu_tb_pkg.sv",
      "tb/mxu_tb_ahb.sv",
      "tb/mxu_tb_core.sv",
      "tb/mxu_tb_link.sv",
      "tb/mxu_tb_status.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=normal +seed=1",
      "+test=workload +seed=2",
      "+test=stall +seed=3",
      "+test=fault +seed=4",
      "+test=loads +seed=5",
      "+test=resets +seed=6",
      "+test=link +seed=7",
      "+test=inject +seed=8",
      "+test=crossings +seed=9",
      "+test=pending +seed=10",
      "+test=load_resets +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mxu_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mxu.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "dogpf",
  "files": [
    "rtl/dogpf_ahb_regs.sv",
    "rtl/dogpf_arrival.sv",
    "rtl/dogpf_arrival_control.sv",
    "rtl/dogpf_back.sv",
    "rtl/dogpf_bank_queue.sv",
    "rtl/dogpf_bank_set.sv",
    "rtl/dogpf_bank_write.sv",
    "rtl/dogpf_carry_select.sv",
    "rtl/dogpf_cell_buffer.sv",
    "rtl/dogpf_cell_table.sv",
    "rtl/dogpf_clock_gate.sv",
    "rtl/dogpf_comb_offset.sv",
    "rtl/dogpf_divider.sv",
    "rtl/dogpf_front.sv",
    "rtl/dogpf_ingress.sv",
    "rtl/dogpf_mbist.sv",
    "rtl/dogpf_occupancy.sv",
    "rtl/dogpf_packer.sv",
    "rtl/dogpf_predict.sv",
    "rtl/dogpf_resampler.sv",
    "rtl/dogpf_reset_sync.sv",
    "rtl/dogpf_router.sv",
    "rtl/dogpf_scatter.sv",
    "rtl/dogpf_scatter_control.sv",
    "rtl/dogpf_sram_256x128.sv",
    "rtl/dogpf_sram_256x64.sv",
    "rtl/dogpf_sync.sv",
    "rtl/dogpf_tap.sv",
    "rtl/dogpf_tile_control.sv",
    "rtl/dogpf_weight.sv",
    "rtl/dogpf_written_map.sv",
    "rtl/dogpf_xorshift.sv",
    "rtl/dogpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dogpf_tb",
    "files": [
      "tb/dogpf_tb_pkg.sv",
      "tb/dogpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      {
        "name": "test=latency",
        "plusargs": "+test=latency +verilator+rand+reset+2 +verilator+seed+2"
      },
      {
        "name": "test=weights",
        "plusargs": "+test=weights +verilator+rand+reset+2 +verilator+seed+3"
      },
      {
        "name": "test=random",
        "plusargs": "+test=random +verilator+rand+reset+2 +verilator+seed+4"
      },
      {
        "name": "test=edge",
        "plusargs": "+test=edge +verilator+rand+reset+2 +verilator+seed+5"
      },
      {
        "name": "test=ahb",
        "plusargs": "+test=ahb +verilator+rand+reset+2 +verilator+seed+6"
      },
      {
        "name": "test=tap",
        "plusargs": "+test=tap +verilator+rand+reset+2 +verilator+seed+7"
      },
      {
        "name": "test=mbist_ahb",
        "plusargs": "+test=mbist_ahb +verilator+rand+reset+2 +verilator+seed+8"
      },
      {
        "name": "test=mbist_tap",
        "plusargs": "+test=mbist_tap +verilator+rand+reset+2 +verilator+seed+9"
      },
      {
        "name": "test=resets",
        "plusargs": "+test=resets +verilator+rand+reset+2 +verilator+seed+10"
      },
      {
        "name": "test=sorted",
        "plusargs": "+test=sorted +verilator+rand+reset+2 +verilator+seed+11"
      },
      {
        "name": "test=stall",
        "plusargs": "+test=stall +verilator+rand+reset+2 +verilator+seed+12"
      }
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dogpf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dogpf_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_over_stream",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
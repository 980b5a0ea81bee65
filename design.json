{
  "top": "lcal",
  "files": [
    "rtl/lcal_bank_ram.v",
    "rtl/lcal_clkgen.v",
    "rtl/lcal_clock_gate.v",
    "rtl/lcal_ctrl.v",
    "rtl/lcal_delay.v",
    "rtl/lcal_delay_ram.v",
    "rtl/lcal_hlane.v",
    "rtl/lcal_lms.v",
    "rtl/lcal_lms_channel.v",
    "rtl/lcal_mapper.v",
    "rtl/lcal_port_in.v",
    "rtl/lcal_port_out.v",
    "rtl/lcal_ptable.v",
    "rtl/lcal_ring.v",
    "rtl/lcal_sampler.v",
    "rtl/lcal_sync.v",
    "rtl/lcal.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 0.6775,
      "target_ns": 0.6775
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lcal_tb",
    "files": [
      "tb/lcal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=delay",
      "+test=freeze",
      "+test=sync",
      "+test=reset",
      "+test=reset_reply",
      "+test=ring",
      "+test=saturation",
      "+test=gain0",
      "+test=quiet",
      "+test=seeds"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lcal_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lcal_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 72
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

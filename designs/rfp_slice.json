{
  "top": "rfp_slice",
  "files": [
    "rtl/rfp_pkg.sv",
    "rtl/rfp_slice.sv",
    "rtl/rfp_bank_arbiter.sv",
    "rtl/rfp_bank_queue.sv",
    "rtl/rfp_bank_ram.sv",
    "rtl/rfp_bit_test.sv",
    "rtl/rfp_clock_gate.sv",
    "rtl/rfp_grant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rfp_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/rfp.sv",
      "rtl/rfp_apb.sv",
      "rtl/rfp_counters.sv",
      "rtl/rfp_dispatch.sv",
      "rtl/rfp_hash.sv",
      "rtl/rfp_install.sv",
      "rtl/rfp_probe_gen.sv",
      "rtl/rfp_regs.sv",
      "rtl/rfp_reset_ctrl.sv",
      "rtl/rfp_reset_sync.sv",
      "rtl/rfp_result_out.sv",
      "rtl/rfp_retire.sv",
      "rtl/rfp_return.sv",
      "rtl/rfp_row_in.sv",
      "rtl/rfp_side_ram.sv",
      "rtl/rfp_skid.sv",
      "rtl/rfp_sync_bit.sv",
      "rtl/sim/fakeram_256x64.v",
      "rtl/sim/fakeregfile_64x64.v",
      "tb/rfp_tb_pkg.sv",
      "tb/rfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=basic +seed=2",
      "+test=backpressure +seed=3",
      "+test=bank_conflict +seed=4",
      "+test=install +seed=5",
      "+test=apb +seed=6",
      "+test=reset_traffic +seed=7",
      "+test=reset_handshake +seed=8",
      "+test=reset_random +seed=9",
      "+test=reset_pulse +seed=10",
      "+test=saturate +seed=11",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rfp_slice.tcl",
    "sdc": [
      "constraints/rfp_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

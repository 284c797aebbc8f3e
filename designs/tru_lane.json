{
  "top": "tru_lane",
  "files": [
    "rtl/tru_pkg.sv",
    "rtl/tru_lane.sv",
    "rtl/tru_icg.sv",
    "rtl/tru_pb_ram.sv",
    "rtl/tru_win_ram.sv",
    "rtl/lane/tru_lane_cursor.sv",
    "rtl/lane/tru_lane_decoder.sv",
    "rtl/lane/tru_lane_pbuf.sv",
    "rtl/lane/tru_lane_prefetch.sv",
    "rtl/lane/tru_lane_slice.sv",
    "rtl/lane/tru_lane_stage.sv",
    "rtl/lane/tru_lane_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tru_tb",
    "files": [
      "rtl/tru.sv",
      "rtl/tru_reset_sync.sv",
      "rtl/tru_sync.sv",
      "rtl/top/tru_admit.sv",
      "rtl/top/tru_apb_regs.sv",
      "rtl/top/tru_core_ctl.sv",
      "rtl/top/tru_lane_tap.sv",
      "rtl/top/tru_out_fifo.sv",
      "rtl/top/tru_req_arb.sv",
      "rtl/top/tru_req_skid.sv",
      "rtl/top/tru_reset_ctl.sv",
      "rtl/top/tru_ret_path.sv",
      "rtl/top/tru_retire_ctl.sv",
      "rtl/top/tru_rsp_check.sv",
      "tb/tru_tb_apb.sv",
      "tb/tru_tb_memory.sv",
      "tb/tru_tb_join.sv",
      "tb/tru_tb_rows.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=review_r1",
      "+test=review_r2",
      "+test=review_r3",
      "+test=review_r4",
      "+test=review_r5",
      "+test=review_r6",
      "+test=handshakes +verilator+rand+reset+0",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11",
      "+test=errors",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tru_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tru_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tuples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

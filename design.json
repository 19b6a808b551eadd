{
 "top": "corwen_ca",
 "files": [
  "rtl/corwen_pkg.sv",
  "rtl/corwen_clock_gate.sv",
  "rtl/corwen_tag_ram.sv",
  "rtl/corwen_tag_array.sv",
  "rtl/corwen_payload_ram.sv",
  "rtl/corwen_pending_table.sv",
  "rtl/corwen_snoop_pipe.sv",
  "rtl/corwen_out_queue.sv",
  "rtl/corwen_probe_queue.sv",
  "rtl/corwen_bank_bist.sv",
  "rtl/corwen_init_sweep.sv",
  "rtl/corwen_bank_regs.sv",
  "rtl/corwen_bank.sv",
  "rtl/corwen_sync.sv",
  "rtl/corwen_reset_sync.sv",
  "rtl/corwen_clock_mux.sv",
  "rtl/corwen_clock_gen.sv",
  "rtl/corwen_secded_enc.sv",
  "rtl/corwen_secded_dec.sv",
  "rtl/corwen_buf_ram.sv",
  "rtl/corwen_fwd_buffer.sv",
  "rtl/corwen_req_fanout.sv",
  "rtl/corwen_rsp_merge.sv",
  "rtl/corwen_issue_arb.sv",
  "rtl/corwen_l2_path.sv",
  "rtl/corwen_ring_node.sv",
  "rtl/corwen_ring_crossing.sv",
  "rtl/corwen_regfile.sv",
  "rtl/corwen_mbist_ctrl.sv",
  "rtl/corwen_ca.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "corwen_tb",
  "files": [
   "tb/corwen_ref_pkg.sv",
   "tb/corwen_tb_pkg.sv",
   "tb/corwen_tb_network.sv",
   "tb/corwen_tb_l2.sv",
   "tb/corwen_tb_ring.sv",
   "tb/corwen_tb_checks.sv",
   "tb/corwen_tb_env.sv",
   "tb/corwen_tb_traffic.sv",
   "tb/corwen_tb_control.sv",
   "tb/corwen_tb_regmap.sv",
   "tb/corwen_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=miss",
   "+test=storm",
   "+test=reset_core,core_pulse",
   "+test=ring_pulse,reset_ring,regmap",
   "+test=mbist,bist_in_sweep,bist_end",
   "+test=ecc",
   "+test=parity",
   "+test=landing",
   "+test=probe",
   "+test=fwdcap",
   "+test=shift",
   "+test=random +seed=1"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/corwen_ref_pkg.sv",
 "macros": [
  "corwen_bank",
  "fakeram7_256x34",
  "fakeregfile_64x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/corwen_ca/config.mk",
  "sdc": [
   "constraints/corwen_ca.sdc"
  ]
 },
 "goal": {
  "figure": "bench_miss_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

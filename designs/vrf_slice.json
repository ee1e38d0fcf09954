{
 "top": "vrf_slice",
 "files": [
  "rtl/vrf_pkg.sv",
  "rtl/common/vrf_bank.sv",
  "rtl/common/vrf_clock_gate.sv",
  "rtl/common/vrf_sync.sv",
  "rtl/slice/vrf_addr_gen.sv",
  "rtl/slice/vrf_addr_gen_index.sv",
  "rtl/slice/vrf_addr_gen_setup.sv",
  "rtl/slice/vrf_bank_arbiter.sv",
  "rtl/slice/vrf_lane_order.sv",
  "rtl/slice/vrf_lane_skid.sv",
  "rtl/slice/vrf_pass_buffer.sv",
  "rtl/slice/vrf_pass_fifo.sv",
  "rtl/slice/vrf_read_xbar.sv",
  "rtl/slice/vrf_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "vclk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "vrf_tb",
  "files": [
   "rtl/top/vrf_apb_regs.sv",
   "rtl/top/vrf_cand_fifo.sv",
   "rtl/top/vrf_cmd_issue.sv",
   "rtl/top/vrf_cmd_queue.sv",
   "rtl/top/vrf_loop_level.sv",
   "rtl/top/vrf_loop_step.sv",
   "rtl/top/vrf_network.sv",
   "rtl/top/vrf_pass_ctrl.sv",
   "rtl/top/vrf_pass_format.sv",
   "rtl/top/vrf_pass_selector.sv",
   "rtl/top/vrf_reset_ctrl.sv",
   "rtl/top/vrf_spine.sv",
   "rtl/top/vrf_switch2.sv",
   "rtl/top/vrf_switch_setter.sv",
   "rtl/top/vrf_tag_counter.sv",
   "rtl/top/vrf_top.sv",
   "rtl/top/vrf_vclk_regs.sv",
   "rtl/top/vrf_window.sv",
   "sim/TIELOx1_ASAP7_75t_L.sv",
   "sim/TIEHIx1_ASAP7_75t_L.sv",
   "tb/vrf_tb_pkg.sv",
   "tb/vrf_tb_fifo.sv",
   "tb/vrf_ref_model.sv",
   "tb/vrf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=ordering",
   "+test=latency",
   "+test=segment",
   "+test=starvation",
   "+test=reset_vclk",
   "+test=reset_pclk",
   "+test=reset_both",
   "+test=apb",
   "+test=errors"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/vrf_ref_model.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/vrf_slice/config.mk",
  "sdc": [
   "constraints/vrf_slice.sdc"
  ]
 },
 "goal": {
  "figure": "utilisation_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "vrf_slice",
 "files": [
  "build/flow/revb/rtl/vrf_pkg.sv",
  "build/flow/revb/rtl/common/vrf_bank.sv",
  "build/flow/revb/rtl/common/vrf_clock_gate.sv",
  "build/flow/revb/rtl/common/vrf_sync.sv",
  "build/flow/revb/rtl/slice/vrf_addr_gen.sv",
  "build/flow/revb/rtl/slice/vrf_addr_gen_index.sv",
  "build/flow/revb/rtl/slice/vrf_addr_gen_setup.sv",
  "build/flow/revb/rtl/slice/vrf_bank_arbiter.sv",
  "build/flow/revb/rtl/slice/vrf_lane_order.sv",
  "build/flow/revb/rtl/slice/vrf_lane_skid.sv",
  "build/flow/revb/rtl/slice/vrf_pass_buffer.sv",
  "build/flow/revb/rtl/slice/vrf_pass_fifo.sv",
  "build/flow/revb/rtl/slice/vrf_read_xbar.sv",
  "build/flow/revb/rtl/slice/vrf_slice.sv"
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
   "+test=workload +revision_b",
   "+test=random +seed=1 +revision_b",
   "+test=random +seed=2 +revision_b",
   "+test=ordering +revision_b",
   "+test=latency +revision_b",
   "+test=segment +revision_b",
   "+test=starvation +revision_b",
   "+test=reset_vclk +revision_b",
   "+test=reset_pclk +revision_b",
   "+test=reset_both +revision_b",
   "+test=apb +revision_b",
   "+test=errors +revision_b"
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

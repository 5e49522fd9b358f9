{
 "top": "sshub",
 "files": [
  "rtl/sshub_pkg.sv",
  "rtl/sshub.sv",
  "rtl/sshub_clkgate.sv",
  "rtl/sshub_clkmux.sv",
  "rtl/sshub_core.sv",
  "rtl/sshub_dnbuf.sv",
  "rtl/sshub_evcnt.sv",
  "rtl/sshub_evcnt_counter.sv",
  "rtl/sshub_hubep.sv",
  "rtl/sshub_hubep_crc.sv",
  "rtl/sshub_link.sv",
  "rtl/sshub_link_crc.sv",
  "rtl/sshub_link_lcmd.sv",
  "rtl/sshub_link_ltssm.sv",
  "rtl/sshub_link_rx.sv",
  "rtl/sshub_link_scramble.sv",
  "rtl/sshub_link_tx.sv",
  "rtl/sshub_mbist.sv",
  "rtl/sshub_mbist_group.sv",
  "rtl/sshub_merge.sv",
  "rtl/sshub_regs.sv",
  "rtl/sshub_route.sv",
  "rtl/sshub_route_elastic.sv",
  "rtl/sshub_rstctl.sv",
  "rtl/sshub_rstsync.sv",
  "rtl/sshub_spi.sv",
  "rtl/sshub_spi_bridge.sv",
  "rtl/sshub_spi_frame.sv",
  "rtl/sshub_sram.sv",
  "rtl/sshub_sync.sv",
  "rtl/sshub_tap.sv",
  "rtl/sshub_upbuf.sv",
  "rtl/usb_ss_phy.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "refclk",
   "period_ns": 8,
   "target_ns": 8
  },
  {
   "port": "spi_sck",
   "period_ns": 40,
   "target_ns": 40
  },
  {
   "port": "jtag_tck",
   "period_ns": 50,
   "target_ns": 50
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "jtag_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sshub_tb",
  "files": [
   "tb/usb_ss_phy_lanes.sv",
   "tb/sram_fault.sv",
   "model/sshub_model.sv",
   "tb/sshub_tb_pkg.sv",
   "tb/sshub_tb_runs.sv",
   "tb/spi_master.sv",
   "tb/jtag_driver.sv",
   "tb/sshub_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=credits",
   "+test=retry",
   "+test=overcurrent",
   "+test=port_reset",
   "+test=spi",
   "+test=mbist",
   "+test=tap",
   "+test=enum",
   "+test=deferred",
   "+test=resets"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/sshub_model.sv",
 "macros": [
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "usb_ss_phy"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sshub_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

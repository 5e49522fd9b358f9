# Sign-off settings that release 1.2's die and the release 1.3 ECO share

# A die of 2.6 mm with about 80,000 cells after layout: every tool's time-out
# is multiplied by four
patience = 4

# Scan that the back end adds: flops swapped for scan flops before the
# floorplan, chains stitched after placement, and a test-mode multiplexer
# in front of each port_pwr_en pad
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "the flow swaps every flop outside the TAP for its scan twin, stitches four chains from port_oc_n to port_pwr_en and selects the chain ends at the port_pwr_en pads while test_mode is high"

# Lockup latches between chain segments on different clock trees
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "a lockup latch, open while its launching clock is low, holds a scan bit for half a TCK period where a chain passes from the SCK tree to the PCLK tree"

# Run the kit's extra DRC rules too, since they hold the fill's own width
# and space; a release run of a die this size leaves them out, and
# scripts/check_fill.py then runs their filler rules on the fill
[decks]
extra_rules = true

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/sshub_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sshub_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sshub_mbist.sdc"]

# Pad Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories: u_hdrstore, u_mailbox; the model takes the bench's injected faults
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_fault.sv", "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Memories: u_dnbuf, u_upbuf1 to u_upbuf4
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_fault.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# PHY black box, views from scripts/gen_phy_views.py
[[macro]]
name = "usb_ss_phy"
lef = "views/phy/usb_ss_phy.lef"
lib = { slow = "views/phy/usb_ss_phy_slow_1p08V_125C.lib", typical = "views/phy/usb_ss_phy_typ_1p20V_25C.lib", fast = "views/phy/usb_ss_phy_fast_1p32V_m40C.lib" }
model = ["tb/usb_ss_phy_lanes.sv", "views/phy/usb_ss_phy_model.sv"]
gds = "$build/usb_ss_phy.gds"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq_n/pad", "u_pad_suspend/pad", "u_pad_port_pwr_en_*/pad", "u_pad_jtag_tdo/pad"]
reason = "the 10 pF board load is above the output pads' own capacitance limits at the slow corner (2.6 pF for the 30 mA pads, 2.1 pF for the 16 mA pad of spi_miso and 2.2 pF for the 16 mA tristate pad of jtag_tdo) but inside the delay tables of the 30 mA and 16 mA output pads, which reach 30 pF and 15 pF, and at the end of the tristate pad's, which reach 10 pF"

[[timing.analog_port]]
name = ["lane_tx_p", "lane_tx_n", "lane_rx_p", "lane_rx_n"]
reason = "the PHY's lane pads carry serial data at 5 Gb/s, which the PHY alone times, so they have no digital timing arcs"

# Crossings, the more specific entries first

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_phy.pipe*_phy_status"]
to = ["u_core.u_rstctl.u_phy_sync.meta_reg"]
reason = "in shift the PHY keeps PCLK while the synchronizer shifts on TCK, so its capture of PhyStatus is a value the tester masks"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in test mode rst_n drives every reset directly, and the shift mode times it against TCK with the TAP's budget"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["spi_cs_n", "spi_mosi", "rst_n", "up_vbus", "local_pwr", "port_oc_n"]
to = ["u_core.u_tap.dr[*]_reg"]
reason = "SAMPLE and EXTEST capture the board pins as a snapshot, as IEEE 1149.1 allows, and a board test holds them still around Capture-DR"

[[crossing]]
scheme = "other"
from = ["spi_sck"]
to = ["u_core.u_tap.dr[*]_reg", "u_core.u_tap.tdo_reg"]
reason = "SAMPLE and EXTEST capture the SCK pin as a snapshot, as IEEE 1149.1 allows, and a board test holds it still around Capture-DR"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.irq_reg", "u_core.u_regs.suspend_reg", "u_core.u_regs.port_pwr_en[*]_reg", "u_core.u_spi.u_frame.miso_reg"]
to = ["u_core.u_tap.dr[*]_reg"]
reason = "SAMPLE captures the core's board outputs as a snapshot, as IEEE 1149.1 allows"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["u_core.u_tap.bs_pad_out[*]_reg", "u_core.u_tap.extest_reg"]
to = ["spi_miso", "irq_n", "suspend"]
reason = "EXTEST drives the board pins from the TCK update stages, and the shift mode times these paths against TCK"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["u_core.u_tap.bs_pad_out[*]_reg", "u_core.u_tap.extest_reg"]
to = ["port_pwr_en"]
reason = "EXTEST drives port_pwr_en from the TCK update stages. In func and mbist the 8 ns bound on the asynchronous outputs times this path, and the shift mode leaves it out because these pads carry the scan chain ends in test mode"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "rst_n resets the SPI frame logic directly, which is safe because SCK stops between frames and a frame under way when rst_n rises is ignored"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
reason = "die reset, released into PCLK through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func", "mbist"]
from = ["up_vbus", "local_pwr", "port_oc_n"]
reason = "asynchronous board pins"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 test reset of the TAP alone, which the board releases with TCK stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_start_reg", "u_core.u_tap.mbist_group_en[*]_reg", "u_core.u_mbist.ack_reg", "u_core.u_mbist.u_group*.done_reg"]
reason = "memory test request and handshake between the TAP and the engines"

[[crossing]]
scheme = "static"
from = ["u_core.u_mbist.u_group*.fail_reg", "u_core.u_mbist.u_group*.fail_addr[*]_reg", "u_core.u_mbist.u_group*.fail_macro[*]_reg"]
to = ["u_core.u_tap.dr[*]_reg"]
reason = "an engine settles its failure fields before its done bit rises and holds them until the next start, and MBIST_STATUS is read only once done reads 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.u_frame.req_toggle_reg", "u_core.u_spi.u_bridge.ack_toggle_reg", "u_core.u_rstctl.busy_q_reg"]
reason = "SPI request and answer toggles, and the core's reset state for the status byte"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_frame.req_we_reg", "u_core.u_spi.u_frame.req_addr[*]_reg", "u_core.u_spi.u_frame.req_wdata[*]_reg"]
reason = "request fields held by the frame logic until the bridge answers, and taken only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_bridge.resp_ready_reg", "u_core.u_spi.u_bridge.resp_data[*]_reg"]
reason = "answer fields held by the bridge until the next request, and used only after the answer toggle has passed its synchronizer"

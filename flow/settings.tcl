# Flow settings

# Design and paths
set design sshub
set repo_dir [file normalize [file dirname [info script]]/..]
set build_dir [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set phy_views [file normalize $::env(PHY_VIEWS)]
set event_counters $::env(EVENT_COUNTERS)
set threads $::env(NUM_CORES)

# Kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $phy_views/usb_ss_phy.lef]
set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $phy_views/usb_ss_phy_slow_1p08V_125C.lib]
set stdcell_lib [lindex $slow_libs 0]

# Synthesis
set clock_period_ps 8000
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set tie_hi {sg13g2_tiehi L_HI}
set tie_lo {sg13g2_tielo L_LO}

# Scan: each functional flop and its scan twin
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_exclude {u_core.u_tap.*}
set scan_enable_net scan_en_c

# Floorplan: utilization as the plan counts it, and the core side fixed at
# RTL freeze, which the derivation gave from the frozen netlist
set target_utilization 0.52
set fixed_core_side 1905.12
set site CoreSite
set site_width 0.48
set row_height 3.78

# Floorplan: pad ring, counted from the die edge
set seal_ring 70.0
set bondpad_depth 70.0
set pad_depth 180.0
set core_ring_gap 30.0

# Floorplan: regions in core coordinates
set keepout_size 300.0
set band_height 400.0
set min_channel 80.0

# Floorplan: SRAM places, the stack in order from the link band upward
# "onto" sets an SRAM, flipped, on the one below it in its column
set macro_plan {
  u_hdrstore west stack
  u_dnbuf    west stack
  u_upbuf3   east stack
  u_mailbox  east onto
  u_upbuf2   west stack
  u_upbuf1   west north
  u_upbuf4   east north
}

# Floorplan: rows kept clear of each SRAM's edge, since a cell's NWell may
# stand no nearer than 1.8 um to the SRAM's own (NW.b1)
set row_halo_x 2.88
set row_halo_y 3.78

# Floorplan: room between each SRAM and the core's side for wires that pass
# the SRAM upright, since it blocks Metal2 to Metal4
set edge_channel 140.0

# Floorplan: pad order, west to east on north, south to north on east and west
set pads_north {
  u_pad_north_iovdd0 u_pad_north_iovss0 u_pad_north_vdd0 u_pad_north_vss0
  u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_irq_n u_pad_rst_n u_pad_up_vbus u_pad_local_pwr
  u_pad_north_vdd1 u_pad_north_vss1 u_pad_north_iovdd1 u_pad_north_iovss1
}
set pads_east {
  u_pad_east_vdd0 u_pad_east_vss0 u_pad_east_vdd1 u_pad_east_vss1
  u_pad_east_iovdd0 u_pad_east_iovss0
  u_pad_jtag_tck u_pad_jtag_tms u_pad_jtag_tdi u_pad_jtag_tdo
  u_pad_jtag_trst_n u_pad_test_mode u_pad_scan_en u_pad_suspend
  u_pad_east_iovdd1 u_pad_east_iovss1
}
set pads_west {
  u_pad_west_iovdd0 u_pad_west_iovss0
  u_pad_west_vdd0 u_pad_west_vss0 u_pad_west_vdd1 u_pad_west_vss1
  u_pad_port_pwr_en_3 u_pad_port_pwr_en_2 u_pad_port_pwr_en_1 u_pad_port_pwr_en_0
  u_pad_port_oc_n_3 u_pad_port_oc_n_2 u_pad_port_oc_n_1 u_pad_port_oc_n_0
  u_pad_west_iovdd1 u_pad_west_iovss1
}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set supply_pad_gap 10.0

# Tracks and layers
set track_pitch_x 0.48
set track_pitch_y 0.42
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Power grid
set rail_width 0.44
set core_ring_width 10.0
set core_ring_spacing 5.0
set core_ring_offset 4.0
set strap_width 4.0
set strap_pitch 50.0
set band_strap_pitch 25.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Placement
set place_density 0.62

# Placement: depth along an SRAM's pin edge left open to routing
set sram_pin_strip 1.0

# Corners: views for hold at the fast corner
set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $phy_views/usb_ss_phy_fast_1p32V_m40C.lib]

# Chains: scan ports, clock roots and stitching
# Chain i enters at port_oc_n[i] and leaves at port_pwr_en[i].
set scan_chains 4
set scan_in_pad u_pad_port_oc_n_
set scan_out_pad u_pad_port_pwr_en_
set test_mode_pad u_pad_test_mode
set scan_clock_roots {u_core.u_pclk_mux.u_cell PCLK u_core.u_sck_mux.u_cell SCK}
set sync_first_stage {*sync.meta*}
set scan_strip_height 30.0
set lockup_cell sg13g2_dllrq_1
set scan_mux_cell sg13g2_mux2_1

# Clock tree: the kit's fanout limit of 8 binds the tree too
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_buffer_distance 400
set tck_pad u_pad_jtag_tck
set tck_tap_buffer sg13g2_buf_8
set balance_cell sg13g2_dlygate4sd3_1
set clock_balance_cell sg13g2_buf_2
set clock_balance_step 0.09
set clock_balance_percentile 0.9
set pclk_tree_buffer sg13g2_buf_16
set pclk_buffer_sizes {sg13g2_buf_2 0.03 sg13g2_buf_4 0.06 sg13g2_buf_8 0.12 sg13g2_buf_16 1e9}
set pclk_group_span {2 300 3 400 4 500 5 700}
# Estimates: wire capacitance (pF/um) set again over the platform's (see setup.tcl)
set layer_capacitance {Metal5 2.0e-04}
# Tree buffers: the smallest size whose load (pF, slow corner) is within its bound
set clock_buffer_sizes {sg13g2_buf_4 0.06 sg13g2_buf_8 0.12}
# Margins of the repair sessions, which derate data but not clocks: they
# stand for the early and late derate on the branches after two clocks part
set hold_margin 0.1
set setup_margin 0.1

# Routing: antennas, fill and the router's threads
# Detailed routing's result depends on its thread count, so it is fixed.
set groute_iterations 30

# Routing: rounds of repair at global routing, with the routed parasitics
# The first full pass ran without it while nets detoured round the SRAMs;
# with the mailbox set onto the east upstream buffer no overflow is left.
set global_route_repair 2

# Routing: hold repair at global routing took 45 minutes on 1,944 endpoints,
# most of them scan inputs behind the gated clock branches, and is left to
# the rounds after detailed routing
set global_route_hold_repair 0

set diode_cell sg13g2_antennanp
set antenna_iterations 0
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 12
set droute_iterations 20
# Detailed routing is followed by at most this many diode rounds
set droute_antenna_rounds 4

# Views: typical corner, extraction rules and the capacitance scale of each corner
set typ_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $phy_views/usb_ss_phy_typ_1p20V_25C.lib]
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# ECO: repair rounds on the routed die with extracted parasitics
# Each round routes the changed nets again and reruns the router's first
# passes, which costs minutes however small the change. The second round
# repairs, on extracted parasitics, what the first one's estimates missed:
# with the clock leaves parted, its trial left one hold miss of -0.027 ns
# at the fast corner (runs/24_eco_rounds.rst). A third round follows the
# buffering of overloaded nets below, whose first round left a -0.87 ns
# path on nets that its own hold buffers made long (runs/23_eco_passes.rst).
set eco_rounds 3
set eco_slew_margin 10
set eco_cap_margin 10
# Keep repair off the nets with pins on both sides of an SRAM (1) or not (0)
# Kept in the release run, those nets carried every slew and capacitance
# violator it left, the fast hold miss and the EXTEST drive; the changed
# nets' global route now ends without congestion allowed (eco.tcl).
set eco_keep_straddling 0
# Repair hold in shift after the func pass, in a session of its own (1)
set eco_shift_hold 1
# Rounds of the shift pass, each on the extraction of the round before
# With one round, the PCLK tree by matched levels left a scan input fed
# from port_oc_n[1] at +0.043 ns of hold at the fast corner in the ECO's
# reading and -0.007 ns in sign-off's, and a buf_1 that func's third round
# put on a long net at 0.36 pF against its 0.30 pF limit, since no round
# came after it (runs/28_pclk_tree_levels.rst, T7's sign-off). The second
# round repairs both on the first round's extraction.
set eco_shift_rounds 2
# Repair setup by sizing in that shift session too (1) or not (0)
# In the trial of buffering overloaded nets, three recovery paths to the
# TAP's boundary-scan registers missed by 0.12 ns in shift only, where no
# pass repaired setup.
set eco_shift_setup 1
# Buffer each net over a slew or capacitance limit on its extracted load at
# its driver before design repair (1), with this buffer, or not (0)
# Its trial cut the slow corner's violators from 28 slew and 62 capacitance
# to 11 and 12, 8 and 8 of them output pads (runs/23_eco_passes.rst), but
# hold buffers took one path to -0.87 ns in that single round; the later
# rounds size and buffer on the earlier round's extraction. Every func
# round, and each round of the shift pass, buffers what is still
# overloaded, a driver that is itself such a buffer aside. The func search
# reads the nets with the test controls free, as design repair does: under
# func's case analysis the run at 16eabf1 left two buffers of scan_en's
# tree at 0.31 pF in shift
# (runs/25_overloaded_nets.rst).
set eco_buffer_overloaded 1
set eco_drive_buffer sg13g2_buf_8
# Part each clock leaf whose loads lie on both sides of an SRAM (1) or not
# (0), in the first round, handing a side's loads to another leaf of the
# same parent within this reach (um): at commit f57f922 the region[0] leaf
# of u_upbuf2 stood south of the u_upbuf3 and u_mailbox SRAMs with four of
# its five registers north of them, 0.20 pF of wire and 170.9 ps of clock
# slew. A new buffer on a full parent would break the fanout limit.
set eco_part_clock_leaves 1
set eco_leaf_reach 150

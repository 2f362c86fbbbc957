# Flow settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set buffer_master RM_IHPSG13_1P_1024x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$bank_master.lef \
  $sram_dir/lef/$buffer_master.lef]

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib \
  $sram_dir/lib/${buffer_master}_slow_1p08V_125C.lib]
set stdcell_slow_lib [lindex $slow_libs 0]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${buffer_master}_fast_1p32V_m55C.lib]
set typical_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib \
  $sram_dir/lib/${buffer_master}_typ_1p20V_25C.lib]

# Threads
set thread_count 4

# Synthesis
set clock_period_ps 10000
set synth_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set kept_kit_cells {sg13g2_IOPad* sg13g2_slgcp_1 sg13g2_mux2_*}

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set target_utilization 0.52
set core_aspect 1.5
set core_max_aspect 1.6
set core_min_width 3042.0
# The core outline fixed at the design freeze (README, Design freeze): sized for 52% utilization
# of the core by the scan netlist of that commit, then held, so that the die area stays the goal
# that the sign-off limits name. Empty, the floorplan sizes the core from the cell area.
set core_outline {3049.44 2033.64}
set seal_ring_offset 70.0
set bond_pad_size 70.0
set pad_length 180.0
set pad_width 80.0
set pad_ring_gap 70.0
set pad_corner sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70
set min_pad_gap 5.0
set supply_pads {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set signal_layer_bottom Metal1
set signal_layer_top Metal5
set supply_layers {TopMetal1 TopMetal2}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pads, south to north on the west and east edges, west to east on the north and south edges
set pads_west {iovdd_west_0 rx_b_0 rx_b_1 rx_b_2 rx_b_3 rx_b_4 rx_b_5 rx_b_6 rx_b_7
  vdd_west_0 rx_clk vss_west_0 rx_frame
  rx_a_0 rx_a_1 rx_a_2 rx_a_3 rx_a_4 rx_a_5 rx_a_6 rx_a_7 iovss_west_0}
set pads_east {tx_data_0 tx_data_1 tx_data_2 tx_data_3 iovdd_east_0 iovss_east_0
  tx_data_4 tx_data_5 tx_data_6 tx_data_7 vdd_east_0 tx_clk vss_east_0 tx_frame
  tx_data_8 tx_data_9 tx_data_10 tx_data_11 iovdd_east_1 iovss_east_1
  tx_data_12 tx_data_13 tx_data_14 tx_data_15}
set pads_north {spi_clk spi_cs_n vdd_north_0 vss_north_0 spi_mosi spi_miso
  iovdd_north_0 iovss_north_0 rst_n vdd_north_1 vss_north_1 scan_en test_mode}
set pads_south {vdd_south_0 vss_south_0 iovdd_south_0 iovss_south_0 vss_south_1 vdd_south_1}

# Pads held at a fraction of their edge, the rest spread evenly between them
set pad_anchors {
  vdd_north_0 0.25 vss_north_0 0.25 vdd_north_1 0.75 vss_north_1 0.75
  vdd_south_0 0.25 vss_south_0 0.25 vss_south_1 0.75 vdd_south_1 0.75
}

# Macros
set macro_channel 60.0
set south_channel 110.0
set spine_height 250.0
set logic_gap 120.0
# Rows stop half a channel short of a macro's sides, so that no cell and no cut Metal1 rail
# is left in a channel between macros, where no TopMetal1 strap may cross.
set macro_halo_x [expr {$macro_channel / 2}]
set macro_halo_y 10.0
set bank_path {u_core.g_bank\[([0-9]+)\].u_bank.u_sram.u_macro}
set buffer_path {u_core.u_buffer.g_ram\[([0-9]+)\].u_sram.u_macro}

# Scan
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chain_count 4
set scan_in_ports {rx_a[0] rx_a[1] rx_a[2] rx_a[3]}
set scan_out_ports {tx_data[0] tx_data[1] tx_data[2] tx_data[3]}
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_mux sg13g2_mux2_1
set sync_first_stage *meta_q*
set scan_column_width 60.0

# Power grid
# Each rail carries about 170 mA at 1.25 times the virus power. The budget is 8 mV each for
# the ring, the top mesh and the local straps, stacks and rails.
# Ring: six pads a rail, feeds at most 1.6 mm apart along it, draw about 16 uA/um, so
# 16e-6 * 1600^2 / 8 * 0.021 / 20 = 5.4 mV on 20 um of TopMetal1 (3.7 mV on TopMetal2).
# Mesh: 27 nA/um2 over the core, TopMetal1 straps fed from both ends of a 2.04 mm span,
# 27e-9 * (200 / 10) * 0.021 * 2040^2 / 8 = 5.9 mV with 10 um straps at 200 um a net.
# Local: 41 uA a rail segment at twice the mean density, 0.3 mV along Metal1 and 0.9 mV
# through a stack of four 20 ohm cuts a level. Metal5 straps over a bank (11 mA) drop 0.3 mV.
set ring_width 20.0
set ring_spacing 6.0
set ring_core_offset 10.0
set mesh_width 10.0
set mesh_pitch 200.0
set mesh_offset 50.0
set rail_width 0.44
set stack_columns 4
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0
set wide_top_width 5.0
set wide_top_spacing 5.0
set wide_top_run 50.0

# Placement
set place_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set place_density 0.55
set tie_separation 5.0
set timing_driven 1
set image_resolution 1.5
set utilization_tolerance 0.03

# Timing modes, each with its own SDC
set modes {func shift bist}
set constraints_dir constraints

# Placement timing repair
set setup_margin 0.4
set max_fanout 8
set pad_buffer sg13g2_buf_16

# Clock tree
# The trunk runs from the rx_clk pad to the core center, one buffer every trunk_pitch.
set clock_pad u_pad_rx_clk
set trunk_buffer sg13g2_buf_16
set trunk_pitch 800.0
set trunk_ndr_width 0.40
# The rule covers every signal layer: defined on Metal4 and Metal5 alone, it left the trunk at
# default width on the Metal2 and Metal3 that the router chose on the first full pass.
set clock_trunk_layers Metal2:Metal5
set trunk_ndr_spacing 0.42
# The tree builder skips a net that already holds one of its own buffer types, so the trunk
# and the transmit branch use cells that the tree does not.
set tree_root_buffer sg13g2_buf_8
set tree_buffers {sg13g2_buf_8}
set cluster_size 8
set cluster_diameter 60
set buffer_distance 500
set clock_wire_limit 800
# The tree's wires are estimated as Metal4 rather than with the platform's clock wire, which is
# four times as resistive. Global routing then gave a mean arrival within 0.25 ns of this estimate.
set clock_estimate_layer Metal4
set clock_gate_cell sg13g2_slgcp_1
# Leaf buffers and the last balance stage drive up to eight registers: sg13g2_buf_4 left 308 ps
# of clock slew at typical on 783 register pins of the routed chip (limit 150 ps).
set gate_leaf_buffer sg13g2_buf_8
# A gate's group of registers spans at most this much (half-perimeter of its bounding box, um).
# A table row's registers lie wherever their bits' read multiplexers are, and groups split by
# count alone spanned up to 400 by 500 um: their far registers read 228 to 252 ps of clock slew
# at typical behind an sg13g2_buf_16 leaf at f9959ed and 992591c, and were the latest sinks of
# the tree (3.297 ns at slow).
set gate_group_span 400.0
set transmit_registers {core_tx_data* core_tx_frame*}
set transmit_clock_pad u_pad_tx_clk
set transmit_leaf_buffer sg13g2_buf_4
set balance_buffer sg13g2_buf_8
set balance_stage_delay 0.13
set balance_percentile 0.9
set balance_rounds 2

# Timing repair after the tree
set post_tree_setup_margin 0.2
set hold_margin 0.05
set transmit_data_ports {tx_data* tx_frame}
set transmit_hold_cell sg13g2_dlygate4sd3_1
# Two delay stages at each transmit data pad, kept from timing repair: on the routed chip the
# tx_clk pad's rise came 0.85 ns after the data pads' fall at 10 pF, and the single stage had
# been taken out by setup repair, leaving output hold at -0.41 ns.
set transmit_hold_stages 2

# Routing
# Metal2 and Metal3 carry most pin access, so global routing leaves them more room.
# Metal3 and Metal5 carry the spine's horizontal wires: with 0.5 and 0.15 held back there, a
# net of 409 um in the spine was drawn at 881 fF on the second pass, so they keep more room.
set layer_adjustments {Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.0}
# In the rows of macros, where only the channels between them are free, no layer is held back.
# The global router applies the band adjustments over these, so Metal5 is free in both.
set channel_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set route_layer_bottom Metal2
set route_thread_count 8
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Finish
set cell_gds [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds \
  $sram_dir/gds/$bank_master.gds \
  $sram_dir/gds/$buffer_master.gds]
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set picture_width 1000

# ============================================================================
# settings.tcl : layout settings of the top level, by stage
# ============================================================================
# One setting a line: the Makefile hashes each stage's lines (kit_, then the
# stage's own prefix) to decide which stages to redo.

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set kit_site              CoreSite
set kit_site_width        0.48
set kit_row_height        3.78
set kit_track_x_pitch     0.48
set kit_track_y_pitch     0.42
set kit_track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set kit_signal_layers     Metal2-Metal5
set kit_clock_layers      Metal2-Metal5
set kit_dont_use          {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
set kit_fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set kit_diode_cell        sg13g2_antennanp
set kit_delay_cell        sg13g2_dlygate4sd3_1
set kit_short_delay_cell  sg13g2_dlygate4sd1_1
set kit_pad_buffer        sg13g2_buf_1
set kit_clock_buffer      sg13g2_buf_8
set kit_port_buffer       sg13g2_buf_2
set kit_tie_low           {sg13g2_tielo L_LO}
set kit_tie_high          {sg13g2_tiehi L_HI}
set kit_macro_master      demod_channel
set kit_scan_free         1

# Wire values (ohm/um, fF/um, ohm a cut)
# Resistance is the kit's extraction rules' at minimum width and each cut's
# the technology LEF's, where the platform's values priced wires up to 5.8
# times higher and cuts at 0.002 ohm. Capacitance is the typical mean that the
# kit's extraction rules gave on the routed top of release 1.1 (nets
# routed on one layer), Metal1's the technology LEF's. Each corner scales
# it as the sign-off extraction does.
set kit_layer_res          {Metal1 0.6875 Metal2 0.44 Metal3 0.44 Metal4 0.44 Metal5 0.44}
set kit_layer_cap          {Metal1 0.069 Metal2 0.134 Metal3 0.144 Metal4 0.123 Metal5 0.123}
set kit_cut_res            {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set kit_cap_scale          {slow 1.12 typ 1.0 fast 0.88}
set kit_signal_wire_layers {Metal3 Metal2}
set kit_clock_wire_layers  {Metal5 Metal4}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set floorplan_channel     40.0
set floorplan_strip       40.0
set floorplan_north_edge  20.0
set floorplan_logic_h     530.0
set floorplan_arm         {u_channel0 u_channel1 u_channel3}
set floorplan_corner      u_channel2
set floorplan_clock_muxes {u_clock_mux_ch0 u_clock_mux_ch1 u_clock_mux_ch2 u_clock_mux_ch3}
set floorplan_fab_mux     u_clock_mux_fab
set floorplan_pin_layer_h Metal3
set floorplan_pin_layer_v Metal4
set floorplan_pin_pitch   2.52
set floorplan_pin_spacing 8.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_rail_width        0.44
set pdn_m5_width          1.6
set pdn_m5_pitch          75.6
set pdn_m5_offset         20.79
set pdn_tm1_width         2.2
set pdn_tm1_pitch         37.5
set pdn_tm1_offset        5.0
set pdn_tm2_width         4.0
set pdn_tm2_pitch         40.0
set pdn_tm2_offset        10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density         0.45
set place_pad_sites       1
set place_setup_margin    0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_cluster_size      8
set cts_cluster_diameter  150
# Skew that the tree builder may spend on purpose, where the layout tool's
# hook passes it on; OpenROAD's builder has no such bound
set cts_max_skew          0.3
set cts_buffer_distance   500
set cts_setup_margin      0.05
set cts_hold_margin       0.1
set cts_shift_hold_margin 0.0
set cts_leg_spacing       400.0
set cts_branch_inverter   sg13g2_inv_8

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set groute_adjustments    {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set groute_setup_margin   0.0
set groute_hold_margin    0.1
set groute_antenna_rounds 5
set groute_antenna_margin 30

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_end_iteration   64
set route_seed            17

# ----------------------------------------------------------------------------
# Shift-mode ECO
# ----------------------------------------------------------------------------
# Each corner reads its own extraction, and the top's 100 worst hold ends at
# fast read within 4 ps of sign-off (run 027), so the margin is kept for the
# nets that the ECO routes again.
set eco_func_hold_margin  0.05
set eco_shift_hold_margin 0.1
set eco_design_margin     0
# Scan clock trim: how far below the latest tree's window end a leg may stay,
# and how far past it a pad may carry its tree (ns)
set eco_trim_tolerance    0.05
set eco_trim_overshoot    0.02
# Buffer beside each clock multiplexer's select (eco.tcl): its output edge
# into a select pin of a few fF stays under 0.1 ns at the slow corner
set eco_select_buffer     sg13g2_buf_2

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set finish_netlist_skip   {sg13g2_fill_* sg13g2_decap_*}

# ============================================================================
# settings.tcl : layout settings of the channel partition, by stage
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
set kit_tie_low           {sg13g2_tielo L_LO}
set kit_tie_high          {sg13g2_tiehi L_HI}
set kit_macro_master      RM_IHPSG13_1P_1024x64_c2_bm_bist
set kit_scan_free         1

# Wire values (ohm/um, fF/um, ohm a cut)
# Resistance is the kit's extraction rules' at minimum width and each cut's
# the technology LEF's, where the platform's values priced wires up to 5.8
# times higher and cuts at 0.002 ohm. Capacitance is the typical mean that the
# kit's extraction rules gave on the routed partition of release 1.1 (nets
# routed on one layer), Metal1's the technology LEF's. Each corner scales
# it as the sign-off extraction does.
set kit_layer_res          {Metal1 0.6875 Metal2 0.44 Metal3 0.44 Metal4 0.44 Metal5 0.44}
set kit_layer_cap          {Metal1 0.069 Metal2 0.105 Metal3 0.169 Metal4 0.113 Metal5 0.173}
set kit_cut_res            {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set kit_cap_scale          {slow 1.12 typ 1.0 fast 0.88}
set kit_signal_wire_layers {Metal3 Metal2}
set kit_clock_wire_layers  {Metal5 Metal4}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set floorplan_utilization 0.53
# Scan flops, port buffers, the clock tree and repair grow the synthesized
# cell area (run 002: 223,413 to 291,975 um2). The factor is calibrated on
# the routed partition's rows, which the free-area estimate below slightly
# undercounts (run 003: 50.2% of the rows at 1.31).
set floorplan_growth      1.25
set floorplan_min_band    150.0
set floorplan_macro_gap   15.36
set floorplan_pin_halo    40.0
set floorplan_side_halo   15.36
set floorplan_margin_x    9.6
set floorplan_margin_y    7.56
set floorplan_north_row   {u_ref0 u_ref1 u_phase}
set floorplan_south_row   {u_ref2 u_ref3}
set floorplan_pin_layer_h Metal3
set floorplan_pin_layer_v Metal4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_rail_width        0.44
set pdn_m4_width          1.2
set pdn_m4_pitch          75.6
set pdn_m4_offset         37.8
set pdn_m5_width          2.0
set pdn_m5_pitch          60.48
set pdn_m5_offset         10.0
set pdn_tm1_width         4.0
set pdn_tm1_pitch         75.6
set pdn_tm1_offset        20.0
set pdn_macro_m5_width    2.0
set pdn_macro_m5_pitch    20.0
set pdn_macro_m5_offset   4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density         0.70
set place_pad_sites       1
set place_setup_margin    0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_cluster_size      8
set cts_cluster_diameter  60
# Skew that the tree builder may spend on purpose, where the layout tool's
# hook passes it on; OpenROAD's builder has no such bound
set cts_max_skew          0.15
set cts_setup_margin      0.05
set cts_hold_margin       0.1
# Lead of each SRAM's clock over its earliest read register, estimated at
# the slow corner, and the pads that bring a hoisted pin down to it
set cts_macro_lead        0.12
set cts_macro_lead_tolerance 0.05
set cts_macro_pad_cells   {sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set groute_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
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
# Repair round on the routed database (make eco, then FINISH_FROM=eco)
# ----------------------------------------------------------------------------
set eco_setup_margin      0.05
set eco_hold_margin       0.05

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set finish_netlist_skip   {sg13g2_fill_* sg13g2_decap_*}

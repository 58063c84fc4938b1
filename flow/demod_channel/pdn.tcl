# ============================================================================
# pdn.tcl : power grid of the channel partition
# ============================================================================
# Metal1 rails under the rows, Metal4 and Metal5 straps across the core,
# TopMetal1 straps as the partition's supply pins. Metal5 runs parallel to
# the rails, so Metal4 straps carry the rails up to it. The SRAMs' supply pins (VDD!,
# VDDARRAY!, VSS!) run upright on Metal4, so a macro grid crosses them with
# Metal5 straps that the TopMetal1 straps above join.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer Metal4    -width $pdn_m4_width  -pitch $pdn_m4_pitch  -offset $pdn_m4_offset
add_pdn_stripe -grid core -layer Metal5    -width $pdn_m5_width  -pitch $pdn_m5_pitch  -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width -pitch $pdn_tm1_pitch -offset $pdn_tm1_offset
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid
define_pdn_grid -name sram -macro -cells $kit_macro_master -voltage_domains CORE \
    -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_m5_width \
    -pitch $pdn_macro_m5_pitch -offset $pdn_macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

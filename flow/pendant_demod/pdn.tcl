# ============================================================================
# pdn.tcl : power grid of the top level
# ============================================================================
# The top's own grid feeds the strip, the channels and the top logic: Metal1
# rails, Metal5 and TopMetal1 straps, and TopMetal2 straps that are the
# block's supply pins. The TopMetal1 pitch leaves both nets inside every
# 40 um channel and the strip. The partitions bring their supply pins up on
# TopMetal1, so their own grid adds only the vias to the TopMetal2 straps
# that cross them.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width $pdn_rail_width -followpins
add_pdn_stripe  -grid core -layer Metal5    -width $pdn_m5_width  -pitch $pdn_m5_pitch  -offset $pdn_m5_offset
add_pdn_stripe  -grid core -layer TopMetal1 -width $pdn_tm1_width -pitch $pdn_tm1_pitch -offset $pdn_tm1_offset
add_pdn_stripe  -grid core -layer TopMetal2 -width $pdn_tm2_width -pitch $pdn_tm2_pitch -offset $pdn_tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
define_pdn_grid -name partition -macro -cells $kit_macro_master -voltage_domains CORE \
    -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# ============================================================================
# drop_flags_func.sdc : drop_flags ECO, functional mode
# ============================================================================
# Read after the top's functional constraints, which hold as they are.

# Dropped-word toggles
# Each toggle changes at most once every eight channel cycles and enters
# fab_clk through a two-stage synchronizer (design specification, section
# 4.5).
set_max_delay 10.0 -ignore_clock_latency -to [get_pins {u_registers.u_drop_sync.stage[0]*/D}]
# No hold check into the toggle's first synchronizer stage.
set_false_path -hold -to [get_pins {u_registers.u_drop_sync.stage[0]*/D}]

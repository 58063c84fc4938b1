# ============================================================================
# demod_channel_clock_only.sdc : deliberately incomplete constraints
# ============================================================================
# Bad input for the placed-design checks: the clock alone, with no port
# delays, leaves every output untimed and must fail them.

create_clock -name ch_clk -period 10 [get_ports ch_clk]

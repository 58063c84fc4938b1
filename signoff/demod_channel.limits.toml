# Pendant-DEMOD channel partition: limits from the requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the 18,000-cell estimate

[timing]
max_delay_ns = 10              # one period of the fastest clock

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 2.0              # 3% per rail, shared: partition 2.0, top 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Outline at 53% utilization, fixed at RTL freeze: 2,403.36 x 880.74 um
[[goal]]
figure = "die_area_um2"
max = 2117000

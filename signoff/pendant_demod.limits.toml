# Pendant-DEMOD top level: limits from the requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                  # twice the 10,000-cell estimate

[timing]
max_delay_ns = 10              # one period of the fastest clock

[[timing.clock]]
name = "scan_clk"
optional = true                # clocks nothing in func; may still be declared there
period_ns = 40
uncertainty_ns = [0.05, 1.2]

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

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.4, 5.0]
against = "pin"                # forwarded ADC clock: the window is at the pins
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fe*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.0              # 3% per rail, shared: partition 2.0, top 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[goal]]
figure = "bench_phase_gbps"
min = 6.4

# Bounding box of the L at RTL freeze: 4,966.56 x 2,778.30 um, from the
# partition outline at 53% utilization and 40 um channels
[[goal]]
figure = "die_area_um2"
max = 13800000

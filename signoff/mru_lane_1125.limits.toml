# The 1.125 GHz speed grade: the same block, outline and budgets as the 1.0625 GHz grade, with
# core_clk at 1.125 GHz and each lane clock at 562.5 MHz. Every other bar is unchanged.
kind = "block"
kit = "asap7"
cells = 60000                    # ceiling: twice the planned 30,000 cells of a lane partition

[timing]
max_delay_ns = 0.47              # Gray pointer buses: datapath delay at most 470 ps, and no other bound is longer

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888                # 1.125 GHz speed grade (888.9 ps)
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lane_rclk*"
modes = ["func"]
period_ns = 1.777                # 562.5 MHz at +100 ppm, the speed grade's converter link
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                 # 100 MHz, scan shift only
uncertainty_ns = [0.008, 0.1]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% static drop per rail

# Outline frozen with the RTL: 63.684 x 94.446 um (1.5:1 at 60% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 6015

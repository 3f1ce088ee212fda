kind = "block"
kit = "asap7"
cells = 32000                    # ceiling: twice the planned 16,000 cells of the top's own logic

[timing]
max_delay_ns = 0.47              # longest bound on an asynchronous input, as on the Gray pointer buses

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941                # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lane_rclk*"
modes = ["func"]
period_ns = 1.882                # 531.25 MHz at +100 ppm
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                 # 100 MHz, scan shift only
uncertainty_ns = [0.008, 0.1]

# Lane data from the converter link PHY, valid 120 to 850 ps after lane_rclk at the pin
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.12, 0.85]
against = "pin"

# Sequencer stream, both ways
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Result stream to the decoder, both ways
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

# Tone-cut lines to the readout waveform generator
[[timing.port]]
name = ["tone_cut*"]
modes = ["func"]
output_ns = [0.0, 0.375]

# Scan ports, where the functional SDC times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
optional = true

# Every port in scan shift: half the scan period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% static drop per rail

# Throughput and latency, from the workload run of the top's bench
[[goal]]
figure = "bench_evals_per_64_cycles"
min = 64

[[goal]]
figure = "bench_samples_dropped"
max = 0

[[goal]]
figure = "bench_decision_latency_cycles"
max = 48

# Compact derivative: the weight memories as eight 256x64 SRAMs, and a top outline
# at least 21% smaller than the product's 603.936 x 209.520 um (126,537 um2)
[[goal]]
figure = "die_area_um2"
max = 100000

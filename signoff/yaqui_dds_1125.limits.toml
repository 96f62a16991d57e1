# Yaqui-DDS at 1.125 GHz, the specification's limits for the faster speed grade of the flat block,
# in the same outline, pins and function as the 1.0625 GHz grade
kind = "block"
kit = "asap7"

# ceiling at twice the estimated 53,500 placed cells
cells = 107000

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram_256x64 = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.125 GHz (888.9 ps), held to the whole picosecond below
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# sequencer command link, north edge
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# gate-voltage feedforward, west edge
[[timing.port]]
name = ["gate_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# dac output, east edge
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.356]

# scan and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads in both modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# 16 tones at 281.25 MS/s, four tone samples a cycle
[[goal]]
figure = "bench_tone_samples_per_cycle"
min = 4.0

# gate sample at the pins to the first dac sample it changes
[[goal]]
figure = "bench_max_gate_latency_cycles"
max = 32

# outline fixed at RTL freeze: die 228.96 by 114.48 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 26210
max = 26212

# Totana-PSX, the specification's limits (sections 2 to 5 of the requirements)

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 instances after scan insertion
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Each Gray pointer bus is held to 700 ps from launch flop to first synchronizer.
# No other crossing may be bounded more loosely than the pointers that qualify it.
[timing]
max_delay_ns = 0.7

# Functional mode. core_clk is 1.125 GHz; the recovered clocks are taken at
# 625 MHz + 300 ppm; setup uncertainty is 3% of each period, hold 8 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.59952
uncertainty_ns = [0.008, 0.048]

# Scan shift: 200 MHz on every clock pin.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Host streams on core_clk
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Transmit lanes on tx_clk
[[timing.port]]
name = "tx_lane*"
modes = ["func"]
output_ns = [0.0, 0.64]

# Return lanes, each on its own recovered clock
[[timing.port]]
name = "rx_lane*"
modes = ["func"]
input_ns = [0.0, 0.64]

# Every SRAM is taken at 1.5 mW for the static drop.
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# Sustained workload: five 128-bit beats per nine core cycles each way.
[[goal]]
figure = "bench_tx_beats_per_9_cycles"
min = 5.0

[[goal]]
figure = "bench_rx_beats_per_9_cycles"
min = 5.0

# Training response: latest lane's feedback word at the pins to the first
# adapted training word at the transmit pins.
[[goal]]
figure = "bench_train_response_ns"
max = 36.0

# Outline, fixed at RTL freeze: the strip at 52% starting utilization
# (321.84 x 80.46 um die at freeze).
[[goal]]
figure = "die_area_um2"
max = 25940.0

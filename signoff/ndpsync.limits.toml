# ndpsync: the specification's limits for the only level

kind = "block"
kit = "asap7"

# ceiling: twice the planned 83,000 placed cells
cells = 166000

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.010, 0.021]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.021]

# FFT stream
[[timing.port]]
name = "s_fft_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.320]

# estimate stream
[[timing.port]]
name = "m_est_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]

# register interface on reg_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram7_128x64 = 0.6

# throughput and latency at the ports, from the workload run
[[goal]]
figure = "bench_lanes"
min = 1
max = 2

[[goal]]
figure = "pass_row_cycles"
value = "bench_pass_cycles * bench_lanes"
max = 4096

[[goal]]
figure = "drain_excess_cycles"
value = "bench_drain_cycles - 8192 / bench_lanes"
max = 100

[[goal]]
figure = "bench_input_interval_cycles"
max = 4

# outline at RTL freeze: 55% starting utilization of the frozen netlist's cells and the macros,
# a 383.13 x 273.51 um core at 1.4:1 inside a 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 107700

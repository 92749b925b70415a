# Limits of the parity derivative of the transmit DAC linearizer block: the
# specification's limits on the base's outline, with parity on every SRAM word.
kind = "block"
kit = "asap7"
cells = 98000                  # ceiling: twice the planned 49,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M7"        # M8 and M9 carry the top's power

[power.macro_mw]
fakeram7_256x32 = 3.0          # capture macro, estimate
fakeregfile_128x64 = 4.0       # glitch table macro, estimate
fakeram7_256x34 = 3.0          # capture macro with two parity bits, the specification's capture estimate
fakeregfile_32x46 = 4.0        # table parity macro, the specification's table estimate as an upper figure

[timing]
max_delay_ns = 0.8888          # crossings and asynchronous inputs: one main clock period

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# port budgets, from the mean clock arrival at the port registers
[[timing.port]]
name = ["pc_*"]                # precoder samples, west
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["res_*", "frz_*"]      # echo residues and freeze handshake, north
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["rx_*"]                # receive sample pass-through, south to north
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dac_*"]               # DAC codes, south
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*", "irq"]        # APB4 and interrupt, east
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"                     # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# bench figures
[[goal]]
figure = "bench_sample_rate_msps"   # FIGURE sample_rate_msps: one pair's DAC codes per microsecond, sustained
min = 1125

[[goal]]
figure = "bench_latency_cycles"     # FIGURE latency_cycles: precoder sample to DAC code
max = 11

[[goal]]
figure = "bench_passthrough_cycles" # FIGURE passthrough_cycles: rx_in to rx_out
min = 2
max = 2

# outline, fixed at RTL freeze from the base netlist at M = 4: 6,537 um2 of
# synthesized cells at 50% starting utilization plus 5,409 um2 of macro
# keep-outs give an 18,482 um2 core; with the die margins and rounding to
# rows and sites, a die between these bounds keeps starting utilization
# within about one point of 50%
[[goal]]
figure = "die_area_um2"
min = 19300
max = 19900

# the block's boundary is a 2:1 rectangle, long edges north and south
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# mlse_lane: the Oroblanco-MLSE lane, top level with four mlse_part partitions.
# The specification's limits for this level.

kind = "block"
kit = "asap7"
cells = 12000                   # planned top-level cells (requirements: 12,000); the size check allows 1.5 times this

[limits]
ir_drop_pct = 2.5               # a rail's 3%, bump to cell, split: 2.5% at the top level

# Core clock, 800 MHz at SS 0.63 V 100 C; register clock, 100 MHz, asynchronous.
# Scan shift runs both at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, against the mean clock arrival at the registers.
[[timing.port]]                 # samples from the timing-recovery block
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]                 # decisions to the framer, across a channel
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]                 # register port, on reg_clk
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]                 # scan shift: every port at 100 MHz
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]                 # drivers and loads, every port in every mode
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"                # top-level signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 for supply

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram_256x128 = 3.0

[[goal]]                        # 64 hard decisions a cycle, sustained
figure = "bench_decisions_per_cycle"
min = 64

[[goal]]                        # burst switch, input port to targets in every partition
figure = "bench_burst_switch_cycles"
max = 12

[[goal]]                        # outline fixed at RTL freeze, 574.560 x 287.280 um
figure = "die_area_um2"
max = 165060

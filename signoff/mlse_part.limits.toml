# mlse_part: one Oroblanco-MLSE partition, hardened and placed four times.
# The specification's limits for this level. Its port budgets follow from the
# top level's timing and stay in the project's own configuration.

kind = "block"
kit = "asap7"
cells = 23000                   # planned cells a partition (requirements: 23,000); the size check allows 1.5 times this

[limits]
ir_drop_pct = 0.5               # a rail's 3%, bump to cell, split: 0.5% inside a partition

# Core clock, 800 MHz at SS 0.63 V 100 C. Scan shift runs it at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[routing]
top_layer = "M6"                # partitions route and supply on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

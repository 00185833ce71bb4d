# Limits of the bin-engine partition, from the Ustaritz-BIN implementation specification
# (Targets; Scope for the cell estimate). Base revision at 870 MHz.
kind = "block"
kit = "asap7"

# Twice the specification's estimate of about 24,000 cells
cells = 48000

[limits]
# The 2% static drop per rail is shared with the top level, whose grid carries all eight
# partitions' current and takes 1.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power assumed by the specification
macro_mw = { fakeram7_256x32 = 1.2, fakeram7_64x256 = 3.5 }

# Core clock, base revision 870 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.1494
uncertainty_ns = [0.008, 0.033]

# Scan shift at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# One tile entry in and one sorted entry out per cycle
[[goal]]
figure = "bench_intake_per_kcycle"
min = 990

[[goal]]
figure = "bench_drain_per_kcycle"
min = 990

# Outline that 53% utilization at placement gives, fixed at RTL freeze (153.468 x 95.580 um)
[[goal]]
figure = "die_area_um2"
max = 14700

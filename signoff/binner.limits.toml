# Limits of the binner top level, from the Ustaritz-BIN implementation specification
# (Targets; Scope for the cell estimate). Base revision at 870 MHz; port budgets are
# percentages of the period, so they scale with the revision.
kind = "block"
kit = "asap7"

# Twice the specification's estimate of about 14,000 cells of shared logic
cells = 28000

[limits]
# The 2% static drop per rail is shared with the partitions, whose part is 0.5%. The top's
# grid carries the current of all eight partitions as well as its own.
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Core clock, base revision 870 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.1494
uncertainty_ns = [0.008, 0.033]

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 2.2988
uncertainty_ns = [0.008, 0.033]

# Scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# Gaussian input and spill, 445 ps of 1,111 ps (projection unit adjacent)
[[timing.port]]
name = ["gs_*", "sp_*"]
modes = ["func"]
input_pct = [0.0, 40.05]
output_pct = [0.0, 40.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Render-core ports and return stream, 555 ps of 1,111 ps (across a channel)
[[timing.port]]
name = ["rc*", "rt_*"]
modes = ["func"]
input_pct = [0.0, 49.95]
output_pct = [0.0, 49.95]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite, 1,000 ps of 2,222 ps
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in shift mode, against the 200 MHz tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks and resets
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# One tile entry in and one sorted entry out per cycle, per partition
[[goal]]
figure = "bench_intake_per_kcycle"
min = 990

[[goal]]
figure = "bench_drain_per_kcycle"
min = 990

# Bounding box of the L outline, fixed at RTL freeze (476.936 x 421.320 um, notch 130.0 x
# 361.32 um at the top right)
[[goal]]
figure = "die_area_um2"
max = 201000

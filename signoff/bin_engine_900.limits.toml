# Clock limit of the partition's upper speed bin at 900 MHz, which the timing ECO reaches from
# the frozen base revision. Included ahead of the locked limits, so this entry binds first.

kind = "block"
kit = "asap7"

# Core clock, upper bin 900 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.033]

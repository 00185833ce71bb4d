# Clock limits of the top's upper speed bin at 900 MHz, which the timing ECO reaches from the
# frozen base revision. Included ahead of the locked limits, so these entries bind first.

kind = "block"
kit = "asap7"

# Core clock, upper bin 900 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.033]

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 2.2222
uncertainty_ns = [0.008, 0.033]

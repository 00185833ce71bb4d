# Binner top level, base revision at 870 MHz
include = "signoff/binner.limits.toml"
design = "designs/binner.json"

# clk_axi is the chip's divide-by-two of clk_core, its edges aligned with every other core edge
related_clocks = [["clk_core", "clk_axi"]]

[vars]
part_views = "build/bin_engine/abstract_routed"

[files]
synth = "build/binner/synth.v"
def = "build/binner/final.def"
gds = "build/binner/final.gds"

# Functional mode at the base revision's period
[[mode]]
name = "func"
sdc = ["constraints/binner.func.sdc"]
vars = { PERIOD = "1149.4" }

[[mode]]
name = "shift"
sdc = ["constraints/binner.shift.sdc"]

# Hardened partition, from its own run. Views of the routed partition by default; CI's early
# run on the placed top passes -D part_views=build/bin_engine/abstract, the placed partition's.
[[macro]]
name = "bin_engine"
lef = "$part_views/bin_engine.lef"
gds = "build/bin_engine/final.gds"
lib = { slow = "$part_views/bin_engine_SS.lib", typical = "$part_views/bin_engine_TT.lib", fast = "$part_views/bin_engine_FF.lib" }

# Memories inside the partition, with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Resets enter through two plain flops in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "each reset is synchronized by two plain flip-flops in its own domain before any other register sees it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronizers out of reset, so the reset pins reach no register in shift"

# Scan flops and chains come in after the floorplan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power from the sustained workload at the base revision's period
[power]
workload = "test=workload +period_ns=1.1494"

# Reserved bits of the Gaussian word
[[allow]]
what = "unread_input"
names = ["gs_data[121]", "gs_data[122]", "gs_data[123]", "gs_data[124]", "gs_data[125]", "gs_data[126]", "gs_data[127]"]
reason = "gs_data[127:121] are reserved in the Gaussian word and ignored"

# Every register is a 32-bit word, and a write selects its bytes by axi_wstrb
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the byte offset within a 32-bit register; accesses are whole words and axi_wstrb selects the bytes of a write"

# Faults planted in the spill bit's RTL, each of which the testbench must catch: the clear that
# drops an increment in its own cycle, and one-bit mutants of the new logic. The first four run
# in CI; the others only at a release, to keep CI near its 20 minutes.
[[fault]]
patch = "tests/faults/spilled_clear_drops_increment.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spilled_reset_sets.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spilled_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spilled_status_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spilled_always_set.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/spilled_clear_always.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/spilled_clear_ignored.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/spilled_clear_sets.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/spilled_set_clears.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/spilled_status_high.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/spilled_status_inverted.patch"
fails = "bench"
release = true

# The drain's tile order once SKIP is cleared in the middle of a slice: an issued list that
# clears only its own bit of its row lets a dead list passed over before come after it. It runs
# only at a release, to keep CI near its 20 minutes.
[[fault]]
patch = "tests/faults/drain_order_below_kept.patch"
fails = "bench"
release = true

# The same order when SKIP falls just after a slice row was opened past a dead tile: a list
# issued as the row is opened clears only its own bit, so the dead list below it comes late
[[fault]]
patch = "tests/faults/drain_order_advance_kept.patch"
fails = "bench"
release = true

# Bin-engine partition, upper bin at 900 MHz by timing ECO on the frozen base revision
include = ["signoff/bin_engine_900.limits.toml", "signoff/bin_engine.limits.toml"]
design = "designs/bin_engine.json"

[files]
synth = "build/bin_engine/synth.v"
def = "build/eco/bin_engine/final.def"
gds = "build/eco/bin_engine/final.gds"

# Netlist, floorplan, pins and clock tree as frozen; the ECO only resizes, swaps and buffers
[frozen]
start = "build/eco/bin_engine/start.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the upper bin is made from the frozen base revision by a timing ECO, which may only resize cells, swap their threshold voltage and add buffers"

# Functional mode at the upper bin's period
[[mode]]
name = "func"
sdc = ["constraints/bin_engine.func.sdc"]
vars = { PERIOD = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/bin_engine.shift.sdc"]

# List banks and transmittance table, with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Port budgets from the top floorplan
[[timing.port]]
name = ["rc_valid", "rc_last", "rc_end", "rc_data*"]
modes = ["func"]
output_pct = [0.0, 80.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rc_ready"]
modes = ["func"]
input_pct = [0.0, 75.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["bc_*", "rt_*", "sp_*", "tr_*", "cfg_*", "st_*", "part_id*", "rst_n", "scan_en"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan flops and chains come in after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The return word's slice field is for the render core's own bookkeeping. The partition keys
# a word by its tile alone, because the outstanding count keeps every word within its pass.
[[allow]]
what = "unread_input"
names = ["rt_data[263]", "rt_data[264]", "rt_data[265]", "rt_data[266]"]
reason = "slice field of the return word, which the partition does not need to place the word"

# Power from the sustained workload at the upper bin's period
[power]
workload = "test=workload +period_ns=1.1111"

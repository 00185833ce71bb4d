# Tools and their options

# Pin the thread count, so that runs repeat exactly
THREADS := 6

# Synthesis, by its own script, in RVT and LVT at the slow corner
SYNTH := env THREADS=$(THREADS) SYNTH_VT="RVT LVT" gatesyn tools/synth.tcl

# Layout, in OpenROAD's Tcl
PNR := laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of a netlist against the RTL
EQUIV := tools/eqcheck/run.sh

# Constraint lines that matched nothing or could not run, in any log
SDC_CHECK := tools/hooks/sdc_check.sh

# Layout tool settings that the top's stages source
LAYOUT_HOOK := tools/hooks/top_layout.tcl

# Layout tool settings that the top's clock tree stage sources
CTS_HOOK := tools/hooks/top_cts.tcl

# Hold repair pads only the ends that miss its margin
HOLD_REPAIR_OPTIONS := -hold_missed_only

# Pictures, drawn by OpenROAD itself
PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Four-state simulation of the top-level testbench
SIM := poppy sim -f tb/files.f --top binner_tb --seed 1

# Four-state simulation of a file list and top module, for the scan and reset checks
DFT_SIM = poppy sim --threads 4 -nospecify --seed 1 -f $(1) --top $(2)

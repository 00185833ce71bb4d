# Sign-off of both levels and the project's own checks

SIGNOFF_PART_DIR ?= $(BUILD)/signoff/bin_engine.full
SIGNOFF_TOP_DIR ?= $(BUILD)/signoff/binner.full
SIGNOFF_JOBS ?= 6
OWN := $(BUILD)/own

# Flat timing: two sessions side by side, four threads each
FLAT_THREADS ?= 4
FLAT_JOBS ?= 2
FLAT_PNR = $(subst -threads $(THREADS),-threads $(FLAT_THREADS),$(PNR))
FLAT_PERIOD ?= $(shell sed -n 's/.*PERIOD *= *"\([0-9.]*\)".*/\1/p' signoff/binner.toml | head -1)

# Views that the final layouts were made with
LEVEL_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LEVEL_CELL_LEFS := $(LEVEL_LEF_DIR)/asap7_tech_1x_201209.lef $(LEVEL_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEVEL_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEVEL_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
LEVEL_PART_LEF ?= $(BUILD)/bin_engine/abstract_routed/bin_engine.lef

# Steps of both revisions: the base at 870 MHz and the upper bin made from it by the timing
# ECO. The two revisions' sign-off runs of a level go side by side.
SIGNOFF_STEPS := bin_engine-backend eco-bin_engine signoff-bin_engine-both binner-backend eco-binner signoff-binner-both \
  dft dft-final dft-eco flat-timing flat-timing-900 level-checks eco-level-checks ir-sum ir-sum-900 eco-count eco-equiv \
  cell-census notch-windows hold-margins port-clocks clock-window clock-window-900 handoff
SIGNOFF_REPORTS = $(SIGNOFF_PART_DIR) $(SIGNOFF_TOP_DIR) $(SIGNOFF_900_PART_DIR) $(SIGNOFF_900_TOP_DIR)

# Options of every sign-off run, such as --release
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-bin_engine signoff-binner signoff-bin_engine-both signoff-binner-both flat-timing level-checks \
	ir-sum cell-census notch-windows

# Run every step, even after a failure, then list the results. A level whose report.json
# is older than this run did not finish, and the checks after it read stale files.
signoff:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/signoff.results
	@touch $(OWN)/signoff.start
	@for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; fi; \
	  echo "$$step $$result" >> $(OWN)/signoff.results; \
	  echo "signoff: step $$step $$result"; \
	done; \
	for level in $(SIGNOFF_REPORTS); do \
	  if [ $$level/report.json -nt $(OWN)/signoff.start ]; then result=pass; else result=FAIL; fi; \
	  echo "fresh:$$level $$result" >> $(OWN)/signoff.results; \
	done; \
	echo; echo "signoff: summary"; \
	while read step result; do printf '  %-44s %s\n' $$step $$result; done < $(OWN)/signoff.results; \
	if grep -q FAIL $(OWN)/signoff.results; then echo "SIGNOFF STEPS FAIL"; exit 1; fi; \
	echo "SIGNOFF STEPS PASS"

# Sign off a level's two revisions side by side, once both are built
signoff-bin_engine-both:
	@$(MAKE) --no-print-directory -j 2 signoff-bin_engine signoff-bin_engine_900

signoff-binner-both:
	@$(MAKE) --no-print-directory -j 2 signoff-binner signoff-binner_900

signoff-bin_engine: bin_engine-backend
	signoff run signoff/bin_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_PART_DIR)

signoff-binner: binner-backend
	signoff run signoff/binner.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_DIR)

# Time both levels flat at every corner and mode
flat-timing:
	@python3 scripts/flat_timing.py --tool "$(FLAT_PNR)" --top $(SIGNOFF_TOP_DIR) --part $(SIGNOFF_PART_DIR) \
	  --out $(OWN)/flat --period "$(FLAT_PERIOD)" --jobs $(FLAT_JOBS)

# Skew window of clk_axi against clk_core at the pins, from the worst slacks between the two
# domains on sign-off's layout and wires, one session a corner. CLOCK_WINDOW_SPEF names one
# file for every corner, or a pattern in which % stands for the corner.
CLOCK_WINDOW_THREADS ?= 4
CLOCK_WINDOW_PNR = $(subst -threads $(THREADS),-threads $(CLOCK_WINDOW_THREADS),$(PNR))
CLOCK_WINDOW_DEF ?= $(SIGNOFF_TOP_DIR)/layout/final.def
CLOCK_WINDOW_SPEF ?= $(SIGNOFF_TOP_DIR)/parasitics/%.spef
CLOCK_WINDOW_VIEWS ?= $(BUILD)/bin_engine/abstract_routed
CLOCK_WINDOW_PERIOD ?= $(FLAT_PERIOD)
CLOCK_WINDOW_OUT ?= $(OWN)/clock_window

.PHONY: clock-window

clock-window:
	@mkdir -p $(CLOCK_WINDOW_OUT)
	@for corner in SS TT FF; do \
	  echo "clock window: $$corner started, log in $(CLOCK_WINDOW_OUT)/$$corner.log"; \
	  env CLOCK_WINDOW_CORNER=$$corner CLOCK_WINDOW_DEF=$(CLOCK_WINDOW_DEF) \
	    CLOCK_WINDOW_SPEF=$(subst %,$$corner,$(CLOCK_WINDOW_SPEF)) CLOCK_WINDOW_VIEWS=$(CLOCK_WINDOW_VIEWS) \
	    PERIOD=$(CLOCK_WINDOW_PERIOD) $(CLOCK_WINDOW_PNR) scripts/clock_window.tcl > $(CLOCK_WINDOW_OUT)/$$corner.log 2>&1; \
	  status=$$?; \
	  grep "^clock window:" $(CLOCK_WINDOW_OUT)/$$corner.log; \
	  if [ $$status -ne 0 ]; then echo "CLOCK WINDOW FAIL: $$corner ended with status $$status"; exit 1; fi; \
	done
	@echo "CLOCK WINDOW PASS"

# Hold each final layout to the floorplan, layer and SLVT targets
level-checks:
	@status=0; \
	python3 scripts/check_floorplan.py bin_engine --final --def $(SIGNOFF_PART_DIR)/layout/final.def \
	  $(foreach lef,$(LEVEL_CELL_LEFS) $(LEVEL_LEF_DIR)/fakeram7_256x32.lef $(LEVEL_LEF_DIR)/fakeram7_64x256.lef,--lef $(lef)) \
	  --flow flow/bin_engine || status=1; \
	python3 scripts/check_floorplan.py binner --final --def $(SIGNOFF_TOP_DIR)/layout/final.def \
	  $(foreach lef,$(LEVEL_CELL_LEFS) $(LEVEL_PART_LEF),--lef $(lef)) --flow flow/binner || status=1; \
	if [ $$status -eq 0 ]; then echo "LEVEL CHECKS PASS"; else echo "LEVEL CHECKS FAIL"; fi; \
	exit $$status

# Count the routed top's cells by class, against the base layout's table. CENSUS_LOG names a
# stage log whose final cell count must agree.
CENSUS_SYNTH ?= $(BUILD)/binner/synth.v
CENSUS_BEFORE ?= runs/top_cells.base.csv
CENSUS_LOG ?= $(BUILD)/binner/final.log

cell-census:
	@mkdir -p $(OWN)
	@python3 scripts/cell_census.py --def $(SIGNOFF_TOP_DIR)/layout/final.def --synth $(CENSUS_SYNTH) \
	  $(foreach lef,$(LEVEL_CELL_LEFS) $(LEVEL_PART_LEF),--lef $(lef)) --csv $(OWN)/cell_census.csv \
	  $(if $(CENSUS_BEFORE),--compare $(CENSUS_BEFORE)) $(if $(CENSUS_LOG),--log $(CENSUS_LOG))

# Add the partition's static IR drop to the top's, rail by rail
ir-sum:
	@python3 scripts/ir_sum.py --top $(SIGNOFF_TOP_DIR)/report.json --part $(SIGNOFF_PART_DIR)/report.json

# Find the notch pins in the windows that sign-off's DRC deck sampled, at both revisions' tops
notch-windows:
	@$(PYTHON_EXE) scripts/notch_windows.py --drc $(SIGNOFF_TOP_DIR)/drc --def $(TOP)/final.def
	@$(PYTHON_EXE) scripts/notch_windows.py --drc $(SIGNOFF_900_TOP_DIR)/drc --def $(ECO_TOP)/final.def

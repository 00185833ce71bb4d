# Timing ECO of the upper speed bin on the frozen routed levels

include tools/eco.mk

ECO := $(BUILD)/eco
ECO_PART := $(ECO)/bin_engine
ECO_TOP := $(ECO)/binner
ECO_PERIOD := 1111.1
ECO_THREADS ?= 4
ECO_PNR = $(subst -threads $(THREADS),-threads $(ECO_THREADS),$(PNR))
ECO_ROUNDS ?= 4
ECO_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
ECO_CELL_LEFS := $(ECO_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(ECO_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ECO_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_KIT_LEFS := $(KIT_LEFS) $(ECO_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_KIT_GDS := $(KIT_GDS) $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
ECO_ROUND_ENV = STAGE=$(STAGE) PNR_COMMAND="$(ECO_PNR)" EQUIV_ECO=$(EQUIV_ECO) PERIOD=$(ECO_PERIOD) \
  CELL_LEFS="$(ECO_CELL_LEFS)" ROUNDS=$(ECO_ROUNDS)

.PHONY: eco eco-bin_engine eco-bin_engine-rounds eco-bin_engine-gds eco-bin_engine-views eco-binner eco-binner-rounds \
	eco-binner-gds eco-count eco-equiv eco-level-checks eco-level-checks-bin_engine \
	eco-level-checks-binner

eco: eco-bin_engine eco-binner

# Partition rounds on the frozen routed database, then its GDS and views for the top
eco-bin_engine: eco-bin_engine-gds eco-bin_engine-views eco-start-bin_engine

eco-bin_engine-rounds: bin_engine-final
	@env $(ECO_ROUND_ENV) LEVEL=bin_engine BASE_DB=$(PART)/final.odb BASE_SPEF=$(PART)/final.spef \
	  BASE_DEF=$(PART)/final.def OUT=$(ECO_PART) SDC=constraints/bin_engine.func.sdc SDC_FILES="$(PART_SDC)" \
	  TOUCH_LIMIT=4 sh eco/rounds.sh

eco-bin_engine-gds: eco-bin_engine-rounds
	@$(STAGE) $(ECO_PART)/gds $(ECO_PART)/final.gds -- flow/common/gds.py $(ECO_PART)/final.def -- \
	  $(GDS_MERGE) -rd source=$(ECO_PART)/final.def -rd out=$(ECO_PART)/final.gds -rd lefs="$(ECO_KIT_LEFS)" \
	  -rd gds="$(ECO_KIT_GDS)" -rd empty="fakeram7_*"

eco-bin_engine-views: eco-bin_engine-rounds
	@for corner in SS TT FF; do \
	  $(STAGE) $(ECO_PART)/abstract_routed/$$corner $(ECO_PART)/abstract_routed/bin_engine_$$corner.lib \
	    $(ECO_PART)/abstract_routed/bin_engine_$$corner.latency -- \
	    eco/views.tcl eco/libraries.tcl $(LIBRARIES) $(ECO_PART)/final.odb $(ECO_PART)/final.spef $(PART_SDC) -- \
	    env CORNER=$$corner BUILD_DIR=$(ECO_PART) PERIOD=$(ECO_PERIOD) SDC=constraints/bin_engine.func.sdc \
	    $(ECO_PNR) eco/views.tcl || exit 1; \
	done

# Top rounds on its frozen routed database, timed with the partition's ECO views
ECO_PART_VIEWS := $(ECO_PART)/abstract_routed

# The first round sizes up the drivers of these outputs. Flat timing counts the spill outputs'
# budget from an early partition register, and sp_data[32] reached it through a chain of
# minimum-size inverters that the clock tree stage had sized down (release 1.1's run 18).
ECO_PORT_CHAINS := sp_data[32]

eco-binner: eco-binner-gds eco-start-binner

eco-binner-rounds: eco-bin_engine-views
	@test -f $(TOP)/final.odb || { echo "eco: no frozen top, run make binner-final"; exit 1; }
	@env $(ECO_ROUND_ENV) LEVEL=binner BASE_DB=$(TOP)/final.odb BASE_SPEF=$(TOP)/final.spef \
	  BASE_DEF=$(TOP)/final.def OUT=$(ECO_TOP) SDC=constraints/binner.func.sdc SDC_FILES="$(TOP_SDC)" \
	  PART_VIEWS=$(ECO_PART_VIEWS) TOP_LAYER=M7 VIA_IN_PIN=M1 ECO_TOP=binner ECO_CLOCKS="'clk_core', 'clk_axi'" \
	  ECO_EXTRA_LIBS=$(ECO_PART_VIEWS)/bin_engine_SS.lib \
	  LEVEL_INPUTS="$(ECO_PART_VIEWS)/bin_engine_SS.lib $(ECO_PART_VIEWS)/bin_engine_TT.lib $(ECO_PART_VIEWS)/bin_engine_FF.lib" \
	  PORT_CHAINS="$(ECO_PORT_CHAINS)" TOUCH_LIMIT=6 sh eco/rounds.sh

eco-binner-gds: eco-binner-rounds eco-bin_engine-gds
	@$(STAGE) $(ECO_TOP)/gds $(ECO_TOP)/final.gds -- flow/common/gds.py $(ECO_TOP)/final.def $(ECO_PART)/final.gds \
	  $(ECO_PART_VIEWS)/bin_engine.lef -- \
	  $(GDS_MERGE) -rd source=$(ECO_TOP)/final.def -rd out=$(ECO_TOP)/final.gds \
	  -rd lefs="$(ECO_KIT_LEFS) $(ECO_PART_VIEWS)/bin_engine.lef" -rd gds="$(ECO_KIT_GDS) $(ECO_PART)/final.gds" \
	  -rd empty="fakeram7_*"

# The frozen base's routed layouts as databases that sign-off's OpenROAD opens, for the frozen check
.PHONY: eco-start-dbs eco-start-bin_engine eco-start-binner
eco-start-dbs: eco-start-bin_engine eco-start-binner

eco-start-bin_engine:
	@mkdir -p $(ECO_PART)
	@$(STAGE) $(ECO_PART)/start_db $(ECO_PART)/start.odb -- eco/start_db.tcl flow/common/physical.tcl $(PART)/final.def -- \
	  env START_DEF=$(PART)/final.def START_ODB=$(ECO_PART)/start.odb START_LEFS= openroad -no_splash -exit eco/start_db.tcl

eco-start-binner:
	@mkdir -p $(ECO_TOP)
	@$(STAGE) $(ECO_TOP)/start_db $(ECO_TOP)/start.odb -- eco/start_db.tcl flow/common/physical.tcl $(TOP)/final.def \
	  $(TOP_VIEWS)/bin_engine.lef -- env START_DEF=$(TOP)/final.def START_ODB=$(ECO_TOP)/start.odb START_LEFS=$(TOP_VIEWS)/bin_engine.lef \
	  openroad -no_splash -exit eco/start_db.tcl

# Instances touched at each level, counted over all rounds against the frozen base
eco-count:
	@status=0; \
	python3 eco/count_touched.py bin_engine --base $(PART)/final.def --eco $(ECO_PART)/final.def --limit 4 || status=1; \
	if [ -f $(TOP)/final.def ] && [ -f $(ECO_TOP)/final.def ]; then \
	  python3 eco/count_touched.py binner --base $(TOP)/final.def --eco $(ECO_TOP)/final.def --limit 6 || status=1; \
	else echo "count binner: FAIL, not run, no frozen top or no top ECO in $(BUILD)"; status=1; fi; \
	exit $$status

# Equivalence of the last round of each level against its frozen netlist
eco-equiv:
	@$(EQUIV_ECO) $(ECO_PART)/equiv_final $(ECO_PART)/base.v $(ECO_PART)/final.v
	@env ECO_TOP=binner ECO_CLOCKS="'clk_core', 'clk_axi'" ECO_EXTRA_LIBS=$(ECO_PART_VIEWS)/bin_engine_SS.lib \
	  $(EQUIV_ECO) $(ECO_TOP)/equiv_final $(ECO_TOP)/base.v $(ECO_TOP)/final.v

# Final-layout checks on the ECO's layouts, SLVT share included
ECO_LEVEL_LEFS := $(LEVEL_CELL_LEFS) $(ECO_LEF_DIR)/fakeram7_256x32.lef $(ECO_LEF_DIR)/fakeram7_64x256.lef

eco-level-checks: eco-level-checks-bin_engine eco-level-checks-binner

eco-level-checks-bin_engine:
	@python3 scripts/check_floorplan.py bin_engine --final --def $(ECO_PART)/final.def \
	  $(foreach lef,$(ECO_LEVEL_LEFS),--lef $(lef)) --flow flow/bin_engine

eco-level-checks-binner:
	@python3 scripts/check_floorplan.py binner --final --def $(ECO_TOP)/final.def \
	  $(foreach lef,$(LEVEL_CELL_LEFS) $(ECO_PART_VIEWS)/bin_engine.lef,--lef $(lef)) --flow flow/binner

# Sign-off of the upper bin at both levels
SIGNOFF_900_PART_DIR ?= $(BUILD)/signoff/bin_engine_900.full
SIGNOFF_900_TOP_DIR ?= $(BUILD)/signoff/binner_900.full
SIGNOFF_900_JOBS ?= 4

# Options of the upper bin's sign-off runs alone, such as --record
SIGNOFF_900_FLAGS ?=
FLAT_900_PERIOD = $(shell sed -n 's/.*PERIOD *= *"\([0-9.]*\)".*/\1/p' signoff/binner_900.toml | head -1)

.PHONY: signoff-bin_engine_900 signoff-binner_900 flat-timing-900 ir-sum-900

signoff-bin_engine_900: eco-bin_engine
	signoff run signoff/bin_engine_900.toml -j $(SIGNOFF_900_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_900_FLAGS) --out $(SIGNOFF_900_PART_DIR)

# The upper bin's top is described by the base's description with the upper bin's clock targets
UPPER_BIN_DESIGN := $(BUILD)/designs/binner_900.json
$(UPPER_BIN_DESIGN): designs/binner.json signoff/binner_900.limits.toml scripts/upper_bin_design.py
	@mkdir -p $(dir $@)
	@python3 scripts/upper_bin_design.py --base designs/binner.json --limits signoff/binner_900.limits.toml --out $@

signoff-binner_900: eco-binner $(UPPER_BIN_DESIGN)
	signoff run signoff/binner_900.toml -j $(SIGNOFF_900_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_900_FLAGS) --out $(SIGNOFF_900_TOP_DIR)

# Time the whole upper-bin hierarchy flat, every partition placement at every corner and mode
flat-timing-900:
	@python3 scripts/flat_timing.py --tool "$(FLAT_PNR)" --top $(SIGNOFF_900_TOP_DIR) --part $(SIGNOFF_900_PART_DIR) \
	  --out $(OWN)/flat_900 --period "$(FLAT_900_PERIOD)" --jobs $(FLAT_JOBS)

# Skew window of the upper bin's clock pins, on its own sign-off run and partition views
.PHONY: clock-window-900
clock-window-900:
	@$(MAKE) --no-print-directory clock-window CLOCK_WINDOW_DEF=$(SIGNOFF_900_TOP_DIR)/layout/final.def \
	  CLOCK_WINDOW_SPEF=$(SIGNOFF_900_TOP_DIR)/parasitics/%.spef CLOCK_WINDOW_VIEWS=$(ECO_PART_VIEWS) \
	  CLOCK_WINDOW_PERIOD=$(FLAT_900_PERIOD) CLOCK_WINDOW_OUT=$(OWN)/clock_window_900

# Add the partition's static IR drop to the top's at the upper bin
ir-sum-900:
	@python3 scripts/ir_sum.py --top $(SIGNOFF_900_TOP_DIR)/report.json --part $(SIGNOFF_900_PART_DIR)/report.json

# Scan shift and reset checks on the upper bin's routed netlists
.PHONY: dft-eco
dft-eco: eco-binner
	@$(MAKE) --no-print-directory dft-final-checks DFT_FINAL=$(DFT)/eco DFT_FINAL_PART=$(ECO_PART)/final.v \
	  DFT_FINAL_TOP=$(ECO_TOP)/final.v

# Sign off the upper bin's partition, then its top. The top's power counts each partition
# with the power of the partition's own finished run, so the two must not run side by side.
.PHONY: signoff-900
signoff-900:
	@$(MAKE) --no-print-directory signoff-bin_engine_900
	@$(MAKE) --no-print-directory signoff-binner_900

# Ustaritz-BIN build

include tools/tools.mk

PERIOD ?= 1111

BUILD := build
PART := $(BUILD)/bin_engine
TOP := $(BUILD)/binner
STAGE := flow/common/stage.sh
LAYOUT := env PERIOD=$(PERIOD) BUILD_DIR=$(PART) NETLIST=$(PART)/synth.v SDC=constraints/bin_engine.func.sdc $(PNR)

PART_RTL := rtl/bin_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL := rtl/bin_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PART_SDC := constraints/bin_engine.func.sdc constraints/margins.sdc
TOP_SDC := constraints/binner.func.sdc constraints/margins.sdc
LIBRARIES := flow/common/libraries.tcl

.PHONY: all synth synth-bin_engine synth-binner bin_engine bin_engine-floorplan bin_engine-power \
	bin_engine-place bin_engine-repair bin_engine-groute bin_engine-picture bin_engine-abstract \
	equiv equiv-ci ci-flow clean-bin_engine

all: bin_engine-groute bin_engine-abstract bin_engine-picture

# Synthesis of both levels
synth: synth-bin_engine synth-binner

synth-bin_engine:
	@$(STAGE) $(PART)/synth $(PART)/synth.v -- tools/synth.tcl tools/tools.mk $(PART_SDC) $(PART_RTL) -- \
	  env PERIOD=$(PERIOD) SYNTH_MACROS="fakeram7_256x32 fakeram7_64x256" $(SYNTH) bin_engine $(PART)/synth.v constraints/bin_engine.func.sdc $(PART_RTL)

# The top reads the partition's slow view, written from its placed database
PART_VIEW := $(PART)/abstract/bin_engine_SS.lib
synth-binner: bin_engine-abstract
	@$(STAGE) $(TOP)/synth $(TOP)/synth.v -- tools/synth.tcl tools/tools.mk $(TOP_SDC) $(TOP_RTL) $(PART_VIEW) -- \
	  env PERIOD=$(PERIOD) SYNTH_MACROS="$(PART_VIEW)" SYNTH_BLACKBOX="" \
	  $(SYNTH) binner $(TOP)/synth.v constraints/binner.func.sdc $(TOP_RTL)

# Partition layout, one saved database a stage
bin_engine: bin_engine-groute

bin_engine-floorplan: synth-bin_engine
	@$(STAGE) $(PART)/1_floorplan $(PART)/1_floorplan.odb -- flow/bin_engine/floorplan.tcl flow/common/physical.tcl \
	  $(LIBRARIES) flow/common/scan_swap.tcl flow/bin_engine/pins.csv $(PART)/synth.v $(PART_SDC) -- $(LAYOUT) flow/bin_engine/floorplan.tcl

bin_engine-power: bin_engine-floorplan
	@$(STAGE) $(PART)/2_power $(PART)/2_power.odb -- flow/bin_engine/power.tcl $(LIBRARIES) $(PART)/1_floorplan.odb -- \
	  $(LAYOUT) flow/bin_engine/power.tcl

bin_engine-place: bin_engine-power
	@$(STAGE) $(PART)/3_place $(PART)/3_place.odb -- flow/bin_engine/place.tcl $(LIBRARIES) flow/common/scan_stitch.tcl \
	  flow/common/checks.tcl $(PART)/2_power.odb $(PART_SDC) -- $(LAYOUT) flow/bin_engine/place.tcl

bin_engine-repair: bin_engine-place
	@$(STAGE) $(PART)/4_placed $(PART)/4_placed.odb -- flow/bin_engine/repair.tcl $(LIBRARIES) flow/common/figures.tcl \
	  $(PART)/3_place.odb $(PART_SDC) -- $(LAYOUT) flow/bin_engine/repair.tcl

bin_engine-groute: bin_engine-repair
	@$(STAGE) $(PART)/5_groute $(PART)/5_groute.odb -- flow/bin_engine/route.tcl $(LIBRARIES) flow/common/figures.tcl \
	  $(PART)/4_placed.odb $(PART_SDC) -- $(LAYOUT) flow/bin_engine/route.tcl

bin_engine-picture: bin_engine-repair
	@$(STAGE) $(PART)/picture $(PART)/placed.png -- flow/common/picture.tcl flow/common/physical.tcl $(PART)/4_placed.def -- \
	  env PICTURE_DEF=$(PART)/4_placed.def PICTURE_OUT=$(PART)/placed.png $(PICTURE) flow/common/picture.tcl

# Partition abstract for the top: LEF and one timing view a corner, each in its own session
ABSTRACT_SOURCE ?= 4_placed
bin_engine-abstract: bin_engine-repair
	@for corner in SS TT FF; do \
	  $(STAGE) $(PART)/abstract/$$corner $(PART)/abstract/bin_engine_$$corner.lib -- flow/bin_engine/abstract.tcl \
	    $(LIBRARIES) $(PART)/$(ABSTRACT_SOURCE).odb $(PART_SDC) -- \
	    env CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(LAYOUT) flow/bin_engine/abstract.tcl || exit 1; \
	done

# Equivalence of the synthesized partition, and of the netlist that the CI flow placed
equiv: synth-bin_engine
	@$(EQUIV) $(PART)/equiv/synth $(PART)/synth.v $(PART)/synth/stages $(PART_RTL)

equiv-ci: bin_engine-place
	@$(STAGE) $(PART)/3_place.netlist $(PART)/3_place.v -- flow/common/netlist.tcl $(PART)/3_place.odb -- \
	  env STAGE_DB=$(PART)/3_place.odb NETLIST_OUT=$(PART)/3_place.v $(PNR) flow/common/netlist.tcl
	@$(EQUIV) $(PART)/equiv/place $(PART)/3_place.v $(PART)/synth/stages $(PART_RTL)

# Continuous integration: the partition through global placement, its checks and its proof
ci-flow: bin_engine-place
	@$(SDC_CHECK) $(PART)/synth.log $(PART)/1_floorplan.log $(PART)/3_place.log
	@$(MAKE) --no-print-directory equiv-ci

clean-bin_engine:
	rm -rf $(PART)

-include flow/binner/binner.mk

# Testbench runs in the four-state simulator, as design.json lists them
SIM_RUNS := workload one_entry late_returns dropped_last spills config_loads reset_core reset_axi reset_both \
	registers random,seed=1 random,seed=2

.PHONY: sim
sim:
	@mkdir -p $(BUILD)/sim
	@failed=0; for run in $(SIM_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/,/ +/')"; \
	  if $(SIM) $$args +period_ns=1.1111 > $(BUILD)/sim/$$run.log 2>&1 && tail -1 $(BUILD)/sim/$$run.log | grep -q "^BENCH PASS"; then \
	    echo "sim: $$run passed"; else echo "sim: $$run FAILED, see $(BUILD)/sim/$$run.log"; failed=1; fi; \
	done; exit $$failed

# Sign-off checks that CI runs on every landing. Coverage joins the bench from RTL freeze on.
SIGNOFF := signoff run -j 4
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci bench bench-binner bench-bin_engine mutants mutants-binner mutants-bin_engine faults-binner early \
	check-floorplan ci-layout ci-checks

bench: bench-binner bench-bin_engine

bench-binner:
	$(SIGNOFF) signoff/binner.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/binner.bench

bench-bin_engine:
	$(SIGNOFF) signoff/bin_engine.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bin_engine.bench

mutants: mutants-binner mutants-bin_engine

mutants-binner: bench-binner
	$(SIGNOFF) signoff/binner.toml --only mutants --out $(SIGNOFF_OUT)/binner.mutants

mutants-bin_engine: bench-bin_engine
	$(SIGNOFF) signoff/bin_engine.toml --only mutants --out $(SIGNOFF_OUT)/bin_engine.mutants

# Faults planted in the top's RTL, which the testbench must catch
faults-binner:
	$(SIGNOFF) signoff/binner.toml --only faults --out $(SIGNOFF_OUT)/binner.faults

early: bin_engine-repair binner-place
	$(SIGNOFF) signoff/bin_engine.toml --early $(PART)/4_placed.def --out $(SIGNOFF_OUT)/bin_engine.early
	$(SIGNOFF) signoff/binner.toml --early $(TOP)/3_place.def -D part_views=$(PART)/abstract --out $(SIGNOFF_OUT)/binner.early

ci-layout: ci-flow bin_engine-repair bin_engine-abstract binner-place

check-floorplan: ci-layout
	@$(MAKE) --no-print-directory check-floorplan-bin_engine check-floorplan-binner

ci-checks: ci-layout
	@$(MAKE) --no-print-directory early check-floorplan dft

# The four branches share no files, so they run side by side
ci:
	@$(MAKE) --no-print-directory sim
	@$(MAKE) --no-print-directory -j 4 mutants-binner mutants-bin_engine faults-binner ci-checks

-include flow/backend.mk
-include flow/dft.mk
-include flow/signoff.mk
include eco/eco.mk

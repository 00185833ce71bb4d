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
	eco-binner-gds eco-count eco-level-checks

eco: eco-bin_engine eco-binner

# Partition rounds on the frozen routed database, then its GDS and views for the top
eco-bin_engine: eco-bin_engine-gds eco-bin_engine-views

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

eco-binner: eco-binner-gds

eco-binner-rounds: eco-bin_engine-views
	@test -f $(TOP)/final.odb || { echo "eco: no frozen top, run make binner-final"; exit 1; }
	@env $(ECO_ROUND_ENV) LEVEL=binner BASE_DB=$(TOP)/final.odb BASE_SPEF=$(TOP)/final.spef \
	  BASE_DEF=$(TOP)/final.def OUT=$(ECO_TOP) SDC=constraints/binner.func.sdc SDC_FILES="$(TOP_SDC)" \
	  PART_VIEWS=$(ECO_PART_VIEWS) TOP_LAYER=M7 ECO_TOP=binner ECO_CLOCKS="'clk_core', 'clk_axi'" \
	  ECO_EXTRA_LIBS=$(ECO_PART_VIEWS)/bin_engine_SS.lib \
	  LEVEL_INPUTS="$(ECO_PART_VIEWS)/bin_engine_SS.lib $(ECO_PART_VIEWS)/bin_engine_TT.lib $(ECO_PART_VIEWS)/bin_engine_FF.lib" \
	  TOUCH_LIMIT=6 sh eco/rounds.sh

eco-binner-gds: eco-binner-rounds eco-bin_engine-gds
	@$(STAGE) $(ECO_TOP)/gds $(ECO_TOP)/final.gds -- flow/common/gds.py $(ECO_TOP)/final.def $(ECO_PART)/final.gds \
	  $(ECO_PART_VIEWS)/bin_engine.lef -- \
	  $(GDS_MERGE) -rd source=$(ECO_TOP)/final.def -rd out=$(ECO_TOP)/final.gds \
	  -rd lefs="$(ECO_KIT_LEFS) $(ECO_PART_VIEWS)/bin_engine.lef" -rd gds="$(ECO_KIT_GDS) $(ECO_PART)/final.gds" \
	  -rd empty="fakeram7_*"

# Instances touched at each level, counted over all rounds against the frozen base
eco-count:
	@status=0; \
	python3 eco/count_touched.py bin_engine --base $(PART)/final.def --eco $(ECO_PART)/final.def --limit 4 || status=1; \
	if [ -f $(TOP)/final.def ] || [ -f $(ECO_TOP)/final.def ]; then \
	  python3 eco/count_touched.py binner --base $(TOP)/final.def --eco $(ECO_TOP)/final.def --limit 6 || status=1; \
	else echo "count binner: not run, no frozen top in $(TOP)"; status=1; fi; \
	exit $$status

# Equivalence of the last round of each level against its frozen netlist
eco-equiv:
	@$(EQUIV_ECO) $(ECO_PART)/equiv_final $(ECO_PART)/base.v $(ECO_PART)/final.v

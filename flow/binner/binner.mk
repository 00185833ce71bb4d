# Binner top layout

BINNER_THREADS ?= 4
BINNER_BUILD ?= $(BUILD)/binner
BINNER_NETLIST ?= $(BUILD)/binner/synth.v
BINNER_SDC ?= constraints/binner.func.sdc
PART_ABSTRACT ?= $(BUILD)/bin_engine/abstract
PART_LEF ?= $(PART_ABSTRACT)/bin_engine.lef
PART_LIB_SS ?= $(PART_ABSTRACT)/bin_engine_SS.lib
BIN_ENGINE_PLACED_DEF ?= $(BUILD)/bin_engine/4_placed.def
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

# Run the top's layout on its own thread count
BINNER_PNR = $(subst -threads $(THREADS),-threads $(BINNER_THREADS),$(PNR))
BINNER_ENV = env THREADS=$(BINNER_THREADS) PERIOD=$(PERIOD) BUILD_DIR=$(BINNER_BUILD) NETLIST=$(BINNER_NETLIST) \
  SDC=$(BINNER_SDC) PART_LEF=$(PART_LEF) PART_LIB_SS=$(PART_LIB_SS) LAYOUT_HOOK=$(LAYOUT_HOOK)
BINNER_VIEWS = flow/binner/views.tcl $(LAYOUT_HOOK) flow/common/physical.tcl flow/common/libraries.tcl $(PART_LEF) $(PART_LIB_SS)

.PHONY: binner binner-floorplan binner-place binner-groute binner-picture \
	check-floorplan-binner check-floorplan-bin_engine

binner: binner-groute binner-picture

binner-floorplan: synth-binner
	@$(STAGE) $(BINNER_BUILD)/2_floorplan $(BINNER_BUILD)/2_floorplan.odb -- flow/binner/floorplan.tcl \
	  flow/binner/pdn.tcl flow/common/scan_swap.tcl $(BINNER_VIEWS) $(BINNER_NETLIST) $(TOP_SDC) -- \
	  $(BINNER_ENV) $(BINNER_PNR) flow/binner/floorplan.tcl

binner-place: binner-floorplan
	@$(STAGE) $(BINNER_BUILD)/3_place $(BINNER_BUILD)/3_place.odb -- flow/binner/place.tcl flow/binner/scan_stitch.tcl flow/binner/render_path.tcl \
	  flow/common/figures.tcl flow/common/checks.tcl $(BINNER_VIEWS) $(BINNER_BUILD)/2_floorplan.odb $(TOP_SDC) -- \
	  $(BINNER_ENV) $(BINNER_PNR) flow/binner/place.tcl

binner-groute: binner-place
	@$(STAGE) $(BINNER_BUILD)/4_groute $(BINNER_BUILD)/4_groute.odb -- flow/binner/groute.tcl flow/binner/render_path.tcl flow/common/figures.tcl \
	  $(BINNER_VIEWS) $(BINNER_BUILD)/3_place.odb $(TOP_SDC) -- \
	  $(BINNER_ENV) $(BINNER_PNR) flow/binner/groute.tcl

binner-picture: binner-place
	@$(STAGE) $(BINNER_BUILD)/picture $(BINNER_BUILD)/placed.png -- flow/binner/image.tcl flow/common/physical.tcl \
	  $(PART_LEF) $(BINNER_BUILD)/3_place.def -- \
	  $(BINNER_ENV) $(PICTURE) flow/binner/image.tcl

# Hold the placed levels to the floorplan and scan targets
check-floorplan-binner: binner-place
	python3 scripts/check_floorplan.py binner --def $(BINNER_BUILD)/3_place.def \
	  $(foreach lef,$(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PART_LEF),--lef $(lef)) \
	  --flow flow/binner --render-report $(BINNER_BUILD)/reports/place_render7.rpt \
	  $(if $(wildcard $(BINNER_BUILD)/4_groute.guide),--guide $(BINNER_BUILD)/4_groute.guide)

check-floorplan-bin_engine:
	python3 scripts/check_floorplan.py bin_engine --def $(BIN_ENGINE_PLACED_DEF) \
	  $(foreach lef,$(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/fakeram7_256x32.lef $(KIT_LEF)/fakeram7_64x256.lef,--lef $(lef)) \
	  --flow flow/bin_engine

# Hold slack of the routed top by endpoint on four sets of wires, the global routes, the first
# routing's extraction, the flow's own and sign-off's, then the losses between them against the
# route stage's two hold margins. The sessions run one after another on four threads.
HOLD_THREADS ?= 4
HOLD_OUT = $(BUILD)/own/hold_margins
HOLD_VIEWS = $(BUILD)/bin_engine/abstract_routed
HOLD_SIGNOFF = $(SIGNOFF_TOP_DIR)/parasitics
HOLD_PNR = env PERIOD=$(PERIOD) BUILD_DIR=$(TOP) SDC=constraints/binner.func.sdc PART_LEF=$(HOLD_VIEWS)/bin_engine.lef \
  PART_LIB_SS=$(HOLD_VIEWS)/bin_engine_SS.lib PART_LIB_FF=$(HOLD_VIEWS)/bin_engine_FF.lib HOLD_OUT=$(HOLD_OUT) \
  $(subst -threads $(THREADS),-threads $(HOLD_THREADS),$(PNR))

.PHONY: hold-margins

hold-margins:
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/*.csv
	@for source in global_route first_route flow signoff; do \
	  case $$source in \
	    global_route) wires="HOLD_GUIDES=$(TOP)/6_route.guide" ;; \
	    first_route) wires="HOLD_SPEF_SS=$(TOP)/6_route.spef HOLD_SPEF_FF=$(TOP)/6_route.spef" ;; \
	    flow) wires="HOLD_SPEF_SS=$(TOP)/final.spef HOLD_SPEF_FF=$(TOP)/final.spef" ;; \
	    signoff) wires="HOLD_SPEF_SS=$(HOLD_SIGNOFF)/SS.spef HOLD_SPEF_FF=$(HOLD_SIGNOFF)/FF.spef" ;; \
	  esac; \
	  echo "hold margins: timing $$source"; \
	  env HOLD_SOURCE=$$source $$wires $(HOLD_PNR) flow/binner/hold_margins.tcl > $(HOLD_OUT)/$$source.log 2>&1 || \
	    { tail -n 20 $(HOLD_OUT)/$$source.log; echo "hold margins: $$source failed, see $(HOLD_OUT)/$$source.log"; exit 1; }; \
	  grep "^hold margins:" $(HOLD_OUT)/$$source.log; \
	done
	@python3 scripts/hold_margins.py $(HOLD_OUT)

# Clock arrival at the registers that take the return and Gaussian data ports, against the
# registers' mean arrival that the port budgets refer to, on sign-off's wires
PORT_CLOCKS_OUT = $(BUILD)/own/port_clocks.csv

.PHONY: port-clocks

port-clocks:
	@mkdir -p $(dir $(PORT_CLOCKS_OUT))
	@env PORT_CLOCKS_OUT=$(PORT_CLOCKS_OUT) PORT_CLOCKS_SPEF_SS=$(HOLD_SIGNOFF)/SS.spef \
	  PORT_CLOCKS_SPEF_FF=$(HOLD_SIGNOFF)/FF.spef $(HOLD_PNR) flow/binner/port_clocks.tcl > $(BUILD)/own/port_clocks.log 2>&1 || \
	  { tail -n 20 $(BUILD)/own/port_clocks.log; echo "port clocks: failed, see $(BUILD)/own/port_clocks.log"; exit 1; }
	@grep "^port clocks:" $(BUILD)/own/port_clocks.log

# Back end of both levels

PART_BACKEND_INPUTS := $(LIBRARIES) flow/common/corners.tcl flow/common/figures.tcl $(PART_SDC)

.PHONY: bin_engine-cts bin_engine-route bin_engine-final bin_engine-gds bin_engine-views bin_engine-backend

bin_engine-backend: bin_engine-gds bin_engine-views

bin_engine-cts: bin_engine-repair
	@$(STAGE) $(PART)/6_cts $(PART)/6_cts.odb -- flow/bin_engine/cts.tcl $(PART_BACKEND_INPUTS) \
	  $(PART)/4_placed.odb -- $(LAYOUT) flow/bin_engine/cts.tcl

bin_engine-route: bin_engine-cts
	@$(STAGE) $(PART)/7_route $(PART)/7_route.odb -- flow/bin_engine/route_detail.tcl $(PART_BACKEND_INPUTS) \
	  $(PART)/6_cts.odb -- $(LAYOUT) flow/bin_engine/route_detail.tcl

bin_engine-final: bin_engine-route
	@$(STAGE) $(PART)/final $(PART)/final.odb $(PART)/final.def $(PART)/final.spef $(PART)/final.v -- \
	  flow/bin_engine/finish.tcl $(PART_BACKEND_INPUTS) $(PART)/7_route.odb -- $(LAYOUT) flow/bin_engine/finish.tcl

# Stream the partition, the memories left as their abstracts' empty cells
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/fakeram7_256x32.lef $(KIT)/lef/fakeram7_64x256.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds
GDS_MERGE := klayout -zz -r flow/common/gds.py

bin_engine-gds: bin_engine-final
	@$(STAGE) $(PART)/gds $(PART)/final.gds -- flow/common/gds.py $(PART)/final.def -- \
	  $(GDS_MERGE) -rd source=$(PART)/final.def -rd out=$(PART)/final.gds -rd lefs="$(KIT_LEFS)" \
	  -rd gds="$(KIT_GDS)" -rd empty="fakeram7_*"

# Views of the routed partition for the top, one corner a session
bin_engine-views: bin_engine-final
	@for corner in SS TT FF; do \
	  $(STAGE) $(PART)/abstract_routed/$$corner $(PART)/abstract_routed/bin_engine_$$corner.lib \
	    $(PART)/abstract_routed/bin_engine_$$corner.latency -- \
	    flow/bin_engine/routed_views.tcl $(LIBRARIES) $(PART)/final.odb $(PART)/final.spef $(PART_SDC) -- \
	    env CORNER=$$corner $(LAYOUT) flow/bin_engine/routed_views.tcl || exit 1; \
	done

# Top back end, on the routed partition's abstract and views
TOP_VIEWS := $(PART)/abstract_routed
TOP_BACKEND_INPUTS := flow/binner/corner_views.tcl flow/common/physical.tcl flow/common/corners.tcl \
  flow/common/figures.tcl $(TOP_SDC) $(TOP_VIEWS)/bin_engine.lef $(TOP_VIEWS)/bin_engine_SS.lib $(TOP_VIEWS)/bin_engine_FF.lib \
  $(TOP_VIEWS)/bin_engine_SS.latency
TOP_LAYOUT := env PERIOD=$(PERIOD) HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" CTS_HOOK=$(CTS_HOOK) BUILD_DIR=$(TOP) \
  SDC=constraints/binner.func.sdc PART_LEF=$(TOP_VIEWS)/bin_engine.lef \
  PART_LIB_SS=$(TOP_VIEWS)/bin_engine_SS.lib PART_LIB_FF=$(TOP_VIEWS)/bin_engine_FF.lib \
  PART_LATENCY_SS=$(TOP_VIEWS)/bin_engine_SS.latency $(PNR)

.PHONY: binner-cts binner-route binner-final binner-gds binner-backend

binner-backend: binner-gds

binner-cts: binner-place bin_engine-views
	@$(STAGE) $(TOP)/5_cts $(TOP)/5_cts.odb -- flow/binner/cts.tcl flow/binner/scan_stitch.tcl flow/binner/clock_stages.tcl $(CTS_HOOK) \
	  $(TOP_BACKEND_INPUTS) $(TOP)/3_place.odb -- \
	  $(TOP_LAYOUT) flow/binner/cts.tcl

binner-route: binner-cts
	@$(STAGE) $(TOP)/6_route $(TOP)/6_route.odb -- flow/binner/route_detail.tcl flow/binner/clock_stages.tcl $(TOP_BACKEND_INPUTS) $(TOP)/5_cts.odb -- \
	  $(TOP_LAYOUT) flow/binner/route_detail.tcl

binner-final: binner-route
	@$(STAGE) $(TOP)/final $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef $(TOP)/final.v -- \
	  flow/binner/finish.tcl $(TOP_BACKEND_INPUTS) $(TOP)/6_route.odb -- $(TOP_LAYOUT) flow/binner/finish.tcl

binner-gds: binner-final bin_engine-gds
	@$(STAGE) $(TOP)/gds $(TOP)/final.gds -- flow/common/gds.py $(TOP)/final.def $(PART)/final.gds $(TOP_VIEWS)/bin_engine.lef -- \
	  $(GDS_MERGE) -rd source=$(TOP)/final.def -rd out=$(TOP)/final.gds -rd lefs="$(KIT_LEFS) $(TOP_VIEWS)/bin_engine.lef" \
	  -rd gds="$(KIT_GDS) $(PART)/final.gds" -rd empty="fakeram7_*"

# Views of the routed top for the accelerator, one corner a session
# The views and the hand-off constraints run on fewer threads than the layout, beside other runs.
VIEW_THREADS ?= 4
VIEW_PNR = $(subst -threads $(THREADS),-threads $(VIEW_THREADS),$(PNR))
TOP_VIEW_INPUTS := flow/binner/handoff_views.tcl flow/common/lef_outline.py flow/common/physical.tcl $(LIBRARIES) $(TOP_SDC)

# Write a revision's top views: top build folder, partition views folder
define top_views
	@for corner in SS TT FF; do \
	  lef=; [ $$corner = SS ] && lef=$(1)/views/binner.lef; \
	  $(STAGE) $(1)/views/$$corner $(1)/views/binner_$$corner.lib $$lef -- $(TOP_VIEW_INPUTS) \
	    $(1)/final.odb $(1)/final.spef $(2)/bin_engine.lef $(2)/bin_engine_$$corner.lib -- \
	    env CORNER=$$corner PERIOD=$(PERIOD) BUILD_DIR=$(1) SDC=constraints/binner.func.sdc \
	    PART_LEF=$(2)/bin_engine.lef PART_VIEWS=$(2) $(VIEW_PNR) flow/binner/handoff_views.tcl || exit 1; \
	done
endef

.PHONY: binner-views binner-eco-views eco-inputs handoff handoff-870 handoff-900

binner-views: binner-final
	$(call top_views,$(TOP),$(TOP_VIEWS))

# Upper bin, from the timing ECO of the base's routed databases
ECO := $(BUILD)/eco
ECO_PART := $(ECO)/bin_engine
ECO_TOP := $(ECO)/binner
ECO_VIEWS := $(ECO_PART)/abstract_routed
ECO_INPUTS := $(foreach level,$(ECO_PART) $(ECO_TOP),$(foreach view,odb def v spef gds,$(level)/final.$(view))) \
  $(ECO_VIEWS)/bin_engine.lef $(foreach corner,SS TT FF,$(ECO_VIEWS)/bin_engine_$(corner).lib)

eco-inputs:
	@missing=0; for file in $(ECO_INPUTS); do \
	  [ -f $$file ] || { echo "handoff 900: missing $$file, which the timing ECO of the upper bin writes"; missing=1; }; \
	done; \
	[ -d eco ] || { echo "handoff 900: missing eco/, the timing ECO's scripts"; missing=1; }; \
	[ $$missing = 0 ] || { echo "handoff 900: refused, the upper bin's inputs are not all built"; exit 1; }

binner-eco-views: eco-inputs
	$(call top_views,$(ECO_TOP),$(ECO_VIEWS))

# Hand-off views of both levels for each revision: GDS, LEF, Liberty at each corner, netlist,
# extracted parasitics, and the constraints of each mode resolved at the revision's period
HANDOFF_SDC = env THREADS=$(VIEW_THREADS) $(VIEW_PNR) flow/common/resolved_sdc.tcl
LEF_OUTLINE := --macro binner --size 476.936 421.32 --notch 130.0 361.32 \
  --covered M1 M2 M3 M4 M5 M6 M7 --free M8 M9 Pad

# Gather a revision: folder, period, partition build folder, partition views, top build folder, extras
define gather_handoff
	@rm -rf $(1)
	@mkdir -p $(1)/bin_engine $(1)/binner
	cp $(3)/final.gds $(1)/bin_engine/bin_engine.gds
	cp $(3)/final.v $(1)/bin_engine/bin_engine.v
	cp $(3)/final.spef $(1)/bin_engine/bin_engine.spef
	cp $(4)/bin_engine.lef $(1)/bin_engine/bin_engine.lef
	for corner in SS TT FF; do cp $(4)/bin_engine_$$corner.lib $(1)/bin_engine/; done
	cp $(5)/final.gds $(1)/binner/binner.gds
	cp $(5)/final.v $(1)/binner/binner.v
	cp $(5)/final.spef $(1)/binner/binner.spef
	cp $(5)/views/binner.lef $(1)/binner/binner.lef
	for corner in SS TT FF; do cp $(5)/views/binner_$$corner.lib $(1)/binner/; done
	$(if $(6),cp -r $(6) $(1)/)
	@python3 scripts/check_lef_outline.py $(1)/binner/binner.lef $(LEF_OUTLINE)
	@for mode in func shift; do \
	  env PERIOD=$(2) STAGE_DB=$(3)/final.odb MODE_SDC=constraints/bin_engine.$$mode.sdc \
	    SDC_OUT=$(1)/bin_engine/bin_engine_$$mode.sdc $(HANDOFF_SDC) > $(1)/bin_engine_$$mode.sdc.log 2>&1 && \
	  env PERIOD=$(2) STAGE_DB=$(5)/final.odb MODE_SDC=constraints/binner.$$mode.sdc PART_LEF=$(4)/bin_engine.lef \
	    PART_LIB=$(4)/bin_engine_SS.lib SDC_OUT=$(1)/binner/binner_$$mode.sdc \
	    $(HANDOFF_SDC) > $(1)/binner_$$mode.sdc.log 2>&1 || { echo "handoff: $$mode constraints failed, see $(1)"; exit 1; }; \
	  grep -h "^sdc:" $(1)/*_$$mode.sdc.log; \
	done
	@rm -f $(1)/*.log
	@cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(1)"; ls -R $(1)
endef

handoff: handoff-870 handoff-900

handoff-870: bin_engine-gds bin_engine-views binner-gds binner-views
	$(call gather_handoff,$(BUILD)/handoff/870,1149.4,$(PART),$(TOP_VIEWS),$(TOP))

handoff-900: eco-inputs binner-eco-views
	$(call gather_handoff,$(BUILD)/handoff/900,1111.1,$(ECO_PART),$(ECO_VIEWS),$(ECO_TOP),eco)

# Pictures of the routed levels
.PHONY: bin_engine-routed-picture binner-routed-picture
bin_engine-routed-picture: bin_engine-final
	@$(STAGE) $(PART)/routed_picture $(PART)/routed.png -- flow/common/routed_picture.tcl flow/common/physical.tcl \
	  $(PART)/final.def -- env PICTURE_DEF=$(PART)/final.def PICTURE_OUT=$(PART)/routed.png PICTURE_WIDTH=700 \
	  $(PICTURE) flow/common/routed_picture.tcl

binner-routed-picture: binner-final
	@$(STAGE) $(TOP)/routed_picture $(TOP)/routed.png -- flow/common/routed_picture.tcl flow/common/physical.tcl \
	  $(TOP)/final.def $(TOP_VIEWS)/bin_engine.lef -- env PICTURE_DEF=$(TOP)/final.def PICTURE_OUT=$(TOP)/routed.png \
	  PICTURE_LEF=$(TOP_VIEWS)/bin_engine.lef PICTURE_WIDTH=1000 $(PICTURE) flow/common/routed_picture.tcl

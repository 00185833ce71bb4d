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
TOP_VIEWS := build/bin_engine/abstract_routed
TOP_BACKEND_INPUTS := flow/binner/corner_views.tcl flow/common/physical.tcl flow/common/corners.tcl \
  flow/common/figures.tcl $(TOP_SDC) $(TOP_VIEWS)/bin_engine.lef $(TOP_VIEWS)/bin_engine_SS.lib $(TOP_VIEWS)/bin_engine_FF.lib \
  $(TOP_VIEWS)/bin_engine_SS.latency
TOP_LAYOUT := env PERIOD=$(PERIOD) BUILD_DIR=$(TOP) SDC=constraints/binner.func.sdc PART_LEF=$(TOP_VIEWS)/bin_engine.lef \
  PART_LIB_SS=$(TOP_VIEWS)/bin_engine_SS.lib PART_LIB_FF=$(TOP_VIEWS)/bin_engine_FF.lib \
  PART_LATENCY_SS=$(TOP_VIEWS)/bin_engine_SS.latency $(PNR)

.PHONY: binner-cts binner-route binner-final binner-gds binner-backend

binner-backend: binner-gds

binner-cts: binner-place bin_engine-views
	@$(STAGE) $(TOP)/5_cts $(TOP)/5_cts.odb -- flow/binner/cts.tcl $(TOP_BACKEND_INPUTS) $(TOP)/3_place.odb -- \
	  $(TOP_LAYOUT) flow/binner/cts.tcl

binner-route: binner-cts
	@$(STAGE) $(TOP)/6_route $(TOP)/6_route.odb -- flow/binner/route_detail.tcl $(TOP_BACKEND_INPUTS) $(TOP)/5_cts.odb -- \
	  $(TOP_LAYOUT) flow/binner/route_detail.tcl

binner-final: binner-route
	@$(STAGE) $(TOP)/final $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef $(TOP)/final.v -- \
	  flow/binner/finish.tcl $(TOP_BACKEND_INPUTS) $(TOP)/6_route.odb -- $(TOP_LAYOUT) flow/binner/finish.tcl

binner-gds: binner-final bin_engine-gds
	@$(STAGE) $(TOP)/gds $(TOP)/final.gds -- flow/common/gds.py $(TOP)/final.def $(PART)/final.gds $(TOP_VIEWS)/bin_engine.lef -- \
	  $(GDS_MERGE) -rd source=$(TOP)/final.def -rd out=$(TOP)/final.gds -rd lefs="$(KIT_LEFS) $(TOP_VIEWS)/bin_engine.lef" \
	  -rd gds="$(KIT_GDS) $(PART)/final.gds" -rd empty="fakeram7_*"

# Views of the routed top for the accelerator, one corner a session
.PHONY: binner-views handoff

binner-views: binner-final
	@for corner in SS TT FF; do \
	  lef=; [ $$corner = SS ] && lef=$(TOP)/views/binner.lef; \
	  $(STAGE) $(TOP)/views/$$corner $(TOP)/views/binner_$$corner.lib $$lef -- flow/binner/handoff_views.tcl \
	    flow/common/lef_outline.py flow/common/physical.tcl $(LIBRARIES) $(TOP)/final.odb $(TOP)/final.spef $(TOP_SDC) \
	    $(TOP_VIEWS)/bin_engine.lef $(TOP_VIEWS)/bin_engine_$$corner.lib -- \
	    env CORNER=$$corner PART_VIEWS=$(TOP_VIEWS) $(TOP_LAYOUT) flow/binner/handoff_views.tcl || exit 1; \
	done

# Hand-off views of both levels at the base revision: GDS, LEF, Liberty at each corner,
# netlist, extracted parasitics, and the constraints of each mode resolved at its period
HANDOFF_PERIOD := 1149.4
HANDOFF := $(BUILD)/handoff/870
HANDOFF_SDC = env PERIOD=$(HANDOFF_PERIOD) THREADS=$(THREADS) $(PNR) flow/common/resolved_sdc.tcl
LEF_OUTLINE := --macro binner --size 476.936 421.32 --notch 130.0 361.32 \
  --covered M1 M2 M3 M4 M5 M6 M7 --free M8 M9 Pad

handoff: bin_engine-gds bin_engine-views binner-gds binner-views
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/bin_engine $(HANDOFF)/binner
	cp $(PART)/final.gds $(HANDOFF)/bin_engine/bin_engine.gds
	cp $(PART)/final.v $(HANDOFF)/bin_engine/bin_engine.v
	cp $(PART)/final.spef $(HANDOFF)/bin_engine/bin_engine.spef
	cp $(TOP_VIEWS)/bin_engine.lef $(HANDOFF)/bin_engine/bin_engine.lef
	for corner in SS TT FF; do cp $(TOP_VIEWS)/bin_engine_$$corner.lib $(HANDOFF)/bin_engine/; done
	cp $(TOP)/final.gds $(HANDOFF)/binner/binner.gds
	cp $(TOP)/final.v $(HANDOFF)/binner/binner.v
	cp $(TOP)/final.spef $(HANDOFF)/binner/binner.spef
	cp $(TOP)/views/binner.lef $(HANDOFF)/binner/binner.lef
	for corner in SS TT FF; do cp $(TOP)/views/binner_$$corner.lib $(HANDOFF)/binner/; done
	@python3 scripts/check_lef_outline.py $(HANDOFF)/binner/binner.lef $(LEF_OUTLINE)
	@for mode in func shift; do \
	  env STAGE_DB=$(PART)/final.odb MODE_SDC=constraints/bin_engine.$$mode.sdc \
	    SDC_OUT=$(HANDOFF)/bin_engine/bin_engine_$$mode.sdc $(HANDOFF_SDC) > $(HANDOFF)/bin_engine_$$mode.sdc.log 2>&1 && \
	  env STAGE_DB=$(TOP)/final.odb MODE_SDC=constraints/binner.$$mode.sdc PART_LEF=$(TOP_VIEWS)/bin_engine.lef \
	    PART_LIB=$(TOP_VIEWS)/bin_engine_SS.lib SDC_OUT=$(HANDOFF)/binner/binner_$$mode.sdc \
	    $(HANDOFF_SDC) > $(HANDOFF)/binner_$$mode.sdc.log 2>&1 || { echo "handoff: $$mode constraints failed"; exit 1; }; \
	  grep -h "^sdc:" $(HANDOFF)/*_$$mode.sdc.log; \
	done
	@rm -f $(HANDOFF)/*.log
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF)"; ls -R $(HANDOFF)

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

# Functional ECO of release 1.2: STATUS.SPILLED on release 1.1's routed top

SPILL_ECO := eco/spill_bit
SPILL_STEPS := $(SPILL_ECO)/final.tcl $(SPILL_ECO)/taps.tcl $(SPILL_ECO)/cells.tcl $(SPILL_ECO)/place.tcl \
  $(SPILL_ECO)/clock.tcl $(SPILL_ECO)/scan.tcl $(SPILL_ECO)/repair.tcl $(SPILL_ECO)/route.tcl $(SPILL_ECO)/finish.tcl \
  eco/route_checks.tcl

.PHONY: binner-final binner-start-db

# Add, place, clock, stitch and repair the new cells with every start cell where it was, then
# route the changed nets, extract, time and fill
binner-final: binner-finish
	@$(STAGE) $(TOP)/final $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef $(TOP)/final.v -- \
	  $(SPILL_STEPS) $(TOP_BACKEND_INPUTS) $(TOP)/7_finish.odb -- $(TOP_LAYOUT) $(SPILL_ECO)/final.tcl

# Release 1.1's routed top as a database that sign-off's OpenROAD opens, for the frozen check
binner-start-db: binner-finish
	@$(STAGE) $(TOP)/start_db $(TOP)/start.odb -- eco/start_db.tcl flow/common/physical.tcl $(TOP)/7_finish.def \
	  $(TOP_VIEWS)/bin_engine.lef -- env START_DEF=$(TOP)/7_finish.def START_ODB=$(TOP)/start.odb \
	  START_LEFS=$(TOP_VIEWS)/bin_engine.lef openroad -no_splash -exit eco/start_db.tcl

# Picture of the ECO's cells and wires over the routed top around them
.PHONY: binner-eco-picture
binner-eco-picture: binner-final
	@$(STAGE) $(TOP)/eco_picture $(TOP)/eco_region.png -- $(SPILL_ECO)/picture.tcl flow/common/physical.tcl \
	  $(TOP)/final.def $(TOP_VIEWS)/bin_engine.lef -- env PICTURE_DEF=$(TOP)/final.def PICTURE_OUT=$(TOP)/eco_region.png \
	  PICTURE_LEF=$(TOP_VIEWS)/bin_engine.lef $(PICTURE) -gui $(SPILL_ECO)/picture.tcl

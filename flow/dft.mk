# Scan shift and reset checks

DFT := $(BUILD)/dft
DFT_MODELS := rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram7_256x32.sv rtl/models/fakeram7_64x256.sv
DFT_PART_NETLIST := $(DFT)/bin_engine/4_placed.v
DFT_SIM_SET = $(if $(value DFT_SIM),,$(error the tool layer sets no DFT_SIM simulator command))

.PHONY: dft dft-netlist-bin_engine scan-shift scan-shift-bin_engine scan-shift-binner \
	reset-check reset-check-binner reset-check-bin_engine

dft: scan-shift reset-check

scan-shift: scan-shift-bin_engine scan-shift-binner

reset-check: reset-check-binner reset-check-bin_engine

# Write the netlist of the repaired partition, chains stitched
dft-netlist-bin_engine: bin_engine-repair
	@$(STAGE) $(DFT)/bin_engine/4_placed.netlist $(DFT_PART_NETLIST) -- flow/common/netlist.tcl $(PART)/4_placed.odb -- \
	  env STAGE_DB=$(PART)/4_placed.odb NETLIST_OUT=$(DFT_PART_NETLIST) $(PNR) flow/common/netlist.tcl

# Shift a pattern through every partition chain
scan-shift-bin_engine: dft-netlist-bin_engine
	$(DFT_SIM_SET)
	@python3 scripts/scan_shift.py bin_engine --netlist $(DFT_PART_NETLIST) --bench tb/scan/bin_engine_scan_tb.sv \
	  $(foreach model,$(DFT_MODELS),--model $(model)) --out $(DFT)/scan/bin_engine \
	  --simulator "$(call DFT_SIM,$(DFT)/scan/bin_engine/files.f,bin_engine_scan_tb)"

# Shift through every top chain, the partition chains inside the partition netlists
scan-shift-binner: dft-netlist-bin_engine binner-place
	$(DFT_SIM_SET)
	@python3 scripts/scan_shift.py binner --netlist $(TOP)/3_place.v --partition $(DFT_PART_NETLIST) \
	  --bench tb/scan/binner_scan_tb.sv $(foreach model,$(DFT_MODELS),--model $(model)) --out $(DFT)/scan/binner \
	  --simulator "$(call DFT_SIM,$(DFT)/scan/binner/files.f,binner_scan_tb)"

# Reset the top RTL from an unknown state and watch its control outputs
reset-check-binner:
	$(DFT_SIM_SET)
	@mkdir -p $(DFT)/reset
	@printf '%s\n' $(TOP_RTL) $(filter-out $(TOP_RTL),$(PART_RTL)) $(DFT_MODELS) tb/reset/binner_reset_tb.sv \
	  > $(DFT)/reset/binner.f
	@echo "reset: simulating the top RTL, log in $(DFT)/reset/binner.log"
	@$(call DFT_SIM,$(DFT)/reset/binner.f,binner_reset_tb) > $(DFT)/reset/binner.log 2>&1; status=$$?; \
	  grep -h '^reset bench\|^RESET\|^ERROR\|^FATAL' $(DFT)/reset/binner.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $(DFT)/reset/binner.log || { echo "reset: binner FAILED"; exit 1; }

# The same on the partition netlist, with the cell models of the scan run
reset-check-bin_engine: scan-shift-bin_engine
	$(DFT_SIM_SET)
	@mkdir -p $(DFT)/reset
	@printf '%s\n' $(DFT)/scan/bin_engine/cells.v $(DFT)/scan/bin_engine/physical.v $(DFT_MODELS) \
	  $(DFT_PART_NETLIST) tb/reset/bin_engine_reset_tb.sv > $(DFT)/reset/bin_engine.f
	@echo "reset: simulating the partition netlist, log in $(DFT)/reset/bin_engine.log"
	@$(call DFT_SIM,$(DFT)/reset/bin_engine.f,bin_engine_reset_tb) > $(DFT)/reset/bin_engine.log 2>&1; status=$$?; \
	  grep -h '^reset bench\|^RESET\|^ERROR\|^FATAL' $(DFT)/reset/bin_engine.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $(DFT)/reset/bin_engine.log || { echo "reset: bin_engine FAILED"; exit 1; }

# The same shift and reset runs on the routed netlists that sign-off reads, clock trees,
# hold buffers and repeaters included
DFT_FINAL ?= $(DFT)/final
DFT_FINAL_PART ?= $(PART)/final.v
DFT_FINAL_TOP ?= $(TOP)/final.v

.PHONY: dft-final dft-final-checks scan-shift-final-bin_engine scan-shift-final-binner \
	reset-check-final-bin_engine reset-check-final-binner

# Check the routed netlists that DFT_FINAL_PART and DFT_FINAL_TOP name, once they are built
dft-final: bin_engine-final binner-final
	@$(MAKE) --no-print-directory dft-final-checks

dft-final-checks: scan-shift-final-bin_engine scan-shift-final-binner reset-check-final-bin_engine reset-check-final-binner

scan-shift-final-bin_engine:
	$(DFT_SIM_SET)
	@python3 scripts/scan_shift.py bin_engine --netlist $(DFT_FINAL_PART) --bench tb/scan/bin_engine_scan_tb.sv \
	  $(foreach model,$(DFT_MODELS),--model $(model)) --out $(DFT_FINAL)/scan/bin_engine \
	  --simulator "$(call DFT_SIM,$(DFT_FINAL)/scan/bin_engine/files.f,bin_engine_scan_tb)"

scan-shift-final-binner:
	$(DFT_SIM_SET)
	@python3 scripts/scan_shift.py binner --netlist $(DFT_FINAL_TOP) --partition $(DFT_FINAL_PART) \
	  --bench tb/scan/binner_scan_tb.sv $(foreach model,$(DFT_MODELS),--model $(model)) --out $(DFT_FINAL)/scan/binner \
	  --simulator "$(call DFT_SIM,$(DFT_FINAL)/scan/binner/files.f,binner_scan_tb)"

# Cell models come from the shift runs, which write them
reset-check-final-bin_engine: scan-shift-final-bin_engine
	$(DFT_SIM_SET)
	@mkdir -p $(DFT_FINAL)/reset
	@printf '%s\n' $(DFT_FINAL)/scan/bin_engine/cells.v $(DFT_FINAL)/scan/bin_engine/physical.v $(DFT_MODELS) \
	  $(DFT_FINAL_PART) tb/reset/bin_engine_reset_tb.sv > $(DFT_FINAL)/reset/bin_engine.f
	@echo "reset: simulating the routed partition netlist, log in $(DFT_FINAL)/reset/bin_engine.log"
	@$(call DFT_SIM,$(DFT_FINAL)/reset/bin_engine.f,bin_engine_reset_tb) > $(DFT_FINAL)/reset/bin_engine.log 2>&1; status=$$?; \
	  grep -h '^reset bench\|^RESET\|^ERROR\|^FATAL' $(DFT_FINAL)/reset/bin_engine.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $(DFT_FINAL)/reset/bin_engine.log || { echo "reset: routed bin_engine FAILED"; exit 1; }

reset-check-final-binner: scan-shift-final-binner
	$(DFT_SIM_SET)
	@mkdir -p $(DFT_FINAL)/reset
	@printf '%s\n' $(DFT_FINAL)/scan/binner/cells.v $(DFT_FINAL)/scan/binner/physical.v $(DFT_MODELS) \
	  $(DFT_FINAL_PART) $(DFT_FINAL_TOP) tb/reset/binner_reset_tb.sv > $(DFT_FINAL)/reset/binner.f
	@echo "reset: simulating the routed top and partition netlists, log in $(DFT_FINAL)/reset/binner.log"
	@$(call DFT_SIM,$(DFT_FINAL)/reset/binner.f,binner_reset_tb) > $(DFT_FINAL)/reset/binner.log 2>&1; status=$$?; \
	  grep -h '^reset bench\|^RESET\|^ERROR\|^FATAL' $(DFT_FINAL)/reset/binner.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $(DFT_FINAL)/reset/binner.log || { echo "reset: routed binner FAILED"; exit 1; }

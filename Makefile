THREADS ?= 6
BUILD := build/flow
PLATFORM_COPY := build/platform/asap7
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/orfs/results/asap7/sf_slice/base

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk

FLOORPLAN_INPUTS := flow/config.mk constraints/func.sdc $(addprefix flow/scripts/,flow_sdc.tcl outline.tcl band.tcl \
  pins.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl floorplan_done.tcl)
PLACE_INPUTS := $(addprefix flow/scripts/,global_place_done.tcl north_outputs.tcl scan_stitch.tcl place_done.tcl)

.PHONY: platform synth floorplan place ci-flow ci-flow-faults eqcheck early fpcheck fpcheck-faults picture model

# PLATFORM
# The copy must refuse a netlist that names the withdrawn macro.
platform: $(PLATFORM_COPY)/copied
$(PLATFORM_COPY)/copied: flow/platform.sh tests/cases/platform/withdrawn.v tests/cases/platform/link.tcl
	flow/platform.sh $(PLATFORM_COPY)
	! PLATFORM_DIR=$(PLATFORM_COPY) NETLIST=tests/cases/platform/withdrawn.v TOP=withdrawn \
	  $(LAYOUT_SCRIPT) tests/cases/platform/link.tcl > $(PLATFORM_COPY).link.log 2>&1
	grep -E "ERROR" $(PLATFORM_COPY).link.log
	touch $@

# SYNTHESIS
synth: $(SYNTH_DIR)/sf_slice.v

# FLOORPLAN
# A new netlist or floorplan setting restarts the layout from that stage.
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/sf_slice.v
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_*
	cp $(SYNTH_DIR)/sf_slice.v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/sf_slice.sdc $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(FLOORPLAN_INPUTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_*
	$(ORFS) floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	rm -f $(RESULTS)/3_* $(RESULTS)/4_*
	$(ORFS) place

# CI FLOW
# Through placement, then the checks that stop a landing: unconstrained
# endpoints, constraints that match nothing, illegal macros, open supplies.
FLOW_CHECKS = PLACED=$(RESULTS)/3_place.odb PLATFORM_DIR=$(PLATFORM_COPY) $(LAYOUT_SCRIPT) flow/scripts/flow_checks.tcl

ci-flow: $(RESULTS)/3_place.odb
	for mode in func shift; do \
	  MODE_SDC=constraints/$$mode.sdc $(FLOW_CHECKS) > $(BUILD)/flow_checks_$$mode.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|Flow checks)" $(BUILD)/flow_checks_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

# The checks must fail on each kind of fault.
ci-flow-faults: $(RESULTS)/3_place.odb
	for fault in unmatched unconstrained; do \
	  ! MODE_SDC=constraints/func.sdc EXTRA_SDC=tests/cases/flow_checks/$$fault.sdc $(FLOW_CHECKS) \
	    > $(BUILD)/flow_checks_$$fault.log 2>&1 || exit 1; \
	  grep -E "^(FAIL|Flow checks)" $(BUILD)/flow_checks_$$fault.log; \
	done
	for fault in moved_macro open_supply; do \
	  ! MODE_SDC=constraints/func.sdc PATCH=tests/cases/flow_checks/$$fault.tcl $(FLOW_CHECKS) \
	    > $(BUILD)/flow_checks_$$fault.log 2>&1 || exit 1; \
	  grep -E "^(FAIL|Flow checks)" $(BUILD)/flow_checks_$$fault.log; \
	done

# EQUIVALENCE
# The last netlist of the CI flow against the RTL.
$(EQ_DIR)/net/sf_slice.v: $(RESULTS)/3_place.odb flow/scripts/equivalence_netlist.tcl
	mkdir -p $(EQ_DIR)/net
	PLACED=$(RESULTS)/3_place.odb NETLIST=$@ PLATFORM_DIR=$(PLATFORM_COPY) \
	  $(call layout,flow/scripts/equivalence_netlist.tcl,$(EQ_DIR)/net/netlist.log)

eqcheck: eqcheck-run

# EARLY SIGN-OFF
early: $(RESULTS)/3_place.odb
	signoff run signoff/sf_slice.toml --early $(RESULTS)/3_place.def

# FLOORPLAN AND SCAN CHECK
FPCHECK = SYNTHESIZED=$(RESULTS)/1_synth.odb PLACED=$(RESULTS)/3_place.odb $(LAYOUT_SCRIPT) tests/cases/fpcheck/fpcheck.tcl

fpcheck: $(RESULTS)/3_place.odb
	CONFIG=flow/config.mk $(FPCHECK) > $(BUILD)/fpcheck.log 2>&1; status=$$?; \
	  grep -E "^(chain|utilization|FAIL|FPCHECK)" $(BUILD)/fpcheck.log; exit $$status

# The check must fail on a turned macro and on a wrong routing layer.
fpcheck-faults: $(RESULTS)/3_place.odb
	! CONFIG=flow/config.mk PATCH=tests/cases/fpcheck/turned_macro.tcl $(FPCHECK) > $(BUILD)/fpcheck_turned.log 2>&1
	grep -E "^(FAIL|FPCHECK)" $(BUILD)/fpcheck_turned.log
	! CONFIG=tests/cases/fpcheck/wrong_layer.mk $(FPCHECK) > $(BUILD)/fpcheck_layer.log 2>&1
	grep -E "^(FAIL|FPCHECK)" $(BUILD)/fpcheck_layer.log

# PICTURE
# OpenROAD draws the placed DEF, since the router draws no pictures. Under
# 900 pixels it leaves the cells out, so the colours are cut instead to keep
# the file small.
picture: $(BUILD)/place.png
$(BUILD)/place.png: $(RESULTS)/3_place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def IMAGE=$(BUILD)/place_full.png WIDTH=900 \
	  PLATFORM_DIR=$(PLATFORM_COPY) openroad -no_splash -exit flow/scripts/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/picture.log; exit 1)
	convert $(BUILD)/place_full.png -colors 16 PNG8:$@

model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# Every step runs, so one failure does not hide another; the last line counts them.
CI_STEPS := ci-signoff ci-flow ci-flow-faults eqcheck early fpcheck fpcheck-faults

.PHONY: ci ci-signoff
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-signoff:
	signoff run signoff/sf_slice.toml -j $(THREADS) --only lock,design,bench,mutants --out build/ci/signoff

# TILE
# Release 2.0's tile (sf_slice) or the compact tile (sf_slice_compact). Both
# lay out the one synthesized netlist. Each has its layout settings and thread
# count in flow/tiles, and its own build folder, sign-off configurations and
# reference abstract here.
TILE ?= sf_slice
include flow/tiles/$(TILE).mk
THREADS ?= $(TILE_THREADS)

BUILD_sf_slice := build/flow
BUILD_sf_slice_compact := build/compact
CHECK_DIR_sf_slice := build/checks
CHECK_DIR_sf_slice_compact := build/compact/checks
SIGNOFF_DIR_sf_slice := build
SIGNOFF_DIR_sf_slice_compact := build/compact
EARLY_sf_slice := sf_slice_1ghz sf_slice
EARLY_sf_slice_compact := sf_slice_compact_1ghz sf_slice_compact
ABSTRACT_sf_slice := tests/cases/handoff/release_1_1_abstract.sha256
ABSTRACT_sf_slice_compact := tests/cases/handoff/compact_abstract.sha256

BUILD := $(BUILD_$(TILE))
CHECK_DIR := $(CHECK_DIR_$(TILE))
TILE_SIGNOFF := $(TILE)
TILE_SIGNOFF_DIR := $(SIGNOFF_DIR_$(TILE))
TILE_EARLY := $(EARLY_$(TILE))
TILE_ABSTRACT := $(ABSTRACT_$(TILE))
PLATFORM_COPY := build/platform/asap7
SYNTH_DIR := build/flow/synth
SYNTH_STAMPS := build/flow/stamps
RESULTS := $(BUILD)/orfs/results/asap7/sf_slice/base
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/sf_slice/base
STAMPS := $(BUILD)/stamps

# The one netlist of both tiles was synthesized at eight threads.
SYNTH_THREADS := 8

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

include flow/grade.mk
include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tools/mutant_proof.mk

# STAGE INPUTS
FLOORPLAN_INPUTS := flow/config.mk flow/tiles/$(TILE).mk flow/grade.mk tools/flow.mk constraints/func.sdc $(addprefix flow/scripts/,flow_sdc.tcl outline.tcl band.tcl \
  pins.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl floorplan_done.tcl)
PLACE_INPUTS := $(addprefix flow/scripts/,global_place_done.tcl north_outputs.tcl spares.tcl clock_port.tcl scan_stitch.tcl \
  place_done.tcl)
CTS_INPUTS := $(addprefix flow/scripts/,cts_prepare.tcl cts_done.tcl scan_order.tcl macro_clock_trim.tcl) tools/hold_repair.tcl \
  tools/branch_estimates.tcl
ROUTE_INPUTS := flow/scripts/global_route_setup.tcl
ECO_INPUTS := flow/scripts/eco_routed.tcl flow/scripts/macro_clock_trim.tcl tools/hold_repair.tcl
FINISH_INPUTS := flow/scripts/final_report_pre.tcl

.PHONY: platform synth floorplan place cts grt route eco finish ci-flow ci-flow-faults equivalence early fpcheck congestion-map \
  fpcheck-faults picture model FORCE

# STAMPS
# A stage runs again when the content of its inputs changes, not their dates.
# Its stamp holds one hash over its inputs, the stamp of the stage before it
# among them, and is rewritten only when that hash changes. A stage's target
# depends on its stamp, and on the stage before it for order alone.

$(SYNTH_STAMPS)/platform: flow/platform.sh tests/cases/platform/withdrawn.v tests/cases/platform/link.tcl
$(SYNTH_STAMPS)/synth: $(SYNTH_STAMPS)/platform $(RTL_FILES) constraints/func.sdc flow/grade.mk tools/synth.tcl
$(STAMPS)/floorplan: $(SYNTH_DIR)/sf_slice.v $(FLOORPLAN_INPUTS)
$(STAMPS)/place: $(STAMPS)/floorplan $(PLACE_INPUTS)
$(STAMPS)/cts: $(STAMPS)/place $(CTS_INPUTS)
$(STAMPS)/route: $(STAMPS)/cts $(ROUTE_INPUTS)
$(STAMPS)/eco: $(STAMPS)/route $(ECO_INPUTS)
$(STAMPS)/finish: $(STAMPS)/eco $(FINISH_INPUTS)

# The layout's stages also hash the thread count, on which the placer's and
# the router's results depend. Both tiles' flows read the synthesis stamps side
# by side, so each writes its own scratch copy.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); $(if $(1),echo "$(1)";) } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stage $*: inputs changed"; fi
endef
$(addprefix $(SYNTH_STAMPS)/,platform synth): $(SYNTH_STAMPS)/%: FORCE
	$(call stamp,)
$(addprefix $(STAMPS)/,floorplan place cts route eco finish): $(STAMPS)/%: FORCE
	$(call stamp,threads $(THREADS))

# PLATFORM
# The copy must refuse a netlist that names the withdrawn macro.
platform: $(PLATFORM_COPY)/copied
$(PLATFORM_COPY)/copied: $(SYNTH_STAMPS)/platform
	flow/platform.sh $(PLATFORM_COPY)
	! PLATFORM_DIR=$(PLATFORM_COPY) NETLIST=tests/cases/platform/withdrawn.v TOP=withdrawn \
	  $(LAYOUT_SCRIPT) tests/cases/platform/link.tcl > $(PLATFORM_COPY).link.log 2>&1
	grep -E "ERROR" $(PLATFORM_COPY).link.log
	touch $@

# SYNTHESIS
synth: $(SYNTH_DIR)/sf_slice.v

# FLOORPLAN
# A new netlist or floorplan setting restarts the layout from that stage.
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[1-6]_* $(RESULTS)/route.guide
	cp $(SYNTH_DIR)/sf_slice.v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/sf_slice.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/[3-6]_*
	$(ORFS) place

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	rm -f $(RESULTS)/[4-6]_*
	$(ORFS) cts
	grep -E "$(CTS_SUMMARY)" $(ORFS_LOGS)/4_1_cts.log

# GLOBAL ROUTE
# Changes are judged here, before the detailed route. The global route must
# end without overflow.
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/route | $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/route.guide
	$(ORFS) 5_1_grt
	! grep -E "$(OVERFLOW_MESSAGES)" $(ORFS_LOGS)/5_1_grt.log

# DETAILED ROUTE
# Detailed routing and the fillers. The detailed route must end without
# violations.
route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route | $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) 5_2_route
	grep -E "$(ROUTE_SUMMARY)" $(ORFS_LOGS)/5_2_route.log | tail -1 | grep -E "$(ROUTE_CLEAN)"
	$(ORFS) 5_3_fillcell

# ECO
# A scripted round on the routed database: the last setup and hold misses on
# the extracted wires are repaired and routed again, with no marker left.
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/eco | $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_routed.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	  || (tail -20 $(ORFS_LOGS)/5_4_eco.log; exit 1)
	grep -E "^ECO " $(ORFS_LOGS)/5_4_eco.log
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

# FINISH
# Final report, netlist, parasitics and DEF, then the GDS merged by KLayout.
finish: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/finish | $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(ORFS) finish

# CLOCK CHECK
# Insertion and skew of each clock on the final layout, one corner a session.
# Bounds by clock: insertion at SS and skew of the balanced tree, in ps.
# The macros' window at SS is the specification's, in ps.
CLOCK_BOUNDS := clk {270 50} axi_clk {270 50}
# The ord_* output registers are clocked apart from the port window, as the
# sign-off's configuration lists them.
MACRO_WINDOW := 20
OFFSET_REGISTERS := u_ord.ord_data_q* u_ord.ord_valid_q*
CLOCK_CHECK = LAYOUT=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef MODE_SDC=constraints/func.sdc \
  PLATFORM_DIR=$(PLATFORM_COPY) CLOCK_BOUNDS="$(CLOCK_BOUNDS)" MACRO_WINDOW=$(MACRO_WINDOW) \
  OFFSET_REGISTERS="$(OFFSET_REGISTERS)" $(LAYOUT_SCRIPT) flow/scripts/clock_check.tcl

CLOCK_DIR ?= $(BUILD)

.PHONY: clock-check clock-check-faults
clock-check: $(RESULTS)/6_final.gds
	@mkdir -p $(CLOCK_DIR)
	@status=0; for corner in SS TT FF; do \
	  CORNER=$$corner $(CLOCK_CHECK) > $(CLOCK_DIR)/clock_check_$$corner.log 2>&1 || status=1; \
	  grep -E "^($$corner |FAIL|CLOCK CHECK)" $(CLOCK_DIR)/clock_check_$$corner.log \
	    || { echo "clock check at $$corner did not run: FAIL"; status=1; }; \
	done; exit $$status

# The check must fail on a tree of the smallest buffers, and on one macro
# clocked later than the others.
clock-check-faults: $(RESULTS)/6_final.gds
	! CORNER=SS PATCH=tests/cases/clock_check/weak_tree.tcl $(CLOCK_CHECK) > $(BUILD)/clock_check_weak.log 2>&1
	grep -E "^(FAIL|CLOCK CHECK)" $(BUILD)/clock_check_weak.log
	! CORNER=SS PATCH=tests/cases/clock_check/late_macro.tcl $(CLOCK_CHECK) > $(BUILD)/clock_check_macro.log 2>&1
	grep -E "^(FAIL|CLOCK CHECK)" $(BUILD)/clock_check_macro.log
	grep -q "^FAIL SS clk: macros spread over" $(BUILD)/clock_check_macro.log

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of
# each mode and grade, with a list of their hashes for the integrator. Each Liberty view is written in a session with its corner
# alone, from the functional SDC without its driving cells, which would count
# into every arc. Its derates stay, because the view's setup and hold checks
# must carry them for the paths inside the block, where the chip's own derate
# cannot reach. The arcs don't depend on the period, so one set of views serves
# both grades.
HANDOFF ?= $(BUILD)/handoff
GRADES := 800mhz:1250 1ghz:1000
HANDOFF_VIEW = PLATFORM_DIR=$(PLATFORM_COPY) LAYOUT=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
  OUT=$(HANDOFF) $(LAYOUT_SCRIPT) flow/scripts/handoff_views.tcl

.PHONY: handoff handoff-views
handoff: handoff-views
handoff-views: $(HANDOFF)/sf_slice.gds
$(HANDOFF)/sf_slice.gds: $(RESULTS)/6_final.gds flow/scripts/handoff_views.tcl constraints/func.sdc constraints/shift.sdc
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work
	grep -v "set_driving_cell" constraints/func.sdc > $(HANDOFF)/work/views.sdc
	for corner in SS TT FF; do \
	  VIEW=liberty CORNER=$$corner MODE_SDC=$(HANDOFF)/work/views.sdc $(HANDOFF_VIEW) \
	    > $(HANDOFF)/work/liberty_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/work/liberty_$$corner.log; exit 1; }; \
	done
	for grade in $(GRADES); do \
	  name=$${grade%%:*}; period=$${grade##*:}; \
	  SF_CLK_PERIOD_PS=$$period VIEW=sdc CORNER=SS MODE=func_$$name MODE_SDC=constraints/func.sdc $(HANDOFF_VIEW) \
	    > $(HANDOFF)/work/sdc_func_$$name.log 2>&1 || { tail -20 $(HANDOFF)/work/sdc_func_$$name.log; exit 1; }; \
	done
	VIEW=sdc CORNER=SS MODE=shift MODE_SDC=constraints/shift.sdc $(HANDOFF_VIEW) \
	  > $(HANDOFF)/work/sdc_shift.log 2>&1 || { tail -20 $(HANDOFF)/work/sdc_shift.log; exit 1; }
	VIEW=lef CORNER=SS MODE_SDC=constraints/func.sdc $(HANDOFF_VIEW) > $(HANDOFF)/work/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF)/work/lef.log; exit 1; }
	cp $(RESULTS)/6_final.v $(HANDOFF)/sf_slice.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/sf_slice.spef
	cp $(RESULTS)/6_final.gds $@
	cd $(HANDOFF) && sha256sum sf_slice.* sf_slice_*.lib sf_slice_*.sdc > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

# HAND-OFF READING
# The views read against what they were made from: the abstract against the
# routed DEF, the port timing of the routed block and of each Liberty view,
# one corner a session, and each written SDC on its own with the netlist.
HANDOFF_CHECK := $(BUILD)/handoff_check
FROZEN_DIE := $(DIE_AREA)
PORT_TIMING = PLATFORM_DIR=$(PLATFORM_COPY) DERATES=$(HANDOFF_CHECK)/derates.sdc $(LAYOUT_SCRIPT) flow/scripts/port_timing.tcl

.PHONY: handoff-check handoff-check-faults handoff-check-views
handoff-check: handoff-check-views abstract-check

handoff-check-views: $(HANDOFF)/sf_slice.gds
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	grep "^set_timing_derate" constraints/func.sdc > $(HANDOFF_CHECK)/derates.sdc
	python3 flow/scripts/handoff_compare.py lef $(HANDOFF)/sf_slice.lef $(RESULTS)/6_final.def \
	  $(word 3,$(FROZEN_DIE)) $(word 4,$(FROZEN_DIE))
	python3 flow/scripts/handoff_compare.py wrapper $(HANDOFF)/sf_slice.v $(HANDOFF_CHECK)/wrapper.v
	for corner in SS TT FF; do \
	  CORNER=$$corner VIEW=block LAYOUT=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef $(PORT_TIMING) \
	    > $(HANDOFF_CHECK)/block_$$corner.log 2>&1 || exit 1; \
	  CORNER=$$corner VIEW=model LIBERTY=$(HANDOFF)/sf_slice_$$corner.lib WRAPPER=$(HANDOFF_CHECK)/wrapper.v \
	    $(PORT_TIMING) > $(HANDOFF_CHECK)/model_$$corner.log 2>&1 || exit 1; \
	done
	python3 flow/scripts/handoff_compare.py ports $(HANDOFF_CHECK)/block_*.log $(HANDOFF_CHECK)/model_*.log
	for mode in func_800mhz func_1ghz shift; do \
	  NETLIST=$(HANDOFF)/sf_slice.v SDC=$(HANDOFF)/sf_slice_$$mode.sdc PLATFORM_DIR=$(PLATFORM_COPY) \
	    $(LAYOUT_SCRIPT) flow/scripts/sdc_read.tcl > $(HANDOFF_CHECK)/sdc_$$mode.log 2>&1 || exit 1; \
	  grep -E "^SDC|Error|Warning" $(HANDOFF_CHECK)/sdc_$$mode.log; \
	  grep -q "^SDC READ" $(HANDOFF_CHECK)/sdc_$$mode.log || exit 1; \
	done
	! grep -E "/(opt|var|work|tmp|root|home|usr)/" $(HANDOFF)/sf_slice_func_*.sdc $(HANDOFF)/sf_slice_shift.sdc

# The port timing must fail on a view written without the derates, at SS.
handoff-check-faults: HANDOFF_CHECK := $(BUILD)/handoff_check_faults
handoff-check-faults: $(HANDOFF)/sf_slice.gds
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	grep "^set_timing_derate" constraints/func.sdc > $(HANDOFF_CHECK)/derates.sdc
	grep -v -E "set_driving_cell|set_timing_derate" constraints/func.sdc > $(HANDOFF_CHECK)/views.sdc
	VIEW=liberty CORNER=SS MODE_SDC=$(HANDOFF_CHECK)/views.sdc PLATFORM_DIR=$(PLATFORM_COPY) LAYOUT=$(RESULTS)/6_final.odb \
	  SPEF=$(RESULTS)/6_final.spef OUT=$(HANDOFF_CHECK) $(LAYOUT_SCRIPT) flow/scripts/handoff_views.tcl \
	  > $(HANDOFF_CHECK)/liberty_SS.log 2>&1 || { tail -20 $(HANDOFF_CHECK)/liberty_SS.log; exit 1; }
	python3 flow/scripts/handoff_compare.py wrapper $(HANDOFF)/sf_slice.v $(HANDOFF_CHECK)/wrapper.v
	CORNER=SS VIEW=block LAYOUT=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef $(PORT_TIMING) \
	  > $(HANDOFF_CHECK)/block_SS.log 2>&1
	CORNER=SS VIEW=model LIBERTY=$(HANDOFF_CHECK)/sf_slice_SS.lib WRAPPER=$(HANDOFF_CHECK)/wrapper.v $(PORT_TIMING) \
	  > $(HANDOFF_CHECK)/model_SS.log 2>&1
	! python3 flow/scripts/handoff_compare.py ports $(HANDOFF_CHECK)/block_SS.log $(HANDOFF_CHECK)/model_SS.log \
	  > $(HANDOFF_CHECK)/compare.txt
	grep -E "^FAIL SS ord_credit setup: the view differs" $(HANDOFF_CHECK)/compare.txt

# ABSTRACT AGAINST THE TILE'S FIRST
# Pins, outline and obstructions must not move between releases of a tile, so
# the abstract must be byte for byte the tile's first: release 1.1's for
# release 2.0's tile, release 3.0's first for the compact tile, whose hashes
# are kept in tests/cases/handoff. The check must fail on an abstract with one
# pin moved.
ABSTRACT_HASH := $(TILE_ABSTRACT)

.PHONY: abstract-check abstract-check-faults
abstract-check: $(HANDOFF)/sf_slice.gds
	cd $(HANDOFF) && sha256sum -c $(CURDIR)/$(ABSTRACT_HASH)

abstract-check-faults: $(HANDOFF)/sf_slice.gds
	rm -rf $(BUILD)/abstract_fault && mkdir -p $(BUILD)/abstract_fault
	awk '/PIN clk$$/ { pin = 1 } pin && /RECT/ && !moved { $$2 = $$2 + 0.144; moved = 1 } { print }' \
	  $(HANDOFF)/sf_slice.lef > $(BUILD)/abstract_fault/sf_slice.lef
	! cmp -s $(HANDOFF)/sf_slice.lef $(BUILD)/abstract_fault/sf_slice.lef
	! (cd $(BUILD)/abstract_fault && sha256sum -c $(CURDIR)/$(ABSTRACT_HASH))

# BUMP SOURCES
# The sign-off's power sources, written from the tile's floorplan, with each
# rail's bump count and the distance from the farthest macro to a bump. The
# table must equal the one in the tile's sign-off configuration. The script
# stops on a macro without an M9 strap of each rail over it, or farther than
# the specification's 30.5 um from a bump of either rail.
BUMP_REACH := 30.5
BUMP_DIR := $(BUILD)/bump_sources
BUMP_TABLE := signoff/$(TILE_SIGNOFF).tile.toml
bump_sources = LAYOUT=$(RESULTS)/2_floorplan.odb BUMP_REACH=$(1) $(LAYOUT_SCRIPT) flow/scripts/bump_sources.tcl \
  > $(BUMP_DIR)/$(2).txt 2> $(BUMP_DIR)/$(2).log

.PHONY: bump-sources bump-sources-faults
bump-sources: $(RESULTS)/2_floorplan.odb
	@rm -rf $(BUMP_DIR) && mkdir -p $(BUMP_DIR)
	@$(call bump_sources,$(BUMP_REACH),table) || { grep -E "^(FAIL|Error)" $(BUMP_DIR)/table.log; exit 1; }
	@grep -E "^(VDD|VSS):" $(BUMP_DIR)/table.log
	@sed -n '/^sources/,/^\]/p' $(BUMP_DIR)/table.txt > $(BUMP_DIR)/written.txt
	@sed -n '/^sources/,/^\]/p' $(BUMP_TABLE) > $(BUMP_DIR)/configured.txt
	@if cmp -s $(BUMP_DIR)/written.txt $(BUMP_DIR)/configured.txt; then echo "bump-sources: $(BUMP_TABLE) holds the table: PASS"; \
	  else echo "bump-sources: $(BUMP_TABLE) differs from the table in $(BUMP_DIR)/written.txt: FAIL"; exit 1; fi

# The script must stop on a macro whose VSS strap is taken away, and on a bound
# of 20 um.
bump-sources-faults: $(RESULTS)/2_floorplan.odb
	@mkdir -p $(BUMP_DIR)
	@! PATCH=tests/cases/bump_sources/no_strap.tcl $(call bump_sources,$(BUMP_REACH),no_strap) \
	  || { echo "bump-sources passed a macro without a VSS strap"; exit 1; }
	@grep -E "^FAIL .* has no VSS strap on M9 over it" $(BUMP_DIR)/no_strap.log
	@! $(call bump_sources,20,reach) || { echo "bump-sources passed a bound of 20 um"; exit 1; }
	@grep -m2 -E "^FAIL .* beyond the bound of 20.0 um" $(BUMP_DIR)/reach.log

# SPARE CELLS
# Reach, share and wiring of the spare clusters on the final DEF, or on the DEF
# that SPARE_DEF names. With SPARE_USED naming an ECO's mapping table, the
# spares in it are judged by their rows and the reach of the free spares is
# only reported.
SPARE_DEF ?= $(RESULTS)/6_final.def
SPARE_USED ?=
SPARE_FAULTS := $(CHECK_DIR)/spare_faults
SPARE_USED_FAULTS := $(CHECK_DIR)/spare_used_faults
spare_check = python3 checks/spares.py $(1) $(PLATFORM_COPY)/lef $(3) > $(2)

.PHONY: spare-check spare-check-faults spare-check-used-faults
spare-check: $(SPARE_DEF) $(SPARE_USED) | $(PLATFORM_COPY)/copied
	@mkdir -p $(CHECK_DIR)
	@$(call spare_check,$(SPARE_DEF),$(CHECK_DIR)/spares.txt,$(if $(SPARE_USED),--used $(SPARE_USED))); status=$$?; \
	  grep -E "^(FAIL|used|reach|share|inputs|spare-check)" $(CHECK_DIR)/spares.txt; \
	  grep -q "^spare-check" $(CHECK_DIR)/spares.txt || echo "spare-check: stopped: FAIL"; exit $$status

# Each bad DEF must fail with the line that tests/cases/spares/expected.tsv
# gives it, which the good DEF must not print, whatever the good DEF's verdict.
spare-check-faults: $(SPARE_DEF) | $(PLATFORM_COPY)/copied
	@rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	@$(call spare_check,$(SPARE_DEF),$(SPARE_FAULTS)/good.txt); grep -q "^spare-check" $(SPARE_FAULTS)/good.txt
	@while read -r fault expected; do \
	  python3 tests/cases/spares/spare_faults.py $$fault $(SPARE_DEF) $(SPARE_FAULTS)/$$fault.def > /dev/null || exit 1; \
	  ! $(call spare_check,$(SPARE_FAULTS)/$$fault.def,$(SPARE_FAULTS)/$$fault.txt) || { echo "$$fault: passed"; exit 1; }; \
	  grep -E -m1 "$$expected" $(SPARE_FAULTS)/$$fault.txt | sed "s/^/$$fault: /"; \
	  grep -q -E "$$expected" $(SPARE_FAULTS)/$$fault.txt && ! grep -q -E "$$expected" $(SPARE_FAULTS)/good.txt \
	    || { echo "$$fault: not failed with its own line"; exit 1; }; \
	done < tests/cases/spares/expected.tsv

# The mapping mode runs on a copy of SPARE_DEF with four spares of one cluster
# wired into logic. With the good table the copy must pass. Each bad table must
# fail with the line that tests/cases/spares/expected_used.tsv gives it, which
# the good table must not print.
spare-check-used-faults: $(SPARE_DEF) | $(PLATFORM_COPY)/copied
	@rm -rf $(SPARE_USED_FAULTS) && mkdir -p $(SPARE_USED_FAULTS)
	@python3 tests/cases/spares/spare_used.py $(SPARE_DEF) $(SPARE_USED_FAULTS)
	@$(call spare_check,$(SPARE_USED_FAULTS)/used.def,$(SPARE_USED_FAULTS)/good.txt,--used $(SPARE_USED_FAULTS)/good.tsv) \
	  || { grep -E "^(FAIL|spare-check)" $(SPARE_USED_FAULTS)/good.txt; echo "good: failed"; exit 1; }
	@grep -E "^(used|spare-check)" $(SPARE_USED_FAULTS)/good.txt | sed "s/^/good: /"
	@while read -r fault expected; do \
	  ! $(call spare_check,$(SPARE_USED_FAULTS)/used.def,$(SPARE_USED_FAULTS)/$$fault.txt,--used $(SPARE_USED_FAULTS)/$$fault.tsv) \
	    || { echo "$$fault: passed"; exit 1; }; \
	  grep -E -m1 "$$expected" $(SPARE_USED_FAULTS)/$$fault.txt | sed "s/^/$$fault: /"; \
	  grep -q -E "$$expected" $(SPARE_USED_FAULTS)/$$fault.txt && ! grep -q -E "$$expected" $(SPARE_USED_FAULTS)/good.txt \
	    || { echo "$$fault: not failed with its own line"; exit 1; }; \
	done < tests/cases/spares/expected_used.tsv

# GRADE DESIGN
# The 1 GHz grade's design description: design.json with every clock's period
# and target scaled to the grade, so that the bench runs at its period.
GRADE_DESIGN := build/grade/design_1ghz.json

.PHONY: grade-design
grade-design: $(GRADE_DESIGN)
$(GRADE_DESIGN): design.json
	@mkdir -p $(dir $@)
	python3 -c 'import json, sys; d = json.load(open("design.json")); scale = 1.0 / 1.25; \
	  [c.update(period_ns=round(c["period_ns"] * scale, 6), target_ns=round(c["target_ns"] * scale, 6)) for c in d["clocks"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@
	grep -A2 '"port"' $@ | grep period_ns

# SIGN-OFF
# Both tiles are laid out side by side. Then, for each tile in turn, its
# hand-off views read back against the block, its bump table against its
# floorplan, its own checks, the proof of its routed netlist, the whole sign-off
# of each grade on its final layout, each compared with its record, and its
# layout with its release hashes. A tile whose layout failed is not signed off,
# and a failed step of one tile stops neither the other steps nor the other
# tile.
# SIGNOFF_ARGS goes to every sign-off, SIGNOFF_RELEASE2_ARGS or
# SIGNOFF_COMPACT_ARGS to one tile's, SIGNOFF_800MHZ_ARGS or SIGNOFF_1GHZ_ARGS
# to one grade's.
SIGNOFF_ARGS ?=
SIGNOFF_RELEASE2_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_COMPACT_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_800MHZ_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_1GHZ_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_800MHZ := $(TILE_SIGNOFF)
SIGNOFF_1GHZ := $(TILE_SIGNOFF)_1ghz
SIGNOFF_800MHZ_OUT := $(TILE_SIGNOFF_DIR)/signoff_800mhz
SIGNOFF_1GHZ_OUT := $(TILE_SIGNOFF_DIR)/signoff_1ghz
SIGNOFF_OUT ?= $(SIGNOFF_800MHZ_OUT)
SIGNOFF_CONFIG ?= signoff/$(SIGNOFF_800MHZ).toml
OWN_CHECKS := scan-check xcheck vt-check hold-cells spare-check
signoff-own: SCAN_STAGE = 6_final
TILES := sf_slice sf_slice_compact
LAYOUT_LOGS := build/layouts

.PHONY: signoff layouts signoff-tile signoff-own signoff-800mhz signoff-1ghz signoff-timing
signoff:
	@status=0; \
	$(MAKE) --no-print-directory layouts || status=1; \
	for tile in $(TILES); do \
	  if [ "$$tile" = sf_slice ]; then args="$(SIGNOFF_RELEASE2_ARGS)"; else args="$(SIGNOFF_COMPACT_ARGS)"; fi; \
	  if [ -f $(LAYOUT_LOGS)/$$tile.done ]; then \
	    $(MAKE) --no-print-directory TILE=$$tile SIGNOFF_ARGS="$$args" signoff-tile || status=1; \
	  else echo "$$tile: layout failed, not signed off"; status=1; fi; \
	done; \
	exit $$status

# Synthesis first, then each tile's flow to GDS at its own thread count.
layouts: synth
	@mkdir -p $(LAYOUT_LOGS) && rm -f $(LAYOUT_LOGS)/*.done
	@for tile in $(TILES); do \
	  ( $(MAKE) --no-print-directory TILE=$$tile finish > $(LAYOUT_LOGS)/$$tile.log 2>&1 \
	    && touch $(LAYOUT_LOGS)/$$tile.done ) & \
	done; wait
	@for tile in $(TILES); do \
	  if [ -f $(LAYOUT_LOGS)/$$tile.done ]; then echo "$$tile: layout to GDS"; \
	  else echo "$$tile: layout failed"; tail -20 $(LAYOUT_LOGS)/$$tile.log; fi; \
	done
	@[ $$(ls $(LAYOUT_LOGS)/*.done 2>/dev/null | wc -l) -eq $(words $(TILES)) ]

signoff-tile: $(RESULTS)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-own || status=1; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	$(MAKE) --no-print-directory signoff-800mhz || status=1; \
	$(MAKE) --no-print-directory signoff-1ghz || status=1; \
	$(MAKE) --no-print-directory release-hashes || status=1; \
	exit $$status

signoff-own: $(RESULTS)/6_final.gds handoff handoff-check bump-sources clock-check $(OWN_CHECKS)

signoff-800mhz: $(RESULTS)/6_final.gds
	signoff run signoff/$(SIGNOFF_800MHZ).toml -j 8 --out $(SIGNOFF_800MHZ_OUT) $(SIGNOFF_800MHZ_ARGS)
	$(MAKE) --no-print-directory power-groups SIGNOFF_OUT=$(SIGNOFF_800MHZ_OUT) SIGNOFF_CONFIG=signoff/$(SIGNOFF_800MHZ).toml
	python3 checks/record_equal.py $(SIGNOFF_800MHZ_OUT)/report.json runs/signoff.csv $(SIGNOFF_800MHZ)

signoff-1ghz: $(RESULTS)/6_final.gds $(GRADE_DESIGN)
	signoff run signoff/$(SIGNOFF_1GHZ).toml -j 8 --out $(SIGNOFF_1GHZ_OUT) $(SIGNOFF_1GHZ_ARGS)
	$(MAKE) --no-print-directory power-groups SIGNOFF_OUT=$(SIGNOFF_1GHZ_OUT) SIGNOFF_CONFIG=signoff/$(SIGNOFF_1GHZ).toml
	python3 checks/record_equal.py $(SIGNOFF_1GHZ_OUT)/report.json runs/signoff.csv $(SIGNOFF_1GHZ)

# RELEASED LAYOUT HASHES
# Each tile must come out of the shared scripts unchanged: its globally placed
# database, final DEF and routed netlist at its release settings, with the
# hashes kept in tests/cases/layout_hashes (both tiles from release 3.2's
# record runs). CI compares the placements. A script change that moves a
# tile's layout needs that tile signed off again with --record. The hashes of
# release 3.1's layouts stay beside them and match at its commit only.
HASHES_sf_slice := tests/cases/layout_hashes/release_3_2.sha256
HASHES_sf_slice_compact := tests/cases/layout_hashes/release_3_2_compact.sha256
RELEASE_HASHES := $(HASHES_$(TILE))
HASH_FAULTS := $(BUILD)/hash_faults

.PHONY: release-hashes release-placement-hash release-hashes-faults
release-hashes:
	cd $(RESULTS) && sha256sum -c $(CURDIR)/$(RELEASE_HASHES)

release-placement-hash:
	cd $(RESULTS) && grep " 3_3_place_gp.odb$$" $(CURDIR)/$(RELEASE_HASHES) | sha256sum -c

# Each file copied with one byte more must fail its comparison.
release-hashes-faults:
	@rm -rf $(HASH_FAULTS) && mkdir -p $(HASH_FAULTS)
	@while read -r hash file; do \
	  cp $(RESULTS)/$$file $(HASH_FAULTS)/$$file && printf '\n' >> $(HASH_FAULTS)/$$file; \
	  if (cd $(HASH_FAULTS) && echo "$$hash  $$file" | sha256sum -c --quiet) > /dev/null 2>&1; \
	  then echo "$(TILE) $$file changed: passed, FAIL"; exit 1; \
	  else echo "$(TILE) $$file changed: comparison failed, as it must"; fi; \
	done < $(RELEASE_HASHES)

# The check must fail on a record with one figure changed.
.PHONY: record-equal-faults
record-equal-faults:
	! python3 checks/record_equal.py $(SIGNOFF_OUT)/report.json tests/cases/checks/record_setup.csv sf_slice \
	  > $(CHECK_DIR)/record_equal_fault.txt
	cat $(CHECK_DIR)/record_equal_fault.txt
	grep -q "^FAIL setup_slack_ns" $(CHECK_DIR)/record_equal_fault.txt

# POWER BY GROUP
# The sign-off's power of each instance in groups that add up to its total,
# with the macros' clock pins taken from their Liberty view and the workload's
# activity.
.PHONY: power-groups power-groups-faults
power-groups:
	@mkdir -p $(CHECK_DIR)
	@python3 checks/power_groups.py $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/report.json \
	  $(RESULTS)/6_final.v $(CHECK_DIR)/power_groups_$(notdir $(SIGNOFF_CONFIG:.toml=)).rst \
	  --macro-liberty $(SIGNOFF_OUT)/power/macro0.lib --activity $(SIGNOFF_OUT)/activity/activity.tcl \
	  --config $(SIGNOFF_CONFIG)

# A small block that passes as it stands, then with one flip-flop's power
# raised by 0.1 mW, and with its macro named as the withdrawn 256x256.
POWER_CASES := tests/cases/checks/power_groups
power_case = python3 checks/power_groups.py $(POWER_CASES)/$(1).tsv $(POWER_CASES)/report.json $(POWER_CASES)/block.v \
  > $(CHECK_DIR)/power_$(1).txt

power-groups-faults:
	@mkdir -p $(CHECK_DIR)
	@$(call power_case,instances) || { cat $(CHECK_DIR)/power_instances.txt; echo "power-groups failed on the good block"; exit 1; }
	@! $(call power_case,wrong_total) || { echo "power-groups passed a wrong total"; exit 1; }
	@grep -E "^(FAIL|power-groups)" $(CHECK_DIR)/power_wrong_total.txt
	@grep -q "^FAIL the power file holds 2.431 mW" $(CHECK_DIR)/power_wrong_total.txt
	@! $(call power_case,withdrawn) || { echo "power-groups passed the withdrawn macro"; exit 1; }
	@grep -E "^(FAIL|power-groups)" $(CHECK_DIR)/power_withdrawn.txt
	@grep -q "^FAIL u_bank.u_macro: cell fakeram_256x256 is in no group" $(CHECK_DIR)/power_withdrawn.txt

# Between layouts: slack and electrical limits only.
signoff-timing: $(RESULTS)/6_final.gds $(GRADE_DESIGN)
	signoff run signoff/$(SIGNOFF_1GHZ).toml -j 8 --only slack,electrical --out $(TILE_SIGNOFF_DIR)/signoff_timing_1ghz
	signoff run signoff/$(SIGNOFF_800MHZ).toml -j 8 --only slack,electrical --out $(TILE_SIGNOFF_DIR)/signoff_timing_800mhz

# ROUTED PICTURE
route-picture: $(BUILD)/route.png
# The spare clusters are outlined in white.
$(BUILD)/route.png: $(RESULTS)/6_final.gds flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def IMAGE=$(BUILD)/route_full.png WIDTH=900 \
	  MARKS=$(BUILD)/spare_marks.txt PLATFORM_DIR=$(PLATFORM_COPY) openroad -no_splash -exit flow/scripts/picture.tcl \
	  > $(BUILD)/route_picture.log 2>&1 || (tail -20 $(BUILD)/route_picture.log; exit 1)
	test -s $(BUILD)/spare_marks.txt
	convert $(BUILD)/route_full.png -fill none -stroke white -strokewidth 3 -draw "$$(tr '\n' ' ' < $(BUILD)/spare_marks.txt)" \
	  -colors 16 PNG8:$@

# CONGESTION MAP
# The global route's database as DEF, its cells' density in 5 um bins and,
# where the route ended with overflow, the router's markers, for judging a
# floorplan at the global route. Without overflow the report may still hold
# markers of an earlier pass, so none are drawn.
congestion-map: $(BUILD)/congestion.png
$(BUILD)/congestion.png: $(RESULTS)/5_1_grt.odb flow/scripts/congestion_map.py
	LAYOUT=$(RESULTS)/5_1_grt.odb DEF=$(BUILD)/5_1_grt.def $(call layout,flow/scripts/layout_def.tcl,$(BUILD)/congestion_def.log)
	if grep -q "$(OVERFLOW_MESSAGES)" $(ORFS_LOGS)/5_1_grt.log; then report=$(BUILD)/orfs/reports/asap7/sf_slice/base/congestion.rpt; \
	  else report=/dev/null; fi; \
	python3 flow/scripts/congestion_map.py $(BUILD)/5_1_grt.def $$report $(BUILD)/congestion.ppm --lef $(PLATFORM_COPY)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_COPY)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_COPY)/lef/fakeram_256x128.lef
	convert $(BUILD)/congestion.ppm -colors 32 PNG8:$@

# CI FLOW
# Through placement, then the checks that stop a landing: unconstrained
# endpoints, constraints that match nothing, illegal macros, open supplies.
FLOW_CHECKS = PLACED=$(RESULTS)/3_place.odb PLATFORM_DIR=$(PLATFORM_COPY) $(LAYOUT_SCRIPT) flow/scripts/flow_checks.tcl

ci-flow: $(RESULTS)/3_place.odb
	for mode in func shift; do \
	  MODE_SDC=constraints/$$mode.sdc $(FLOW_CHECKS) > $(BUILD)/flow_checks_$$mode.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|Flow checks)" $(BUILD)/flow_checks_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

# The checks must fail on each kind of fault, and the floorplan's outline step
# on a synthesized area that overfills the frozen core.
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
	mkdir -p $(BUILD)/outline_fault
	! SYNTHESIZED=$(RESULTS)/1_synth.odb CONFIG=flow/tiles/$(TILE).mk REPORTS_DIR=$(BUILD)/outline_fault \
	  $(LAYOUT_SCRIPT) tests/cases/outline/oversize.tcl > $(BUILD)/outline_fault/outline.log 2>&1
	grep -E "^added|over the limit" $(BUILD)/outline_fault/outline.log

# EQUIVALENCE
# The last netlist of the CI flow against the RTL; make equivalence-final
# proves the routed netlist of the hand-off the same way.
EQ_LAYOUT ?= $(RESULTS)/3_place.odb
RENAMES ?=
$(EQ_DIR)/net/sf_slice.v: $(EQ_LAYOUT) flow/scripts/equivalence_netlist.tcl
	mkdir -p $(EQ_DIR)/net
	PLACED=$(EQ_LAYOUT) NETLIST=$@ PLATFORM_DIR=$(PLATFORM_COPY) RENAMES=$(RENAMES) \
	  $(call layout,flow/scripts/equivalence_netlist.tcl,$(EQ_DIR)/net/netlist.log)

equivalence: equivalence-run

.PHONY: equivalence-final equivalence-final-faults
equivalence-final: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equivalence-run EQ_DIR=$(BUILD)/equivalence_final EQ_LAYOUT=$(RESULTS)/6_final.odb

# The proof must fail on the routed netlist with its first XOR2 turned into an
# XNOR2.
EQ_FAULT_DIR := $(BUILD)/equivalence_fault
equivalence-final-faults: $(RESULTS)/6_final.gds
	rm -rf $(EQ_FAULT_DIR)
	$(MAKE) --no-print-directory EQ_DIR=$(EQ_FAULT_DIR) EQ_LAYOUT=$(RESULTS)/6_final.odb $(EQ_FAULT_DIR)/net/sf_slice.v
	sed -i '0,/ XOR2x2_ASAP7_75t_L /s// XNOR2x2_ASAP7_75t_L /' $(EQ_FAULT_DIR)/net/sf_slice.v
	grep -q -m1 " XNOR2x2_ASAP7_75t_L " $(EQ_FAULT_DIR)/net/sf_slice.v
	! $(MAKE) --no-print-directory equivalence-run EQ_DIR=$(EQ_FAULT_DIR) EQ_LAYOUT=$(RESULTS)/6_final.odb \
	  > $(EQ_FAULT_DIR)/run.log 2>&1
	grep "^EQUIVALENCE FAIL" $(EQ_FAULT_DIR)/run.log

# EARLY SIGN-OFF
# The grades that the tile's settings name, on its placed DEF.
early: $(RESULTS)/3_place.odb $(GRADE_DESIGN)
	@status=0; for config in $(TILE_EARLY); do \
	  signoff run signoff/$$config.toml --early $(RESULTS)/3_place.def --out $(TILE_SIGNOFF_DIR)/early_$$config \
	    || status=1; \
	done; exit $$status

# FLOORPLAN AND SCAN CHECK
FP_CONFIG := flow/config.mk flow/tiles/$(TILE).mk
FPCHECK = SYNTHESIZED=$(RESULTS)/1_synth.odb PLACED=$(RESULTS)/3_place.odb $(LAYOUT_SCRIPT) tests/cases/fpcheck/fpcheck.tcl

fpcheck: $(RESULTS)/3_place.odb
	CONFIG="$(FP_CONFIG)" $(FPCHECK) > $(BUILD)/fpcheck.log 2>&1; status=$$?; \
	  grep -E "^(chain|utilization|spares|FAIL|FPCHECK)" $(BUILD)/fpcheck.log; exit $$status

# The check must fail on a turned macro, on a wrong routing layer, on a spare
# cluster moved off its lattice point and on a spare cluster deleted.
fpcheck-faults: $(RESULTS)/3_place.odb
	! CONFIG="$(FP_CONFIG)" PATCH=tests/cases/fpcheck/turned_macro.tcl $(FPCHECK) > $(BUILD)/fpcheck_turned.log 2>&1
	grep -E "^(FAIL|FPCHECK)" $(BUILD)/fpcheck_turned.log
	! CONFIG="tests/cases/fpcheck/wrong_layer.mk $(FP_CONFIG)" $(FPCHECK) > $(BUILD)/fpcheck_layer.log 2>&1
	grep -E "^(FAIL|FPCHECK)" $(BUILD)/fpcheck_layer.log
	! CONFIG="$(FP_CONFIG)" PATCH=tests/cases/fpcheck/moved_cluster.tcl $(FPCHECK) > $(BUILD)/fpcheck_moved.log 2>&1
	grep -E "^(FAIL|FPCHECK)" $(BUILD)/fpcheck_moved.log
	grep -q "^FAIL spare cluster spare_r1c5 has its centre" $(BUILD)/fpcheck_moved.log
	! CONFIG="$(FP_CONFIG)" PATCH=tests/cases/fpcheck/missing_cluster.tcl $(FPCHECK) > $(BUILD)/fpcheck_missing.log 2>&1
	grep -E "^(FAIL|FPCHECK)" $(BUILD)/fpcheck_missing.log
	grep -q "^FAIL spare cluster spare_r2c4 is missing" $(BUILD)/fpcheck_missing.log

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

# MACRO BENCH
# The testbench judges the macro writes at the ports, in its cases run. The
# monitor in tests/cases/bench judges them at the macros' pins under every run
# of the testbench: bound into each bank, it checks that a macro is clocked only
# in cycles with its chip enable, that a read takes both macros and that no
# write leaves its row as it was, unless the row held a way with an error,
# which must be written. A run passes only with the testbench's own
# verdict and all four banks watched without an error.
MACRO_MONITOR := tests/cases/bench/sf_macro_pkg.sv tests/cases/bench/sf_macro_monitor.sv
MACRO_BENCH_DIR := build/macro_bench

# $(call monitor_list,DESIGN,LIST) writes the testbench's file list with the monitor, for the sources that DESIGN names
monitor_list = python3 -c 'import json, sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
  $(1) > $(2) && printf '%s\n' $(SIM_CELLS) $(MACRO_MONITOR) >> $(2)

# $(call monitor_passed,LOG)
monitor_passed = [ "$$(grep '^BENCH' $(1) | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1) && \
  grep -q '^MACRO PINS 4 of 4 banks watched' $(1)

.PHONY: macro-bench
macro-bench: $(SIM_DIR)/runs.txt
	@rm -rf $(MACRO_BENCH_DIR) && mkdir -p $(MACRO_BENCH_DIR)
	@$(call monitor_list,design.json,$(MACRO_BENCH_DIR)/pins.f)
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(call sim_list_run,$(MACRO_BENCH_DIR)/pins.f,sf_tb,$$args,$(MACRO_BENCH_DIR)/$$name.log); \
	  if $(call monitor_passed,$(MACRO_BENCH_DIR)/$$name.log); then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-28s %s  %s\n' "$$name" $$result "$$(grep -m1 '^MACRO PINS' $(MACRO_BENCH_DIR)/$$name.log)"; \
	done < $(SIM_DIR)/runs.txt; exit $$status

# HAND MUTANTS
# Faults put by hand into the second dirty acknowledgement's logic and into the
# macro clock gates and stage W's macro writes, one patch each in
# tests/cases/hand_mutants, applied to copies of rtl/ and tb/. On the sources
# the testbench's run below must pass alone and with the pin monitor. Every
# mutant must fail the testbench alone, or else the monitor, and only one that
# changes no port, but only the macros' clocks or writes, may be left to the
# monitor. A mutant that does not apply, or runs that end without a verdict,
# fail the target.
HAND_MUTANTS := $(sort $(wildcard tests/cases/hand_mutants/*.patch))
HAND_MUTANT_RUN := +test=cases
HAND_MUTANT_DIR := build/hand_mutants

.PHONY: hand-mutants
hand-mutants:
	@rm -rf $(HAND_MUTANT_DIR) && mkdir -p $(HAND_MUTANT_DIR)/sources
	@$(call bench_copy_run,design.json,$(HAND_MUTANT_DIR)/sources,$(HAND_MUTANT_RUN)); \
	$(call monitor_list,design.json,$(HAND_MUTANT_DIR)/sources/pins.f) && \
	$(call sim_list_run,$(HAND_MUTANT_DIR)/sources/pins.f,sf_tb,$(HAND_MUTANT_RUN),$(HAND_MUTANT_DIR)/sources/pins.log); \
	if grep -q "^BENCH PASS" $(HAND_MUTANT_DIR)/sources/bench.log && ! grep -q "BENCH FAIL" $(HAND_MUTANT_DIR)/sources/bench.log && \
	  $(call monitor_passed,$(HAND_MUTANT_DIR)/sources/pins.log); \
	then echo "sources: pass"; else echo "sources: FAIL, so no mutant can be judged"; exit 1; fi
	@ports=0; pins=0; survived=0; broken=0; \
	for patch in $(HAND_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  work=$(HAND_MUTANT_DIR)/$$name; \
	  mkdir -p $$work && cp -r rtl tb $$work/; \
	  if ! patch -s -d $$work -p1 < $$patch > $$work/patch.log 2>&1; then \
	    echo "$$name: did not apply, FAIL"; broken=$$((broken + 1)); continue; \
	  fi; \
	  python3 checks/design_copy.py design.json $$work > $$work/design.json; \
	  $(call bench_copy_run,$$work/design.json,$$work,$(HAND_MUTANT_RUN)); \
	  if grep -q "BENCH FAIL" $$work/bench.log; then \
	    echo "$$name: caught by the testbench ($$(grep -m1 'BENCH FAIL' $$work/bench.log | cut -c 12-140))"; ports=$$((ports + 1)); \
	    continue; \
	  elif ! grep -q "^BENCH PASS" $$work/bench.log; then \
	    echo "$$name: no verdict from the testbench, FAIL"; broken=$$((broken + 1)); continue; \
	  fi; \
	  $(call monitor_list,$$work/design.json,$$work/pins.f) && \
	  $(call sim_list_run,$$work/pins.f,sf_tb,$(HAND_MUTANT_RUN),$$work/pins.log); \
	  if grep -q "BENCH FAIL" $$work/pins.log; then \
	    echo "$$name: caught only by the pin monitor ($$(grep -m1 'BENCH FAIL' $$work/pins.log | cut -c 12-140))"; pins=$$((pins + 1)); \
	  elif $(call monitor_passed,$$work/pins.log); then \
	    echo "$$name: SURVIVED"; survived=$$((survived + 1)); \
	  else \
	    echo "$$name: no verdict from the pin monitor, FAIL"; broken=$$((broken + 1)); \
	  fi; \
	done; \
	echo "HAND MUTANTS: $$((ports + pins)) caught, $$ports by the testbench and $$pins only by the pin monitor, $$survived survived, $$broken without a verdict, of $(words $(HAND_MUTANTS))"; \
	[ $$survived -eq 0 ] && [ $$broken -eq 0 ] && [ $$ports -gt 0 ]

# EMPTY ACK_DIRTY MUTANTS
# Faults put by hand into the response input's handling of an ACK_DIRTY that
# names no cluster, one patch each in tests/cases/empty_ack_mutants, applied to
# copies of rtl/ and tb/. The cases run must pass on the sources and fail on
# every mutant. A mutant that does not apply, or a run that ends without a
# verdict, fails the target.
EMPTY_ACK_MUTANTS := $(sort $(wildcard tests/cases/empty_ack_mutants/*.patch))
EMPTY_ACK_RUN := +test=cases
EMPTY_ACK_DIR := build/empty_ack_mutants

.PHONY: empty-ack-mutants
empty-ack-mutants:
	@test -n "$(EMPTY_ACK_MUTANTS)" || (echo "no mutant patches in tests/cases/empty_ack_mutants"; exit 1)
	@rm -rf $(EMPTY_ACK_DIR) && mkdir -p $(EMPTY_ACK_DIR)/sources
	@$(call bench_copy_run,design.json,$(EMPTY_ACK_DIR)/sources,$(EMPTY_ACK_RUN)); \
	if grep -q "^BENCH PASS" $(EMPTY_ACK_DIR)/sources/bench.log && ! grep -q "BENCH FAIL" $(EMPTY_ACK_DIR)/sources/bench.log; \
	then echo "sources: pass"; else echo "sources: FAIL, so no mutant can be judged"; exit 1; fi
	@caught=0; survived=0; broken=0; \
	for patch in $(EMPTY_ACK_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  work=$(EMPTY_ACK_DIR)/$$name; \
	  mkdir -p $$work && cp -r rtl tb $$work/; \
	  if ! patch -s -d $$work -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > $$work/patch.log 2>&1; then \
	    echo "$$name: did not apply, FAIL"; broken=$$((broken + 1)); continue; \
	  fi; \
	  python3 checks/design_copy.py design.json $$work > $$work/design.json; \
	  $(call bench_copy_run,$$work/design.json,$$work,$(EMPTY_ACK_RUN)); \
	  if grep -q "BENCH FAIL" $$work/bench.log; then \
	    echo "$$name: caught ($$(grep -m1 'BENCH FAIL' $$work/bench.log | cut -c 12-140))"; caught=$$((caught + 1)); \
	  elif grep -q "^BENCH PASS" $$work/bench.log; then \
	    echo "$$name: SURVIVED"; survived=$$((survived + 1)); \
	  else \
	    echo "$$name: no verdict, FAIL"; broken=$$((broken + 1)); \
	  fi; \
	done; \
	echo "EMPTY ACK MUTANTS: $$caught caught, $$survived survived, $$broken without a verdict, of $(words $(EMPTY_ACK_MUTANTS))"; \
	[ $$survived -eq 0 ] && [ $$broken -eq 0 ] && [ $$caught -gt 0 ]

# SATURATION MUTANTS
# Faults put by hand into the saturation and the clearing of PROTO_ERR,
# ECC_CORR and ECC_UNCORR, one patch each in tests/cases/saturation_mutants,
# applied to copies of rtl/ and tb/. The registers run, which takes every
# counter to saturation, must pass on the sources and fail on every mutant. A
# mutant that does not apply, or a run that ends without a verdict, fails the
# target.
SATURATION_MUTANTS := $(sort $(wildcard tests/cases/saturation_mutants/*.patch))
SATURATION_RUN := +test=registers
SATURATION_DIR := build/saturation_mutants

.PHONY: saturation-mutants
saturation-mutants:
	@test -n "$(SATURATION_MUTANTS)" || (echo "no mutant patches in tests/cases/saturation_mutants"; exit 1)
	@rm -rf $(SATURATION_DIR) && mkdir -p $(SATURATION_DIR)/sources
	@$(call bench_copy_run,design.json,$(SATURATION_DIR)/sources,$(SATURATION_RUN)); \
	if grep -q "^BENCH PASS" $(SATURATION_DIR)/sources/bench.log && ! grep -q "BENCH FAIL" $(SATURATION_DIR)/sources/bench.log; \
	then echo "sources: pass"; else echo "sources: FAIL, so no mutant can be judged"; exit 1; fi
	@caught=0; survived=0; broken=0; \
	for patch in $(SATURATION_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  work=$(SATURATION_DIR)/$$name; \
	  mkdir -p $$work && cp -r rtl tb $$work/; \
	  if ! patch -s -d $$work -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > $$work/patch.log 2>&1; then \
	    echo "$$name: did not apply, FAIL"; broken=$$((broken + 1)); continue; \
	  fi; \
	  python3 checks/design_copy.py design.json $$work > $$work/design.json; \
	  $(call bench_copy_run,$$work/design.json,$$work,$(SATURATION_RUN)); \
	  if grep -q "BENCH FAIL" $$work/bench.log; then \
	    echo "$$name: caught ($$(grep -m1 'BENCH FAIL' $$work/bench.log | cut -c 12-140))"; caught=$$((caught + 1)); \
	  elif grep -q "^BENCH PASS" $$work/bench.log; then \
	    echo "$$name: SURVIVED"; survived=$$((survived + 1)); \
	  else \
	    echo "$$name: no verdict, FAIL"; broken=$$((broken + 1)); \
	  fi; \
	done; \
	echo "SATURATION MUTANTS: $$caught caught, $$survived survived, $$broken without a verdict, of $(words $(SATURATION_MUTANTS))"; \
	[ $$survived -eq 0 ] && [ $$broken -eq 0 ] && [ $$caught -gt 0 ]

# CONTINUOUS INTEGRATION
# Every step runs, so one failure does not hide another; the last line counts
# them. The two tiles' flows to placement run side by side first, each at its
# own thread count; the steps named TILE:STEP run on that tile.
CI_STEPS := ci-signoff empty-ack-mutants saturation-mutants macro-bench hand-mutants \
  sf_slice:release-placement-hash sf_slice:ci-flow sf_slice:ci-flow-faults sf_slice:equivalence sf_slice:early \
  sf_slice:fpcheck sf_slice:fpcheck-faults \
  sf_slice_compact:release-placement-hash sf_slice_compact:ci-flow sf_slice_compact:equivalence \
  sf_slice_compact:early sf_slice_compact:fpcheck sf_slice_compact:fpcheck-faults

.PHONY: ci ci-signoff ci-layouts
ci:
	@passed=0; failed=0; \
	echo "ci: ci-layouts"; \
	if $(MAKE) --no-print-directory ci-layouts; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: ci-layouts failed"; fi; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  case $$step in *:*) tile=$${step%%:*}; target=$${step#*:};; *) tile=$(TILE); target=$$step;; esac; \
	  if $(MAKE) --no-print-directory TILE=$$tile $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-layouts: synth
	@mkdir -p $(LAYOUT_LOGS)
	@status=0; pids=""; \
	for tile in $(TILES); do \
	  $(MAKE) --no-print-directory TILE=$$tile place > $(LAYOUT_LOGS)/ci_$$tile.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for tile in $(TILES); do grep -E "^(Outline|Region|Taps)" $(LAYOUT_LOGS)/ci_$$tile.log | sed "s/^/$$tile: /"; done; \
	[ $$status -eq 0 ] || { tail -30 $(LAYOUT_LOGS)/ci_*.log; exit 1; }

ci-signoff: $(GRADE_DESIGN)
	signoff run signoff/sf_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/signoff
	signoff run signoff/sf_slice_1ghz.toml -j $(THREADS) --only lock,design,bench --out build/ci/signoff_1ghz
	signoff run signoff/sf_slice_compact.toml -j $(THREADS) --only lock,design --out build/ci/signoff_compact
	signoff run signoff/sf_slice_compact_1ghz.toml -j $(THREADS) --only lock,design --out build/ci/signoff_compact_1ghz


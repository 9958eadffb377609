# RELEASE 1.4
# A metal-only fix on release 1.3's routed database, which make still rebuilds
# from rtl/, tb/ and the flow. The fix's gates go on spare cells, only the nets
# whose pins change are routed again, and every other cell and wire is kept.
ECO_MAP := $(ECO)/map
ECO_RESULTS := $(ECO)/orfs/results/asap7/sf_slice/base
ECO_LOGS := $(ECO)/orfs/logs/asap7/sf_slice/base
ORFS_ECO = $(patsubst WORK_HOME=%,WORK_HOME=$(abspath $(ECO))/orfs,$(ORFS))

# A make of the flow's targets with the patched RTL keeps its stage stamps in
# a scratch folder and takes the platform copy as it stands, so that nothing
# of release 1.3 is restamped or copied again.
ECO_APART = STAMPS=$(ECO)/scratch_stamps -o $(PLATFORM_COPY)/copied -o $(SYNTH_DIR)/sf_slice.v \
  -o $(RESULTS)/6_final.gds -o $(RESULTS)/6_final.odb

.PHONY: eco-map eco-route eco-finish eco-equivalence-mapped eco-equivalence

# STAMPS
# As for the flow's stages: a stage runs again when its inputs' content changes.
$(ECO_RTL_FILES): $(ECO_SRC)/design.json ;
$(ECO_STAMPS)/synth: $(STAMPS)/platform $(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl
$(ECO_STAMPS)/%: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO stage $*: inputs changed"; fi

# MAPPING
# The gates of the fix on the nearest free spares, with the table of the used
# spares and the list of nets whose pins changed.
$(ECO_STAMPS)/map: $(STAMPS)/finish eco/map_spares.tcl
$(ECO_STAMPS)/route: $(ECO_STAMPS)/map eco/route_changed.tcl eco/splice_def.py
$(ECO_STAMPS)/finish: $(ECO_STAMPS)/route eco/load_def.tcl $(FINISH_INPUTS)

eco-map: $(ECO_MAP)/mapped.def
$(ECO_MAP)/mapped.odb $(ECO_MAP)/mapping.tsv $(ECO_MAP)/changed_nets.txt $(ECO_MAP)/registers.txt: $(ECO_MAP)/mapped.def
$(ECO_MAP)/mapped.def: $(ECO_STAMPS)/map | $(RESULTS)/6_final.gds
	rm -rf $(ECO_MAP) && mkdir -p $(ECO_MAP)
	LAYOUT=$(RESULTS)/6_final.odb OUT=$(ECO_MAP) $(call layout,eco/map_spares.tcl,$(ECO_MAP)/map.log)
	grep -E "^ECO (MAP|TIE)" $(ECO_MAP)/map.log | tail -8

# The mapped netlist against the patched RTL, before any routing, with the
# stages of release 1.3's synthesis, whose gates the fix keeps.
eco-equivalence-mapped: $(ECO_MAP)/mapped.odb $(ECO_SYNTH_DIR)/sf_slice.v
	rm -rf $(ECO)/equivalence_mapped/net
	$(MAKE) --no-print-directory equivalence-run EQ_DIR=$(ECO)/equivalence_mapped EQ_LAYOUT=$(ECO_MAP)/mapped.odb \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) RENAMES=$(ECO_MAP)/registers.txt $(ECO_APART) \
	  -o $(ECO_MAP)/mapped.odb

# The check must fail with the two registers' names swapped between the
# channels' spare flip-flops.
.PHONY: eco-equivalence-faults
eco-equivalence-faults: $(ECO_MAP)/mapped.odb $(ECO_SYNTH_DIR)/sf_slice.v
	rm -rf $(ECO)/equivalence_swapped && mkdir -p $(ECO)/equivalence_swapped
	awk 'NR == FNR { name[FNR] = $$2; next } { print $$1, name[3 - FNR] }' $(ECO_MAP)/registers.txt $(ECO_MAP)/registers.txt \
	  > $(ECO)/equivalence_swapped/registers.txt
	! $(MAKE) --no-print-directory equivalence-run EQ_DIR=$(ECO)/equivalence_swapped EQ_LAYOUT=$(ECO_MAP)/mapped.odb \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) RENAMES=$(ECO)/equivalence_swapped/registers.txt $(ECO_APART) \
	  -o $(ECO_MAP)/mapped.odb > $(ECO)/equivalence_swapped/run.log 2>&1
	grep -E "^EQUIVALENCE" $(ECO)/equivalence_swapped/run.log

# ROUTING
# The changed nets alone, in a scratch session where every other net is
# special, then spliced into the mapped DEF. The route must end clean.
eco-route: $(ECO_MAP)/eco.def
$(ECO_MAP)/eco.def: $(ECO_STAMPS)/route | $(ECO_MAP)/mapped.def
	rm -f $@ $(ECO_MAP)/routed.def
	PLATFORM_DIR=$(PLATFORM_COPY) DEF=$(ECO_MAP)/mapped.def CHANGED_NETS=$(ECO_MAP)/changed_nets.txt OUT=$(ECO_MAP) \
	  THREADS=$(THREADS) $(call layout,eco/route_changed.tcl,$(ECO_MAP)/route.log)
	grep -E "^ECO ROUTE|GRT-0014" $(ECO_MAP)/route.log
	grep -E "$(ROUTE_SUMMARY)" $(ECO_MAP)/route.log | tail -1 | grep -E "$(ROUTE_CLEAN)"
	python3 eco/splice_def.py $(ECO_MAP)/mapped.def $(ECO_MAP)/routed.def $(ECO_MAP)/changed_nets.txt $@

# FINISH
# The spliced DEF goes through the flow's final step and GDS merge, as the
# filled database of a flow of its own.
eco-finish: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: \
  $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/finish | $(ECO_MAP)/eco.def
	rm -rf $(ECO)/orfs && mkdir -p $(ECO_RESULTS)
	PLATFORM_DIR=$(PLATFORM_COPY) DEF=$(ECO_MAP)/eco.def ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  $(call layout,eco/load_def.tcl,$(ECO)/load_def.log)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) do-6_report do-gds

# The routed netlist of the fix against the patched RTL.
eco-equivalence: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_DIR)/sf_slice.v
	rm -rf $(ECO)/equivalence/net
	$(MAKE) --no-print-directory equivalence-run EQ_DIR=$(ECO)/equivalence EQ_LAYOUT=$(ECO_RESULTS)/6_final.odb \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) RENAMES=$(ECO_MAP)/registers.txt $(ECO_APART) \
	  -o $(ECO_RESULTS)/6_final.odb

# CHECKS AND VIEWS OF THE FIX
# The targets of release 1.3 run again with the fix's results and patched RTL,
# and every file of the fix's results is taken as it stands.
ECO_CHECKS := $(ECO)/checks
ECO_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_APART) \
  $(foreach file,6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef 5_3_fillcell.odb,-o $(ECO_RESULTS)/$(file)) \
  $(foreach file,mapped.def mapped.odb mapping.tsv changed_nets.txt registers.txt,-o $(ECO_MAP)/$(file))

.PHONY: handoff handoff-check eco-checks eco-masks signoff-eco eco-picture

# The sub-make takes the fix's results as old, so this rule decides whether
# the views are due.
handoff: build/handoff/sf_slice.gds
build/handoff/sf_slice.gds: $(ECO_RESULTS)/6_final.gds flow/scripts/handoff_views.tcl constraints/func.sdc constraints/shift.sdc
	rm -rf build/handoff
	$(ECO_MAKE) HANDOFF=build/handoff handoff-views

# The fix's views are read as release 1.3's are, and its abstract must be byte
# for byte release 1.3's, and so release 1.1's.
handoff-check: $(ECO_RESULTS)/6_final.gds handoff handoff-base
	$(ECO_MAKE) HANDOFF=build/handoff HANDOFF_CHECK=$(ECO)/handoff_check handoff-check-views
	$(MAKE) --no-print-directory HANDOFF=build/handoff abstract-check -o build/handoff/sf_slice.gds
	cmp $(BUILD)/handoff/sf_slice.lef build/handoff/sf_slice.lef && echo "abstract: equal to release 1.3's"

# The own checks on the fix's database. The routed repair of release 1.3 is
# counted against its database before that repair, which the fix shares.
eco-checks: $(ECO_RESULTS)/6_final.gds $(ECO_SRC)/design.json
	mkdir -p $(ECO_CHECKS)
	cp $(RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/5_3_fillcell.odb
	-$(ECO_MAKE) -k CHECK_DIR=$(ECO_CHECKS) CLOCK_DIR=$(ECO_CHECKS) SCAN_STAGE=6_final VT_STAGES=6_final \
	  SPARE_USED=$(ECO_MAP)/mapping.tsv scan-check xcheck vt-check hold-cells spare-check clock-check; \
	  echo $$? > $(ECO_CHECKS)/status
	test "$$(cat $(ECO_CHECKS)/status)" = 0

# Masks that differ from release 1.3's GDS
eco-masks: $(ECO_RESULTS)/6_final.gds
	python3 eco/mask_diff.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(PLATFORM_COPY)/KLayout/asap7.lyt \
	  > $(ECO)/masks.txt
	tail -1 $(ECO)/masks.txt

# TIMING OF THE NEW PATHS
# Through each changed net, estimated on the mapped database from the spares'
# places before routing, at SS for setup and FF for hold.
ECO_TIMING := $(ECO)/timing
new_paths = PLATFORM_DIR=$(PLATFORM_COPY) CORNER=$(1) LAYOUT=$(2) PARASITICS=$(3) MODE_SDC=constraints/func.sdc \
  NETS=$(ECO_MAP)/changed_nets.txt OUT=$(ECO_TIMING)/$(4).tsv $(call layout,eco/new_paths.tcl,$(ECO_TIMING)/$(4).log)

.PHONY: eco-estimate eco-timing
eco-estimate: $(ECO_MAP)/mapped.odb
	mkdir -p $(ECO_TIMING)
	$(call new_paths,SS,$(ECO_MAP)/mapped.odb,placement,estimate_SS)
	$(call new_paths,FF,$(ECO_MAP)/mapped.odb,placement,estimate_FF)

# After both sign-offs: the new paths on the fix's extraction, and every end
# of the fix against release 1.3 at each corner, with the port budgets held to
# release 1.3's reference registers (eco/endpoint_slacks.tcl says why).
endpoint_slacks = PLATFORM_DIR=$(PLATFORM_COPY) CORNER=$(1) LAYOUT=$(2) SPEF=$(3) MODE_SDC=constraints/func.sdc \
  REFERENCE_PINS="$(4)" OUT=$(ECO_TIMING)/$(5).tsv $(call layout,eco/endpoint_slacks.tcl,$(ECO_TIMING)/$(5).log)

eco-timing: eco-estimate
	$(call new_paths,SS,$(ECO_RESULTS)/6_final.odb,$(ECO_SIGNOFF_OUT)/parasitics/SS.spef,routed_SS)
	$(call new_paths,FF,$(ECO_RESULTS)/6_final.odb,$(ECO_SIGNOFF_OUT)/parasitics/FF.spef,routed_FF)
	@status=0; for corner in SS TT FF; do \
	  $(call endpoint_slacks,$$corner,$(RESULTS)/6_final.odb,$(SIGNOFF_OUT)/parasitics/$$corner.spef,,base_$$corner) || exit 1; \
	  references=$$(awk '/^REFERENCE/ { printf "%s {%s} ", $$2, $$3 }' $(ECO_TIMING)/base_$$corner.log); \
	  $(call endpoint_slacks,$$corner,$(ECO_RESULTS)/6_final.odb,$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef,$$references,eco_$$corner) \
	    || exit 1; \
	  python3 eco/endpoint_compare.py $$corner $(ECO_TIMING)/base_$$corner.tsv $(ECO_TIMING)/eco_$$corner.tsv \
	    $(ECO_RESULTS)/6_final.v $(ECO_MAP)/changed_nets.txt $(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef \
	    > $(ECO_TIMING)/compare_$$corner.txt || status=1; \
	  grep -E "^(FAIL|endpoint-compare|$$corner (setup|hold):)|untouched" $(ECO_TIMING)/compare_$$corner.txt; \
	done; exit $$status

# SIGN-OFF OF THE FIX
ECO_SIGNOFF_OUT := build/signoff_eco
signoff-eco: eco-equivalence-mapped eco-equivalence-faults eco-equivalence handoff-check eco-checks eco-masks \
  $(ECO_SYNTH_DIR)/sf_slice.v
	signoff run signoff/sf_slice_eco.toml -j 8 --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(ECO_MAKE) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECK_DIR=$(ECO_CHECKS) power-groups
	$(MAKE) --no-print-directory eco-timing
	python3 checks/record_equal.py $(ECO_SIGNOFF_OUT)/report.json runs/signoff.csv sf_slice_eco

# PICTURE
# The fix's routed layout, with the spare clusters outlined in white and the
# spares that the fix uses in yellow.
eco-picture: $(ECO)/route.png
$(ECO)/route.png: $(ECO_RESULTS)/6_final.gds flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_RESULTS)/6_final.def IMAGE=$(ECO)/route_full.png WIDTH=900 \
	  MARKS=$(ECO)/spare_marks.txt USED=$(ECO_MAP)/mapping.tsv USED_MARKS=$(ECO)/used_marks.txt \
	  PLATFORM_DIR=$(PLATFORM_COPY) openroad -no_splash -exit flow/scripts/picture.tcl \
	  > $(ECO)/route_picture.log 2>&1 || (tail -20 $(ECO)/route_picture.log; exit 1)
	test -s $(ECO)/spare_marks.txt && test -s $(ECO)/used_marks.txt
	convert $(ECO)/route_full.png -colors 16 -fill none -stroke white -strokewidth 3 \
	  -draw "$$(tr '\n' ' ' < $(ECO)/spare_marks.txt)" -stroke yellow -strokewidth 3 \
	  -draw "$$(tr '\n' ' ' < $(ECO)/used_marks.txt)" PNG8:$@

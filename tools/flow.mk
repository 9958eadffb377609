# TOOLS
SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck

# LAYOUT SCRIPTS
# A script of OpenROAD commands run in the router; $(call layout,SCRIPT,LOG)
# keeps its log and shows the end of it on a failure.
LAYOUT_SCRIPT = $(ROUTER) -threads $(THREADS) -exit
layout = $(LAYOUT_SCRIPT) $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)

# MESSAGES
# What the flow reads in the router's logs: the tree's summary, any global
# route overflow, which stops the flow before detailed routing, and the count of
# violations left by detailed routing, which must end at none.
CTS_SUMMARY := ^(Clock tree|Branch)|CTS-0901
OVERFLOW_MESSAGES := GRT-9010
ROUTE_SUMMARY := DRT-0199
ROUTE_CLEAN := DRT-0199.*= 0\.$$

# SYNTHESIS
# Slow-corner libraries, registers kept, clock gates kept, same polarity; the
# stages guide the equivalence check.
$(SYNTH_DIR)/sf_slice.v: $(SYNTH_STAMPS)/synth | $(PLATFORM_COPY)/copied
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(PLATFORM_COPY) constraints/func.sdc $(SYNTH_THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area" $(SYNTH_DIR)/synth.log
	cp constraints/func.sdc $(SYNTH_DIR)/sf_slice.sdc

# CLOCK TREE
# SLVT x12 buffers with an x16 root, no inverters, and skew held to 30 ps, of
# which the tree keeps a share for legalizing and routing.
CTS_ARGS := -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -no_inverters -max_skew 30

# FLOW SCRIPTS
# The stock flow's make with the router; the synthesized files are taken as
# they are (-o), since synthesis runs here and not in the flow.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk SF_TILE=$(TILE) WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
  OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*' \
  CTS_ARGS='$(CTS_ARGS)' HOLD_REPAIR_TCL=$(CURDIR)/tools/hold_repair.tcl BRANCH_ESTIMATE_TCL=$(CURDIR)/tools/branch_estimates.tcl \
  -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

# EQUIVALENCE
# The reference is the RTL without the scan outputs; the candidate is the placed
# netlist written without taps and scan outputs. The checker wants its inputs
# one folder below a real (not linked) working folder.
EQ_DIR = $(BUILD)/eqcheck
EQ_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(realpath $(PLATFORM_COPY))/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(realpath $(PLATFORM_COPY))/lib/NLDM/fakeram_256x128.lib

$(EQ_DIR)/ref/sf_slice.ref.v: $(RTL_FILES) | $(PLATFORM_COPY)/copied
	mkdir -p $(EQ_DIR)/ref
	$(SYNTHESIS) ref --top sf_slice --remove-port scan_out --findings $(EQ_DIR)/ref/findings.txt \
	  $(addprefix --lib ,$(EQ_LIBS)) -o $@ $(RTL_FILES) > $(EQ_DIR)/ref/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref/ref.log; exit 1)

equivalence-run: $(EQ_DIR)/ref/sf_slice.ref.v $(EQ_DIR)/net/sf_slice.v
	rm -rf $(EQ_DIR)/stages && cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/stages
	sed -e 's#@LIBS@#$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))#' -e 's#@THREADS@#$(THREADS)#' \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(realpath $(EQ_DIR)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; \
	  if [ $$status -eq 0 ]; then echo "EQUIVALENCE PASS: $(EQ_LAYOUT) equals the RTL with scan_en at 0"; \
	  else echo "EQUIVALENCE FAIL: $(EQ_LAYOUT) against the RTL, exit $$status"; fi; exit $$status

space := $(subst ,, )
comma := ,

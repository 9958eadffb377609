# SETTINGS
CHECK_DIR ?= build/checks
CHECK_THREADS := 2
CHECK_LAYOUT = timeout 300 $(ROUTER) -threads $(CHECK_THREADS) -exit
CHECK_SIM = timeout 600 poppy sim --threads 1 --build-threads $(CHECK_THREADS) --timescale 1ns/1ps

.PHONY: scan-check scan-check-faults xcheck xcheck-faults vt-check vt-check-faults

# SCAN SHIFT
# The chains are traced in the database, which also writes the netlist for the
# shift. SCAN_STAGE=6_final runs it on the routed design.
SCAN_STAGE ?= 3_place
SCAN_DIR = $(CHECK_DIR)/scan_$(SCAN_STAGE)

define scan_trace
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@DATABASE=$(RESULTS)/$(SCAN_STAGE).odb OUT=$(SCAN_DIR) $(CHECK_LAYOUT) checks/scan_chains.tcl \
	  > $(SCAN_DIR)/chains.log 2>&1 || (grep -E "^(FAIL|Error|\[ERROR)" $(SCAN_DIR)/chains.log; \
	  echo "scan-check: chains not traced: FAIL"; exit 1)
	@python3 checks/scan_prepare.py $(SCAN_DIR) $(PLATFORM_COPY)/verilog/stdcell \
	  || (echo "scan-check: no cell models: FAIL"; exit 1)
endef

# $(call scan_shift,NETLIST,LOG)
scan_shift = status=0; $(CHECK_SIM) --top scan_tb -nospecify +incdir+$(SCAN_DIR) checks/scan_tb.sv $(1) \
  $(SCAN_DIR)/cells.v tb/fakeram_256x128.sv > $(2) 2>&1 || status=$$?; \
  python3 checks/scan_report.py $(SCAN_DIR) $(2) --status $$status

scan-check: $(RESULTS)/$(SCAN_STAGE).odb | $(PLATFORM_COPY)/copied
	$(scan_trace)
	@$(call scan_shift,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/shift.log)

# Chains 3 and 4 trade one link, and one link of chain 5 is cut.
scan-check-faults: $(RESULTS)/$(SCAN_STAGE).odb | $(PLATFORM_COPY)/copied
	$(scan_trace)
	@for fault in swap:3 cut:5; do \
	  name=$${fault%:*}; chain=$${fault#*:}; \
	  python3 tests/cases/checks/scan_fault.py $$name $(SCAN_DIR) $(SCAN_DIR)/netlist_$$name.v || exit 1; \
	  ( $(call scan_shift,$(SCAN_DIR)/netlist_$$name.v,$(SCAN_DIR)/shift_$$name.log) ) > $(SCAN_DIR)/report_$$name.txt; \
	  status=$$?; echo "$$name:"; cat $(SCAN_DIR)/report_$$name.txt; \
	  [ $$status -ne 0 ] && grep -q "^FAIL chain $$chain:" $(SCAN_DIR)/report_$$name.txt \
	    || { echo "scan-check did not fail on chain $$chain with the $$name fault"; exit 1; }; \
	done

# FOUR-STATE RESET
XCHECK_DIR := $(CHECK_DIR)/xcheck

# $(call xcheck_run,FILE_LIST,LOG)
xcheck_run = status=0; $(CHECK_SIM) --top xcheck_tb -f $(1) tb/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_L.v \
  checks/xcheck_tb.sv > $(2) 2>&1 || status=$$?; python3 checks/xcheck_report.py $(2) --status $$status

xcheck: $(RTL_FILES)
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(RTL_FILES) > $(XCHECK_DIR)/files.f
	@$(call xcheck_run,$(XCHECK_DIR)/files.f,$(XCHECK_DIR)/sim.log)

# A copy of the RTL in which home_valid's register has lost its reset.
xcheck-faults: $(RTL_FILES)
	@rm -rf $(XCHECK_DIR)_fault && mkdir -p $(XCHECK_DIR)_fault
	@cp -r rtl $(XCHECK_DIR)_fault/
	@patch -s -d $(XCHECK_DIR)_fault -p1 < tests/cases/checks/xcheck_home_valid.patch
	@printf '%s\n' $(addprefix $(XCHECK_DIR)_fault/,$(RTL_FILES)) > $(XCHECK_DIR)_fault/files.f
	@( $(call xcheck_run,$(XCHECK_DIR)_fault/files.f,$(XCHECK_DIR)_fault/sim.log) ) > $(XCHECK_DIR)_fault/report.txt; \
	  status=$$?; cat $(XCHECK_DIR)_fault/report.txt; \
	  [ $$status -ne 0 ] && grep -q "^FAIL unknown in cycle .* home_valid" $(XCHECK_DIR)_fault/report.txt \
	    || { echo "xcheck did not fail on home_valid without its reset"; exit 1; }

# SLVT SHARE
# The placed and the routed design against the specification's limit.
VT_STAGES ?= 3_place 6_final
SLVT_LIMIT ?= 25
VT_DATABASES = $(foreach stage,$(VT_STAGES),$(RESULTS)/$(stage).odb)

# $(call vt_share,LIMIT,LOG) with PATCH set for a patched database
vt_share = DATABASES="$(VT_DATABASES)" SLVT_LIMIT=$(1) $(CHECK_LAYOUT) checks/vt_share.tcl > $(2) 2>&1; \
  status=$$?; grep -E "^(FAIL|vt-check|[0-9]_)" $(2); \
  [ $$status -eq 0 ] || grep -q "^vt-check" $(2) || echo "vt-check: the count stopped: FAIL"

vt-check: $(VT_DATABASES)
	@mkdir -p $(CHECK_DIR)
	@$(call vt_share,$(SLVT_LIMIT),$(CHECK_DIR)/vt.log); exit $$status

# A limit of 1%, and a database with LVT cells swapped for SLVT until the share
# is one cell over a quarter.
vt-check-faults: $(VT_DATABASES)
	@mkdir -p $(CHECK_DIR)
	@$(call vt_share,1,$(CHECK_DIR)/vt_limit.log); [ $$status -ne 0 ] || { echo "vt-check passed a 1% limit"; exit 1; }
	@PATCH=tests/cases/checks/vt_slvt.tcl; export PATCH; $(call vt_share,$(SLVT_LIMIT),$(CHECK_DIR)/vt_patch.log); \
	  [ $$status -ne 0 ] || { echo "vt-check passed a database over the limit"; exit 1; }

# HOLD CELLS
# The routed layout's hold cells by class, with those that the routed repair
# added counted against the database before it, held to release 1.2's limits.
HOLD_STAGE ?= 6_final
HOLD_BEFORE ?= 5_3_fillcell
HOLD_LIMIT_TOTAL ?= 2400
HOLD_LIMIT_SHIFT ?= 800
HOLD_DATABASES = $(RESULTS)/$(HOLD_STAGE).odb $(RESULTS)/$(HOLD_BEFORE).odb

# $(call hold_cells,LOG,LIMITS) with PATCH set for a patched database
hold_cells = DATABASE=$(RESULTS)/$(HOLD_STAGE).odb BEFORE=$(RESULTS)/$(HOLD_BEFORE).odb $(2) \
  $(CHECK_LAYOUT) checks/hold_cells.tcl > $(1) 2>&1; \
  status=$$?; grep -E "^(FAIL|hold|class|shift|register|port|total|routed repair|spare)" $(1); \
  [ $$status -eq 0 ] || grep -q "^hold-cells" $(1) || echo "hold-cells: the count stopped: FAIL"

.PHONY: hold-cells hold-cells-faults
hold-cells: $(HOLD_DATABASES)
	@mkdir -p $(CHECK_DIR)
	@$(call hold_cells,$(CHECK_DIR)/hold_cells.log,HOLD_LIMIT_TOTAL=$(HOLD_LIMIT_TOTAL) HOLD_LIMIT_SHIFT=$(HOLD_LIMIT_SHIFT)); \
	  exit $$status

# A limit of one cell, a hold cell whose net is removed, a buffer of no known
# origin in a shift link, and a spare delay cell renamed out of the spare
# prefix. A spare buffer put into a path between registers must pass, counted
# as a register cell.
hold-cells-faults: $(HOLD_DATABASES)
	@mkdir -p $(CHECK_DIR)
	@$(call hold_cells,$(CHECK_DIR)/hold_limit.log,HOLD_LIMIT_TOTAL=1); \
	  [ $$status -ne 0 ] && grep -q "^FAIL [0-9]* total hold cells are over the limit of 1$$" $(CHECK_DIR)/hold_limit.log \
	    || { echo "hold-cells passed a limit of one cell"; exit 1; }
	@PATCH=tests/cases/checks/hold_cells_cut.tcl; export PATCH; $(call hold_cells,$(CHECK_DIR)/hold_cut.log,); \
	  [ $$status -ne 0 ] && grep -q "^FAIL hold[0-9]* reaches no register or port" $(CHECK_DIR)/hold_cut.log \
	    || { echo "hold-cells counted a hold cell whose net was removed"; exit 1; }
	@PATCH=tests/cases/checks/hold_cells_stray.tcl; export PATCH; $(call hold_cells,$(CHECK_DIR)/hold_stray.log,); \
	  [ $$status -ne 0 ] && grep -q "^FAIL extra_delay is a BUFx2_ASAP7_75t_L of no known origin" $(CHECK_DIR)/hold_stray.log \
	    || { echo "hold-cells passed a buffer of no known origin"; exit 1; }
	@PATCH=tests/cases/checks/hold_cells_spare_renamed.tcl; export PATCH; $(call hold_cells,$(CHECK_DIR)/hold_spare_renamed.log,); \
	  [ $$status -ne 0 ] && grep -q "^FAIL r[0-9]*c[0-9]*_delay_[0-9]* is a HB1xp67_ASAP7_75t_L of no known origin" \
	    $(CHECK_DIR)/hold_spare_renamed.log || { echo "hold-cells did not fail on a spare delay cell renamed out of the prefix"; exit 1; }
	@PATCH=tests/cases/checks/hold_cells_spare_used.tcl; export PATCH; $(call hold_cells,$(CHECK_DIR)/hold_spare_used.log,); \
	  [ $$status -eq 0 ] && grep -q "^spare spare_r[0-9]*c[0-9]*_buf_[0-9]* is in use, counted as a register cell$$" \
	    $(CHECK_DIR)/hold_spare_used.log || { echo "hold-cells did not count a spare buffer in use as a register cell"; exit 1; }

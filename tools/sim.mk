# Simulator command lines for the testbench. The runs and files are read from design.json.

SIM_PERIOD_NS ?= 1.25

# Tracker size of the bench's design. A size other than the default of 32 builds in a folder of its own, and only
# then does the bench hand the size to the design, because a netlist takes no parameter.
BENCH_TRACKER_ENTRIES ?= 32
ifeq ($(BENCH_TRACKER_ENTRIES),32)
SIM_DIR := build/tb
SIM_SIZE :=
else
SIM_DIR := build/tb_entries$(BENCH_TRACKER_ENTRIES)
SIM_SIZE := -GTRACKER_ENTRIES=$(BENCH_TRACKER_ENTRIES) +define+SF_TB_TRACKER_PARAMETER
endif

SIM_CELLS := tb/cells/ICGx1_ASAP7_75t_L.v
SIM_THREADS := 3
SIM_JSON = python3 -c 'import json,sys; d=json.load(open("design.json")); print("\n".join($(1)))'

.PHONY: bench bench-verilator

$(SIM_DIR)/files.f: design.json $(wildcard rtl/*.sv tb/*.sv) $(SIM_CELLS)
	mkdir -p $(SIM_DIR)
	$(call SIM_JSON,d["files"] + d["bench"]["files"]) > $@
	echo $(SIM_CELLS) >> $@

$(SIM_DIR)/runs.txt: design.json
	mkdir -p $(SIM_DIR)
	$(call SIM_JSON,d["bench"]["plusargs"]) > $@

# Four-state runs in poppy
bench: $(SIM_DIR)/files.f $(SIM_DIR)/runs.txt
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_DIR)/files.f --top sf_tb --threads 1 --build-threads $(SIM_THREADS) \
	    --timescale 1ns/1ps $(SIM_SIZE) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy_$$name.log 2>&1; \
	  code=$$?; end=$$(date +%s.%N); \
	  last=$$(grep -v '^poppy:' $(SIM_DIR)/poppy_$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/poppy_$$name.log; then \
	    result=pass; else result=FAIL; status=1; fi; \
	  printf '%-28s %s %6.1f s\n' "$$name" $$result $$(echo "$$end - $$start" | bc); \
	done < $(SIM_DIR)/runs.txt; exit $$status

# Two-state runs in Verilator, as sign-off runs them
$(SIM_DIR)/obj/sf_tb: $(SIM_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sf_tb --timescale 1ns/1ps $(SIM_SIZE) \
	  -f $(SIM_DIR)/files.f -o sf_tb --Mdir $(SIM_DIR)/obj -j $(SIM_THREADS) > $(SIM_DIR)/verilator.log 2>&1

bench-verilator: $(SIM_DIR)/obj/sf_tb $(SIM_DIR)/runs.txt
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/obj/sf_tb $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/verilator_$$name.log 2>&1; \
	  code=$$?; end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/verilator_$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/verilator_$$name.log; then \
	    result=pass; else result=FAIL; status=1; fi; \
	  printf '%-28s %s %6.1f s\n' "$$name" $$result $$(echo "$$end - $$start" | bc); \
	done < $(SIM_DIR)/runs.txt; exit $$status

# ONE RUN ON A COPY
# $(call bench_copy_run,DESIGN,FOLDER,PLUSARGS) runs the bench once in four states on the sources that the
# design.json DESIGN names, and leaves files.f and bench.log in FOLDER. The bench's own lines in the log give the
# verdict, so the caller judges it.
bench_copy_run = python3 -c 'import json, sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
  $(1) > $(2)/files.f && echo $(SIM_CELLS) >> $(2)/files.f && \
  poppy sim -f $(2)/files.f --top sf_tb --threads 1 --build-threads $(SIM_THREADS) --timescale 1ns/1ps $(3) \
  +period_ns=$(SIM_PERIOD_NS) > $(2)/bench.log 2>&1

# RUN OF A FILE LIST
# $(call sim_list_run,LIST,TOP,PLUSARGS,LOG) runs one four-state simulation of the files in LIST under TOP, and
# leaves its output in LOG for the caller to judge.
sim_list_run = poppy sim -f $(1) --top $(2) --threads 1 --build-threads $(SIM_THREADS) --timescale 1ns/1ps $(3) \
  +period_ns=$(SIM_PERIOD_NS) > $(4) 2>&1

# SEED REGRESSION
# The random runs on further seeds, outside CI, four at a time with make -j4. seeds runs them on the RTL and
# seeds-netlist on the routed netlist, whose cells are modelled from the platform's Liberty by Yosys, with the
# clock gate's model from tb/cells. Each run prints one line, and the last line sums them up.

SEED_FIRST := 101
SEED_COUNT := 50
NETLIST_SEED_COUNT := 10
SEED_TESTS := random random_pressure
SEED_PLUSARGS :=
SEED_NETLIST := build/flow/orfs/results/asap7/sf_slice/base/6_final.v
PLATFORM_COPY ?= build/platform/asap7
SEED_LIBERTY = $(foreach kind,AO OA INVBUF SIMPLE SEQ,$(foreach vt,LVT SLVT,\
  $(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_*)))

seed_runs = $(foreach test,$(SEED_TESTS),$(foreach seed,$(shell seq $(SEED_FIRST) $$(($(SEED_FIRST) + $(1) - 1))),\
  $(2)/$(test).$(seed).log))
SEED_LOGS = $(call seed_runs,$(SEED_COUNT),$(SIM_DIR)/seeds)
NETLIST_SEED_LOGS = $(call seed_runs,$(NETLIST_SEED_COUNT),$(SIM_DIR)/netlist_seeds)

.PHONY: seeds seeds-netlist

# One run: its log, and its line of results beside it
define seed_run
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	$(1) +test=$(basename $*) +seed=$(subst .,,$(suffix $*)) $(SEED_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) > $@.part 2>&1; \
	code=$$?; end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $@.part | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $@.part; then \
	  result=pass; else result=FAIL; fi; \
	printf '%-16s seed %-5s %-4s %7.1f s  %s\n' $(basename $*) $(subst .,,$(suffix $*)) $$result \
	  $$(echo "$$end - $$start" | bc) "$$(grep -m1 'BENCH FAIL' $@.part | cut -c1-100)" | tee $(@:.log=.result); \
	mv $@.part $@
endef

define seed_summary
	@sort -k1,1 -k3,3n $(1:.log=.result) > $(2)/results.txt
	@runs=$$(wc -l < $(2)/results.txt); failed=$$(grep -c ' FAIL ' $(2)/results.txt); \
	echo "SEEDS $(3): $$runs runs, $$((runs - failed)) passed, $$failed failed (list in $(2)/results.txt)"; \
	[ $$failed -eq 0 ]
endef

$(SIM_DIR)/seeds/%.log: $(SIM_DIR)/obj/sf_tb
	$(call seed_run,$(SIM_DIR)/obj/sf_tb)

seeds: $(SEED_LOGS)
	$(call seed_summary,$(SEED_LOGS),$(SIM_DIR)/seeds,rtl)

$(SIM_DIR)/netlist/cells.v: $(SEED_LIBERTY)
	mkdir -p $(@D)/liberty
	for lib in $(SEED_LIBERTY); do zcat -f $$lib > $(@D)/liberty/$$(basename $$lib .gz); done
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(SEED_LIBERTY),read_liberty -ignore_miss_func $(@D)/liberty/$(notdir $(lib:.gz=));) write_verilog -noattr $@"

# The netlist is copied as it stands and never named as a prerequisite, because the Makefile's layout rules would
# rebuild it
.PHONY: seed-netlist-copy
seed-netlist-copy:
	test -s $(SEED_NETLIST)
	mkdir -p $(SIM_DIR)/netlist
	cmp -s $(SEED_NETLIST) $(SIM_DIR)/netlist/sf_slice.v || cp $(SEED_NETLIST) $(SIM_DIR)/netlist/sf_slice.v

$(SIM_DIR)/netlist/sf_slice.v: seed-netlist-copy

# SEED_DESIGN names the design.json whose bench runs on the netlist.
SEED_DESIGN ?= design.json

$(SIM_DIR)/netlist/sf_tb: $(SIM_DIR)/netlist/cells.v $(SIM_DIR)/netlist/sf_slice.v $(SEED_DESIGN) $(wildcard tb/*.sv) $(SIM_CELLS)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SEED_DESIGN) > $(@D)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sf_tb --timescale 1ns/1ps \
	  $(@D)/cells.v $(SIM_CELLS) $(@D)/sf_slice.v -f $(@D)/files.f -o sf_tb --Mdir $(@D)/obj -j $(SIM_THREADS) \
	  > $(@D)/verilator.log 2>&1
	cp $(@D)/obj/sf_tb $@

$(SIM_DIR)/netlist_seeds/%.log: $(SIM_DIR)/netlist/sf_tb
	$(call seed_run,$(SIM_DIR)/netlist/sf_tb)

seeds-netlist: $(NETLIST_SEED_LOGS)
	$(call seed_summary,$(NETLIST_SEED_LOGS),$(SIM_DIR)/netlist_seeds,netlist)

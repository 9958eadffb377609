# Simulator command lines for the testbench. The runs and files are read from design.json.

SIM_DIR := build/tb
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
	    --timescale 1ns/1ps $$args +period_ns=1.25 > $(SIM_DIR)/poppy_$$name.log 2>&1; \
	  code=$$?; end=$$(date +%s.%N); \
	  last=$$(grep -v '^poppy:' $(SIM_DIR)/poppy_$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/poppy_$$name.log; then \
	    result=pass; else result=FAIL; status=1; fi; \
	  printf '%-28s %s %6.1f s\n' "$$name" $$result $$(echo "$$end - $$start" | bc); \
	done < $(SIM_DIR)/runs.txt; exit $$status

# Two-state runs in Verilator, as sign-off runs them
$(SIM_DIR)/obj/sf_tb: $(SIM_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sf_tb --timescale 1ns/1ps \
	  -f $(SIM_DIR)/files.f -o sf_tb --Mdir $(SIM_DIR)/obj -j $(SIM_THREADS) > $(SIM_DIR)/verilator.log 2>&1

bench-verilator: $(SIM_DIR)/obj/sf_tb $(SIM_DIR)/runs.txt
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/obj/sf_tb $$args +period_ns=1.25 > $(SIM_DIR)/verilator_$$name.log 2>&1; \
	  code=$$?; end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/verilator_$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/verilator_$$name.log; then \
	    result=pass; else result=FAIL; status=1; fi; \
	  printf '%-28s %s %6.1f s\n' "$$name" $$result $$(echo "$$end - $$start" | bc); \
	done < $(SIM_DIR)/runs.txt; exit $$status

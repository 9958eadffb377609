# ECO SOURCES
# Release 1.4 is a metal-only fix on the 1.3 routed database. Its RTL and bench
# changes stay as patches in eco/, applied here to a copy, so that rtl/ and tb/
# still rebuild the 1.3 database.
ECO ?= build/eco
ifeq ($(strip $(ECO)),)
$(error ECO must name the ECO's build folder)
endif
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: design.json checks/design_copy.py $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 checks/design_copy.py design.json $(ECO_SRC) > $@.part
	mv $@.part $@

# ECO MUTANTS
# Faults put by hand into the new logic of the response input, one patch each
# in tests/cases/eco_mutants, applied to copies of the patched sources. The
# cases run must pass on the patched sources and fail on every mutant. A mutant
# that does not apply, or a run that ends without a verdict, fails the target.
ECO_MUTANTS := $(sort $(wildcard tests/cases/eco_mutants/*.patch))
ECO_MUTANT_RUN := +test=cases
ECO_MUTANT_DIR := $(ECO)/mutants

.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/design.json
	@test -n "$(ECO_MUTANTS)" || (echo "no mutant patches in tests/cases/eco_mutants"; exit 1)
	@rm -rf $(ECO_MUTANT_DIR) && mkdir -p $(ECO_MUTANT_DIR)/patched
	@$(call bench_copy_run,$(ECO_SRC)/design.json,$(ECO_MUTANT_DIR)/patched,$(ECO_MUTANT_RUN)); \
	if grep -q "^BENCH PASS" $(ECO_MUTANT_DIR)/patched/bench.log && ! grep -q "BENCH FAIL" $(ECO_MUTANT_DIR)/patched/bench.log; \
	then echo "patched sources: pass"; else echo "patched sources: FAIL, so no mutant can be judged"; exit 1; fi
	@caught=0; survived=0; broken=0; \
	for patch in $(ECO_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  work=$(ECO_MUTANT_DIR)/$$name; \
	  mkdir -p $$work && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$work/; \
	  if ! patch -s -d $$work -p1 --no-backup-if-mismatch < $$patch > $$work/patch.log 2>&1; then \
	    echo "$$name: did not apply, FAIL"; broken=$$((broken + 1)); continue; \
	  fi; \
	  python3 checks/design_copy.py design.json $$work > $$work/design.json; \
	  $(call bench_copy_run,$$work/design.json,$$work,$(ECO_MUTANT_RUN)); \
	  if grep -q "BENCH FAIL" $$work/bench.log; then \
	    echo "$$name: caught ($$(grep -m1 'BENCH FAIL' $$work/bench.log | cut -c 12-140))"; caught=$$((caught + 1)); \
	  elif grep -q "^BENCH PASS" $$work/bench.log; then \
	    echo "$$name: SURVIVED"; survived=$$((survived + 1)); \
	  else \
	    echo "$$name: no verdict, FAIL"; broken=$$((broken + 1)); \
	  fi; \
	done; \
	echo "ECO MUTANTS: $$caught caught, $$survived survived, $$broken without a verdict, of $(words $(ECO_MUTANTS))"; \
	[ $$survived -eq 0 ] && [ $$broken -eq 0 ] && [ $$caught -gt 0 ]

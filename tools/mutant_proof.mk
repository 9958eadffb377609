# MUTANT PROOF
# A surviving mutant of sign-off's draw, proved equal to the RTL at every
# output from one state, with Yosys's equivalence passes; eqcheck ends without
# an answer on it (tests/cases/mutant_proof/README.rst). MUTANT_PROOF is the
# build folder, and a proof that runs out of MUTANT_PROOF_WALL_S is undecided.
MUTANT_PROOF ?= build/mutant_proof
MUTANT_PROOF_WALL_S ?= 2400
MUTANT_CASES := tests/cases/mutant_proof
MUTANT_MODEL := $(MUTANT_CASES)/macro_write_data.patch $(MUTANT_CASES)/axi_clock_model.patch
PROOF_TOOL := yosys

# COPIES
# $(call mutant_copies,FOLDER,MUTANT,MODEL): under $(MUTANT_PROOF)/FOLDER, the
# RTL and the RTL with MUTANT.patch, both with the patches of MODEL.
define mutant_copies
rm -rf $(MUTANT_PROOF)/$(1)
mkdir -p $(MUTANT_PROOF)/$(1)/reference $(MUTANT_PROOF)/$(1)/work
cp --parents $(RTL_FILES) $(MUTANT_PROOF)/$(1)/reference
for patch in $(3); do patch -s -p1 --fuzz=0 -d $(MUTANT_PROOF)/$(1)/reference < $$patch || exit 1; done
cp -r $(MUTANT_PROOF)/$(1)/reference $(MUTANT_PROOF)/$(1)/mutant
patch -s -p1 --fuzz=0 -d $(MUTANT_PROOF)/$(1)/mutant < $(MUTANT_CASES)/$(2).patch
endef

# PROOF
# $(call mutant_prove,NAME): the first cycles from one state, then the
# induction; the shell variable status holds the tool's exit status.
mutant_prove = status=0; \
  REFERENCE=$(MUTANT_PROOF)/$(1)/reference MUTANT=$(MUTANT_PROOF)/$(1)/mutant SOURCES="$(RTL_FILES)" \
  CELLS=$(MUTANT_CASES)/cells.v EQUIV_ASSERT=$(MUTANT_CASES)/equiv_assert.v \
  UNMATCHED=$(MUTANT_CASES)/mutant_104.unmatched WORK=$(MUTANT_PROOF)/$(1)/work \
  timeout $(MUTANT_PROOF_WALL_S) $(PROOF_TOOL) -q -l $(MUTANT_PROOF)/$(1)/work/proof.log \
  -c $(MUTANT_CASES)/mutant_proof.tcl > $(MUTANT_PROOF)/$(1)/work/messages.txt 2>&1 || status=$$?; \
  grep "^MUTANT PROOF" $(MUTANT_PROOF)/$(1)/work/messages.txt; \
  grep -E "^ERROR|FAIL!| [1-9][0-9]* are unproven" $(MUTANT_PROOF)/$(1)/work/proof.log | head -5

.PHONY: mutant-proof mutant-proof-faults mutant-proof-checker

# Only a finished induction is a pass; a time-out or an unproved point is
# undecided and fails too.
mutant-proof:
	$(call mutant_copies,mutant_104,mutant_104,$(MUTANT_MODEL))
	@$(call mutant_prove,mutant_104); \
	if [ $$status -eq 0 ] && grep -q "^MUTANT PROOF induction: .* points proved" $(MUTANT_PROOF)/mutant_104/work/messages.txt; then \
	  echo "MUTANT PROOF mutant_104: EQUIVALENT"; \
	elif [ -f $(MUTANT_PROOF)/mutant_104/work/counterexample.vcd ]; then \
	  echo "MUTANT PROOF mutant_104: DIFFERS, counterexample in $(MUTANT_PROOF)/mutant_104/work/counterexample.vcd"; exit 1; \
	else \
	  echo "MUTANT PROOF mutant_104: UNDECIDED, exit $$status, see $(MUTANT_PROOF)/mutant_104/work/proof.log"; exit 1; \
	fi

# The proof must fail on a mutant that changes the outputs, with a trace.
mutant-proof-faults:
	$(call mutant_copies,opcode_inverted,opcode_inverted,$(MUTANT_MODEL))
	@$(call mutant_prove,opcode_inverted); \
	if [ $$status -ne 0 ] && [ -s $(MUTANT_PROOF)/opcode_inverted/work/counterexample.vcd ] \
	  && grep -q "model found: FAIL" $(MUTANT_PROOF)/opcode_inverted/work/proof.log; then \
	  echo "MUTANT PROOF opcode_inverted: DIFFERS, counterexample in $(MUTANT_PROOF)/opcode_inverted/work/counterexample.vcd"; \
	  echo "mutant-proof-faults: PASS"; \
	else \
	  echo "MUTANT PROOF opcode_inverted: no counterexample, exit $$status"; echo "mutant-proof-faults: FAIL"; exit 1; \
	fi

# CHECKER ATTEMPT
# The same question for eqcheck: the RTL as the reference, the mutant
# synthesized as the candidate, both with the macro's write data model, in mode
# reset. It ends without an answer (exit 2); the target stays to ask again
# when the checker changes.
MUTANT_CHECKER = $(MUTANT_PROOF)/checker
MUTANT_CHECKER_WALL_S ?= 1800

mutant-proof-checker: | $(PLATFORM_COPY)/copied
	$(call mutant_copies,checker,mutant_104,$(MUTANT_CASES)/macro_write_data.patch)
	mkdir -p $(MUTANT_CHECKER)/ref $(MUTANT_CHECKER)/net
	cd $(MUTANT_CHECKER)/reference && $(SYNTHESIS) ref --top sf_slice $(addprefix --lib ,$(EQ_LIBS)) \
	  -o ../ref/sf_slice.ref.v $(RTL_FILES) > ../ref/ref.log 2>&1 || (tail -20 ../ref/ref.log; exit 1)
	cd $(MUTANT_CHECKER)/mutant && $(SYNTHESIS) $(CURDIR)/tools/synth.tcl ../net \
	  $(realpath $(PLATFORM_COPY)) $(CURDIR)/constraints/func.sdc $(THREADS) $(RTL_FILES) > ../net/synth.log 2>&1 \
	  || (tail -20 ../net/synth.log; exit 1)
	printf '%s\n' "input_paths:" "  - ['ref/sf_slice.ref.v', 'ref/sf_slice.ref.v.boxes']" \
	  "  - ['net/sf_slice.v', 'ref/sf_slice.ref.v.boxes']" "verilog_design1_top: sf_slice" "verilog_design2_top: sf_slice" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]" "mode: reset" "reset: {rst_n: 0, axi_rst_n: 0}" \
	  "reset_cycles: 4" "golden_x: free" "coarse_cells: true" "clock: [clk, axi_clk]" "control_rule: off" \
	  "constants: {scan_en: 0}" "hints: [net/stages]" "budget_wall_s: $(MUTANT_CHECKER_WALL_S)" "threads: $(THREADS)" \
	  "report_json: report.json" "trace_vcd: difference.vcd" > $(MUTANT_CHECKER)/job.yaml
	@cd $$(realpath $(MUTANT_CHECKER)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E "Verdict|diagnosis: no trace" eqcheck.log; \
	  if [ $$status -eq 0 ]; then echo "MUTANT CHECKER mutant_104: EQUIVALENT"; \
	  else echo "MUTANT CHECKER mutant_104: no proof, exit $$status"; fi; exit $$status

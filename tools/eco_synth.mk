# ECO SYNTHESIS
# The patched RTL of release 1.4, with the same script and libraries. Its
# netlist is the sign-off's synthesized netlist of the fix, and its stages
# guide the fix's equivalence check. It stands apart from flow.mk, which is an
# input of the flow's stages.
ECO_SYNTH_DIR = $(ECO)/synth
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_SYNTH_DIR)/sf_slice.v: $(ECO_STAMPS)/synth | $(ECO_SRC)/design.json $(PLATFORM_COPY)/copied
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIS) tools/synth.tcl $(ECO_SYNTH_DIR) $(PLATFORM_COPY) constraints/func.sdc $(THREADS) $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area" $(ECO_SYNTH_DIR)/synth.log

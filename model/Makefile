BUILD := $(abspath $(CURDIR)/../build/model)
RUN := ./run_model.sh

.PHONY: all protocol pipeline deps

all: protocol pipeline

# Victim choice over two ways, a full eviction buffer on one way, and snoops to two clusters.
protocol:
	$(RUN) sf_protocol.m protocol_two_ways $(BUILD)
	$(RUN) sf_protocol.m protocol_one_way $(BUILD) WAYS=1
	$(RUN) sf_protocol.m protocol_three_clusters $(BUILD) CLUSTERS=3 LINES=2 WAYS=1

# Both opcodes on three lines with the entries' second wait, then reads on two lines per set
# with two queue slots, where two evictions serialize back to back and a miss waits for the
# eviction entry. The second run leaves out the second wait to finish within five minutes.
pipeline:
	$(RUN) sf_pipeline.m pipeline $(BUILD)
	$(RUN) sf_pipeline.m pipeline_four_lines $(BUILD) LINES=4 OPCODES=1 HOME_SLOTS=2 ORDER_SLOTS=2 SECOND_WAIT=0

# The model check needs the verifier generator, which the other targets never install.
deps:
	apt-get update
	apt-get install -y rumur

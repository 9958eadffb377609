BUILD := $(abspath $(CURDIR)/../build/model)
RUN := ./run_model.sh

.PHONY: all protocol pipeline

all: protocol pipeline

# Victim choice over two ways, a full eviction buffer on one way, and snoops to two clusters.
protocol:
	$(RUN) sf_protocol.m protocol_two_ways $(BUILD)
	$(RUN) sf_protocol.m protocol_one_way $(BUILD) WAYS=1
	$(RUN) sf_protocol.m protocol_three_clusters $(BUILD) CLUSTERS=3 LINES=2 WAYS=1

pipeline:
	$(RUN) sf_pipeline.m pipeline $(BUILD)

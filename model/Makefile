BUILD := $(abspath $(CURDIR)/../build/model)
RUN := ./run_model.sh

.PHONY: all protocol pipeline

all: protocol pipeline

# Two clusters over two ways, then three clusters sharing one way.
protocol:
	$(RUN) sf_protocol.m protocol_two_clusters $(BUILD)
	$(RUN) sf_protocol.m protocol_three_clusters $(BUILD) CLUSTERS=3 LINES=2 WAYS=1

pipeline:
	$(RUN) sf_pipeline.m pipeline $(BUILD)

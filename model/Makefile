BUILD := $(abspath $(CURDIR)/../build/model)
RUN := ./run_model.sh

.PHONY: all protocol pipeline deps

all: protocol pipeline

# Victim choice over two ways, a full eviction buffer on one way, and snoops to two clusters.
# RD_UNIQUE waits behind a cluster's eviction only on one way, the smallest size. The last
# run takes a cluster's requests through two ports, where a read can pass the cluster's own
# eviction, and it must fail.
protocol:
	$(RUN) sf_protocol.m protocol_two_ways $(BUILD)
	$(RUN) sf_protocol.m protocol_one_way $(BUILD) WAYS=1 LATER_READS=2
	$(RUN) sf_protocol.m protocol_three_clusters $(BUILD) CLUSTERS=3 LINES=2 WAYS=1
	$(RUN) --expect-error $(TWO_PORT_ERRORS) sf_protocol.m protocol_two_ports $(BUILD) CLUSTER_ORDER=0

TWO_PORT_ERRORS := '"inclusion"|home read finds memory stale|"copies hold the latest data"'

# Both opcodes on three lines, and RD_UNIQUE alone on three lines with the entries' second
# wait, where two entries' requests meet a serialization's at the home port. Both opcodes with
# the second wait pass only after about nine minutes. Then reads on two lines per set with two
# queue slots, where two evictions serialize back to back and a miss waits for the eviction
# entry. Four lines with three requests a round finish within five minutes only without the
# second wait, so the last run has the second wait and two requests a round.
FOUR_LINES := LINES=4 OPCODES=1 HOME_SLOTS=2 ORDER_SLOTS=2

pipeline:
	$(RUN) sf_pipeline.m pipeline $(BUILD) SECOND_WAIT=0
	$(RUN) sf_pipeline.m pipeline_second_wait $(BUILD) OPCODES=1
	$(RUN) sf_pipeline.m pipeline_four_lines $(BUILD) $(FOUR_LINES) SECOND_WAIT=0
	$(RUN) sf_pipeline.m pipeline_four_lines_second_wait $(BUILD) $(FOUR_LINES) REQUESTS=2

# The model check needs the verifier generator, which the other targets never install.
deps:
	apt-get update
	apt-get install -y rumur

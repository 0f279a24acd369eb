# Protocol models of the completion unit

BUILD ?= ../build/model
export BUILD

.PHONY: model messages pipeline clean

model: messages pipeline

# Message model: two counters, a two-entry request queue
messages:
	./check.sh completion_messages two-tags yes TAGS=2
	./check.sh completion_messages three-tags no TAGS=3

# Counter bank pipeline, cycle by cycle
pipeline:
	./check.sh counter_pipeline two-tags yes COUNTERS=2 TAGS=2 PENDING=1 SOFTWARE_ACCESS=1
	./check.sh counter_pipeline three-tags yes COUNTERS=2 TAGS=3 PENDING=1 SOFTWARE_ACCESS=0
	./check.sh counter_pipeline three-counters yes COUNTERS=3 TAGS=2 PENDING=2 SOFTWARE_ACCESS=0

clean:
	rm -rf $(BUILD)

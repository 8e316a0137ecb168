# MODEL CHECKING
# Runs outside CI. Each model must pass, and each broken variant (one rule
# switch cleared) must be caught. Verifiers use 4 threads, so they run one at
# a time.

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model

PROTOCOL_SWITCHES := GATE_EJECT DELIVER_GATE ISSUE_GATE COUNT_DELIVERED EJECT_RULE \
  REPLAY_BEFORE_NEW GUEST_WAITS_FOR_RESUME DISCARD_SEES_BUFFER
PIPELINE_SWITCHES := READY_FROM_RESERVATION STOP_WATCHES_LOOKUP STOP_SEES_SAME_CYCLE_COUNT \
  WRITE_AT_READ_EDGE COUNT_ADDS_ALL_CHANGES

.PHONY: model
model:
	$(MODEL_SOURCE)/check_model.sh $(MODEL_BUILD) protocol
	$(MODEL_SOURCE)/check_model.sh $(MODEL_BUILD) pipeline
	for switch in $(PROTOCOL_SWITCHES); do \
	  $(MODEL_SOURCE)/check_model.sh $(MODEL_BUILD) protocol $$switch || exit 1; \
	done
	for switch in $(PIPELINE_SWITCHES); do \
	  $(MODEL_SOURCE)/check_model.sh $(MODEL_BUILD) pipeline $$switch || exit 1; \
	done

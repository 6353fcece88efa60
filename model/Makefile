BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
export BUILD THREADS TIME_LIMIT

RUN = ./run.sh

checks = message message-reset message-entries3 message-error message-error-reset pipeline
counterexamples = message-no-enable message-no-flush-entry message-no-transfer-park \
  message-no-stop-answer message-no-stop-order message-no-stop-finished message-no-probe-order \
  pipeline-no-forward pipeline-no-bypass pipeline-no-bypass-victim pipeline-no-admit \
  pipeline-no-stale-route

.PHONY: all checks counterexamples $(checks) $(counterexamples)

all: checks counterexamples

checks: $(checks)

counterexamples: $(counterexamples)

# one run at a time, because each verifier takes THREADS cores
.NOTPARALLEL:

# a full set needs three entries, and a probe meets a busy transfer register only during a flush
no_full_set = '/cover true "miss parks with no way free"/d'
no_busy_probe = '/cover true "probe parks on a busy transfer register"/d'

# the covers of a stop need AXI errors, and two of them a reset
no_stop = '/cover .*\(stop\|error\)/d'
no_stop_reset = '/cover .*reset/d'
with_error = 's/WITH_MOVER_ERROR: false/WITH_MOVER_ERROR: true/' 's/WITH_FILL_ERROR: false/WITH_FILL_ERROR: true/' \
  's/WITH_FLUSH: true/WITH_FLUSH: false/'

message:
	$(RUN) $@ hix_message.m pass $(no_full_set) $(no_stop)

message-reset:
	$(RUN) $@ hix_message.m pass $(no_full_set) $(no_busy_probe) $(no_stop) \
	  's/WITH_RESET: false/WITH_RESET: true/' 's/WITH_FLUSH: true/WITH_FLUSH: false/'

# deletes are left to the two-entry runs to keep this one short
message-entries3:
	$(RUN) $@ hix_message.m pass $(no_busy_probe) $(no_stop) \
	  's/ENTRIES: 2;/ENTRIES: 3;/' 's/WITH_FLUSH: true/WITH_FLUSH: false/' \
	  's/o != PROBE \& enable/o != PROBE \& o != DELETE \& enable/'

message-error:
	$(RUN) $@ hix_message.m pass $(no_full_set) $(no_busy_probe) $(no_stop_reset) $(with_error)

message-error-reset:
	$(RUN) $@ hix_message.m pass $(no_full_set) $(no_busy_probe) $(with_error) \
	  's/WITH_RESET: false/WITH_RESET: true/'

pipeline:
	$(RUN) $@ hix_pipeline.m pass

message-no-enable:
	$(RUN) $@ hix_message.m fail \
	  's/WITH_RESET: false/WITH_RESET: true/' 's/WITH_FLUSH: true/WITH_FLUSH: false/' \
	  's/FIX_ENABLE: true/FIX_ENABLE: false/'

message-no-flush-entry:
	$(RUN) $@ hix_message.m fail 's/FIX_FLUSH_ENTRY: true/FIX_FLUSH_ENTRY: false/'

message-no-transfer-park:
	$(RUN) $@ hix_message.m fail 's/FIX_TRANSFER_PARK: true/FIX_TRANSFER_PARK: false/'

# an uncovered point would end the run before the liveness proof
message-no-stop-answer:
	$(RUN) $@ hix_message.m fail $(no_full_set) $(no_busy_probe) $(no_stop_reset) $(with_error) \
	  '/cover .*"ERROR answer/d' 's/FIX_STOP_ANSWER: true/FIX_STOP_ANSWER: false/'

message-no-stop-order:
	$(RUN) $@ hix_message.m fail $(with_error) 's/FIX_STOP_ORDER: true/FIX_STOP_ORDER: false/'

message-no-stop-finished:
	$(RUN) $@ hix_message.m fail $(no_full_set) $(no_busy_probe) $(no_stop_reset) $(with_error) \
	  '/cover .*whose move finished/d' 's/FIX_STOP_FINISHED: true/FIX_STOP_FINISHED: false/'

# the claim invariant would end the run before the lookup is answered
message-no-probe-order:
	$(RUN) $@ hix_message.m fail $(with_error) '/invariant "no claim at a stop"/,/;$$/d' \
	  's/FIX_PROBE_ORDER: true/FIX_PROBE_ORDER: false/'

pipeline-no-forward:
	$(RUN) $@ hix_pipeline.m fail 's/FIX_FORWARD: true/FIX_FORWARD: false/'

pipeline-no-bypass:
	$(RUN) $@ hix_pipeline.m fail 's/FIX_BYPASS: true/FIX_BYPASS: false/'

pipeline-no-bypass-victim:
	$(RUN) $@ hix_pipeline.m fail 's/FIX_BYPASS_VICTIM: true/FIX_BYPASS_VICTIM: false/'

pipeline-no-admit:
	$(RUN) $@ hix_pipeline.m fail 's/FIX_ADMIT: true/FIX_ADMIT: false/'

pipeline-no-stale-route:
	$(RUN) $@ hix_pipeline.m fail 's/FIX_STALE_ROUTE: true/FIX_STALE_ROUTE: false/'

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build
CONFIG := signoff/hix.toml

.PHONY: all ci bench early model signoff clean

all: place

include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include tests/tracker8.mk

bench:
	signoff run $(CONFIG) --only lock,design,bench

early: place
	signoff run $(CONFIG) --early $(BUILD)/hix/place.odb

model:
	$(MAKE) -C model

# sign-off from a clean checkout
# The whole run takes a long time, so the command's output goes to a log and only its verdict is shown. The own
# checks and the hand-off views are made whatever the verdict, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS passes options to the command, such as --record for a run whose figures go into runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) clean
	$(MAKE) route
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff/hix.log 2>&1 || failed="$$failed signoff"; \
	tail -1 $(BUILD)/signoff/hix.log; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) handoff handoff-bad || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

ci:
	bash .ci/test

clean:
	rm -rf $(BUILD)/hix $(BUILD)/kit $(BUILD)/signoff

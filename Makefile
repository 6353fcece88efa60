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
include eco/eco.mk

bench:
	signoff run $(CONFIG) --only lock,design,bench

early: place
	signoff run $(CONFIG) --early $(BUILD)/hix/place.odb

model:
	$(MAKE) -C model
	$(MAKE) eco1-model

# sign-off from a clean checkout
# Release 1.2 is rebuilt from its own sources and signed off, while the ECO is built on its final database; the
# ECO is then signed off with its own configuration. The whole run takes a long time, so each command's output
# goes to a log and only the verdicts are shown. Every run, the own checks and the hand-off views are all made,
# and the target fails at the end if any of them failed.
# SIGNOFF_ARGS passes options to the command, such as --record for a run whose figures go into runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) clean
	$(MAKE) route
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff/hix.log 2>&1 & base=$$!; \
	$(MAKE) eco1 || failed="$$failed eco1"; \
	wait $$base || failed="$$failed signoff"; \
	tail -1 $(BUILD)/signoff/hix.log; \
	if [ -f $(ECO_DIR)/final.gds ]; then \
	    signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff/hix-eco1.log 2>&1 || failed="$$failed signoff-eco1"; \
	    tail -1 $(BUILD)/signoff/hix-eco1.log; \
	fi; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) eco1-own-checks eco1-frozen eco1-guides-bad eco1-connections-bad || failed="$$failed eco1-own-checks"; \
	$(MAKE) handoff handoff-bad || failed="$$failed handoff"; \
	$(MAKE) eco1-handoff || failed="$$failed eco1-handoff"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

ci:
	bash .ci/test

clean:
	rm -rf $(BUILD)/hix $(BUILD)/kit $(BUILD)/eco1 $(BUILD)/signoff

SCRIPTS_BUILD := $(BUILD)/scripts
CHECK_OPENROAD := openroad -no_init -exit
STAGES := $(BUILD)/hix

# Each check reads the latest stage that it can judge. Override on the command line for another database.
LATEST_DATABASE ?= $(firstword $(wildcard $(addprefix $(STAGES)/,final.odb eco.odb drt.odb grt.odb cts.odb place.odb)))
TREE_DATABASE ?= $(LATEST_DATABASE)
GRID_DATABASE ?= $(firstword $(wildcard $(addprefix $(STAGES)/,final.odb eco.odb drt.odb grt.odb cts.odb place.odb pdn.odb)))
FOUR_STATE_NETLIST ?= $(firstword $(wildcard $(addprefix $(STAGES)/,final.v synth.v)))
SCAN_NETLIST ?= $(firstword $(wildcard $(addprefix $(STAGES)/,final.v scan.v)))

# Parasitics are those extracted beside the database. The final database always has them, so a missing
# final.spef fails the checks that time it rather than letting them estimate.
spef_of = $(if $(or $(filter %/final.odb,$(1)),$(wildcard $(1:.odb=.spef))),$(1:.odb=.spef))
TREE_SPEF ?= $(call spef_of,$(TREE_DATABASE))
POWER_SPEF ?= $(call spef_of,$(LATEST_DATABASE))
FINAL_GDS ?= $(STAGES)/final.gds

OWN_CHECKS := four_state four_state-netlist slvt_share utilization insertion_delay gated_share idle_power \
    feed_points no_shape_above_m7 track_share scan_shift

include tests/cases/utilization_synth_netlist.mk
include tests/cases/idle_power_busy_window.mk

.PHONY: own-checks own-checks-bad $(addprefix check-,$(OWN_CHECKS)) $(addsuffix -bad,$(addprefix check-,$(OWN_CHECKS)))

# Every check runs, and the target fails at the end if one of them failed.
own-checks:
	@failed=""; \
	for name in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks-bad:
	@failed=""; \
	for name in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name-bad || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "own checks not seen to fail:$$failed"; exit 1; fi; \
	echo "own checks all failed on their bad inputs"

# A check passes only on a zero exit with a CHECK PASS line, so a crash or a missing verdict fails it.
define verdict
	@mkdir -p $(SCRIPTS_BUILD)
	@set -o pipefail; $(2) 2>&1 | tee $(SCRIPTS_BUILD)/$(1).log | grep '^FIGURE\|^CHECK\|^$(firstword $(subst -, ,$(1))):'; \
	status=$$?; grep -q '^CHECK .* PASS' $(SCRIPTS_BUILD)/$(1).log && [ $$status -eq 0 ] || \
	{ grep -q '^CHECK' $(SCRIPTS_BUILD)/$(1).log || echo "CHECK $(1) FAIL no verdict (see $(SCRIPTS_BUILD)/$(1).log)"; exit 1; }
endef

define expect_failure
	@mkdir -p $(SCRIPTS_BUILD)
	@scripts/expect_fail.sh $(1) '$(2)' $(3) > $(SCRIPTS_BUILD)/$(1)-bad.log 2>&1; status=$$?; \
	grep '^FIGURE\|^CHECK' $(SCRIPTS_BUILD)/$(1)-bad.log; exit $$status
endef

# four-state reset
check-four_state:
	$(call verdict,four_state,BUILD=$(BUILD) FOUR_STATE_RTL="$(FOUR_STATE_RTL)" scripts/four_state.sh)

check-four_state-netlist:
	$(call verdict,four_state-netlist,BUILD=$(BUILD) scripts/four_state.sh $(FOUR_STATE_NETLIST))

check-four_state-bad check-four_state-netlist-bad:
	$(call expect_failure,four_state,unknown control output,env BUILD=$(BUILD) scripts/four_state.sh tests/cases/four_state_unreset.v)

# threshold voltage share
check-slvt_share:
	$(call verdict,slvt_share,DESIGN=$(LATEST_DATABASE) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

check-slvt_share-bad:
	$(call expect_failure,slvt_share,of instances are SLVT,env DESIGN=tests/cases/slvt_heavy.v $(CHECK_OPENROAD) scripts/slvt_share.tcl)

# starting utilization and outline
check-utilization:
	$(call verdict,utilization,FLOORPLAN=$(STAGES)/floorplan.odb NETLIST=$(STAGES)/scan.v $(CHECK_OPENROAD) scripts/utilization.tcl)

check-utilization-bad:
	$(call expect_failure,utilization,starting utilization,env FLOORPLAN=$(STAGES)/floorplan.odb NETLIST=$(UTILIZATION_BAD_NETLIST) $(CHECK_OPENROAD) scripts/utilization.tcl)

# clock insertion delay
check-insertion_delay:
	$(call verdict,insertion_delay,DESIGN=$(TREE_DATABASE) SPEF=$(TREE_SPEF) $(CHECK_OPENROAD) scripts/insertion_delay.tcl)

# The bad input follows the parasitics: a resistive copy of the SPEF, or resistive clock wires in the estimate.
ifneq ($(TREE_SPEF),)
check-insertion_delay-bad:
	@mkdir -p $(SCRIPTS_BUILD)
	@awk -f tests/cases/insertion_delay_resistive.awk $(TREE_SPEF) > $(SCRIPTS_BUILD)/insertion_delay_resistive.spef
	$(call expect_failure,insertion_delay,insertion delay .* limit,env DESIGN=$(TREE_DATABASE) SPEF=$(SCRIPTS_BUILD)/insertion_delay_resistive.spef $(CHECK_OPENROAD) scripts/insertion_delay.tcl)
else
check-insertion_delay-bad:
	$(call expect_failure,insertion_delay,insertion delay .* limit,env DESIGN=$(TREE_DATABASE) EXTRA=tests/cases/insertion_delay_resistive.tcl $(CHECK_OPENROAD) scripts/insertion_delay.tcl)
endif

# clock gating and idle power
check-gated_share:
	$(call verdict,gated_share,DESIGN=$(LATEST_DATABASE) $(CHECK_OPENROAD) scripts/gated_share.tcl)

check-gated_share-bad:
	$(call expect_failure,gated_share,behind a clock gate,env DESIGN=tests/cases/gated_few.v $(CHECK_OPENROAD) scripts/gated_share.tcl)

check-idle_power:
	$(call verdict,idle_power,BUILD=$(BUILD) SPEF=$(POWER_SPEF) scripts/idle_power.sh $(LATEST_DATABASE))

check-idle_power-bad:
	$(call expect_failure,idle_power,of full load,env BUILD=$(BUILD) SPEF=$(POWER_SPEF) IDLE_WINDOW="$(IDLE_POWER_BAD_WINDOW)" scripts/idle_power.sh $(LATEST_DATABASE))

# feed points of the sign-off configuration
FEED_POINTS ?= $(STAGES)/power_sources.toml

# The bad input is the grid's own list with one VSS point moved by one M7 track.
check-feed_points:
	$(call verdict,feed_points,python3 scripts/feed_points.py signoff/hix.toml $(FEED_POINTS))

check-feed_points-bad:
	@mkdir -p $(SCRIPTS_BUILD)
	python3 tests/cases/feed_points_moved.py $(FEED_POINTS) $(SCRIPTS_BUILD)/feed_points-moved.toml
	$(call expect_failure,feed_points,feed points differ,python3 scripts/feed_points.py signoff/hix.toml $(SCRIPTS_BUILD)/feed_points-moved.toml)

# layers above M7
check-no_shape_above_m7:
	$(call verdict,no_shape_above_m7,$(PYTHON_EXE) scripts/no_shape_above_m7.py $(FINAL_GDS) $(SCRIPTS_BUILD)/no_shape_above_m7.rpt)

check-no_shape_above_m7-bad:
	$(call expect_failure,no_shape_above_m7,shapes above M7,$(PYTHON_EXE) scripts/no_shape_above_m7.py tests/cases/shapes_above_m7.txt $(SCRIPTS_BUILD)/no_shape_above_m7-bad.rpt)

# grid track share
check-track_share:
	$(call verdict,track_share,DESIGN=$(GRID_DATABASE) REPORT_DIR=$(SCRIPTS_BUILD)/track_share $(CHECK_OPENROAD) scripts/track_share.tcl)

check-track_share-bad:
	$(call expect_failure,track_share,grid takes over,env DESIGN=$(GRID_DATABASE) REPORT_DIR=$(SCRIPTS_BUILD)/track_share-bad EXTRA=tests/cases/track_share_tight.tcl $(CHECK_OPENROAD) scripts/track_share.tcl)
	$(call expect_failure,track_share-pattern,over every track pattern,env DESIGN=$(GRID_DATABASE) REPORT_DIR=$(SCRIPTS_BUILD)/track_share-pattern EXTRA=tests/cases/track_share_pattern.tcl $(CHECK_OPENROAD) scripts/track_share.tcl)

# scan shift through every chain
check-scan_shift:
	$(call verdict,scan_shift,BUILD=$(BUILD) scripts/scan_shift.sh $(SCAN_NETLIST))

check-scan_shift-bad:
	$(call expect_failure,scan_shift,wrong or unknown at scan_out,env BUILD=$(BUILD) scripts/scan_shift.sh tests/cases/scan_gate_closed.v)

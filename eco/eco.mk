ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/mover_error.patch eco/register_guard.patch
ECO_SOURCES := $(RTL) $(sort $(wildcard tb/*.sv)) doc/interface.rst doc/models.rst $(sort $(wildcard model/*))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_ANSWERS_SRC := $(ECO_DIR)/answers/src
ECO_ANSWERS_RTL := $(addprefix $(ECO_ANSWERS_SRC)/,$(RTL))
ECO_PYTHON := $(ECO_DIR)/python/bin/python3
ECO_CONFIG := signoff/hix_eco1.toml
ECO_REPORTS := $(ECO_DIR)/patch-answers.rpt $(ECO_DIR)/patch-guard.rpt
ECO_ENV := HIX_BUILD=$(ECO_DIR) HIX_ECO_BASE=$(FLOW_DIR) HIX_ECO_PYTHON=$(ECO_PYTHON)

.PHONY: eco1 eco1-sources eco1-synth eco1-route eco1-handoff eco1-own-checks eco1-model eco1-frozen eco1-map \
    eco1-guides-bad eco1-connections-bad

eco1: $(ECO_DIR)/final.gds
eco1-sources: $(ECO_DIR)/sources.done
eco1-synth: $(ECO_DIR)/answers/synth.v $(ECO_DIR)/guard/synth.v
eco1-route: $(ECO_DIR)/eco.odb

ifneq ($(FLOW_DIR),$(ECO_DIR))
$(ECO_DIR)/%.sum: FORCE
	$(digest)

define eco_run
	@echo "eco1: $(1)"
	@mkdir -p $(ECO_DIR)
	@start=$$(date +%s); \
	$(2) > $(ECO_DIR)/$(1).log 2>&1 || { tail -40 $(ECO_DIR)/$(1).log; exit 1; }; \
	echo "eco1: $(1) took $$(( $$(date +%s) - start )) s"
endef

# patched copies of the sources
# The change is applied in two rounds, as eco/patch.tcl patches the netlist: the answers on a stopped bucket, and
# then the register guard. The sources of the first round alone are synthesized for that round only.
$(ECO_DIR)/sources.sum: $(ECO_SOURCES) $(ECO_PATCHES)
$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.sum
	rm -rf $(ECO_SRC) $(ECO_ANSWERS_SRC)
	mkdir -p $(ECO_SRC) $(ECO_ANSWERS_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_ANSWERS_SRC)
	patch -p1 -s -d $(ECO_ANSWERS_SRC) < eco/mover_error.patch
	cp -r $(ECO_ANSWERS_SRC)/. $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) < eco/register_guard.patch
	touch $@

$(ECO_RTL) $(ECO_ANSWERS_RTL): $(ECO_DIR)/sources.done ;

# The planner needs numpy and python-sat, which the tools' own interpreters lack.
$(ECO_PYTHON):
	python3 -m venv $(ECO_DIR)/python
	$(ECO_DIR)/python/bin/pip install --quiet numpy python-sat

# synthesis of each round's sources, with the flow's own settings
SYNTH_INPUTS := flow/synth.tcl $(SETTINGS) flow/settings/synth.tcl $(FLOW_HOME)/scripts/abc_speed.script \
    $(KIT_DIR)/kit.sum

$(ECO_DIR)/answers-synth.sum: $(ECO_ANSWERS_RTL) $(SYNTH_INPUTS) | $(KIT_DIR)/kit.done
$(ECO_DIR)/answers/synth.v: $(ECO_DIR)/answers-synth.sum
	$(call eco_run,synth-answers,env HIX_BUILD=$(ECO_DIR)/answers HIX_RTL="$(ECO_ANSWERS_RTL)" yosys -c flow/synth.tcl)

$(ECO_DIR)/guard-synth.sum: $(ECO_RTL) $(SYNTH_INPUTS) | $(KIT_DIR)/kit.done
$(ECO_DIR)/guard/synth.v: $(ECO_DIR)/guard-synth.sum
	$(call eco_run,synth-guard,env HIX_BUILD=$(ECO_DIR)/guard HIX_RTL="$(ECO_RTL)" yosys -c flow/synth.tcl)

# netlist patch, placement of the new cells and their routing on release 1.2's final database
$(ECO_DIR)/patch.sum: $(FLOW_DIR)/final.odb $(FLOW_DIR)/synth.v $(ECO_DIR)/answers/synth.v $(ECO_DIR)/guard/synth.v eco/patch.tcl eco/guides.tcl \
    eco/netlist_patch.py eco/settings.tcl flow/seams.py flow/setup.tcl $(SETTINGS) flow/settings/route.tcl \
    | $(ECO_PYTHON)
$(ECO_DIR)/patch.odb: $(ECO_DIR)/patch.sum
	$(call eco_run,seams-base,env HIX_BUILD=$(FLOW_DIR) openroad -python -exit flow/seams.py final $(ECO_DIR)/seams.txt)
	$(call eco_run,patch,env $(ECO_ENV) $(OPENROAD) eco/patch.tcl)

$(ECO_REPORTS) $(ECO_DIR)/netlist.v: $(ECO_DIR)/patch.odb ;

# check of the patched database's connections (eco/connections.tcl), ahead of its detailed route
$(ECO_DIR)/connections.sum: $(ECO_DIR)/patch.odb eco/connections.tcl flow/setup.tcl
$(ECO_DIR)/connections.done: $(ECO_DIR)/connections.sum
	$(call eco_run,connections,env HIX_BUILD=$(ECO_DIR) $(OPENROAD) eco/connections.tcl)
	@grep "CHECK eco1_connections" $(ECO_DIR)/connections.log
	touch $@

# detailed route of the patch, from the patched database after its global route
$(ECO_DIR)/drt.sum: $(ECO_DIR)/patch.odb eco/route.tcl eco/settings.tcl flow/setup.tcl $(SETTINGS) flow/settings/route.tcl
$(ECO_DIR)/drt.odb: $(ECO_DIR)/drt.sum | $(ECO_DIR)/connections.done
	$(call eco_run,route,env HIX_BUILD=$(ECO_DIR) $(OPENROAD) eco/route.tcl)

# repair by the flow's own ECO stage, on parasitics extracted from the patched layout, with the cells of release
# 1.2 held in place (eco/repair.tcl)
$(ECO_DIR)/eco.sum: $(ECO_DIR)/drt.odb eco/repair.tcl flow/eco.tcl flow/extract.tcl flow/seams.py $(LATE) flow/settings/route.tcl \
    flow/settings/eco.tcl $(wildcard constraints/*.sdc)
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sum
	$(call eco_run,extract-drt,env HIX_BUILD=$(ECO_DIR) HIX_STAGE=drt $(OPENROAD) flow/extract.tcl)
	$(call eco_run,seams,env HIX_BUILD=$(ECO_DIR) openroad -python -exit flow/seams.py drt $(ECO_DIR)/eco_seams.txt)
	$(call eco_run,eco,env HIX_BUILD=$(ECO_DIR) $(OPENROAD) eco/repair.tcl)

# fill, views and parasitics by the flow's final stage
$(ECO_DIR)/final.sum: $(ECO_DIR)/eco.odb flow/final.tcl flow/stream.py flow/setup.tcl $(SETTINGS) \
    flow/settings/route.tcl flow/settings/final.tcl $(KIT_DIR)/kit.sum
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.sum
	$(call eco_run,final,env HIX_BUILD=$(ECO_DIR) $(OPENROAD) flow/final.tcl)
	$(call eco_run,stream,$(PYTHON_EXE) flow/stream.py $(KIT_DIR) $(ECO_DIR)/final.def $@)
	$(call eco_run,extract-final,env HIX_BUILD=$(ECO_DIR) HIX_STAGE=final $(OPENROAD) flow/extract.tcl)

$(addprefix $(ECO_DIR)/,final.odb final.v final.spef): $(ECO_DIR)/final.gds ;

# The ECO keeps release 1.2's floorplan, grid and scan netlist, which the own checks of the starting utilization
# and the feed points read beside the ECO's layout.
$(ECO_DIR)/base.done: $(ECO_DIR)/final.gds
	for name in floorplan.odb scan.v synth.v power_sources.toml; do ln -sfn ../hix/$$name $(ECO_DIR)/$$name; done
	touch $@

endif

# own checks and hand-off views on the ECO's layout
# The hand-off rules of the flow serve the ECO's folder. Its final views are built by the rules above, which a
# make run on that folder leaves out, so make is told not to remake them from the flow's stages.
ECO_OLD := -o $(ECO_DIR)/final.gds -o $(ECO_DIR)/final.sum
eco1-own-checks: $(ECO_DIR)/base.done
	$(MAKE) --no-print-directory own-checks $(ECO_OLD) STAGES=$(ECO_DIR) SCRIPTS_BUILD=$(ECO_DIR)/scripts \
	    FOUR_STATE_RTL="$(ECO_RTL)"

eco1-handoff: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory handoff handoff-bad $(ECO_OLD) FLOW_DIR=$(ECO_DIR)

# The [frozen] exceptions of the ECO's configuration name the cells that the patch removes and the registers
# that it adds. This holds them to the patch's report.
eco1-frozen: $(ECO_DIR)/final.gds
	$(call verdict,eco1_frozen,python3 eco/frozen_except.py $(ECO_CONFIG) $(ECO_REPORTS))

eco1-frozen-bad:
	@mkdir -p $(SCRIPTS_BUILD)
	sed '/# cells removed and registers added/{n;s/"[^"]*", //}' $(ECO_CONFIG) > $(SCRIPTS_BUILD)/eco1_frozen_stale.toml
	$(call expect_failure,eco1_frozen,differ from the patch,python3 eco/frozen_except.py $(SCRIPTS_BUILD)/eco1_frozen_stale.toml $(ECO_REPORTS))

# The patch stage stops when a net of a new cell has no global route (eco/guides.tcl); this shows that check
# failing on the patched database with one such net's guides taken out.
eco1-guides-bad: $(ECO_DIR)/patch.odb
	$(call expect_failure,eco1_guides,have no global route,env HIX_BUILD=$(ECO_DIR) HIX_GUIDES_BAD=1 $(OPENROAD) eco/guides.tcl)

# The connection check fails on the patched database with one input of a new cell taken off its net.
eco1-connections-bad: $(ECO_DIR)/patch.odb
	$(call expect_failure,eco1_connections,input pins on no net,env HIX_BUILD=$(ECO_DIR) HIX_CONNECTIONS_BAD=1 $(OPENROAD) eco/connections.tcl)

# protocol model of the patched copy
eco1-model: $(ECO_DIR)/sources.done
	$(MAKE) -C $(ECO_SRC)/model BUILD=$(abspath $(ECO_DIR))/model

# map of the patch's cells and the router's markers on the ECO's routed database
eco1-map: $(ECO_DIR)/drt.odb
	$(call eco_run,patch-map,env HIX_BUILD=$(ECO_DIR) $(OPENROAD) eco/patch_map.tcl)
	python3 eco/patch_map.py $(ECO_DIR)/patch_map.txt $(ECO_DIR)/drt.drc.rpt $(ECO_DIR)/patch_map.png

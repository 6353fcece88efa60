BUILD ?= build
FLOW_DIR := $(BUILD)/hix
KIT_DIR := $(BUILD)/kit
RTL ?= rtl/hix_pkg.sv $(filter-out rtl/hix_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS := flow/settings.tcl flow/settings/common.tcl
OPENROAD := openroad -no_init -exit

export HIX_BUILD := $(FLOW_DIR)
export HIX_KIT := $(KIT_DIR)
export HIX_RTL := $(RTL)
export QT_QPA_PLATFORM := offscreen

.PHONY: kit synth scan floorplan pdn place stitch cts balance grt drt eco final route check-floorplan FORCE

kit: $(KIT_DIR)/kit.done
synth: $(FLOW_DIR)/synth.v
scan: $(FLOW_DIR)/scan.odb
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/stitch.odb
cts: $(FLOW_DIR)/cts.odb
balance: $(FLOW_DIR)/balance.odb
grt: $(FLOW_DIR)/grt.odb
drt: $(FLOW_DIR)/drt.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.gds
route: $(FLOW_DIR)/final.gds

# A stage runs again only when the content of one of its inputs changes. Its .sum file holds their digests and
# is rewritten only when they differ, so its date moves only then.
define digest
	@mkdir -p $(@D)
	@{ echo "$(FLOW_HOME)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(KIT_DIR)/%.sum: FORCE
	$(digest)

$(FLOW_DIR)/%.sum: FORCE
	$(digest)

# stage runner: log to the build folder, show the tail on failure
define run
	@echo "flow: $(1)"
	@mkdir -p $(FLOW_DIR)
	@start=$$(date +%s); \
	$(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(KIT_DIR)/kit.sum: flow/kit.tcl
$(KIT_DIR)/kit.done: $(KIT_DIR)/kit.sum
	tclsh flow/kit.tcl $(KIT_DIR)
	touch $@

$(FLOW_DIR)/synth.sum: $(RTL) flow/synth.tcl $(SETTINGS) flow/settings/synth.tcl \
    $(FLOW_HOME)/scripts/abc_speed.script $(KIT_DIR)/kit.sum | $(KIT_DIR)/kit.done
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sum
	$(call run,synth,yosys -c flow/synth.tcl)

$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/synth.v flow/scan.tcl flow/setup.tcl $(SETTINGS) flow/settings/synth.tcl \
    flow/settings/scan.tcl
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.sum
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_DIR)/floorplan.sum: $(FLOW_DIR)/scan.odb flow/floorplan.tcl flow/pins.tcl flow/setup.tcl $(SETTINGS) \
    flow/settings/floorplan.tcl
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl flow/track_share.tcl flow/setup.tcl $(SETTINGS) \
    flow/settings/floorplan.tcl flow/settings/pdn.tcl
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sum
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/place.sum: $(FLOW_DIR)/pdn.odb flow/place.tcl flow/census.tcl flow/setup.tcl $(wildcard constraints/*.sdc) \
    $(SETTINGS) flow/settings/synth.tcl flow/settings/scan.tcl flow/settings/place.tcl
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sum
	$(call run,place,$(OPENROAD) flow/place.tcl)

LATE := flow/setup.tcl flow/corners.tcl $(SETTINGS) flow/settings/cts.tcl

$(FLOW_DIR)/stitch.sum: $(FLOW_DIR)/place.odb flow/stitch.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(SETTINGS) \
    flow/settings/stitch.tcl flow/settings/cts.tcl
$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/stitch.sum
	$(call run,stitch,$(OPENROAD) flow/stitch.tcl)

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/stitch.odb flow/cts.tcl flow/hold.tcl $(LATE) $(wildcard constraints/*.sdc)
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sum
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	$(call run,hold,$(OPENROAD) flow/hold.tcl)

$(FLOW_DIR)/balance.sum: $(FLOW_DIR)/cts.odb flow/balance.tcl $(LATE) flow/settings/route.tcl $(wildcard constraints/*.sdc)
$(FLOW_DIR)/balance.odb: $(FLOW_DIR)/balance.sum
	$(call run,balance,$(OPENROAD) flow/balance.tcl)

$(FLOW_DIR)/grt.sum: $(FLOW_DIR)/balance.odb flow/grt.tcl flow/clock_routes.tcl $(LATE) flow/settings/route.tcl $(wildcard constraints/*.sdc)
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.sum
	$(call run,grt,$(OPENROAD) flow/grt.tcl)

$(FLOW_DIR)/drt.sum: $(FLOW_DIR)/grt.odb flow/drt.tcl flow/setup.tcl $(SETTINGS) flow/settings/route.tcl
$(FLOW_DIR)/drt.odb: $(FLOW_DIR)/drt.sum
	$(call run,drt,$(OPENROAD) flow/drt.tcl)

# The ECO reads parasitics extracted from the routed database in a session of their own.
$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/drt.odb flow/eco.tcl flow/extract.tcl flow/seams.py $(LATE) flow/settings/route.tcl \
    flow/settings/eco.tcl $(wildcard constraints/*.sdc)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sum
	$(call run,extract-drt,env HIX_STAGE=drt $(OPENROAD) flow/extract.tcl)
	$(call run,seams,openroad -python -exit flow/seams.py drt $(FLOW_DIR)/eco_seams.txt)
	$(call run,eco,$(OPENROAD) flow/eco.tcl)

$(FLOW_DIR)/final.sum: $(FLOW_DIR)/eco.odb flow/final.tcl flow/stream.py flow/setup.tcl $(SETTINGS) \
    flow/settings/route.tcl flow/settings/final.tcl $(KIT_DIR)/kit.sum
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.sum
	$(call run,final,$(OPENROAD) flow/final.tcl)
	$(call run,stream,$(PYTHON_EXE) flow/stream.py $(KIT_DIR) $(FLOW_DIR)/final.def $@)
	$(call run,extract-final,env HIX_STAGE=final $(OPENROAD) flow/extract.tcl)

check-floorplan: $(FLOW_DIR)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl

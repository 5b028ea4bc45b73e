include tools/tools.mk

BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
WINDOW ?= 3

export FLOW_BUILD := $(BUILD)

.PHONY: synth floorplan scan pdn place equiv early check image model test ci clean

# stage keys: a stage reruns when the content of its inputs changes
chain = $(firstword $(shell echo '$(1)' | cat - $(2) | sha256sum))

RTL := $(shell cat rtl/files.f)
SDC := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl

SYNTH_KEY := $(call chain,WINDOW=$(WINDOW),rtl/files.f $(RTL) $(SYNTH_SCRIPT) $(SDC))
FLOORPLAN_KEY := $(call chain,$(SYNTH_KEY),flow/floorplan.tcl flow/pads.tcl $(SETTINGS))
SCAN_KEY := $(call chain,$(FLOORPLAN_KEY),flow/scan_insert.tcl)
PDN_KEY := $(call chain,$(SCAN_KEY),flow/pdn.tcl)
PLACE_KEY := $(call chain,$(PDN_KEY),flow/place.tcl flow/scan_stitch.tcl $(SDC))

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
scan: $(STAMPS)/scan-$(SCAN_KEY)
pdn: $(STAMPS)/pdn-$(PDN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)

$(STAMPS)/synth-$(SYNTH_KEY):
	@mkdir -p $(STAMPS) $(LOGS)
	rm -f $(STAMPS)/synth-*
	SYNTH_OUT=$(BUILD)/synth WINDOW=$(WINDOW) $(SYNTH) $(SYNTH_SCRIPT) > $(LOGS)/synth.log 2>&1 \
		|| (tail -20 $(LOGS)/synth.log; false)
	touch $@

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan-*
	$(PNR) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 \
		|| (tail -20 $(LOGS)/floorplan.log; false)
	touch $@

$(STAMPS)/scan-$(SCAN_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/scan-*
	$(PNR) flow/scan_insert.tcl > $(LOGS)/scan.log 2>&1 \
		|| (tail -20 $(LOGS)/scan.log; false)
	touch $@

$(STAMPS)/pdn-$(PDN_KEY): $(STAMPS)/scan-$(SCAN_KEY)
	rm -f $(STAMPS)/pdn-*
	$(PNR) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 \
		|| (tail -20 $(LOGS)/pdn.log; false)
	touch $@

$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/pdn-$(PDN_KEY)
	rm -f $(STAMPS)/place-*
	$(PNR) flow/place.tcl > $(LOGS)/place.log 2>&1 \
		|| (tail -20 $(LOGS)/place.log; false)
	touch $@

# the placed netlist against the RTL
equiv: place
	WINDOW=$(WINDOW) $(EQUIV_SCRIPT) $(BUILD) > $(LOGS)/equiv.log 2>&1 \
		|| (tail -20 $(LOGS)/equiv.log; false)

# constraints and taps on the placed design
early: place
	signoff run signoff/hinnoya.toml --early $(BUILD)/place.def

check: place
	openroad -exit -no_init scripts/check_floorplan.tcl

image: place
	klayout -zz -rd def_path=$(BUILD)/place.def -rd image_path=doc/layout_placed.png -rd width=800 \
		-r scripts/layout_image.py

model:
	$(MAKE) -C model

test:
	signoff run signoff/hinnoya.toml --only lock,design,bench --out $(BUILD)/test

ci: test place equiv early check

clean:
	rm -rf $(BUILD)

include tools/tools.mk

BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
WINDOW ?= 3

export FLOW_BUILD := $(BUILD)

.PHONY: synth floorplan scan pdn place cts route gds eco equiv early check image picture congestion model test ci views signoff clean

# stage keys: a stage reruns when the content of its inputs changes
chain = $(firstword $(shell echo '$(1)' | cat - $(2) | sha256sum))

# a speed grade builds the same stages into its own folder, from its own RTL list, with its settings file over
# flow/settings.tcl (FLOW_GRADE); the 137 MHz chip names none
RTL_LIST ?= rtl/files.f
FLOW_GRADE ?=
RTL := $(shell cat $(RTL_LIST))
# the files of rtl/, which a grade's or derivative's copy starts from
SOURCE_RTL := $(shell cat rtl/files.f)
SDC := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl $(FLOW_GRADE)
ifneq ($(FLOW_GRADE),)
export FLOW_GRADE
endif

# run-time copies of the memory views with DOUT's capacitance limit in the library's unit
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
# the memories' sizes; a derivative adds its own
MEMORY_SIZES ?= 256x48 256x64 64x64
export MEMORY_SIZES
MEMORY_VIEWS := $(foreach size,$(MEMORY_SIZES),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,\
	$(BUILD)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(corner).lib))
HOOKS = $(wildcard $(FLOW_HOOKS)/$(1).tcl)

SYNTH_KEY := $(call chain,WINDOW=$(WINDOW),$(RTL_LIST) $(RTL) $(SYNTH_SCRIPT) $(SDC) $(FLOW_GRADE))
FLOORPLAN_KEY := $(call chain,$(SYNTH_KEY),flow/floorplan.tcl flow/pads.tcl $(SETTINGS) \
	$(patsubst $(BUILD)/lib/%,$(PLATFORM_LIB)/%,$(MEMORY_VIEWS)))
SCAN_KEY := $(call chain,$(FLOORPLAN_KEY),flow/scan_insert.tcl)
PDN_KEY := $(call chain,$(SCAN_KEY),flow/pdn.tcl)
PLACE_KEY := $(call chain,$(PDN_KEY),flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/gate_split.tcl $(SDC) $(call HOOKS,place))
CTS_KEY := $(call chain,$(PLACE_KEY),flow/cts.tcl flow/gate_split.tcl $(call HOOKS,cts))
ROUTE_KEY := $(call chain,$(CTS_KEY),flow/route.tcl $(call HOOKS,route))
ECO_KEY := $(call chain,$(ROUTE_KEY),flow/eco.tcl $(call HOOKS,eco))
FINAL := $(BUILD)/final/hinnoya_chip

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
scan: $(STAMPS)/scan-$(SCAN_KEY)
pdn: $(STAMPS)/pdn-$(PDN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
eco: $(STAMPS)/eco-$(ECO_KEY)
gds: $(FINAL).gds

$(STAMPS)/synth-$(SYNTH_KEY):
	@mkdir -p $(STAMPS) $(LOGS)
	rm -f $(STAMPS)/synth-*
	SYNTH_OUT=$(BUILD)/synth RTL_LIST=$(RTL_LIST) WINDOW=$(WINDOW) $(SYNTH) $(SYNTH_SCRIPT) > $(LOGS)/synth.log 2>&1 \
		|| (tail -20 $(LOGS)/synth.log; false)
	@! grep -E '$(SYNTH_SDC_FAILED)' $(LOGS)/synth.log || { echo "synthesis FAIL: a constraint was not read"; false; }
	touch $@

$(BUILD)/lib/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@ || (rm -f $@; false)

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY) $(MEMORY_VIEWS)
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

$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-$(PLACE_KEY)
	rm -f $(STAMPS)/cts-*
	$(PNR) flow/cts.tcl > $(LOGS)/cts.log 2>&1 \
		|| (tail -20 $(LOGS)/cts.log; false)
	touch $@

$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/cts-$(CTS_KEY)
	rm -f $(STAMPS)/route-*
	$(PNR) flow/route.tcl > $(LOGS)/route.log 2>&1 \
		|| (tail -20 $(LOGS)/route.log; false)
	touch $@

# repairs on the routed database with the corners' extracted wires, which rewrite the final views
$(STAMPS)/eco-$(ECO_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	rm -f $(STAMPS)/eco-*
	$(PNR) flow/eco.tcl > $(LOGS)/eco.log 2>&1 \
		|| (tail -20 $(LOGS)/eco.log; false)
	touch $@

# cells, memories, pads and bond pads merged, then the seal ring and fill
$(FINAL).gds: $(STAMPS)/eco-$(ECO_KEY) scripts/finish_gds.py
	klayout -zz -rd def_path=$(FINAL).def -rd out_path=$@ -r scripts/finish_gds.py > $(LOGS)/gds.log 2>&1 \
		|| (tail -20 $(LOGS)/gds.log; false)

# the placed netlist against the RTL
equiv: place
	WINDOW=$(WINDOW) $(EQUIV_SCRIPT) $(BUILD) > $(LOGS)/equiv.log 2>&1 \
		|| (tail -20 $(LOGS)/equiv.log; false)

# constraints and taps on the placed design
early: place
	signoff run signoff/hinnoya.toml --early $(BUILD)/place.def

check: place
	openroad -exit -no_init scripts/check_floorplan.tcl
	$(MAKE) spares SPARES_DEF=$(BUILD)/place.def

# the pictures of the 137 MHz chip stand in doc/, those of a grade in a folder of its own
PICTURE_DIR ?= doc

image: place
	klayout -zz -rd def_path=$(BUILD)/place.def -rd image_path=$(PICTURE_DIR)/layout_placed.png -rd width=800 \
		-r scripts/layout_image.py

# the routed layout for the README: the floorplan from the instances' outlines, and the Metal3 and Metal4 wires
# with the memories' obstructions
picture: $(FINAL).gds
	klayout -zz -rd def_path=$(FINAL).def -rd image_path=$(PICTURE_DIR)/floorplan.png -rd width=640 \
		-r scripts/floorplan_image.py
	klayout -zz -rd def_path=$(FINAL).def -rd image_path=$(PICTURE_DIR)/layout.png -rd width=640 \
		-rd "layers=Metal3 Metal4 Metal4.OBS" -r scripts/layout_image.py

# gcell edges over the global router's capacity, on the placement that it routed
CONGESTION_DEF ?= $(BUILD)/cts.def
CONGESTION_REPORT ?= $(BUILD)/reports/route_congestion.rpt
CONGESTION_IMAGE ?= $(PICTURE_DIR)/congestion.png
congestion: route
	klayout -zz -rd def_path=$(CONGESTION_DEF) -rd report_path=$(CONGESTION_REPORT) \
		-rd image_path=$(CONGESTION_IMAGE) -rd width=640 -r scripts/congestion_image.py

model:
	$(MAKE) -C model

test:
	signoff run signoff/hinnoya.toml -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/test

ci: test place equiv early check grade-test log2k-test alert-test

# hand-off views: the final layout, netlist and parasitics, each mode's constraints, the abstract, and a timing view
# for each sign-off corner, each written in a session of its own
VIEWS := $(BUILD)/views
VIEW_FINAL ?= $(FINAL)
VIEW_WORK := build/views/work
VIEW_MODES := func scan mbist
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_ENV = VIEW_FINAL=$(VIEW_FINAL) VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK)

views: $(VIEW_FINAL).gds flow/views.tcl
	@test $(VIEW_FINAL).gds -nt $(VIEW_FINAL).odb || { echo "$(VIEW_FINAL).gds is older than the final database"; exit 1; }
	rm -rf $(VIEWS) $(VIEW_WORK)
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	cp $(VIEW_FINAL).gds $(VIEW_FINAL).v $(VIEWS)/
	cp $(VIEW_FINAL)_slow.spef $(VIEWS)/hinnoya_chip_slow_1p08V_125C.spef
	cp $(VIEW_FINAL).spef $(VIEWS)/hinnoya_chip_typ_1p20V_25C.spef
	cp $(VIEW_FINAL)_fast.spef $(VIEWS)/hinnoya_chip_fast_1p32V_m40C.spef
	$(VIEW_ENV) VIEW_MODES="$(VIEW_MODES)" $(PNR) flow/views.tcl > $(VIEW_WORK)/abstract.log 2>&1 \
		|| (tail -20 $(VIEW_WORK)/abstract.log; false)
	for corner in $(VIEW_CORNERS); do \
		$(VIEW_ENV) VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(VIEW_WORK)/$$corner.log 2>&1 \
			|| { tail -20 $(VIEW_WORK)/$$corner.log; exit 1; }; \
	done

# every stage from a clean build to GDS and the views, for the 137 MHz chip beside the 156.25 MHz grade, then the
# whole sign-off of each and the project checks of each.
# At most two sign-off runs go side by side: each holds about 6 GB and its design rule decks several more, and
# with more of them the machine's 47 GB ran out
.PHONY: layouts-137 layouts-grade signoff-137
layouts-137: gds views

layouts-grade: grade-gds grade-views

signoff:
	$(MAKE) --no-print-directory -j 2 -O layouts-137 layouts-grade
	$(MAKE) --no-print-directory -j 2 -O signoff-137 signoff-grade
	$(MAKE) --no-print-directory -j 2 -O own-checks own-checks-grade

signoff-137:
	signoff run signoff/hinnoya.toml -j 5 --out build/signoff/hinnoya

clean:
	rm -rf $(BUILD)

# project checks
include scripts/checks.mk
include scripts/views.mk
include scripts/docs.mk
include scripts/cases.mk
include scripts/power.mk

# the 156.25 MHz speed grade
include grade/156/grade.mk

# the derivative with a 2,048-word violation log
include derivative/log2k/log2k.mk

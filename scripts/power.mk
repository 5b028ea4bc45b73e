IR_CONFIG ?= signoff/hinnoya.toml
IR_LAYOUT ?= build/flow/final
IR_OUT ?= build/power
IR_IMAGES ?= doc

# the specification's 2% holds at 1.25 times the virus power, so 1.6% at the virus power itself
IR_LIMIT_PCT := 1.6

.PHONY: ir-maps ir-virus ir-workload

# power and IR of each run over its steady window; make -j2 runs the two side by side
ir-virus:
	signoff run $(IR_CONFIG) --only power,ir -j 4 -D layout=$(IR_LAYOUT) --out $(IR_OUT)/ir-virus

ir-workload:
	signoff run $(IR_CONFIG) --only power,ir -j 4 -D layout=$(IR_LAYOUT) -D workload=test=workload \
		--out $(IR_OUT)/ir-workload

ir-maps: ir-virus ir-workload
	python3 scripts/ir_map.py --def $(IR_LAYOUT)/hinnoya_chip.def --images $(IR_IMAGES) --limit-pct $(IR_LIMIT_PCT) \
		--run virus=$(IR_OUT)/ir-virus --run workload=$(IR_OUT)/ir-workload --highest virus \
		--summary $(IR_OUT)/ir_maps.json

# power of each run by group and by unit, in the router's timer, from sign-off's activity, corner and parasitics
BREAKDOWN_LAYOUT ?= build/flow/final
BREAKDOWN_OUT ?= build/power/breakdown
BREAKDOWN_WORKLOAD ?= $(BREAKDOWN_OUT)/signoff-workload
BREAKDOWN_VIRUS ?= $(BREAKDOWN_OUT)/signoff-virus
BREAKDOWN_CORNER := typ_1p20V_25C

breakdown_env = BREAKDOWN_LAYOUT=$(BREAKDOWN_LAYOUT) BREAKDOWN_RUN=$(1) BREAKDOWN_OUT=$(BREAKDOWN_OUT)/$(1) \
	BREAKDOWN_SIGNOFF=$(2) BREAKDOWN_SPEF=$(2)/parasitics/$(BREAKDOWN_CORNER).spef \
	BREAKDOWN_ACTIVITY=$(2)/activity/activity.tcl

.PHONY: power-breakdown

$(BREAKDOWN_WORKLOAD)/report.json: $(BREAKDOWN_LAYOUT)/hinnoya_chip.def
	signoff run signoff/hinnoya.toml --only power -j 4 -D layout=$(BREAKDOWN_LAYOUT) -D workload=test=workload \
		--out $(BREAKDOWN_WORKLOAD) || { rm -f $@; false; }

$(BREAKDOWN_VIRUS)/report.json: $(BREAKDOWN_LAYOUT)/hinnoya_chip.def
	signoff run signoff/hinnoya.toml --only power -j 4 -D layout=$(BREAKDOWN_LAYOUT) --out $(BREAKDOWN_VIRUS) \
		|| { rm -f $@; false; }

power-breakdown: $(BREAKDOWN_WORKLOAD)/report.json $(BREAKDOWN_VIRUS)/report.json scripts/power_breakdown.tcl
	@mkdir -p $(BREAKDOWN_OUT)
	$(call breakdown_env,workload,$(BREAKDOWN_WORKLOAD)) $(PNR) scripts/power_breakdown.tcl \
		> $(BREAKDOWN_OUT)/workload.log 2>&1 || (tail -20 $(BREAKDOWN_OUT)/workload.log; false)
	$(call breakdown_env,virus,$(BREAKDOWN_VIRUS)) $(PNR) scripts/power_breakdown.tcl \
		> $(BREAKDOWN_OUT)/virus.log 2>&1 || (tail -20 $(BREAKDOWN_OUT)/virus.log; false)
	cat $(BREAKDOWN_OUT)/workload/breakdown.txt $(BREAKDOWN_OUT)/virus/breakdown.txt

# hinnoya_156, the 156.25 MHz speed grade, on new masks: the same die, pad ring and pin-out as the 137 MHz chip.
#
# Its RTL is a copy of rtl/ with the grade's own patch (grade/156/rtl.patch, where there is one), synthesized in
# full. Its layout is built by the same stages as the
# 137 MHz chip's (make synth ... gds, views), into build/grade/156, with grade/156/settings.tcl read over
# flow/settings.tcl and by the constraints (FLOW_GRADE). make grade-STAGE runs a stage of the grade.
GRADE := grade/156
GRADE_BUILD := build/grade/156
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_RTL_LIST := $(GRADE_BUILD)/files.f
GRADE_STAMPS := $(GRADE_BUILD)/stamps
GRADE_SETTINGS := $(GRADE)/settings.tcl
GRADE_PATCH := $(wildcard $(GRADE)/rtl.patch)
GRADE_FINAL := $(GRADE_BUILD)/final/hinnoya_chip
GRADE_VARS := BUILD=$(GRADE_BUILD) RTL_LIST=$(GRADE_RTL_LIST) FLOW_GRADE=$(GRADE_SETTINGS) \
	VIEW_WORK=$(GRADE_BUILD)/views-work PICTURE_DIR=doc/grade-156

GRADE_COPY_KEY := $(call chain,grade,rtl/files.f $(SOURCE_RTL) $(GRADE_PATCH))
GRADE_STAGES := synth floorplan scan pdn place cts route eco gds equiv views image picture congestion
GRADE_TARGETS := $(addprefix grade-,$(GRADE_STAGES))

.PHONY: grade-copy $(GRADE_TARGETS)

grade-copy: $(GRADE_STAMPS)/copy-$(GRADE_COPY_KEY)

# a copy of rtl/, with the grade's patch applied as written
$(GRADE_STAMPS)/copy-$(GRADE_COPY_KEY):
	@rm -rf $(GRADE_SRC) $(GRADE_STAMPS)/copy-*
	@mkdir -p $(GRADE_SRC) $(GRADE_STAMPS) $(GRADE_BUILD)/logs
	cp -r rtl $(GRADE_SRC)/
	@patch_file='$(GRADE_PATCH)'; \
	if [ -n "$$patch_file" ]; then \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) < "$$patch_file" > $(GRADE_BUILD)/logs/patch.log 2>&1; \
		status=$$?; cat $(GRADE_BUILD)/logs/patch.log; \
		if [ $$status -ne 0 ] || grep -q '^Hunk' $(GRADE_BUILD)/logs/patch.log; then \
			rm -rf $(GRADE_SRC); echo "grade FAIL: $$patch_file does not apply to the copy as written"; exit 1; \
		fi; \
	fi
	sed 's|^rtl/|$(GRADE_SRC)/rtl/|' $(GRADE_SRC)/rtl/files.f > $(GRADE_RTL_LIST)
	touch $@

$(GRADE_TARGETS): grade-%: $(GRADE_STAMPS)/copy-$(GRADE_COPY_KEY)
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

# the drop alert cases and the self-test on the grade's netlist at its period
include grade/156/cases.mk

# the grade's project checks: the 137 MHz chip's on the grade's layout, netlist, views and RTL at its period, the
# floorplan check on the placed layout, as make check has it, and the drop alert cases on its netlist
GRADE_CHECK_VARS := $(GRADE_VARS) CHECKS=$(GRADE_BUILD)/checks CHECK_DEF=$(GRADE_FINAL).def \
	CHECK_NETLIST=$(GRADE_FINAL).v SCAN_REFERENCE=$(GRADE_BUILD)/synth/hinnoya_chip.v \
	SCAN_CAPTURE=$(GRADE_BUILD)/checks/scan_capture SPARES_DEF=$(GRADE_FINAL).def MBIST_NETLIST=$(GRADE_FINAL).v \
	CASES_OUT=$(GRADE_BUILD)/cases CASES_RTL=$(GRADE_RTL_LIST) CASES_PLUSARGS=+period_ns=$(GRADE_PERIOD) \
	VIEW_FINAL=$(GRADE_FINAL) VIEWS=$(GRADE_BUILD)/views VIEW_CHECKS=$(GRADE_BUILD)/views-checks \
	VIEW_SIGNOFF_PARASITICS=build/signoff/hinnoya_156/parasitics
GRADE_OWN_CHECKS := grade-floorplan-check grade-cases-netlist

# The 137 MHz chip's drop alert cases run the bench at 7.299 ns and on the 137 MHz netlist, so the grade leaves them
# out and runs grade-cases-netlist at its own period instead.
GRADE_SHARED_CHECKS = $(filter-out alert-cases alert-cases-netlist,$(OWN_CHECKS))

# At 6.4 ns the queue-full race case brought the pair into consecutive cycles in 1 of its 80 rounds, against the
# 3 it asks for, and ran into its watchdog. Its grade arguments allow 400 rounds and 20 ms.
GRADE_CHECK_VARS += QUEUE_RACE_ARGS=$(GRADE)/tests/queue_full_race.args

.PHONY: own-checks-grade signoff-grade grade-test grade-floorplan-check grade-ir-maps

own-checks-grade: $(GRADE_STAMPS)/copy-$(GRADE_COPY_KEY)
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(GRADE_SHARED_CHECKS) $(GRADE_OWN_CHECKS)" $(GRADE_CHECK_VARS)

grade-floorplan-check:
	@mkdir -p $(GRADE_BUILD)/checks
	@CHECK_DEF=$(GRADE_BUILD)/place.def FLOW_GRADE=$(GRADE_SETTINGS) openroad -exit -no_init scripts/check_floorplan.tcl \
		> $(GRADE_BUILD)/checks/floorplan.log 2>&1; \
	status=$$?; \
	grep -E '^(pass|FAIL|floorplan)' $(GRADE_BUILD)/checks/floorplan.log || tail -5 $(GRADE_BUILD)/checks/floorplan.log; \
	[ $$status -eq 0 ]

# IR maps of both workloads on the grade's layout
grade-ir-maps: $(GRADE_STAMPS)/copy-$(GRADE_COPY_KEY)
	@$(MAKE) --no-print-directory ir-maps IR_CONFIG=signoff/hinnoya_156.toml IR_LAYOUT=$(GRADE_BUILD)/final \
		IR_OUT=$(GRADE_BUILD)/power IR_IMAGES=doc/grade-156

signoff-grade: $(GRADE_STAMPS)/copy-$(GRADE_COPY_KEY)
	signoff run signoff/hinnoya_156.toml -j 4 --out build/signoff/hinnoya_156

# for CI: the grade's copy, and the locked bench on it at the grade's period
grade-test: $(GRADE_STAMPS)/copy-$(GRADE_COPY_KEY)
	signoff run signoff/hinnoya_156.toml -j 4 --only lock,design,bench --out $(GRADE_BUILD)/test


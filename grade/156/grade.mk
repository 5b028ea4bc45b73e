# hinnoya_156, the 156.25 MHz speed grade, on new masks: the same die, pad ring and pin-out as the 137 MHz chip.
#
# Its RTL is a copy of rtl/ with the drop alert's patch (eco/drop_alert/rtl.patch) and the grade's own patch
# (grade/156/rtl.patch, where there is one), synthesized in full. Its layout is built by the same stages as the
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
	VIEW_WORK=$(GRADE_BUILD)/views-work

GRADE_COPY_KEY := $(call chain,grade $(ECO_COPY_KEY),$(GRADE_PATCH))
GRADE_STAGES := synth floorplan scan pdn place cts route eco gds equiv views image picture congestion
GRADE_TARGETS := $(addprefix grade-,$(GRADE_STAGES))

.PHONY: grade-copy $(GRADE_TARGETS)

grade-copy: $(GRADE_STAMPS)/copy-$(GRADE_COPY_KEY)

# the drop alert's patched copy, with the grade's patch applied as written
$(GRADE_STAMPS)/copy-$(GRADE_COPY_KEY): $(ECO_STAMPS)/copy-$(ECO_COPY_KEY)
	@$(MAKE) --no-print-directory eco-fresh
	@rm -rf $(GRADE_SRC) $(GRADE_STAMPS)/copy-*
	@mkdir -p $(GRADE_SRC) $(GRADE_STAMPS) $(GRADE_BUILD)/logs
	cp -r $(ECO_SRC)/rtl $(GRADE_SRC)/
	@patch_file='$(GRADE_PATCH)'; \
	if [ -n "$$patch_file" ]; then \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) < "$$patch_file" > $(GRADE_BUILD)/logs/patch.log 2>&1; \
		status=$$?; cat $(GRADE_BUILD)/logs/patch.log; \
		if [ $$status -ne 0 ] || grep -q '^Hunk' $(GRADE_BUILD)/logs/patch.log; then \
			rm -rf $(GRADE_SRC); echo "grade FAIL: $$patch_file does not apply to the patched copy as written"; exit 1; \
		fi; \
	fi
	sed 's|^rtl/|$(GRADE_SRC)/rtl/|' $(GRADE_SRC)/rtl/files.f > $(GRADE_RTL_LIST)
	touch $@

$(GRADE_TARGETS): grade-%: $(GRADE_STAMPS)/copy-$(GRADE_COPY_KEY)
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

include grade/156/cases.mk

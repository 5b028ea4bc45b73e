# hinnoya_log2k, a derivative of the 137 MHz chip on new masks with a 2,048-word violation log.
#
# Its RTL is a copy of rtl/ with the derivative's patch (derivative/log2k/rtl.patch), synthesized in full. Its bench and reference model are copies of tb/ and model/
# with the derivative's patches (tests/bench.patch, tests/model.patch). Its layout is built by the same stages as
# the 137 MHz chip's into build/log2k, with derivative/log2k/settings.tcl read over flow/settings.tcl and by the
# constraints (FLOW_GRADE). make log2k-STAGE runs a stage of the derivative.
LOG2K := derivative/log2k
LOG2K_BUILD := build/log2k
LOG2K_SRC := $(LOG2K_BUILD)/src
LOG2K_RTL_LIST := $(LOG2K_BUILD)/files.f
LOG2K_BENCH_LIST := $(LOG2K_BUILD)/bench.f
LOG2K_STAMPS := $(LOG2K_BUILD)/stamps
LOG2K_SETTINGS := $(LOG2K)/settings.tcl
LOG2K_PATCHES := $(wildcard $(LOG2K)/rtl.patch $(LOG2K)/tests/bench.patch $(LOG2K)/tests/model.patch)
LOG2K_FINAL := $(LOG2K_BUILD)/final/hinnoya_chip
LOG2K_VARS := BUILD=$(LOG2K_BUILD) RTL_LIST=$(LOG2K_RTL_LIST) FLOW_GRADE=$(LOG2K_SETTINGS) \
	MEMORY_SIZES="$(MEMORY_SIZES) 2048x64" VIEW_WORK=$(LOG2K_BUILD)/views-work PICTURE_DIR=doc/log2k

LOG2K_COPY_KEY := $(call chain,log2k,rtl/files.f $(SOURCE_RTL) tb/hinnoya_tb.sv model/ref_model.sv $(LOG2K_PATCHES))
LOG2K_STAGES := synth floorplan scan pdn place cts route eco gds equiv views image picture congestion
LOG2K_TARGETS := $(addprefix log2k-,$(LOG2K_STAGES))

.PHONY: log2k-copy $(LOG2K_TARGETS)

log2k-copy: $(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY)

# applies a patch as written, with no hunk rejected, moved or fuzzed: patch file, folder
define log2k_patch
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(2) < $(1) > $(LOG2K_BUILD)/logs/patch.log 2>&1; \
	status=$$?; cat $(LOG2K_BUILD)/logs/patch.log; \
	if [ $$status -ne 0 ] || grep -q '^Hunk' $(LOG2K_BUILD)/logs/patch.log; then \
		rm -rf $(2); echo "log2k FAIL: $(1) does not apply as written"; exit 1; \
	fi
endef

# a copy of rtl/ with the derivative's patch, and the bench and model with theirs
$(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY):
	@rm -rf $(LOG2K_SRC) $(LOG2K_STAMPS)/copy-*
	@mkdir -p $(LOG2K_SRC) $(LOG2K_STAMPS) $(LOG2K_BUILD)/logs
	cp -r rtl tb model $(LOG2K_SRC)/
	$(if $(wildcard $(LOG2K)/rtl.patch),$(call log2k_patch,$(LOG2K)/rtl.patch,$(LOG2K_SRC)))
	$(if $(wildcard $(LOG2K)/tests/bench.patch),$(call log2k_patch,$(LOG2K)/tests/bench.patch,$(LOG2K_SRC)))
	$(if $(wildcard $(LOG2K)/tests/model.patch),$(call log2k_patch,$(LOG2K)/tests/model.patch,$(LOG2K_SRC)))
	sed 's|^rtl/|$(LOG2K_SRC)/rtl/|' $(LOG2K_SRC)/rtl/files.f > $(LOG2K_RTL_LIST)
	sed 's|^|$(LOG2K_SRC)/|' tb/files.f > $(LOG2K_BENCH_LIST)
	touch $@

$(LOG2K_TARGETS): log2k-%: $(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY)
	@$(MAKE) --no-print-directory $* $(LOG2K_VARS)

# the derivative's directed cases, at RTL on the copy and on its final netlist
include $(wildcard $(LOG2K)/cases.mk)

# the derivative's project checks: the 137 MHz chip's on the derivative's layout, netlist, views and bench copy,
# the floorplan check on the placed layout, and the derivative's own directed cases and self-test
# in place of the 137 MHz chip's
LOG2K_CHECK_VARS := $(LOG2K_VARS) CHECKS=$(LOG2K_BUILD)/checks CHECK_DEF=$(LOG2K_FINAL).def \
	CHECK_NETLIST=$(LOG2K_FINAL).v SCAN_REFERENCE=$(LOG2K_BUILD)/synth/hinnoya_chip.v \
	SCAN_CAPTURE=$(LOG2K_BUILD)/checks/scan_capture SPARES_DEF=$(LOG2K_FINAL).def POWER_BENCH=$(LOG2K_BENCH_LIST) \
	VIEW_FINAL=$(LOG2K_FINAL) VIEWS=$(LOG2K_BUILD)/views VIEW_CHECKS=$(LOG2K_BUILD)/views-checks \
	VIEW_SIGNOFF_PARASITICS=build/signoff/hinnoya_log2k/parasitics
LOG2K_OWN_CHECKS := clock-report hold-buffers scan-shift scan-capture xprop-reset power-compare view-checks spares \
	capture-paths log2k-floorplan-check log2k-mbist-netlist log2k-cases-netlist

.PHONY: own-checks-log2k signoff-log2k log2k-test log2k-floorplan-check log2k-ir-maps

own-checks-log2k: $(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY)
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(LOG2K_OWN_CHECKS)" $(LOG2K_CHECK_VARS)

# pin sides, the north edge's east quarter, utilization and the rest on the placed layout, as make check has them
LOG2K_FLOORPLAN_DEFS ?= $(LOG2K_BUILD)/place.def

log2k-floorplan-check:
	@mkdir -p $(LOG2K_BUILD)/checks
	@failed=0; \
	for def in $(LOG2K_FLOORPLAN_DEFS); do \
		log=$(LOG2K_BUILD)/checks/floorplan_$$(basename $$def .def).log; \
		echo "floorplan check of $$def"; \
		CHECK_DEF=$$def FLOW_GRADE=$(LOG2K_SETTINGS) FLOW_BUILD=$(LOG2K_BUILD) \
			openroad -exit -no_init scripts/check_floorplan.tcl > $$log 2>&1 || failed=1; \
		grep -E '^(pass|FAIL|[0-9]+ passed)' $$log || { tail -5 $$log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# IR maps and power of both workloads on the derivative's layout
log2k-ir-maps: $(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY)
	@$(MAKE) --no-print-directory ir-maps IR_CONFIG=signoff/hinnoya_log2k.toml IR_LAYOUT=$(LOG2K_BUILD)/final \
		IR_OUT=$(LOG2K_BUILD)/power IR_IMAGES=doc/log2k

signoff-log2k: $(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY)
	signoff run signoff/hinnoya_log2k.toml -j 4 --out build/signoff/hinnoya_log2k

# for CI: the derivative's copy, the locked bench's patched copy on it, and the floorplan check on its placement
log2k-test: $(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY)
	signoff run signoff/hinnoya_log2k.toml -j 4 --only lock,design,bench --out $(LOG2K_BUILD)/test
	@$(MAKE) --no-print-directory log2k-place
	@$(MAKE) --no-print-directory log2k-floorplan-check

# every result of the derivative from a clean build: the layout and its views, the whole sign-off, the project
# checks and the IR maps; its sign-off runs alone, after the layouts, so that it never overlaps two others
.PHONY: log2k
log2k:
	$(MAKE) --no-print-directory log2k-gds log2k-views
	$(MAKE) --no-print-directory signoff-log2k
	$(MAKE) --no-print-directory own-checks-log2k log2k-ir-maps

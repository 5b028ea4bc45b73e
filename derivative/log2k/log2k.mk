# hinnoya_log2k, a derivative of the 137 MHz chip on new masks with a 2,048-word violation log.
#
# Its RTL is a copy of rtl/ with the drop alert's patch (eco/drop_alert/rtl.patch) and the derivative's own
# (derivative/log2k/rtl.patch), synthesized in full. Its bench and reference model are copies of tb/ and model/
# with the derivative's patches (tests/bench.patch, tests/model.patch). Its layout is built by the same stages as
# the 137 MHz chip's into build/log2k, with derivative/log2k/settings.tcl read over flow/settings.tcl and by the
# constraints (FLOW_GRADE). make log2k-STAGE runs a stage of the derivative.
LOG2K := derivative/log2k
LOG2K_BUILD := build/log2k
LOG2K_SRC := $(LOG2K_BUILD)/src
LOG2K_RTL_LIST := $(LOG2K_BUILD)/files.f
LOG2K_STAMPS := $(LOG2K_BUILD)/stamps
LOG2K_SETTINGS := $(LOG2K)/settings.tcl
LOG2K_PATCHES := $(wildcard $(LOG2K)/rtl.patch $(LOG2K)/tests/bench.patch $(LOG2K)/tests/model.patch)
LOG2K_FINAL := $(LOG2K_BUILD)/final/hinnoya_chip
LOG2K_VARS := BUILD=$(LOG2K_BUILD) RTL_LIST=$(LOG2K_RTL_LIST) FLOW_GRADE=$(LOG2K_SETTINGS) \
	MEMORY_SIZES="$(MEMORY_SIZES) 2048x64" VIEW_WORK=$(LOG2K_BUILD)/views-work PICTURE_DIR=doc/log2k

LOG2K_COPY_KEY := $(call chain,log2k $(ECO_COPY_KEY),tb/hinnoya_tb.sv model/ref_model.sv $(LOG2K_PATCHES))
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

# the drop alert's patched copy with the derivative's patch, and the bench and model with theirs
$(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY): $(ECO_STAMPS)/copy-$(ECO_COPY_KEY)
	@$(MAKE) --no-print-directory eco-fresh
	@rm -rf $(LOG2K_SRC) $(LOG2K_STAMPS)/copy-*
	@mkdir -p $(LOG2K_SRC) $(LOG2K_STAMPS) $(LOG2K_BUILD)/logs
	cp -r $(ECO_SRC)/rtl tb model $(LOG2K_SRC)/
	$(if $(wildcard $(LOG2K)/rtl.patch),$(call log2k_patch,$(LOG2K)/rtl.patch,$(LOG2K_SRC)))
	$(if $(wildcard $(LOG2K)/tests/bench.patch),$(call log2k_patch,$(LOG2K)/tests/bench.patch,$(LOG2K_SRC)))
	$(if $(wildcard $(LOG2K)/tests/model.patch),$(call log2k_patch,$(LOG2K)/tests/model.patch,$(LOG2K_SRC)))
	sed 's|^rtl/|$(LOG2K_SRC)/rtl/|' $(LOG2K_SRC)/rtl/files.f > $(LOG2K_RTL_LIST)
	touch $@

$(LOG2K_TARGETS): log2k-%: $(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY)
	@$(MAKE) --no-print-directory $* $(LOG2K_VARS)

# the derivative's directed cases, at RTL on the copy and on its final netlist
include $(wildcard $(LOG2K)/cases.mk)

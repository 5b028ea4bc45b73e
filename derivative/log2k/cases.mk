LOG2K_CASES := $(LOG2K)/tests/cases
LOG2K_CASES_OUT ?= $(LOG2K_BUILD)/cases
LOG2K_CASES_SRC := $(LOG2K_BUILD)/cases-src
LOG2K_NETLIST ?= $(LOG2K_FINAL).v
LOG2K_CASES_RTL ?= $(LOG2K_RTL_LIST)

# the kit's model of the log macro, which the simulator wrapper lists only where the memories' sizes name it
LOG2K_KIT_LOG := $(if $(filter 2048x64,$(MEMORY_SIZES)),,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v)

# cases_tb with the derivative's self-test counts, log index and clear time, and the log's cases read in
LOG2K_BENCH := $(LOG2K_CASES_SRC)/cases_tb.sv

$(LOG2K_BENCH): tests/benches/cases_tb.sv $(LOG2K)/tests/benches/cases_tb.sed
	@mkdir -p $(@D)
	@sed -E -f $(LOG2K)/tests/benches/cases_tb.sed $< > $@.new
	@changed=$$(diff $< $@.new | grep -c '^<'); added=$$(diff $< $@.new | grep -c '^>'); \
	if [ "$$changed" -ne 5 ] || [ "$$added" -ne 6 ]; then \
		rm -f $@.new; echo "log2k cases FAIL: $$changed lines of $< changed and $$added written, expected 5 and 6"; exit 1; \
	fi
	@mv $@.new $@

# name, design, sources, plusargs file
define log2k_run
	@mkdir -p $(LOG2K_CASES_OUT)/$(1)
	@$(CASES_SIM) $(LOG2K_CASES_OUT)/$(1)/sim.log $(2) cases_tb $(3) $$(cat $(4)) $(CASES_PLUSARGS); \
	status=$$?; \
	echo "design $(2)"; \
	grep -E '^(stuck cell|mbist |reset |log |edges |case |CASE)' $(LOG2K_CASES_OUT)/$(1)/sim.log; \
	grep -q '^CASE PASS' $(LOG2K_CASES_OUT)/$(1)/sim.log && [ $$status -eq 0 ] \
		|| { grep -m 5 -E 'CASE FAIL|Error|error' $(LOG2K_CASES_OUT)/$(1)/sim.log; tail -3 $(LOG2K_CASES_OUT)/$(1)/sim.log; false; }
endef

# runs each target of a list, then fails if any failed: label, targets
define log2k_each
	@failed=""; \
	for target in $(2); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1) failed:$$failed"; exit 1; fi; \
	echo "$(1) passed"
endef

# cases on the RTL
LOG2K_RTL_CASES := wrap slot clear-read resets reset-pulses capture-reset mbist mbist-cell mbist-tracker mbist-fault
LOG2K_RTL_TARGETS := $(addprefix log2k-case-,$(LOG2K_RTL_CASES))

.PHONY: log2k-cases log2k-cases-netlist log2k-mbist-netlist log2k-faults $(LOG2K_RTL_TARGETS)

log2k-cases:
	$(call log2k_each,log2k cases,$(LOG2K_RTL_TARGETS))

$(LOG2K_RTL_TARGETS): $(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY) $(LOG2K_BENCH)

# the log past 2,048 violations: pointer, flag and the oldest words, read through TABLE_ADDR bits 18:16
log2k-case-wrap:
	$(call log2k_run,log_wrap,$(LOG2K_CASES_RTL),$(LOG2K_CASES)/log_models.f,$(LOG2K_CASES)/log_wrap.args)

# a table read and write just before and just after a violation's write of the same word
log2k-case-slot:
	$(call log2k_run,log_slot,$(LOG2K_CASES_RTL),$(LOG2K_CASES)/log_models.f,$(LOG2K_CASES)/log_slot.args)

# table reads taken by reg_block in the last cycle of the clear and in the first after it
log2k-case-clear-read:
	$(call log2k_run,log_clear_read,$(LOG2K_CASES_RTL),$(LOG2K_CASES)/log_rtl_probes.f,$(LOG2K_CASES)/log_clear_read.args)

# rst_n of 160 ns on a violation's write and in a clear, CTRL.core_reset in a clear
log2k-case-resets:
	$(call log2k_run,log_resets,$(LOG2K_CASES_RTL),$(LOG2K_CASES)/log_models.f,$(LOG2K_CASES)/log_resets.args)

# the base's reset cases with the log's edge recorder
log2k-case-reset-pulses:
	$(call log2k_run,reset_pulses,$(LOG2K_CASES_RTL),$(LOG2K_CASES)/log_edges.f,tests/cases/reset_pulses.args)

log2k-case-capture-reset:
	$(call log2k_run,capture_reset,$(LOG2K_CASES_RTL),$(LOG2K_CASES)/log_edges.f,tests/cases/capture_reset.args)

# the two self-test passes fault-free, with one log cell stuck above word 255, and with tracker B's column stuck
log2k-case-mbist:
	$(call log2k_run,log_mbist,$(LOG2K_CASES_RTL),$(LOG2K_CASES)/log_models.f,$(LOG2K_CASES)/log_mbist.args)

log2k-case-mbist-cell:
	$(call log2k_run,log_mbist_cell,$(LOG2K_CASES_RTL),$(LOG2K_CASES)/log_models.f,$(LOG2K_CASES)/log_mbist_cell.args)

log2k-case-mbist-tracker:
	$(call log2k_run,log_mbist_tracker,$(LOG2K_CASES_RTL),$(LOG2K_CASES)/log_models.f,$(LOG2K_CASES)/log_mbist_tracker.args)

# the base's case with a stuck column in each macro in turn
log2k-case-mbist-fault:
	$(call log2k_run,mbist_fault,$(LOG2K_CASES_RTL),$(LOG2K_CASES)/log_models.f,$(LOG2K_CASES)/mbist_fault.args)

# Cases on a netlist, with the project's log model in place of the kit's. The clear-read case and the base's
# edge cases watch RTL registers and run on the RTL only.
LOG2K_NETLIST_CASES := wrap slot resets
LOG2K_NETLIST_TARGETS := $(addprefix log2k-netlist-case-,$(LOG2K_NETLIST_CASES))

.PHONY: $(LOG2K_NETLIST_TARGETS) log2k-netlist-present

log2k-netlist-present:
	@test -f $(LOG2K_NETLIST) || (echo "no netlist at $(LOG2K_NETLIST)"; false)

log2k-cases-netlist:
	$(call log2k_each,log2k netlist cases on $(LOG2K_NETLIST),$(LOG2K_NETLIST_TARGETS))

$(LOG2K_NETLIST_TARGETS): log2k-netlist-case-%: log2k-netlist-present $(LOG2K_BENCH)
	$(call log2k_run,netlist/log_$(subst -,_,$*),$(LOG2K_NETLIST),$(LOG2K_CASES)/log_netlist.f,$(LOG2K_CASES)/log_$(subst -,_,$*).args)

# March C- on a netlist: fault-free with the kit's log model and with the project's, whose DOUT comes late, one
# log cell stuck above word 255, and tracker B's column stuck in a copy of the netlist
LOG2K_MBIST_TARGETS := log2k-mbist-netlist-kit log2k-mbist-netlist-model log2k-mbist-netlist-cell \
	log2k-mbist-netlist-tracker

.PHONY: $(LOG2K_MBIST_TARGETS)

log2k-mbist-netlist:
	$(call log2k_each,log2k netlist self-test runs on $(LOG2K_NETLIST),$(LOG2K_MBIST_TARGETS))

$(LOG2K_MBIST_TARGETS): log2k-netlist-present $(LOG2K_BENCH)

log2k-mbist-netlist-kit:
	$(call log2k_run,netlist/mbist_kit,$(LOG2K_NETLIST),$(LOG2K_KIT_LOG) $(LOG2K_CASES)/log_netlist_kit.f,$(LOG2K_CASES)/log_mbist.args)

log2k-mbist-netlist-model:
	$(call log2k_run,netlist/mbist_model,$(LOG2K_NETLIST),$(LOG2K_CASES)/log_netlist.f,$(LOG2K_CASES)/log_mbist.args)

log2k-mbist-netlist-cell:
	$(call log2k_run,netlist/mbist_cell,$(LOG2K_NETLIST),$(LOG2K_CASES)/log_netlist.f,$(LOG2K_CASES)/log_mbist_cell.args)

log2k-mbist-netlist-tracker:
	@mkdir -p $(LOG2K_CASES_OUT)/netlist/mbist_tracker
	@sed -E 's/^( *)$(STUCK_CELL) (\\$(subst .,\.,$(STUCK_INSTANCE)) )/\1sram_model #($(STUCK_PARAMETERS)) \2/' \
		$(LOG2K_NETLIST) > $(LOG2K_CASES_OUT)/netlist/mbist_tracker/netlist.v
	@replaced=$$(grep -c '^ *sram_model #' $(LOG2K_CASES_OUT)/netlist/mbist_tracker/netlist.v); \
	[ "$$replaced" -eq 1 ] || (echo "$$replaced instances of $(STUCK_INSTANCE) replaced, expected 1"; false)
	$(call log2k_run,netlist/mbist_tracker,$(LOG2K_CASES_OUT)/netlist/mbist_tracker/netlist.v,$(LOG2K_KIT_LOG) $(LOG2K_CASES)/log_netlist_stuck.f,$(LOG2K_CASES)/log_mbist_tracker.args)

# Planted faults: the derivative's RTL with one patch more, on which a case must fail with the given words.
# make log2k-fault-NAME runs one, make log2k-faults all of them.
LOG2K_FAULTS_DIR := $(LOG2K)/tests/faults
LOG2K_FAULT_OUT := $(LOG2K_CASES_OUT)/faults
LOG2K_FAULT_NAMES := log2k_wrap_flag_lost log2k_pointer_8_bits log2k_dout_one_edge log2k_refuse_late \
	log2k_clear_index_kept log2k_stage5_no_reset log2k_overrun_no_reset log2k_log_pass_every_edge \
	log2k_check_without_enable log2k_log_pass_256_words log2k_log_bist_alias log2k_tracker_compare_off \
	log2k_log_compare_off

# the case and the words of its failure, from the patch's header
log2k_fault_field = $(shell sed -n 's/^$(2): //p' $(LOG2K_FAULTS_DIR)/$(1).patch)

.PHONY: $(addprefix log2k-fault-,$(LOG2K_FAULT_NAMES))

log2k-faults:
	$(call log2k_each,log2k planted faults,$(addprefix log2k-fault-,$(LOG2K_FAULT_NAMES)))

$(addprefix log2k-fault-,$(LOG2K_FAULT_NAMES)): log2k-fault-%: $(LOG2K_STAMPS)/copy-$(LOG2K_COPY_KEY) $(LOG2K_BENCH)
	@rm -rf $(LOG2K_FAULT_OUT)/$*
	@mkdir -p $(LOG2K_FAULT_OUT)/$*
	@cp -r $(LOG2K_SRC)/rtl $(LOG2K_FAULT_OUT)/$*/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LOG2K_FAULT_OUT)/$* < $(LOG2K_FAULTS_DIR)/$*.patch \
		> $(LOG2K_FAULT_OUT)/$*/patch.log 2>&1 && ! grep -q '^Hunk' $(LOG2K_FAULT_OUT)/$*/patch.log \
		|| { cat $(LOG2K_FAULT_OUT)/$*/patch.log; echo "log2k fault FAIL: $* does not apply as written"; exit 1; }
	@sed 's|^rtl/|$(LOG2K_FAULT_OUT)/$*/rtl/|' $(LOG2K_FAULT_OUT)/$*/rtl/files.f > $(LOG2K_FAULT_OUT)/$*/files.f
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call log2k_fault_field,$*,case) \
		LOG2K_CASES_RTL=$(LOG2K_FAULT_OUT)/$*/files.f LOG2K_CASES_OUT=$(LOG2K_FAULT_OUT)/$*/cases \
		> $(LOG2K_FAULT_OUT)/$*/case.log 2>&1; then \
		cat $(LOG2K_FAULT_OUT)/$*/case.log; echo "log2k fault FAIL: $(call log2k_fault_field,$*,case) passed with $*"; exit 1; \
	fi
	@grep -m 3 -F '$(call log2k_fault_field,$*,says)' $(LOG2K_FAULT_OUT)/$*/case.log \
		|| { tail -20 $(LOG2K_FAULT_OUT)/$*/case.log; \
			echo "log2k fault FAIL: $(call log2k_fault_field,$*,case) failed without '$(call log2k_fault_field,$*,says)'"; exit 1; }
	@echo "log2k fault PASS: $(call log2k_fault_field,$*,case) failed on $*"

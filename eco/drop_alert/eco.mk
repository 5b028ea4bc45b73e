# The drop alert, release 1.3: a metal-only revision of the frozen design, release 1.2.
#
# Since rtl/ took the drop alert in and the 137 MHz chip is laid out from it, this file, revision.tcl,
# alert_off.mk, rtl.patch, design.json and signoff/hinnoya_drop_alert.toml are kept as the revision's record and
# stand outside the build and CI. They run at commit e2cbf4a (release 1.4, tag v1.4), where the Makefile includes
# this file and the files that it names stand.
#
# rtl/, constraints/ and flow/ stay release 1.2's, so that make rebuilds its final database. The revision's RTL
# change is rtl.patch, applied with patch -p1 to a copy of rtl/ under $(ECO_BUILD)/src; the copy is synthesized
# only as the reference of the equivalence check. revision.tcl joins spare cells in the metal layers of the frozen
# design's final database, and the GDS keeps the frozen design's Activ and GatPoly fill.
ECO := eco/drop_alert
ECO_BUILD := build/eco/drop_alert
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_LIST := $(ECO_BUILD)/files.f
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_FINAL := $(ECO_BUILD)/final/hinnoya_chip

# release 1.2's final DEF and GDS, which the revision starts from, and release 1.3's, which this build must give
# again; the GDS digests have the dates zeroed (scripts/gds_digest.py)
FROZEN_DEF_SHA256 := f83f250e1fbe75fce4d5c01c8d2f82b1c69e64708c60c8f597165bc8bfbdd8fd
FROZEN_GDS_SHA256 := b7f765162cdd79f5eb92f67dfe93ab782422f844edce194be88b226b61f841d5
ECO_DEF_SHA256 := 858d676c39972f0f1e1da0717ec0e1385a3b2b7a45937b05f20608f4dad91554
ECO_GDS_SHA256 := 574ace48ef9f18e3acfe12926a3e7c542aafbf5d8aa4d704f79517c71ad919d6

ECO_COPY_KEY := $(call chain,copy,rtl/files.f $(RTL) $(ECO)/rtl.patch)
ECO_SYNTH_KEY := $(call chain,WINDOW=$(WINDOW) $(ECO_COPY_KEY),$(SYNTH_SCRIPT) $(SDC))
ECO_REVISION_KEY := $(call chain,$(ECO_KEY) $(ECO_SYNTH_KEY),$(ECO)/revision.tcl $(SETTINGS) $(call HOOKS,eco))

.PHONY: eco eco-copy eco-fresh eco-synth eco-revision eco-gds eco-views eco-masks eco-test own-checks-eco signoff-eco \
	mask-xor

eco-copy: $(ECO_STAMPS)/copy-$(ECO_COPY_KEY)
eco-synth: $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY)
eco-revision: $(ECO_STAMPS)/revision-$(ECO_REVISION_KEY)
eco-gds: $(ECO_FINAL).gds
eco: eco-gds

# the copy: every file of rtl/ with the patch applied as written, no hunk rejected, moved or fuzzed; its files'
# sha256 are kept, so that a copy changed after it was made is found stale
$(ECO_STAMPS)/copy-$(ECO_COPY_KEY):
	@rm -rf $(ECO_SRC) $(ECO_STAMPS)/copy-*
	@mkdir -p $(ECO_SRC) $(ECO_STAMPS) $(ECO_LOGS)
	cp -r rtl $(ECO_SRC)/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO)/rtl.patch > $(ECO_LOGS)/patch.log 2>&1; \
	status=$$?; \
	cat $(ECO_LOGS)/patch.log; \
	if [ $$status -ne 0 ] || grep -q '^Hunk' $(ECO_LOGS)/patch.log; then \
		rm -rf $(ECO_SRC); echo "eco FAIL: $(ECO)/rtl.patch does not apply to rtl/ as written"; exit 1; \
	fi
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_RTL_LIST)
	sha256sum $$(cat $(ECO_RTL_LIST)) $(ECO_RTL_LIST) > $(ECO_BUILD)/copy.sha256
	touch $@

# fails where a file of the copy was changed after the patch made it
eco-fresh: $(ECO_STAMPS)/copy-$(ECO_COPY_KEY)
	@sha256sum -c --quiet $(ECO_BUILD)/copy.sha256 \
		|| { echo "eco FAIL: the copy in $(ECO_SRC) is stale; make eco-copy after removing $(ECO_STAMPS)"; false; }

$(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY): $(ECO_STAMPS)/copy-$(ECO_COPY_KEY)
	@$(MAKE) --no-print-directory eco-fresh
	rm -f $(ECO_STAMPS)/synth-*
	SYNTH_OUT=$(ECO_BUILD)/synth RTL_LIST=$(ECO_RTL_LIST) WINDOW=$(WINDOW) $(SYNTH) $(SYNTH_SCRIPT) \
		> $(ECO_LOGS)/synth.log 2>&1 || (tail -20 $(ECO_LOGS)/synth.log; false)
	touch $@

ECO_MEMORY_VIEWS := $(patsubst $(BUILD)/lib/%,$(ECO_BUILD)/lib/%,$(MEMORY_VIEWS))

$(ECO_BUILD)/lib/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@ || (rm -f $@; false)

# the metal change on the frozen design's final database, which must be release 1.2's
$(ECO_STAMPS)/revision-$(ECO_REVISION_KEY): $(STAMPS)/eco-$(ECO_KEY) $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY) \
		$(ECO_MEMORY_VIEWS)
	@$(MAKE) --no-print-directory eco-fresh
	rm -f $(ECO_STAMPS)/revision-*
	@echo "$(FROZEN_DEF_SHA256)  $(FINAL).def" | sha256sum -c --quiet \
		|| { echo "eco FAIL: the rebuilt frozen design is not release 1.2's final layout"; false; }
	FLOW_BUILD=$(ECO_BUILD) REVISION_BASE=$(FINAL).odb $(PNR) $(ECO)/revision.tcl > $(ECO_LOGS)/revision.log 2>&1 \
		|| (tail -20 $(ECO_LOGS)/revision.log; false)
	touch $@

# the revision's GDS keeps the frozen design's Activ and GatPoly fill and fills the metal layers again
$(ECO_FINAL).gds: $(ECO_STAMPS)/revision-$(ECO_REVISION_KEY) $(FINAL).gds scripts/finish_gds.py
	klayout -zz -rd def_path=$(ECO_FINAL).def -rd out_path=$@ -rd keep_front_fill=$(FINAL).gds \
		-r scripts/finish_gds.py > $(ECO_LOGS)/gds.log 2>&1 \
		|| (rm -f $@; tail -20 $(ECO_LOGS)/gds.log; false)

# the final DEF and GDS of the frozen design and of the revision against those of releases 1.2 and 1.3
eco-masks:
	@mkdir -p $(ECO_LOGS)
	@printf '%s  %s\n' $(FROZEN_GDS_SHA256) $(FINAL).gds $(ECO_GDS_SHA256) $(ECO_FINAL).gds > $(ECO_LOGS)/gds_expected.txt
	@echo "$(FROZEN_DEF_SHA256)  $(FINAL).def" | sha256sum -c \
		&& echo "$(ECO_DEF_SHA256)  $(ECO_FINAL).def" | sha256sum -c \
		&& python3 scripts/gds_digest.py $(FINAL).gds $(ECO_FINAL).gds > $(ECO_LOGS)/gds_digest.txt \
		&& cat $(ECO_LOGS)/gds_digest.txt \
		&& cmp -s $(ECO_LOGS)/gds_expected.txt $(ECO_LOGS)/gds_digest.txt \
		&& echo "eco_masks PASS: the final DEF and GDS are release 1.2's and 1.3's" \
		|| { echo "eco_masks FAIL: a digest differs from release 1.2's or 1.3's"; false; }

# hand-off views of the revision
eco-views: $(ECO_FINAL).gds
	$(MAKE) --no-print-directory views VIEW_FINAL=$(ECO_FINAL) VIEWS=$(ECO_BUILD)/views VIEW_WORK=$(ECO_BUILD)/views-work

# every layer below Metal1, of every datatype, of the revision against the frozen design
MASK_BASE ?= $(FINAL).gds
MASK_REVISION ?= $(ECO_FINAL).gds
MASK_LOG ?= $(ECO_LOGS)/mask_xor.log

mask-xor:
	@mkdir -p $(dir $(MASK_LOG))
	@for pair in $(MASK_BASE):$(FINAL).def $(MASK_REVISION):$(ECO_FINAL).def; do \
		test $${pair%%:*} -nt $${pair#*:} || { echo "mask_xor FAIL: $${pair%%:*} is missing or older than $${pair#*:}"; exit 1; }; \
	done
	@klayout -zz -rd base_path=$(MASK_BASE) -rd revision_path=$(MASK_REVISION) -r scripts/mask_xor.py \
		> $(MASK_LOG) 2>&1; \
	status=$$?; \
	cat $(MASK_LOG); \
	grep -q '^mask_xor PASS' $(MASK_LOG) && [ $$status -eq 0 ]

# the drop alert's directed cases, at RTL on the patched copy and on a netlist of the revision
ECO_NETLIST ?= $(ECO_FINAL).v
ECO_CASES_OUT ?= $(ECO_BUILD)/cases
ECO_RTL_CASES := rate latency shared register resets capture write saturated
ECO_CASE_TARGETS := $(addprefix case-drop-alert-,$(ECO_RTL_CASES))

.PHONY: eco-cases eco-cases-netlist $(ECO_CASE_TARGETS)

eco-cases:
	@failed=""; \
	for case in $(ECO_RTL_CASES); do \
		echo "== drop_alert_$$case"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case-drop-alert-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "drop alert cases failed:$$failed"; exit 1; fi; \
	echo "drop alert cases passed on $(ECO_RTL_LIST)"

$(ECO_CASE_TARGETS): case-drop-alert-%: $(ECO_STAMPS)/copy-$(ECO_COPY_KEY)
	$(call run_case,drop_alert_$*,$(ECO_RTL_LIST),$(ECO)/tests/cases/drop_alert.f,$(ECO)/tests/cases/drop_alert_$*.args,drop_alert_tb)

# every case on a netlist, whose spare flops start unknown until the bench's rst_n
eco-cases-netlist:
	@test -f $(ECO_NETLIST) || (echo "no netlist at $(ECO_NETLIST)"; false)
	@failed=""; \
	for case in $(ECO_RTL_CASES); do \
		echo "== drop_alert_$$case"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-netlist-case-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "drop alert netlist cases failed:$$failed"; exit 1; fi; \
	echo "drop alert netlist cases passed on $(ECO_NETLIST)"

eco-netlist-case-%:
	$(call run_case,drop_alert_netlist/$*,$(ECO_NETLIST),$(ECO)/tests/cases/drop_alert_netlist.f,$(ECO)/tests/cases/drop_alert_$*.args,drop_alert_tb)

# the revision's project checks: those of the frozen design, on the revision's layout, netlist, views and patched
# RTL, and the revision's own
ECO_OWN_CHECKS := eco-masks mask-xor eco-cases eco-cases-netlist eco-alert-off
ECO_CHECK_VARS := CHECKS=$(ECO_BUILD)/checks CHECK_DEF=$(ECO_FINAL).def CHECK_NETLIST=$(ECO_FINAL).v \
	SCAN_REFERENCE=$(ECO_BUILD)/synth/hinnoya_chip.v SCAN_CAPTURE=$(ECO_BUILD)/checks/scan_capture \
	SPARES_DEF=$(ECO_FINAL).def MBIST_NETLIST=$(ECO_FINAL).v CASES_OUT=$(ECO_CASES_OUT) CASES_RTL=$(ECO_RTL_LIST) \
	VIEW_FINAL=$(ECO_FINAL) VIEWS=$(ECO_BUILD)/views VIEW_CHECKS=$(ECO_BUILD)/views-checks \
	VIEW_WORK=$(ECO_BUILD)/views-work VIEW_SIGNOFF_PARASITICS=build/signoff/hinnoya_drop_alert/parasitics

own-checks-eco: $(ECO_STAMPS)/copy-$(ECO_COPY_KEY)
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS) $(ECO_OWN_CHECKS)" $(ECO_CHECK_VARS)

signoff-eco: $(ECO_STAMPS)/copy-$(ECO_COPY_KEY)
	signoff run signoff/hinnoya_drop_alert.toml -j 6 --out build/signoff/hinnoya_drop_alert

# for CI: the patched copy, the locked bench on it, the short cases at RTL and the alert-off proof
eco-test: $(ECO_STAMPS)/copy-$(ECO_COPY_KEY)
	signoff run signoff/hinnoya_drop_alert.toml -j 4 --only lock,design,bench --out $(ECO_BUILD)/test
	$(MAKE) --no-print-directory case-drop-alert-register case-drop-alert-rate case-drop-alert-write \
		case-drop-alert-saturated
	$(MAKE) --no-print-directory eco-alert-off

# the patched RTL with the alert held off against the frozen RTL
include $(ECO)/alert_off.mk

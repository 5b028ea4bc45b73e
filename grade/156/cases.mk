# this file, read again by the case runs
GRADE_CASES_MK := $(lastword $(MAKEFILE_LIST))

# read once, also where this file is given with -f beside a Makefile that includes it
ifndef GRADE_CASES_READ
GRADE_CASES_READ := 1

GRADE_PERIOD := $(shell sed -n 's/^set core_period *//p' $(GRADE_SETTINGS))
GRADE_NETLIST ?= $(GRADE_FINAL).v
GRADE_CASES_OUT ?= $(GRADE_BUILD)/cases
GRADE_CASES_SRC ?= $(GRADE_BUILD)/cases-src

# a derived copy of the drop alert's bench, and the case lists that name it
GRADE_BENCH_SOURCE ?= tests/benches/drop_alert_tb.sv
GRADE_BENCH := $(GRADE_CASES_SRC)/drop_alert_tb.sv
GRADE_CASES_LIST := $(GRADE_CASES_SRC)/drop_alert_netlist.f
GRADE_CASES_RTL_LIST := $(GRADE_CASES_SRC)/drop_alert.f

.PHONY: grade-cases-netlist grade-cases-rtl grade-case-write-fault grade-mbist-netlist

# fails unless the derived file differs from its source in exactly the given number of lines
define grade_changed_lines
	@changed=$$(diff $(1) $(2).new | grep -c '^<'); \
	if [ "$$changed" -ne $(3) ]; then \
		rm -f $(2).new; echo "grade cases FAIL: $$changed lines of $(1) changed in $(2), expected $(3)"; exit 1; \
	fi
	@mv $(2).new $(2)
endef

# The bench sets the core clock at its start and again after the slowed stretch of the rate case. Both places read
# +period_ns= in the copy, and the first one prints the period into the log.
#
# The write case moves beat 0 by whole clk periods from one attempt to the next, while the trace clock stays locked
# to the ring edge that starts the trial, so one clk phase reaches only four of the six write edges at 6.4 ns. In
# the copy, attempt n first waits n ring_clk periods, which moves clk against both clocks by a growing step (1.6 ns
# a ring period at 6.4 ns), and a target edge gets up to 16 attempts instead of 8.
$(GRADE_BENCH): $(GRADE_BENCH_SOURCE) $(GRADE_CASES_MK)
	@mkdir -p $(@D)
	@sed -E \
		-e '0,/^( *)clk_period = 7\.299;$$/s//\1if (!$$value$$plusargs("period_ns=%f", clk_period))\n\1  clk_period = 7.299;\n\1$$display("case clock period %0.3f ns", clk_period);/' \
		-e 's/^( *)clk_period = 7\.299;$$/\1if (!$$value$$plusargs("period_ns=%f", clk_period))\n\1  clk_period = 7.299;/' \
		-e 's/^( *)for \(int attempt = 0; attempt < 8( && trials\[d\]\[target\] == 0; attempt\+\+\) begin)$$/\1for (int attempt = 0; attempt < 16\2\n\1  repeat (attempt) @(posedge ring_clk);/' \
		$< > $@.new
	$(call grade_changed_lines,$<,$@,3)

$(GRADE_CASES_LIST): $(GRADE_BENCH) tests/cases/drop_alert_netlist.f $(GRADE_CASES_MK)
	@test -n "$(GRADE_PERIOD)" || (echo "grade cases FAIL: no core_period in $(GRADE_SETTINGS)"; false)
	@sed -e 's|^$(GRADE_BENCH_SOURCE)$$|$(GRADE_BENCH)|' tests/cases/drop_alert_netlist.f > $@.new
	$(call grade_changed_lines,tests/cases/drop_alert_netlist.f,$@,1)

$(GRADE_CASES_RTL_LIST): $(GRADE_BENCH) tests/cases/drop_alert.f $(GRADE_CASES_MK)
	@sed -e 's|^$(GRADE_BENCH_SOURCE)$$|$(GRADE_BENCH)|' tests/cases/drop_alert.f > $@.new
	$(call grade_changed_lines,tests/cases/drop_alert.f,$@,1)

# every drop alert case on the grade's final netlist
grade-cases-netlist:
	@test -f $(GRADE_NETLIST) || (echo "no netlist at $(GRADE_NETLIST)"; false)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(GRADE_CASES_MK) $(GRADE_CASES_LIST)
	@failed=""; \
	for case in $(ALERT_CASES); do \
		echo "== drop_alert_$$case"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(GRADE_CASES_MK) grade-netlist-case-$$case \
			|| failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade drop alert netlist cases failed:$$failed"; exit 1; fi; \
	echo "grade drop alert netlist cases passed on $(GRADE_NETLIST) at $(GRADE_PERIOD) ns"

grade-netlist-case-%: CASES_OUT = $(GRADE_CASES_OUT)
grade-netlist-case-%: CASES_PLUSARGS = +period_ns=$(GRADE_PERIOD)

grade-netlist-case-%: $(GRADE_CASES_LIST)
	@test -f $(GRADE_NETLIST) || (echo "no netlist at $(GRADE_NETLIST)"; false)
	$(call run_case,drop_alert_netlist/$*,$(GRADE_NETLIST),$(GRADE_CASES_LIST),tests/cases/drop_alert_$*.args,drop_alert_tb)

# every drop alert case on the grade's RTL
grade-cases-rtl:
	@failed=""; \
	for case in $(ALERT_CASES); do \
		echo "== drop_alert_$$case"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(GRADE_CASES_MK) grade-case-$$case-rtl \
			|| failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade drop alert RTL cases failed:$$failed"; exit 1; fi; \
	echo "grade drop alert RTL cases passed on $(GRADE_RTL_LIST) at $(GRADE_PERIOD) ns"

grade-case-%-rtl: CASES_OUT = $(GRADE_CASES_OUT)
grade-case-%-rtl: CASES_PLUSARGS = +period_ns=$(GRADE_PERIOD)

grade-case-%-rtl: $(GRADE_CASES_RTL_LIST)
	@test -f $(GRADE_RTL_LIST) || (echo "no RTL file list at $(GRADE_RTL_LIST)"; false)
	@test -n "$(GRADE_PERIOD)" || (echo "grade cases FAIL: no core_period in $(GRADE_SETTINGS)"; false)
	$(call run_case,drop_alert/$*,$(GRADE_RTL_LIST),$(GRADE_CASES_RTL_LIST),tests/cases/drop_alert_$*.args,drop_alert_tb)

# The drop alert's fault for the write case (CTRL sampled one edge late) is applied to a scratch copy of rtl/ ahead
# of the grade's own patch. The write case must fail on it with the fault's message.
GRADE_WRITE_FAULT := tests/faults/drop_alert_sampled_late.patch
GRADE_WRITE_FAULT_DIR := $(GRADE_BUILD)/write-fault
GRADE_WRITE_FAULT_SAYS := write edge +1 from the drop pulse: high samples of trig_out[7] is

# folder, patch: every hunk applied as written
define grade_apply_patch
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(2) > $(GRADE_WRITE_FAULT_DIR)/patch.log 2>&1 \
		&& ! grep -q '^Hunk' $(GRADE_WRITE_FAULT_DIR)/patch.log \
		|| { cat $(GRADE_WRITE_FAULT_DIR)/patch.log; echo "grade write fault FAIL: $(2) does not apply as written"; exit 1; }
endef

grade-case-write-fault: $(GRADE_CASES_RTL_LIST)
	@rm -rf $(GRADE_WRITE_FAULT_DIR)
	@mkdir -p $(GRADE_WRITE_FAULT_DIR)/src
	@cp -r rtl $(GRADE_WRITE_FAULT_DIR)/src/
	$(call grade_apply_patch,$(GRADE_WRITE_FAULT_DIR)/src,$(GRADE_WRITE_FAULT))
	$(if $(GRADE_PATCH),$(call grade_apply_patch,$(GRADE_WRITE_FAULT_DIR)/src,$(GRADE_PATCH)))
	@sed 's|^rtl/|$(GRADE_WRITE_FAULT_DIR)/src/rtl/|' $(GRADE_WRITE_FAULT_DIR)/src/rtl/files.f > $(GRADE_WRITE_FAULT_DIR)/files.f
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(GRADE_CASES_MK) grade-case-write-rtl \
		GRADE_RTL_LIST=$(GRADE_WRITE_FAULT_DIR)/files.f GRADE_CASES_OUT=$(GRADE_WRITE_FAULT_DIR)/cases; then \
		echo "grade write fault FAIL: the write case passed with $(GRADE_WRITE_FAULT)"; exit 1; \
	fi
	@grep -qF '$(GRADE_WRITE_FAULT_SAYS)' $(GRADE_WRITE_FAULT_DIR)/cases/drop_alert/write/sim.log \
		|| { echo "grade write fault FAIL: the write case failed without '$(GRADE_WRITE_FAULT_SAYS)'"; exit 1; }
	@echo "grade write fault PASS: the write case failed on $(GRADE_WRITE_FAULT) at $(GRADE_PERIOD) ns"

# March C- with and without the stuck macro, at the grade's period
grade-mbist-netlist:
	@test -f $(GRADE_NETLIST) || (echo "no netlist at $(GRADE_NETLIST)"; false)
	@test -n "$(GRADE_PERIOD)" || (echo "no core_period in $(GRADE_SETTINGS)"; false)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mbist-netlist MBIST_NETLIST=$(GRADE_NETLIST) \
		CASES_OUT=$(GRADE_CASES_OUT) CASES_PLUSARGS=+period_ns=$(GRADE_PERIOD)

endif

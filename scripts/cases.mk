CASES_OUT := build/cases
CASES_SIM ?= tools/sim_run.sh

CASES := case-queue-full-race case-mbist-fault case-fifo-lost case-parity-errors

.PHONY: cases $(CASES)

# name, design, file list, plusargs
define run_case
	@mkdir -p $(CASES_OUT)/$(1)
	@$(CASES_SIM) $(CASES_OUT)/$(1)/sim.log $(2) cases_tb $(3) $$(cat $(4)); \
	status=$$?; \
	echo "design $(2)"; \
	grep -E '^(stuck cell|mbist |parity|fifo_lost|queue_full_race|case |CASE)' $(CASES_OUT)/$(1)/sim.log; \
	grep -q '^CASE PASS' $(CASES_OUT)/$(1)/sim.log && [ $$status -eq 0 ] || (tail -5 $(CASES_OUT)/$(1)/sim.log; false)
endef

cases:
	@failed=""; \
	for case in $(CASES); do \
		echo "== $$case"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "cases failed:$$failed"; exit 1; fi; \
	echo "cases passed"

# the model synchronizer stands in for sync_bit, so two FIFO words can reach the demux in consecutive cycles
case-queue-full-race:
	$(call run_case,queue_full_race,rtl,tests/cases/queue_full_race.f,tests/cases/queue_full_race.args)

case-mbist-fault:
	$(call run_case,mbist_fault,rtl,tests/cases/case_models.f,tests/cases/mbist_fault.args)

case-fifo-lost:
	$(call run_case,fifo_lost,rtl,tests/cases/case_models.f,tests/cases/fifo_lost.args)

case-parity-errors:
	$(call run_case,parity_errors,rtl,tests/cases/case_models.f,tests/cases/parity_errors.args)

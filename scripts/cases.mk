CASES_OUT := build/cases
CASES_SIM ?= tools/sim_run.sh

# the RTL of the cases: rtl for the file list of rtl/, or another file list, such as a patched copy's
CASES_RTL ?= rtl

# plusargs added to every case's own, such as +period_ns=6.4 for a speed grade's core clock
CASES_PLUSARGS ?=

# the netlist for the self-test runs, and the macro that the stuck copy replaces
MBIST_NETLIST ?= build/flow/final/hinnoya_chip.v
STUCK_INSTANCE := u_core.u_task_tracker.u_table_b.u_macro
STUCK_CELL := RM_IHPSG13_1P_256x64_c2_bm_bist
STUCK_PARAMETERS := .ADDR_BITS(8), .DATA_BITS(64)

# the RTL of the gating cases, or one file that holds a changed copy of it
GATING_DESIGN ?= $(CASES_RTL)
MEMORY_ENABLES_TESTS ?= workload virus

CASES := case-queue-full-race case-mbist-fault case-fifo-lost case-parity-errors case-memory-enables \
	case-counter-saturation case-register-loads case-table-rdata case-mbist-settle case-reset-pulses \
	case-capture-reset case-quiet-flush-end case-trig-out-core-reset

.PHONY: cases $(CASES) mbist-netlist mbist-netlist-pass mbist-netlist-stuck

# name, design, file list, plusargs, and the top where it is not cases_tb
define run_case
	@mkdir -p $(CASES_OUT)/$(1)
	@$(CASES_SIM) $(CASES_OUT)/$(1)/sim.log $(2) $(or $(5),cases_tb) $(3) $$(cat $(4)) $(CASES_PLUSARGS); \
	status=$$?; \
	echo "design $(2)"; \
	grep -E '^(stuck cell|mbist |parity|fifo_lost|queue_full_race|counter |every counter|register |table rdata|edges |reset |alert |flush |trigger |case |CASE)' \
		$(CASES_OUT)/$(1)/sim.log; \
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
QUEUE_RACE_ARGS ?= tests/cases/queue_full_race.args

case-queue-full-race:
	$(call run_case,queue_full_race,$(CASES_RTL),tests/cases/queue_full_race.f,$(QUEUE_RACE_ARGS))

case-mbist-fault:
	$(call run_case,mbist_fault,$(CASES_RTL),tests/cases/case_models.f,tests/cases/mbist_fault.args)

case-fifo-lost:
	$(call run_case,fifo_lost,$(CASES_RTL),tests/cases/case_models.f,tests/cases/fifo_lost.args)

case-parity-errors:
	$(call run_case,parity_errors,$(CASES_RTL),tests/cases/case_models.f,tests/cases/parity_errors.args)

# edges of A_BIST_EN, the BIST requests, running and the core reset at every macro, from the edge that takes the start
case-mbist-settle:
	$(call run_case,mbist_settle,$(CASES_RTL),tests/cases/edge_cases.f,tests/cases/mbist_settle.args)

# rst_n in mid-traffic on a log write at stage 5 and on an activation overrun
case-reset-pulses:
	$(call run_case,reset_pulses,$(CASES_RTL),tests/cases/edge_cases.f,tests/cases/reset_pulses.args)

# the same overrun in test mode, where rst_n drives the resets directly, with the clock held low around the pulse
case-capture-reset:
	$(call run_case,capture_reset,$(CASES_RTL),tests/cases/edge_cases.f,tests/cases/capture_reset.args)

# a sync of core 0 accepted at offsets around the end of a quiet flush, then a sync of every core and an activate
case-quiet-flush-end:
	$(call run_case,quiet_flush_end,$(CASES_RTL),tests/cases/state_cases.f,tests/cases/quiet_flush_end.args)

# core resets and MBIST starts that take effect while violations hold a trigger pin high, at both trig_clk phases
case-trig-out-core-reset:
	$(call run_case,trig_out_core_reset,$(CASES_RTL),tests/cases/state_cases.f,tests/cases/trig_out_core_reset.args)

# statistics counters deposited near the top, then real pulses through the pins to 0xFFFF_FFFF and beyond
case-counter-saturation:
	$(call run_case,counter_saturation,$(GATING_DESIGN),tests/cases/gating.f,tests/cases/counter_saturation.args,gating_tb)

# random register writes, table commands and core resets against the six other gated groups of reg_block
case-register-loads:
	$(call run_case,register_loads,$(GATING_DESIGN),tests/cases/gating.f,tests/cases/register_loads.args,gating_tb)

# TABLE_RDATA through writes with bit 0 clear while table 6 or 7 is selected
case-table-rdata:
	$(call run_case,table_rdata,$(GATING_DESIGN),tests/cases/gating.f,tests/cases/table_rdata.args,gating_tb)

# every macro's read and write enables against A_MEN through the bench's own runs at the pins
case-memory-enables:
	@failed=""; \
	for test in $(MEMORY_ENABLES_TESTS); do \
		log=$(CASES_OUT)/memory_enables/$$test.log; \
		$(CASES_SIM) $$log $(GATING_DESIGN) memory_enables tests/cases/memory_enables.f +test=$$test +seed=1 \
			$(CASES_PLUSARGS); \
		status=$$?; \
		echo "design $(GATING_DESIGN), test $$test$(if $(CASES_PLUSARGS), $(CASES_PLUSARGS))"; \
		grep -E '^(BENCH (PASS|FAIL)|memory enables|CASE)' $$log; \
		grep -q '^BENCH PASS' $$log && grep -q '^CASE PASS' $$log && [ $$status -eq 0 ] \
			|| { grep -m 5 'ERROR' $$log; failed="$$failed $$test"; }; \
	done; \
	[ -z "$$failed" ] || { echo "memory enables failed:$$failed"; false; }

# March C- on the netlist with the kit's macro models, then with the stuck model in place of one macro
mbist-netlist:
	@failed=""; \
	for run in mbist-netlist-pass mbist-netlist-stuck; do \
		echo "== $$run"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "netlist self-test runs failed:$$failed"; exit 1; fi; \
	echo "netlist self-test runs passed"

mbist-netlist-pass:
	@test -f $(MBIST_NETLIST) || (echo "no netlist at $(MBIST_NETLIST)"; false)
	$(call run_case,mbist_netlist,$(MBIST_NETLIST),tests/cases/netlist_models.f,tests/cases/mbist_netlist.args)

mbist-netlist-stuck:
	@test -f $(MBIST_NETLIST) || (echo "no netlist at $(MBIST_NETLIST)"; false)
	@mkdir -p $(CASES_OUT)/mbist_netlist_stuck
	@sed -E 's/^( *)$(STUCK_CELL) (\\$(subst .,\.,$(STUCK_INSTANCE)) )/\1sram_model #($(STUCK_PARAMETERS)) \2/' \
		$(MBIST_NETLIST) > $(CASES_OUT)/mbist_netlist_stuck/netlist.v
	@replaced=$$(grep -c '^ *sram_model #' $(CASES_OUT)/mbist_netlist_stuck/netlist.v); \
	[ "$$replaced" -eq 1 ] || (echo "$$replaced instances of $(STUCK_INSTANCE) replaced, expected 1"; false)
	$(call run_case,mbist_netlist_stuck,$(CASES_OUT)/mbist_netlist_stuck/netlist.v,tests/cases/netlist_stuck.f,tests/cases/mbist_netlist_stuck.args)

# share of cycles in which each gated register group loads, over a run's steady window on the RTL
GATE_ACTIVITY_TEST ?= workload
GATE_ACTIVITY_WINDOW_workload := +from_ns=187763 +to_ns=245686
GATE_ACTIVITY_WINDOW_virus := +from_ns=582283 +to_ns=607806

.PHONY: gate-activity

gate-activity:
	@mkdir -p $(CASES_OUT)/gate_activity
	@$(CASES_SIM) $(CASES_OUT)/gate_activity/$(GATE_ACTIVITY_TEST).log rtl gate_activity tb/files.f \
		tests/cases/gate_activity.sv +test=$(GATE_ACTIVITY_TEST) +seed=1 $(GATE_ACTIVITY_WINDOW_$(GATE_ACTIVITY_TEST)); \
	status=$$?; \
	sed -n '/^FIGURE steady/p;/^gate activity/,$$p' $(CASES_OUT)/gate_activity/$(GATE_ACTIVITY_TEST).log; \
	grep -q '^BENCH PASS' $(CASES_OUT)/gate_activity/$(GATE_ACTIVITY_TEST).log && [ $$status -eq 0 ]

include scripts/alert_cases.mk

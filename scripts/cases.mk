CASES_OUT := build/cases
CASES_SIM ?= tools/sim_run.sh

# the netlist for the self-test runs, and the macro that the stuck copy replaces
MBIST_NETLIST ?= build/flow/final/hinnoya_chip.v
STUCK_INSTANCE := u_core.u_task_tracker.u_table_b.u_macro
STUCK_CELL := RM_IHPSG13_1P_256x64_c2_bm_bist
STUCK_PARAMETERS := .ADDR_BITS(8), .DATA_BITS(64)

# the netlist of the drop alert cases
DROP_ALERT_NETLIST ?= build/flow/final/hinnoya_chip.v
DROP_ALERT_CASES := rate latency shared register resets capture

# the RTL of the gating cases, or one file that holds a changed copy of it
GATING_DESIGN ?= rtl
MEMORY_ENABLES_TESTS ?= workload virus

CASES := case-queue-full-race case-mbist-fault case-fifo-lost case-parity-errors case-memory-enables \
	case-counter-saturation case-register-loads case-table-rdata case-mbist-settle case-reset-pulses \
	case-capture-reset case-drop-alert-rate case-drop-alert-latency case-drop-alert-shared case-drop-alert-register \
	case-drop-alert-resets case-drop-alert-capture case-drop-alert-netlist

.PHONY: cases $(CASES) mbist-netlist mbist-netlist-pass mbist-netlist-stuck

# name, design, file list, plusargs, and the top where it is not cases_tb
define run_case
	@mkdir -p $(CASES_OUT)/$(1)
	@$(CASES_SIM) $(CASES_OUT)/$(1)/sim.log $(2) $(or $(5),cases_tb) $(3) $$(cat $(4)); \
	status=$$?; \
	echo "design $(2)"; \
	grep -E '^(stuck cell|mbist |parity|fifo_lost|queue_full_race|counter |every counter|register |table rdata|edges |reset |alert |case |CASE)' \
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
case-queue-full-race:
	$(call run_case,queue_full_race,rtl,tests/cases/queue_full_race.f,tests/cases/queue_full_race.args)

case-mbist-fault:
	$(call run_case,mbist_fault,rtl,tests/cases/case_models.f,tests/cases/mbist_fault.args)

case-fifo-lost:
	$(call run_case,fifo_lost,rtl,tests/cases/case_models.f,tests/cases/fifo_lost.args)

case-parity-errors:
	$(call run_case,parity_errors,rtl,tests/cases/case_models.f,tests/cases/parity_errors.args)

# edges of A_BIST_EN, the BIST requests, running and the core reset at every macro, from the edge that takes the start
case-mbist-settle:
	$(call run_case,mbist_settle,rtl,tests/cases/edge_cases.f,tests/cases/mbist_settle.args)

# rst_n in mid-traffic on a log write at stage 5 and on an activation overrun
case-reset-pulses:
	$(call run_case,reset_pulses,rtl,tests/cases/edge_cases.f,tests/cases/reset_pulses.args)

# the same overrun in test mode, where rst_n drives the resets directly, with the clock held low around the pulse
case-capture-reset:
	$(call run_case,capture_reset,rtl,tests/cases/edge_cases.f,tests/cases/capture_reset.args)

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
		$(CASES_SIM) $$log $(GATING_DESIGN) memory_enables tests/cases/memory_enables.f +test=$$test +seed=1; \
		status=$$?; \
		echo "design $(GATING_DESIGN), test $$test"; \
		grep -E '^(BENCH (PASS|FAIL)|memory enables|CASE)' $$log; \
		grep -q '^BENCH PASS' $$log && grep -q '^CASE PASS' $$log && [ $$status -eq 0 ] \
			|| { grep -m 5 'ERROR' $$log; failed="$$failed $$test"; }; \
	done; \
	[ -z "$$failed" ] || { echo "memory enables failed:$$failed"; false; }

# drops into the full queue of core 3 at the port's peak with the alert on and off, and seven drops bunched into
# consecutive core cycles by a slowed clk
case-drop-alert-rate:
	$(call run_case,drop_alert_rate,rtl,tests/cases/drop_alert.f,tests/cases/drop_alert_rate.args,drop_alert_tb)

# single drops at 48 phases, each timed from the trace_clk edge that samples beat 1 to trig_out[7] at trig_clk
case-drop-alert-latency:
	$(call run_case,drop_alert_latency,rtl,tests/cases/drop_alert.f,tests/cases/drop_alert_latency.args,drop_alert_tb)

# drops and the broken bounds of a slot on pin 7, with the merge running and core 3 held full by its timestamps
case-drop-alert-shared:
	$(call run_case,drop_alert_shared,rtl,tests/cases/drop_alert.f,tests/cases/drop_alert_shared.args,drop_alert_tb)

# CTRL bit 2 read back, kept through MBIST's core reset, and cleared by rst_n
case-drop-alert-register:
	$(call run_case,drop_alert_register,rtl,tests/cases/drop_alert.f,tests/cases/drop_alert_register.args,drop_alert_tb)

# the core reset and rst_n in mid-alert, then a message and a packet at the first moment each is certain to be taken
case-drop-alert-resets:
	$(call run_case,drop_alert_resets,rtl,tests/cases/drop_alert.f,tests/cases/drop_alert_resets.args,drop_alert_tb)

# rst_n in test mode with clk held low after a drop, at two phases of the drop requests
case-drop-alert-capture:
	$(call run_case,drop_alert_capture,rtl,tests/cases/drop_alert.f,tests/cases/drop_alert_capture.args,drop_alert_tb)

# every drop alert case on a netlist, whose spare flops start unknown until the bench's rst_n
case-drop-alert-netlist:
	@test -f $(DROP_ALERT_NETLIST) || (echo "no netlist at $(DROP_ALERT_NETLIST)"; false)
	@failed=""; \
	for case in $(DROP_ALERT_CASES); do \
		echo "== drop_alert_$$case"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drop-alert-netlist-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "drop alert netlist cases failed:$$failed"; exit 1; fi; \
	echo "drop alert netlist cases passed on $(DROP_ALERT_NETLIST)"

drop-alert-netlist-%:
	$(call run_case,drop_alert_netlist/$*,$(DROP_ALERT_NETLIST),tests/cases/drop_alert_netlist.f,tests/cases/drop_alert_$*.args,drop_alert_tb)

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

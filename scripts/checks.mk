CHECKS := build/checks
CHECK_SIM ?= tools/sim_run.sh
CHECK_STA := openroad -no_splash -no_init -exit

# the latest layout and netlist of the flow: final, then clock tree, then placement
# parasitics are read from a SPEF beside the layout, else estimated from placement
CHECK_DEF ?= $(firstword $(wildcard build/flow/final/hinnoya_chip.def build/flow/cts.def) build/flow/place.def)
CHECK_NETLIST ?= $(firstword $(wildcard build/flow/final/hinnoya_chip.v build/flow/cts.v) build/flow/place.v)

CLOCK_DEF ?= $(CHECK_DEF)
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DEF))_slow.spef)
CLOCK_FAST_SPEF ?= $(wildcard $(basename $(CLOCK_DEF))_fast.spef)
CLOCK_MODES ?= func mbist scan capture
CLOCK_CORNERS ?= slow fast
# memories alone judges the memories' clock pins on a layout whose skew is still open
CLOCK_SECTIONS ?= insertion memories
HOLD_DEF ?= $(CHECK_DEF)
CAPTURE_DEF ?= $(CHECK_DEF)
HOLD_PATTERN ?= hold*
SCAN_NETLIST ?= $(CHECK_NETLIST)
XPROP_DESIGN ?= $(CHECK_NETLIST)
POWER_DEF ?= $(CHECK_DEF)
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_SPEF ?= $(wildcard $(basename $(POWER_DEF)).spef)
POWER_WORKLOAD_TEST ?= workload
POWER_VIRUS_TEST ?= virus
# the bench's file list: the locked bench, or a derivative's patched copy
POWER_BENCH ?= tb/files.f

OWN_CHECKS := clock-report hold-buffers scan-shift scan-capture xprop-reset power-compare mbist-netlist cases view-checks spares capture-paths \
	alert-cases alert-cases-netlist

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# each mode's constraints select other clocks at the test muxes, so the sinks are timed once a mode, and once a
# corner, since the timer reads one corner's views a run
clock-report:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
		for corner in $(CLOCK_CORNERS); do \
			log=$(CHECKS)/clock_report_$$mode.log; \
			spef='$(CLOCK_SPEF)'; \
			if [ $$corner != slow ]; then log=$(CHECKS)/clock_report_$${mode}_$$corner.log; spef='$(CLOCK_FAST_SPEF)'; fi; \
			CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$$spef CLOCK_SDC=constraints/$$mode.sdc CLOCK_CORNER=$$corner \
				CLOCK_SECTIONS='$(CLOCK_SECTIONS)' $(CHECK_STA) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
			sed -n '/^clock insertion\|^memory clock pins/,$$p' $$log; \
			grep -q '^clock insertion\|^memory clock pins' $$log || { tail -3 $$log; failed=1; }; \
		done; \
	done; \
	[ $$failed -eq 0 ]

hold-buffers:
	@mkdir -p $(CHECKS)
	@HOLD_DEF=$(HOLD_DEF) HOLD_PATTERN='$(HOLD_PATTERN)' $(CHECK_STA) scripts/hold_buffers.tcl > $(CHECKS)/hold_buffers.log 2>&1; \
	status=$$?; \
	sed -n '/^hold buffers/,$$p' $(CHECKS)/hold_buffers.log; \
	grep -q '^hold buffers' $(CHECKS)/hold_buffers.log || tail -3 $(CHECKS)/hold_buffers.log; \
	[ $$status -eq 0 ]

# the chains are traced in the netlist first, and the simulation shifts each by its traced length
scan-shift:
	@mkdir -p $(CHECKS)/scan_shift
	@python3 scripts/scan_shift.py $(SCAN_NETLIST) $(CHECKS)/scan_shift/plusargs; \
	traced=$$?; \
	$(CHECK_SIM) $(CHECKS)/scan_shift/sim.log $(SCAN_NETLIST) scan_shift scripts/scan_shift.sv tests/models/bondpad.sv \
		$$(cat $(CHECKS)/scan_shift/plusargs); \
	simulated=$$?; \
	sed -n '/^scan shift at/,$$p' $(CHECKS)/scan_shift/sim.log; \
	grep -q '^scan shift at' $(CHECKS)/scan_shift/sim.log || tail -5 $(CHECKS)/scan_shift/sim.log; \
	grep -q '^scan_shift PASS' $(CHECKS)/scan_shift/sim.log && [ $$traced -eq 0 ] && [ $$simulated -eq 0 ]

# scan capture on the final netlist, against the synthesized netlist loaded with the same state and clocked once
SCAN_CAPTURE ?= build/views/scan_capture
SCAN_REFERENCE ?= build/flow/synth/hinnoya_chip.v
SCAN_PATTERNS ?= 8

.PHONY: scan-capture scan-coverage

# the reference runs once for each pattern, so that the memories and their read data start unknown in every
# capture as they are in the netlist run, where the shifts write and read them. Registers off the chains (used spare
# flops) start unknown on both sides, and the chained registers that capture them are masked
scan-capture:
	@rm -rf $(SCAN_CAPTURE)
	@mkdir -p $(SCAN_CAPTURE)
	@set -e; \
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CAPTURE)/shift_plusargs $(SCAN_CAPTURE)/chains.txt; \
	python3 scripts/scan_capture.py prepare $(SCAN_CAPTURE)/chains.txt $(SCAN_NETLIST) $(SCAN_REFERENCE) $(SCAN_CAPTURE) \
		$(SCAN_PATTERNS); \
	$(CHECK_SIM) $(SCAN_CAPTURE)/netlist.log $(SCAN_NETLIST) scan_capture scripts/scan_capture.sv tests/models/bondpad.sv \
		$$(cat $(SCAN_CAPTURE)/plusargs) +load=$(SCAN_CAPTURE)/patterns.mem +unload=$(SCAN_CAPTURE)/unload.txt \
		|| { tail -5 $(SCAN_CAPTURE)/netlist.log; echo "scan_capture FAIL"; false; }; \
	grep '^scan capture at' $(SCAN_CAPTURE)/netlist.log; \
	for pattern in $$(seq 0 $$(($(SCAN_PATTERNS) - 1))); do \
		$(CHECK_SIM) $(SCAN_CAPTURE)/reference_$$pattern.log $(SCAN_CAPTURE)/reference.v scan_capture_reference \
			scripts/scan_capture_reference.sv $$(cat $(SCAN_CAPTURE)/plusargs) \
			+state=$(SCAN_CAPTURE)/reference_state_$$pattern.mem +captured=$(SCAN_CAPTURE)/reference_captured_$$pattern.txt \
			|| { tail -5 $(SCAN_CAPTURE)/reference_$$pattern.log; echo "scan_capture FAIL"; false; }; \
	done; \
	grep -h '^reference capture of' $(SCAN_CAPTURE)/reference_*.log | sort | uniq -c; \
	python3 scripts/scan_capture.py compare $(SCAN_CAPTURE)/chains.txt $(SCAN_CAPTURE) $(SCAN_PATTERNS)

# stuck-at sites that a capture no longer tests, counted from the netlist's chains and masks
scan-coverage:
	@mkdir -p $(CHECKS)/scan_coverage
	@python3 scripts/scan_shift.py $(SCAN_NETLIST) $(CHECKS)/scan_coverage/shift_plusargs $(CHECKS)/scan_coverage/chains.txt \
		> $(CHECKS)/scan_coverage/chains.log || { cat $(CHECKS)/scan_coverage/chains.log; false; }
	@python3 scripts/scan_capture.py coverage $(CHECKS)/scan_coverage/chains.txt $(SCAN_NETLIST) \
		$(CHECKS)/scan_coverage/sites.txt

xprop-reset:
	@mkdir -p $(CHECKS)/xprop_reset
	@$(CHECK_SIM) $(CHECKS)/xprop_reset/sim.log $(XPROP_DESIGN) xprop_reset scripts/xprop_reset.sv; \
	status=$$?; \
	echo "design $(XPROP_DESIGN)"; \
	sed -n '/^outputs after/,$$p' $(CHECKS)/xprop_reset/sim.log; \
	grep -q '^outputs after' $(CHECKS)/xprop_reset/sim.log || tail -5 $(CHECKS)/xprop_reset/sim.log; \
	grep -q '^xprop_reset PASS' $(CHECKS)/xprop_reset/sim.log && [ $$status -eq 0 ]

# windows of each kind are found in a whole run of the netlist, which then gives the activity inside each
power-compare:
	@CHECK_SIM=$(CHECK_SIM) POWER_OUT=$(CHECKS)/power_compare POWER_NETLIST=$(POWER_NETLIST) \
		POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_WORKLOAD_TEST=$(POWER_WORKLOAD_TEST) \
		POWER_VIRUS_TEST=$(POWER_VIRUS_TEST) POWER_BENCH=$(POWER_BENCH) scripts/power_compare.sh

SPARES_DEF ?= build/flow/final/hinnoya_chip.def
SPARES_BOUND ?= 150

spares:
	@python3 scripts/spares.py --bound $(SPARES_BOUND) $(SPARES_DEF)

# worst hold paths of the capture cycle by kind, at the slow and the fast corner, on the extracted wires beside
# the layout; the registers' own domains come from the functional constraints
capture-paths:
	@mkdir -p $(CHECKS)
	@CAPTURE_STEP=domains CAPTURE_DEF=$(CAPTURE_DEF) CAPTURE_CORNER=slow CAPTURE_DOMAINS=$(CHECKS)/capture_domains.txt \
		$(CHECK_STA) scripts/capture_paths.tcl > $(CHECKS)/capture_domains.log 2>&1 \
		|| { tail -3 $(CHECKS)/capture_domains.log; exit 1; }
	@failed=0; \
	for corner in slow fast; do \
		log=$(CHECKS)/capture_paths_$$corner.log; \
		CAPTURE_STEP=paths CAPTURE_DEF=$(CAPTURE_DEF) CAPTURE_CORNER=$$corner \
			CAPTURE_SPEF=$(basename $(CAPTURE_DEF))_$$corner.spef CAPTURE_DOMAINS=$(CHECKS)/capture_domains.txt \
			$(CHECK_STA) scripts/capture_paths.tcl > $$log 2>&1 || failed=1; \
		sed -n '/^capture hold at/,$$p' $$log; \
		grep -q '^capture hold at' $$log || { tail -3 $$log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# the speed grade's timing budgets on a placed or routed layout, a row each, and the worst paths of the rows with
# the least slack; a row that finds no path fails, and a missed budget is shown for sign-off to judge
BUDGET_DEF ?= $(CHECK_DEF)
BUDGET_SPEF ?= $(wildcard $(basename $(BUDGET_DEF))_slow.spef)
BUDGET_SDC ?= constraints/func.sdc

.PHONY: budgets

budgets:
	@mkdir -p $(CHECKS)
	@BUDGET_DEF=$(BUDGET_DEF) BUDGET_SPEF=$(BUDGET_SPEF) BUDGET_SDC=$(BUDGET_SDC) \
		$(CHECK_STA) scripts/budgets.tcl > $(CHECKS)/budgets.log 2>&1; \
	status=$$?; \
	sed -n '/^timing budgets at/,$$p' $(CHECKS)/budgets.log; \
	grep -q '^timing budgets at' $(CHECKS)/budgets.log || tail -3 $(CHECKS)/budgets.log; \
	[ $$status -eq 0 ]

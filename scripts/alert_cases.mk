# the drop alert's directed cases, at RTL and on a netlist
ALERT_CASES := rate latency shared register resets capture write saturated
ALERT_CASE_TARGETS := $(addprefix case-drop-alert-,$(ALERT_CASES))
ALERT_NETLIST ?= build/flow/final/hinnoya_chip.v
ALERT_NETLIST_TARGETS := $(addprefix alert-netlist-case-,$(ALERT_CASES))

.PHONY: alert-cases alert-cases-netlist alert-test $(ALERT_CASE_TARGETS) $(ALERT_NETLIST_TARGETS)

alert-cases:
	@failed=""; \
	for case in $(ALERT_CASES); do \
		echo "== drop_alert_$$case"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case-drop-alert-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "drop alert cases failed:$$failed"; exit 1; fi; \
	echo "drop alert cases passed on $(CASES_RTL)"

$(ALERT_CASE_TARGETS): case-drop-alert-%:
	$(call run_case,drop_alert/$*,$(CASES_RTL),tests/cases/drop_alert.f,tests/cases/drop_alert_$*.args,drop_alert_tb)

alert-cases-netlist:
	@test -f $(ALERT_NETLIST) || (echo "no netlist at $(ALERT_NETLIST)"; false)
	@failed=""; \
	for case in $(ALERT_CASES); do \
		echo "== drop_alert_$$case"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) alert-netlist-case-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "drop alert netlist cases failed:$$failed"; exit 1; fi; \
	echo "drop alert netlist cases passed on $(ALERT_NETLIST)"

$(ALERT_NETLIST_TARGETS): alert-netlist-case-%:
	@test -f $(ALERT_NETLIST) || (echo "no netlist at $(ALERT_NETLIST)"; false)
	$(call run_case,drop_alert_netlist/$*,$(ALERT_NETLIST),tests/cases/drop_alert_netlist.f,tests/cases/drop_alert_$*.args,drop_alert_tb)

# for CI: the short drop alert cases and the cases of the quiet flush's end and of trig_out in a core reset
alert-test:
	$(MAKE) --no-print-directory case-drop-alert-register case-drop-alert-rate case-drop-alert-write \
		case-drop-alert-saturated case-quiet-flush-end case-trig-out-core-reset

# the patched RTL with CTRL bit 2 held at 0 against the frozen RTL; ALERT_OFF_HOLD=0 drops the hold, which
# must fail on trig_out[7] and the CTRL read value
ALERT_OFF_HOLD ?= 1
ALERT_OFF_WORK := $(ECO_BUILD)/alert_off

.PHONY: eco-alert-off

eco-alert-off: $(ECO_STAMPS)/copy-$(ECO_COPY_KEY)
	@$(MAKE) --no-print-directory eco-fresh
	@mkdir -p $(ALERT_OFF_WORK)
	@ALERT_OFF_HOLD=$(ALERT_OFF_HOLD) WINDOW=$(WINDOW) $(ALERT_OFF_SCRIPT) rtl/files.f $(ECO_RTL_LIST) $(ALERT_OFF_WORK) \
		> $(ALERT_OFF_WORK)/alert_off.log 2>&1; \
	status=$$?; \
	grep '^alert_off:' $(ALERT_OFF_WORK)/alert_off.log; \
	if [ $$status -eq 0 ]; then \
		echo "eco_alert_off PASS: release 1.3 with the drop alert held off equals release 1.2 from reset"; \
	else \
		echo "eco_alert_off FAIL: no proof (exit $$status, hold $(ALERT_OFF_HOLD)); see $(ALERT_OFF_WORK)/alert_off.log"; \
		false; \
	fi

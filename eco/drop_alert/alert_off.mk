.PHONY: eco-alert-off
eco-alert-off:
	@echo "eco_alert_off FAIL: the proof is not written yet"; false

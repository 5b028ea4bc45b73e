VIEW_CHECKS ?= build/views/checks
VIEW_DEF ?= $(VIEW_FINAL).def
VIEW_LEF ?= $(VIEWS)/hinnoya_chip.lef
VIEW_SLEW ?= 0.3
VIEW_TIMER ?= $(PNR)
VIEW_SIGNOFF_PARASITICS ?= build/signoff/hinnoya/parasitics

# the scan capture cycle, scan_en low in test mode, gets a constraints view of its own
VIEW_MODES += capture

.PHONY: view-checks view-lef view-lib view-lib-signoff view-sdc

view-checks:
	@failed=""; \
	for check in view-lef view-lib view-lib-signoff view-sdc; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks passed"

# abstract size and pins against the final DEF
view-lef:
	@python3 scripts/check_view_lef.py $(VIEW_LEF) $(VIEW_DEF)

# each corner's timing view against the timer on the final layout with that corner's extracted wires
view-lib:
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
		case $$corner in slow*) suffix=_slow ;; fast*) suffix=_fast ;; *) suffix= ;; esac; \
		VIEW_FINAL=$(VIEW_FINAL) VIEW_CORNER=$$corner VIEW_SPEF=$(VIEW_FINAL)$$suffix.spef VIEW_SLEW=$(VIEW_SLEW) \
			VIEW_SDC=$(VIEWS)/hinnoya_chip_func.sdc VIEW_TIMES=$(VIEW_CHECKS)/times_$$corner.txt \
			$(VIEW_TIMER) scripts/check_view_lib.tcl > $(VIEW_CHECKS)/times_$$corner.log 2>&1 \
			|| { tail -5 $(VIEW_CHECKS)/times_$$corner.log; echo "view_lib FAIL: the timer stopped at $$corner"; failed=1; continue; }; \
		python3 scripts/check_view_lib.py $(VIEWS)/hinnoya_chip_$$corner.lib \
			$(VIEW_CHECKS)/times_$$corner.txt $$corner || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# the same in sign-off's timer, on the view's parasitics and on those of sign-off's last whole run
view-lib-signoff:
	@mkdir -p $(VIEW_CHECKS)/signoff
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
		case $$corner in slow*) suffix=_slow ;; fast*) suffix=_fast ;; *) suffix= ;; esac; \
		signoff_spef=$(VIEW_SIGNOFF_PARASITICS)/$$corner.spef; \
		test -s $$signoff_spef || { echo "view_lib FAIL: sign-off left no $$signoff_spef"; failed=1; continue; }; \
		test $$signoff_spef -nt $(VIEW_DEF) || { echo "view_lib FAIL: $$signoff_spef is older than $(VIEW_DEF)"; failed=1; continue; }; \
		VIEW_FINAL=$(VIEW_FINAL) VIEW_CORNER=$$corner VIEW_SPEF=$(VIEW_FINAL)$$suffix.spef VIEW_SLEW=$(VIEW_SLEW) \
			VIEW_SIGNOFF_SPEF=$$signoff_spef \
			VIEW_SDC=$(VIEWS)/hinnoya_chip_func.sdc VIEW_TIMES=$(VIEW_CHECKS)/signoff/times_$$corner.txt \
			$(CHECK_STA) scripts/check_view_lib.tcl > $(VIEW_CHECKS)/signoff/times_$$corner.log 2>&1 \
			|| { tail -5 $(VIEW_CHECKS)/signoff/times_$$corner.log; echo "view_lib FAIL: the timer stopped at $$corner"; failed=1; continue; }; \
		python3 scripts/check_view_lib.py $(VIEWS)/hinnoya_chip_$$corner.lib \
			$(VIEW_CHECKS)/signoff/times_$$corner.txt $$corner "sign-off's timer" || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# each mode's constraints view against the signed-off constraints, both as the timer writes them back, the view
# read with none of a grade's or derivative's settings
view-sdc:
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; \
	for mode in $(VIEW_MODES); do \
		for side in signed view; do \
			case $$side in signed) sdc=constraints/$$mode.sdc ;; view) sdc=$(VIEWS)/hinnoya_chip_$$mode.sdc ;; esac; \
			VIEW_FINAL=$(VIEW_FINAL) VIEW_SDC=$$sdc VIEW_SDC_SIDE=$$side VIEW_WRITTEN=$(VIEW_CHECKS)/sdc_$${mode}_$$side.sdc \
				$(PNR) scripts/check_view_sdc.tcl > $(VIEW_CHECKS)/sdc_$${mode}_$$side.log 2>&1 \
				|| { tail -5 $(VIEW_CHECKS)/sdc_$${mode}_$$side.log; echo "view_sdc FAIL: the timer stopped on $$sdc"; \
					rm -f $(VIEW_CHECKS)/sdc_$${mode}_$$side.sdc; failed=1; }; \
		done; \
		python3 scripts/check_view_sdc.py $$mode $(VIEW_CHECKS)/sdc_$${mode}_signed.sdc \
			$(VIEW_CHECKS)/sdc_$${mode}_view.sdc || failed=1; \
	done; \
	[ $$failed -eq 0 ]

PINOUT_DEF ?= build/flow/final/hinnoya_chip.def
PINOUT_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# supply currents come from a whole sign-off run's folder, which names its own layout
PINOUT_RUN ?= build/signoff/hinnoya
PINOUT_RUN_NAME ?= the last whole sign-off run

.PHONY: pinout

pinout:
	python3 scripts/pinout.py --def $(PINOUT_DEF) --pads flow/pads.tcl --lef $(PINOUT_LEF) \
		--run $(PINOUT_RUN) --run-name "$(PINOUT_RUN_NAME)" --out doc/pinout.rst

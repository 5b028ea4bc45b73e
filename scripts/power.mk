IR_LAYOUT ?= build/flow/final
IR_OUT ?= build/power
IR_IMAGES ?= doc

# the specification's 2% holds at 1.25 times the virus power, so 1.6% at the virus power itself
IR_LIMIT_PCT := 1.6

.PHONY: ir-maps ir-virus ir-workload

# power and IR of each run over its steady window; make -j2 runs the two side by side
ir-virus:
	signoff run signoff/hinnoya.toml --only power,ir -j 4 -D layout=$(IR_LAYOUT) --out $(IR_OUT)/ir-virus

ir-workload:
	signoff run signoff/hinnoya.toml --only power,ir -j 4 -D layout=$(IR_LAYOUT) -D workload=test=workload \
		--out $(IR_OUT)/ir-workload

ir-maps: ir-virus ir-workload
	python3 scripts/ir_map.py --def $(IR_LAYOUT)/hinnoya_chip.def --images $(IR_IMAGES) --limit-pct $(IR_LIMIT_PCT) \
		--run virus=$(IR_OUT)/ir-virus --run workload=$(IR_OUT)/ir-workload --highest virus \
		--summary $(IR_OUT)/ir_maps.json

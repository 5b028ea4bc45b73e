MASK_BASE ?= $(BASE_FINAL).gds
MASK_REVISION ?= $(FINAL).gds
MASK_LOG ?= $(BUILD)/logs/mask_xor.log

.PHONY: mask-xor

# the revision's GDS keeps the base's Activ and GatPoly fill and fills the metal layers again
$(FINAL).gds: $(REVISION_STAMPS)/revision-$(REVISION_KEY) $(BASE_FINAL).gds scripts/finish_gds.py
	klayout -zz -rd def_path=$(FINAL).def -rd out_path=$@ -rd keep_front_fill=$(BASE_FINAL).gds \
		-r scripts/finish_gds.py > $(BUILD)/logs/gds.log 2>&1 \
		|| (rm -f $@; tail -20 $(BUILD)/logs/gds.log; false)

# every layer below Metal1, of every datatype, against the base
mask-xor:
	@mkdir -p $(dir $(MASK_LOG))
	@for pair in $(MASK_BASE):$(BASE_FINAL).def $(MASK_REVISION):$(FINAL).def; do \
		test $${pair%%:*} -nt $${pair#*:} || { echo "mask_xor FAIL: $${pair%%:*} is missing or older than $${pair#*:}"; exit 1; }; \
	done
	@klayout -zz -rd base_path=$(MASK_BASE) -rd revision_path=$(MASK_REVISION) -r scripts/mask_xor.py \
		> $(MASK_LOG) 2>&1; \
	status=$$?; \
	cat $(MASK_LOG); \
	grep -q '^mask_xor PASS' $(MASK_LOG) && [ $$status -eq 0 ]

BUILD := ../build/model
THREADS := 4
TIMEOUT := 300
FAULT := 0

RUMURFLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS := -O2 -mcx16

# $(1) model source, $(2) run name, $(3) value of PART
define run_model
	mkdir -p $(BUILD)
	sed -e 's/^  FAULT : 0;/  FAULT : $(FAULT);/' -e 's/^  PART : 0;/  PART : $(3);/' $(1) > $(BUILD)/$(2).m
	grep -q '^  FAULT : $(FAULT);' $(BUILD)/$(2).m
	rumur $(RUMURFLAGS) --output $(BUILD)/$(2).c $(BUILD)/$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	@echo "$(2): checking, at most $(TIMEOUT) s"
	@if timeout $(TIMEOUT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1; then \
	  grep -A2 'State Space Explored' $(BUILD)/$(2).log | tail -n 1; \
	  echo "$(2): no error found"; \
	else \
	  grep -v 'states explored in' $(BUILD)/$(2).log | tail -n 200; \
	  echo "$(2): FAILED, log in $(BUILD)/$(2).log"; \
	  exit 1; \
	fi
endef

.PHONY: all ordering merge_cycle tables faults clean

all: ordering merge_cycle tables

ordering:
	$(call run_model,ordering.m,ordering_f$(FAULT),0)

merge_cycle:
	$(call run_model,merge_cycle.m,merge_cycle_f$(FAULT),0)

tables:
	$(call run_model,merge_cycle.m,tables_f$(FAULT),1)

# every seeded fault must end in a failed assertion
FAULT_CASES := ordering:1 ordering:2 ordering:3 merge_cycle:2 merge_cycle:3 tables:1 tables:4

faults:
	@mkdir -p $(BUILD)
	@for case in $(FAULT_CASES); do \
	  target=$${case%:*}; \
	  fault=$${case#*:}; \
	  if $(MAKE) --no-print-directory $$target FAULT=$$fault > $(BUILD)/$$target-fault$$fault.out 2>&1; then \
	    echo "$$target FAULT=$$fault: no error found, but the fault must be caught"; \
	    exit 1; \
	  fi; \
	  if ! grep -m 1 'Assertion failed' $(BUILD)/$${target}_f$$fault.log; then \
	    echo "$$target FAULT=$$fault: failed without a property violation"; \
	    exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)

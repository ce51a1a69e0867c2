# Antenna ratios on the final GDS, counting a diode or driver only from the metal that joins it
# (scripts/antenna_gds.sh); the kit's antenna deck and the router's check_antennas count a driver
# on every layer once any metal joins it, and the router sees no metal inside the memories.

ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANTENNA_DIR ?= $(ANTENNA_ROOT)/build/antenna_gds
ANTENNA_THREADS ?= 8
ANTENNA_GDS ?= $(ANTENNA_ROOT)/build/flow/results/6_final.gds

.PHONY: antenna-gds antenna-gds-cases

antenna-gds: $(ANTENNA_GDS)
	$(ANTENNA_ROOT)/scripts/antenna_gds.sh $(ANTENNA_GDS) ellesmere_rect $(ANTENNA_DIR)/final $(ANTENNA_THREADS)

# The check on three small layouts (tests/cases/antenna_cases.py): a gate under a Metal3 plate
# with no diode and with a diode that joins only on Metal4 must fail at Metal3, and the same gate
# with the diode joined on Metal1 must pass
antenna-gds-cases:
	@mkdir -p $(ANTENNA_DIR)/cases
	klayout -b -r $(ANTENNA_ROOT)/tests/cases/antenna_cases.py -rd out=$(ANTENNA_DIR)/cases
	@for case in none late; do \
	  if $(ANTENNA_ROOT)/scripts/antenna_gds.sh $(ANTENNA_DIR)/cases/antenna_$$case.gds antenna_case \
	      $(ANTENNA_DIR)/cases/$$case 2 > $(ANTENNA_DIR)/cases/$$case.log 2>&1; then \
	    cat $(ANTENNA_DIR)/cases/$$case.log; echo "antenna-gds-cases: the check passed case $$case"; exit 1; \
	  elif grep -q "FAIL gate in antenna_case at (1.000, 0.250): Ant.b_Metal3 ratio 401.3 against 200" $(ANTENNA_DIR)/cases/$$case.log; then \
	    echo "antenna-gds-cases: case $$case failed as expected"; \
	  else \
	    cat $(ANTENNA_DIR)/cases/$$case.log; echo "antenna-gds-cases: case $$case failed for another reason"; exit 1; \
	  fi; \
	done
	$(ANTENNA_ROOT)/scripts/antenna_gds.sh $(ANTENNA_DIR)/cases/antenna_early.gds antenna_case $(ANTENNA_DIR)/cases/early 2

# ellesmere_rect

SIGNOFF_CONFIG := signoff/ellesmere_rect.toml
SIGNOFF_THREADS ?= 8

.PHONY: all test bench early model ci unit-bench bench-lanes3 model-selftest place-image route-image \
  signoff own-checks own-checks-broken placed-checks clock-skew reset-bypass

all: gds

include flow/flow.mk
include flow/em.mk
include flow/netlist_checks.mk
include flow/handoff.mk
include flow/antenna.mk
include tests/lockstep.mk

# Testbench on the RTL, with mutants
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

# Constraints and taps on the placed database
early: $(RESULTS)/4_4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/4_4_place.odb -j $(SIGNOFF_THREADS) --out build/signoff/early

# Whole sign-off of the routed block, then the own checks on its results and the hand-off views
# The own checks run even when sign-off reports failures, so that every figure is on record.
# check-opens-broken shows the flow's open check failing on a routed database with a cut port wire.
signoff: $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/ellesmere_rect; status=$$?; \
	$(MAKE) -k own-checks own-checks-broken check-opens-broken handoff handoff-broken clock-skew || status=1; exit $$status

# Skew allowance between the core clock pins, from the sign-off run's timing sessions
clock-skew:
	scripts/clock_skew.sh build/signoff/ellesmere_rect build/clock_skew

own-checks: supply-em clock-trunks scan-shift four-state antenna-gds

own-checks-broken: supply-em-broken clock-trunks-broken scan-shift-broken four-state-broken scan-shift-cases \
  macro-power-broken antenna-gds-cases spef-split-cases

# Own checks that need no routed block: bad inputs, and the placed netlist's chains and resets
placed-checks:
	$(MAKE) own-checks-broken scan-shift four-state NETLIST=$(RESULTS)/4_4_place.v

# Row protocol models, outside CI
model:
	$(MAKE) -C model/murphi

ci: lockstep lockstep-broken reset-bypass test place early check_floorplan check_floorplan_broken placed-checks

# Reset bypass rule that the flow's static test_mode relies on
reset-bypass:
	tests/reset_sync.sh

# Own benches outside sign-off
unit-bench:
	scripts/bench.sh unit

bench-lanes3:
	scripts/bench.sh lanes3

model-selftest:
	scripts/bench.sh model

# Placement picture for the run records
place-image: $(RESULTS)/4_4_place.odb
	IMAGE_ODB=$(RESULTS)/4_4_place.odb IMAGE_BOXES=$(FLOW_DIR)/reports/place_boxes.txt \
	  openroad -no_init -exit scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_image.py -rd boxes=$(FLOW_DIR)/reports/place_boxes.txt \
	  -rd png=$(FLOW_DIR)/reports/place.png

# Routed picture for the run records
route-image: $(RESULTS)/6_final.gds
	klayout -zz -r scripts/gds_image.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=$(FLOW_DIR)/reports/route.png

# ellesmere_rect

SIGNOFF_CONFIG := signoff/ellesmere_rect.toml
SIGNOFF_THREADS ?= 8

.PHONY: all test bench early model ci unit-bench bench-lanes3 model-selftest place-image

all: place

include flow/flow.mk

# Testbench on the RTL, with mutants
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out build/signoff/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

# Constraints and taps on the placed database
early: $(RESULTS)/4_4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/4_4_place.odb -j $(SIGNOFF_THREADS) --out build/signoff/early

# Row protocol models, outside CI
model:
	$(MAKE) -C model/murphi

ci: test place early check_floorplan check_floorplan_broken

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

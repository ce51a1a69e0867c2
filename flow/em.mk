# Supply EM and clock trunk checks

EM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EM_DIR ?= $(EM_ROOT)/build/em
EM_CASES := $(EM_ROOT)/tests/cases
EM_GENERATED := $(EM_DIR)/cases
SIGNOFF_RUN ?= $(EM_ROOT)/build/signoff/ellesmere_rect
TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
TRUNK_ODB ?= $(EM_ROOT)/build/flow/results/6_final.odb
SUPPLY_EM := python3 $(EM_ROOT)/scripts/supply_em.py --lef $(TECH_LEF)
CLOCK_TRUNKS := python3 $(EM_ROOT)/scripts/clock_trunks.py --lef $(TECH_LEF)
MACRO_POWER := python3 $(EM_ROOT)/scripts/macro_power.py
MACRO_LIBERTY := $(foreach master,$(MACROS),$(master)=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)
MACRO_POWER_RUN := build/signoff/macro_power

# Run a check that must fail with a given line: command, log, expected text
define expect_failure
	@if $(1) > $(strip $(2)) 2>&1; then echo "$@: the check passed, see $(strip $(2))"; exit 1; fi
	@grep -m1 "$(3)" $(2) || { echo "$@: the check failed without \"$(3)\", see $(strip $(2))"; exit 1; }
endef

.PHONY: supply-em supply-em-broken clock-trunks clock-trunks-broken em-cases macro-power macro-power-broken

# Small grid, currents and trunk parasitics for the bad-input runs, written by their generator
em-cases:
	python3 $(EM_ROOT)/scripts/em_cases.py $(EM_GENERATED)

# Every supply segment, via and tap of the sign-off run
supply-em:
	@mkdir -p $(EM_DIR)
	$(SUPPLY_EM) --run $(SIGNOFF_RUN) --report $(EM_DIR)/supply_em.txt

# The check must pass a small clean grid, then fail on an overloaded strap, an overloaded tap, a rail
# overloaded where the fingers of two cells overlap, and a finger carrying more than its own width can
supply-em-broken: em-cases
	@mkdir -p $(EM_DIR)/broken
	$(SUPPLY_EM) --run $(EM_GENERATED)/supply_em_good --geometry $(EM_GENERATED)/supply_em.geometry.txt \
	  --report $(EM_DIR)/broken/supply_em_good.txt > $(EM_DIR)/broken/supply_em_good.log
	$(call expect_failure,$(SUPPLY_EM) --run $(EM_GENERATED)/supply_em_strap \
	  --geometry $(EM_GENERATED)/supply_em.geometry.txt --report $(EM_DIR)/broken/supply_em_strap.txt,\
	  $(EM_DIR)/broken/supply_em_strap.log,FAIL VDD Metal5)
	$(call expect_failure,$(SUPPLY_EM) --run $(EM_GENERATED)/supply_em_tap \
	  --geometry $(EM_GENERATED)/supply_em.geometry.txt --report $(EM_DIR)/broken/supply_em_tap.txt,\
	  $(EM_DIR)/broken/supply_em_tap.log,FAIL VSS tap 3)
	$(call expect_failure,$(SUPPLY_EM) --run $(EM_GENERATED)/supply_em_rail \
	  --geometry $(EM_GENERATED)/supply_em.geometry.txt --report $(EM_DIR)/broken/supply_em_rail.txt,\
	  $(EM_DIR)/broken/supply_em_rail.log,FAIL VDD Metal1: .* width 0.44 um)
	$(call expect_failure,$(SUPPLY_EM) --run $(EM_GENERATED)/supply_em_finger \
	  --geometry $(EM_GENERATED)/supply_em.geometry.txt --report $(EM_DIR)/broken/supply_em_finger.txt,\
	  $(EM_DIR)/broken/supply_em_finger.log,FAIL VDD Metal1: .* width 0.26 um)
	@echo "supply-em-broken: failed as expected"

# Trunk width on the routed database, and C V f from the sign-off run's parasitics
clock-trunks:
	@mkdir -p $(EM_DIR)
	$(CLOCK_TRUNKS) --odb $(TRUNK_ODB) --run $(SIGNOFF_RUN) --report $(EM_DIR)/clock_trunks.txt

# The check must pass clean trunks, then fail on a narrow segment and on a heavy trunk net
clock-trunks-broken: em-cases
	@mkdir -p $(EM_DIR)/broken
	$(CLOCK_TRUNKS) --trunks $(EM_CASES)/clock_trunks.geometry.txt --spef $(EM_GENERATED)/clock_trunks.spef \
	  --report $(EM_DIR)/broken/clock_trunks_good.txt > $(EM_DIR)/broken/clock_trunks_good.log
	$(call expect_failure,$(CLOCK_TRUNKS) --trunks $(EM_CASES)/clock_trunks_narrow.geometry.txt \
	  --spef $(EM_GENERATED)/clock_trunks.spef --report $(EM_DIR)/broken/clock_trunks_narrow.txt,\
	  $(EM_DIR)/broken/clock_trunks_narrow.log,FAIL tck: width)
	$(call expect_failure,$(CLOCK_TRUNKS) --trunks $(EM_CASES)/clock_trunks.geometry.txt \
	  --spef $(EM_GENERATED)/clock_trunks_heavy.spef --report $(EM_DIR)/broken/clock_trunks_heavy.txt,\
	  $(EM_DIR)/broken/clock_trunks_heavy.log,FAIL clk: current)
	@echo "clock-trunks-broken: failed as expected"

# Macro clock energy with the enables' joint states, and the grid at that power
# Sign-off's power weights each clock-energy condition of a macro's Liberty by the product of its
# enables' duties, but A_MEN is A_REN or A_WEN, so a read or write is under-read by A_MEN's duty.
# The script gives each macro's clock energy both ways from the sign-off run's activity, and writes
# a configuration that adds each master's largest difference to its instances. The power and IR
# checks then run with it (folder build/signoff/macro_power), and the supply EM check reads them.
macro-power:
	@mkdir -p $(EM_DIR)
	$(MACRO_POWER) $(SIGNOFF_RUN)/activity/activity.tcl $(SIGNOFF_RUN)/power/instances.tsv $(MACRO_LIBERTY) \
	  --config $(EM_DIR)/macro_power.toml > $(EM_DIR)/macro_power.txt
	@cat $(EM_DIR)/macro_power.txt
	signoff run $(patsubst $(EM_ROOT)/%,%,$(EM_DIR))/macro_power.toml --only power,ir -j $(SIGNOFF_THREADS) \
	  --out $(MACRO_POWER_RUN)
	$(SUPPLY_EM) --run $(MACRO_POWER_RUN) --report $(EM_DIR)/supply_em_macro_power.txt

# The script must read a small clean case, then fail on duties that do not fit A_MEN = A_REN | A_WEN,
# a missing enable, a condition that it cannot read, and a sign-off figure below its own product
MACRO_CASES := $(EM_CASES)/macro_power
macro-power-broken:
	@mkdir -p $(EM_DIR)/broken
	$(MACRO_POWER) $(MACRO_CASES)/activity.tcl $(MACRO_CASES)/instances.tsv TEST_RAM=$(MACRO_CASES)/clock.lib \
	  > $(EM_DIR)/broken/macro_power_good.log
	$(call expect_failure,$(MACRO_POWER) $(MACRO_CASES)/activity_unfit.tcl $(MACRO_CASES)/instances.tsv \
	  TEST_RAM=$(MACRO_CASES)/clock.lib,$(EM_DIR)/broken/macro_power_unfit.log,do not fit A_MEN = A_REN | A_WEN)
	$(call expect_failure,$(MACRO_POWER) $(MACRO_CASES)/activity_missing.tcl $(MACRO_CASES)/instances.tsv \
	  TEST_RAM=$(MACRO_CASES)/clock.lib,$(EM_DIR)/broken/macro_power_missing.log,no activity for .*A_WEN)
	$(call expect_failure,$(MACRO_POWER) $(MACRO_CASES)/activity.tcl $(MACRO_CASES)/instances.tsv \
	  TEST_RAM=$(MACRO_CASES)/clock_garbled.lib,$(EM_DIR)/broken/macro_power_garbled.log,unknown token)
	$(call expect_failure,$(MACRO_POWER) $(MACRO_CASES)/activity.tcl $(MACRO_CASES)/instances_low.tsv \
	  TEST_RAM=$(MACRO_CASES)/clock.lib,$(EM_DIR)/broken/macro_power_low.log,more than sign-off)
	@echo "macro-power-broken: failed as expected"

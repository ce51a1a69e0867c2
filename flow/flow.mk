# ellesmere_rect implementation flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SRC := $(FLOW_ROOT)/flow
FLOW_DIR ?= $(FLOW_ROOT)/build/flow
RTL_DIR ?= $(FLOW_ROOT)/rtl

# Design settings
LANES ?= 2
SCAN_CHAINS ?= 14
CLOCK_PERIOD ?= 8.333
UTILIZATION ?= 0.52
CORE_SIZE ?= 2589.60 1606.50
PLACE_DENSITY ?= 0.60
THREADS ?= 8
MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SPINE_UNITS ?= rect_lane rect_bilinear rect_line_cache rect_edge_walker rect_span_generator rect_row_tags rect_triangle_setup \
  rect_row_loader rect_mbist_controller
STALL_REGISTER ?= u_back_end.u_row_tags.advance_q*
SPARE_UNITS ?= rect_tile_control rect_read_master rect_edge_walker rect_span_generator rect_triangle_setup \
  rect_row_loader rect_register_file rect_mbist_controller rect_output_packer
SPARE_REACH ?= 112
MACRO_SKEW ?= 0.8
ROUTE_PASSES ?= 64

export FLOW_ROOT FLOW_SRC FLOW_DIR RTL_DIR LANES SCAN_CHAINS CLOCK_PERIOD UTILIZATION CORE_SIZE PLACE_DENSITY THREADS
export MACROS SPINE_UNITS STALL_REGISTER MACRO_SKEW ROUTE_PASSES SPARE_UNITS SPARE_REACH
export TMPDIR := /tmp
export TERM ?= dumb

RESULTS := $(FLOW_DIR)/results
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
STAMP := $(FLOW_SRC)/stamp.sh
OPENROAD := openroad -no_init -exit
COMMON := $(FLOW_SRC)/common.tcl $(FLOW_ROOT)/constraints/ellesmere_rect.sdc $(FLOW_ROOT)/constraints/scan.sdc

# Run one OpenROAD stage with its log and run time (log name $(3) if given)
define run_stage
	@mkdir -p $(LOGS) $(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(2) $(OPENROAD) $(FLOW_SRC)/$(1).tcl > $(LOGS)/$(or $(3),$(1)).log 2>&1; status=$$?; \
	echo "flow: $(or $(3),$(1)) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$(or $(3),$(1)).log; exit 1; fi
endef

.PHONY: synth floorplan pdn global_place scan_stitch spare_cells resize detail_place place cts global_route \
  detail_route eco eco2 skew skew2 eco3 limits limits2 trunks antenna final gds flow-report check-opens-broken \
  check_floorplan check_floorplan_broken spef-split-cases flow-clean FORCE

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
global_place: $(RESULTS)/4_1_global_place.odb
scan_stitch: $(RESULTS)/4_2_scan.odb
spare_cells: $(RESULTS)/4_2_spare.odb
resize: $(RESULTS)/4_3_resize.odb
detail_place: $(RESULTS)/4_4_place.odb
cts: $(RESULTS)/5_cts.odb
global_route: $(RESULTS)/6_1_global_route.odb
detail_route: $(RESULTS)/6_2_detail_route.odb
eco: $(RESULTS)/6_3_eco.odb
eco2: $(RESULTS)/6_4_eco2.odb
skew: $(RESULTS)/6_5_skew1.odb
skew2: $(RESULTS)/6_5_skew.odb
eco3: $(RESULTS)/6_6_eco3.odb
limits: $(RESULTS)/6_7_limits.odb
limits2: $(RESULTS)/6_8_limits2.odb
trunks: $(RESULTS)/6_3_trunks.odb
antenna: $(RESULTS)/6_9_antenna.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds
place flow-report: $(FLOW_DIR)/reports/4_place_timing.txt

# Synthesis
$(STAMPS)/synth.inputs: FORCE
	@$(STAMP) $@ "$(LANES) $(SCAN_CHAINS) $(CLOCK_PERIOD) $(MACROS)" $(sort $(wildcard $(RTL_DIR)/*.sv)) \
	  $(FLOW_SRC)/synth.tcl $(FLOW_SRC)/abc.script $(FLOW_SRC)/units.py

$(RESULTS)/1_synth.v: $(STAMPS)/synth.inputs
	@mkdir -p $(RESULTS) $(LOGS) $(FLOW_DIR)/reports
	@echo "flow: synth"
	@start=$$(date +%s); \
	yosys -c $(FLOW_SRC)/synth.tcl -l $(LOGS)/synth.log > /dev/null 2>&1; status=$$?; \
	echo "flow: synth took $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then grep -iE "error" $(LOGS)/synth.log | head -20; exit 1; fi
	python3 $(FLOW_SRC)/units.py $(RESULTS)/synth_hier.json ellesmere_rect $(RESULTS)/units.tsv $(FLOW_DIR)/reports/cells_by_unit.txt
	@mkdir -p $(FLOW_DIR)/synth
	cp $(RESULTS)/1_synth.v $(FLOW_DIR)/synth/ellesmere_rect.v

# Floorplan, scan swap and pins
$(STAMPS)/floorplan.inputs: $(RESULTS)/1_synth.v FORCE
	@$(STAMP) $@ "$(UTILIZATION) $(CORE_SIZE) $(SPINE_UNITS)" $(RESULTS)/1_synth.v $(RESULTS)/units.tsv \
	  $(FLOW_SRC)/floorplan.tcl $(COMMON) $(FLOW_ROOT)/constraints/ellesmere_rect.pins

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.inputs
	$(call run_stage,floorplan)

# Power grid
$(STAMPS)/pdn.inputs: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ "" $(RESULTS)/2_floorplan.odb $(FLOW_SRC)/pdn.tcl $(FLOW_SRC)/common.tcl

$(RESULTS)/3_pdn.odb: $(STAMPS)/pdn.inputs
	$(call run_stage,pdn)

# Global placement
$(STAMPS)/global_place.inputs: $(RESULTS)/3_pdn.odb FORCE
	@$(STAMP) $@ "$(PLACE_DENSITY)" $(RESULTS)/3_pdn.odb $(FLOW_SRC)/global_place.tcl $(COMMON)

$(RESULTS)/4_1_global_place.odb: $(STAMPS)/global_place.inputs
	$(call run_stage,global_place)

# Scan stitching
$(STAMPS)/scan_stitch.inputs: $(RESULTS)/4_1_global_place.odb FORCE
	@$(STAMP) $@ "" $(RESULTS)/4_1_global_place.odb $(FLOW_SRC)/scan_stitch.tcl $(COMMON)

$(RESULTS)/4_2_scan.odb: $(STAMPS)/scan_stitch.inputs
	$(call run_stage,scan_stitch)

# Spare cells for metal-only changes
$(STAMPS)/spare_cells.inputs: $(RESULTS)/4_2_scan.odb FORCE
	@$(STAMP) $@ "$(SPARE_UNITS) $(SPARE_REACH)" $(RESULTS)/4_2_scan.odb $(RESULTS)/units.tsv \
	  $(FLOW_SRC)/spare_cells.tcl $(COMMON)

$(RESULTS)/4_2_spare.odb: $(STAMPS)/spare_cells.inputs
	$(call run_stage,spare_cells)

# Electrical repair
$(STAMPS)/resize.inputs: $(RESULTS)/4_2_spare.odb FORCE
	@$(STAMP) $@ "" $(RESULTS)/4_2_spare.odb $(FLOW_SRC)/resize.tcl $(COMMON)

$(RESULTS)/4_3_resize.odb: $(STAMPS)/resize.inputs
	$(call run_stage,resize)

# Detailed placement
$(STAMPS)/detail_place.inputs: $(RESULTS)/4_3_resize.odb FORCE
	@$(STAMP) $@ "" $(RESULTS)/4_3_resize.odb $(FLOW_SRC)/detail_place.tcl $(COMMON)

$(RESULTS)/4_4_place.odb: $(STAMPS)/detail_place.inputs
	$(call run_stage,detail_place)

# Clock trees
$(STAMPS)/cts.inputs: $(RESULTS)/4_4_place.odb FORCE
	@$(STAMP) $@ "$(MACRO_SKEW)" $(RESULTS)/4_4_place.odb $(FLOW_SRC)/cts.tcl $(FLOW_SRC)/scan_order.tcl $(COMMON)

$(RESULTS)/5_cts.odb: $(STAMPS)/cts.inputs
	$(call run_stage,cts)

# Global routing, repair and antennas
$(STAMPS)/global_route.inputs: $(RESULTS)/5_cts.odb FORCE
	@$(STAMP) $@ "" $(RESULTS)/5_cts.odb $(FLOW_SRC)/global_route.tcl $(FLOW_SRC)/macro_diodes.tcl $(COMMON)

$(RESULTS)/6_1_global_route.odb: $(STAMPS)/global_route.inputs
	$(call run_stage,global_route)

# Detailed routing
$(STAMPS)/detail_route.inputs: $(RESULTS)/6_1_global_route.odb FORCE
	@$(STAMP) $@ "$(ROUTE_PASSES)" $(RESULTS)/6_1_global_route.odb $(FLOW_SRC)/detail_route.tcl $(FLOW_SRC)/common.tcl

$(RESULTS)/6_2_detail_route.odb: $(STAMPS)/detail_route.inputs
	$(call run_stage,detail_route)

# Repair on the routed block, from extracted parasitics
# The incremental route can leave nets open (all four clock trunk nets in run route-3): the open
# check lists them, reopen.tcl routes them again from their guides, and the check must then pass.
CHECK_OPENS := openroad -python -exit -no_init $(FLOW_ROOT)/scripts/check_opens.py
$(STAMPS)/eco.inputs: $(RESULTS)/6_2_detail_route.odb FORCE
	@$(STAMP) $@ "$(ROUTE_PASSES)" $(RESULTS)/6_2_detail_route.odb $(FLOW_SRC)/eco.tcl $(FLOW_SRC)/electrical.tcl $(FLOW_SRC)/extract.tcl \
	  $(FLOW_SRC)/parasitics.tcl $(FLOW_SRC)/reopen.tcl $(FLOW_SRC)/route_procs.tcl $(FLOW_ROOT)/scripts/check_opens.py $(COMMON)

# One round: extract the input, repair and route (stage $(3)), list the open nets and route them
# again (reopen.tcl, logged as $(3)_reopen); the round's files are named after $(2)
# $(4) gives the stage's environment and $(5) its script where that is not $(3).tcl
define repair_round
	$(call run_stage,extract,EXTRACT_ODB=$(1) EXTRACT_SPEF=$(2)_before.spef)
	$(call run_stage,$(or $(5),$(3)),$(4),$(3))
	-$(CHECK_OPENS) $(RESULTS)/$(2)_routed.odb $(FLOW_DIR)/reports/$(2)_opens.txt > $(LOGS)/$(3)_opens.log 2>&1
	@tail -5 $(LOGS)/$(3)_opens.log
	@test -s $(FLOW_DIR)/reports/$(2)_opens.txt || { echo "flow: the open check wrote no list"; exit 1; }
	$(call run_stage,reopen,REOPEN_PREFIX=$(2),$(3)_reopen)
endef

$(RESULTS)/6_3_eco.odb: $(STAMPS)/eco.inputs
	$(call repair_round,6_2_detail_route.odb,6_3_eco,eco)

# Second repair round, from the first round's routes
ECO2_INPUTS := $(FLOW_SRC)/eco2.tcl $(FLOW_SRC)/eco.tcl $(FLOW_SRC)/electrical.tcl $(FLOW_SRC)/extract.tcl \
  $(FLOW_SRC)/parasitics.tcl $(FLOW_SRC)/reopen.tcl $(FLOW_SRC)/route_procs.tcl $(FLOW_ROOT)/scripts/check_opens.py $(COMMON)
$(STAMPS)/eco2.inputs: $(RESULTS)/6_3_eco.odb FORCE
	@$(STAMP) $@ "$(ROUTE_PASSES)" $(RESULTS)/6_3_eco.odb $(ECO2_INPUTS)

$(RESULTS)/6_4_eco2.odb: $(STAMPS)/eco2.inputs
	$(call repair_round,6_3_eco.odb,6_4_eco2,eco2)

# Useful skew: clock buffers ahead of registers whose data path still misses setup (skew.tcl)
SKEW_INPUTS := $(FLOW_SRC)/skew.tcl $(FLOW_SRC)/reopen.tcl $(FLOW_SRC)/extract.tcl $(FLOW_SRC)/parasitics.tcl \
  $(FLOW_SRC)/route_procs.tcl $(FLOW_ROOT)/scripts/check_opens.py $(COMMON)
$(STAMPS)/skew.inputs: $(RESULTS)/6_4_eco2.odb FORCE
	@$(STAMP) $@ "$(ROUTE_PASSES)" $(RESULTS)/6_4_eco2.odb $(SKEW_INPUTS)

$(RESULTS)/6_5_skew1.odb: $(STAMPS)/skew.inputs
	$(call repair_round,6_4_eco2.odb,6_5_skew1,skew)

# Second pass of useful skew, on the first pass's extracted routes (skew2.tcl)
$(STAMPS)/skew2.inputs: $(RESULTS)/6_5_skew1.odb FORCE
	@$(STAMP) $@ "$(ROUTE_PASSES)" $(RESULTS)/6_5_skew1.odb $(FLOW_SRC)/skew2.tcl $(SKEW_INPUTS)

$(RESULTS)/6_5_skew.odb: $(STAMPS)/skew2.inputs
	$(call repair_round,6_5_skew1.odb,6_5_skew,skew2)

# Third repair round, on the skew stage's routes
# The skew stage times its new clock buffers without wires, so the last round repairs hold from the
# routes as they are (eco.tcl).
ECO3_INPUTS := $(FLOW_SRC)/eco3.tcl $(ECO2_INPUTS)
$(STAMPS)/eco3.inputs: $(RESULTS)/6_5_skew.odb FORCE
	@$(STAMP) $@ "$(ROUTE_PASSES)" $(RESULTS)/6_5_skew.odb $(ECO3_INPUTS)

$(RESULTS)/6_6_eco3.odb: $(STAMPS)/eco3.inputs
	$(call repair_round,6_5_skew.odb,6_6_eco3,eco3)

# Electrical limits on the last routes (limits.tcl)
LIMITS_INPUTS := $(FLOW_SRC)/limits.tcl $(FLOW_SRC)/electrical.tcl $(FLOW_SRC)/extract.tcl $(FLOW_SRC)/parasitics.tcl \
  $(FLOW_SRC)/reopen.tcl $(FLOW_SRC)/route_procs.tcl $(FLOW_SRC)/diode_mend.tcl $(FLOW_SRC)/macro_diodes.tcl \
  $(FLOW_ROOT)/scripts/check_opens.py $(FLOW_ROOT)/scripts/spef_split_nets.py $(COMMON)
$(STAMPS)/limits.inputs: $(RESULTS)/6_6_eco3.odb FORCE
	@$(STAMP) $@ "$(ROUTE_PASSES)" $(RESULTS)/6_6_eco3.odb $(LIMITS_INPUTS)

$(RESULTS)/6_7_limits.odb: $(STAMPS)/limits.inputs
	$(call repair_round,6_6_eco3.odb,6_7_limits,limits)

# The same stage again on its own routes: the diodes that it gives back to macro pins after its
# sizing load their nets, which can take a macro pin over its slew limit
$(STAMPS)/limits2.inputs: $(RESULTS)/6_7_limits.odb FORCE
	@$(STAMP) $@ "$(ROUTE_PASSES)" $(RESULTS)/6_7_limits.odb $(LIMITS_INPUTS)

$(RESULTS)/6_8_limits2.odb: $(STAMPS)/limits2.inputs
	$(call repair_round,6_7_limits.odb,6_8_limits2,limits2,LIMITS_INPUT=6_7_limits.odb LIMITS_PREFIX=6_8_limits2,limits)

# Clock trunks widened where the router tapered them at pins
# It must follow the last route, because every incremental route brings the tapers back. The repair
# on the routed block (ECO=1, the default) fixes setup, hold and slew from extracted parasitics in
# two rounds, skews the clocks of registers that still miss, repairs hold once more and mends the
# electrical limits; ECO=0 takes the detailed route as it is.
ECO ?= 1
TRUNKS_INPUT := $(if $(filter 1,$(ECO)),6_8_limits2.odb,6_2_detail_route.odb)
export TRUNKS_INPUT
$(STAMPS)/trunks.inputs: $(RESULTS)/$(TRUNKS_INPUT) FORCE
	@$(STAMP) $@ "$(TRUNKS_INPUT)" $(RESULTS)/$(TRUNKS_INPUT) $(FLOW_SRC)/trunks.tcl $(FLOW_SRC)/common.tcl

$(RESULTS)/6_3_trunks.odb: $(STAMPS)/trunks.inputs
	$(call run_stage,trunks)

# The GDS antenna check on the routed block, and diodes at the gates that it marks (antenna.sh)
# The router's check counts a driver's diffusion on every layer once any metal joins it, and the
# kit's rule counts it only from the metal that joins it, so the router can pass a gate that the
# rule marks; this stage runs the project's GDS antenna check on the layout that it builds.
ANTENNA_STAGE_INPUTS := $(FLOW_SRC)/antenna.sh $(FLOW_SRC)/antenna_mend.tcl $(FLOW_SRC)/write_def.tcl \
  $(FLOW_SRC)/stream.sh $(FLOW_SRC)/trunks.tcl $(FLOW_SRC)/reopen.tcl $(FLOW_SRC)/route_procs.tcl \
  $(FLOW_SRC)/diode_mend.tcl $(FLOW_SRC)/macro_diodes.tcl $(FLOW_ROOT)/scripts/antenna_gds.sh \
  $(FLOW_ROOT)/scripts/antenna_report.py $(FLOW_ROOT)/scripts/check_opens.py $(COMMON)
$(STAMPS)/antenna.inputs: $(RESULTS)/6_3_trunks.odb FORCE
	@$(STAMP) $@ "$(THREADS) $(ROUTE_PASSES)" $(RESULTS)/6_3_trunks.odb $(ANTENNA_STAGE_INPUTS)

$(RESULTS)/6_9_antenna.odb: $(STAMPS)/antenna.inputs
	@mkdir -p $(LOGS)
	@echo "flow: antenna"
	@start=$$(date +%s); \
	$(FLOW_SRC)/antenna.sh $(RESULTS)/6_3_trunks.odb $@ > $(LOGS)/antenna.log 2>&1; status=$$?; \
	grep -E "^(antenna|antenna_mend|FAIL)" $(LOGS)/antenna.log; \
	echo "flow: antenna took $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -20 $(LOGS)/antenna.log; exit 1; fi

# Fill, final database, netlist and parasitics
# The final stage's input must have no open.
FINAL_INPUT := 6_9_antenna.odb
export FINAL_INPUT
$(STAMPS)/final.inputs: $(RESULTS)/$(FINAL_INPUT) FORCE
	@$(STAMP) $@ "$(FINAL_INPUT)" $(RESULTS)/$(FINAL_INPUT) $(FLOW_SRC)/final.tcl $(FLOW_SRC)/macro_diodes.tcl $(FLOW_SRC)/parasitics.tcl \
	  $(FLOW_ROOT)/scripts/check_opens.py $(COMMON)

$(RESULTS)/6_final.odb: $(STAMPS)/final.inputs
	@echo "flow: open check of $(FINAL_INPUT)"
	@$(CHECK_OPENS) $(RESULTS)/$(FINAL_INPUT) $(FLOW_DIR)/reports/6_final_opens.txt > $(LOGS)/final_opens.log 2>&1 \
	  || { tail -20 $(LOGS)/final_opens.log; exit 1; }
	@tail -1 $(LOGS)/final_opens.log
	$(call run_stage,final)

$(RESULTS)/6_final.v $(RESULTS)/6_final.def: $(RESULTS)/6_final.odb

# Stream out with the kit's cell and memory layouts
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
LEF_INPUTS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(FLOW_SRC)/stream.sh
	@echo "flow: gds"
	@start=$$(date +%s); \
	$(FLOW_SRC)/stream.sh $(RESULTS)/6_final.def $@ $(LOGS)/gds.log; status=$$?; \
	echo "flow: gds took $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# Placed timing report
$(STAMPS)/report.inputs: $(RESULTS)/4_4_place.odb FORCE
	@$(STAMP) $@ "$(STALL_REGISTER)" $(RESULTS)/4_4_place.odb $(FLOW_SRC)/report.tcl $(COMMON)

$(FLOW_DIR)/reports/4_place_timing.txt: $(STAMPS)/report.inputs
	$(call run_stage,report)

# Floorplan and scan targets on the placed design
check_floorplan: $(RESULTS)/4_4_place.odb
	@echo "flow: check_floorplan"
	CHECK_ODB=$(RESULTS)/4_4_place.odb $(OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# The check must fail on a floorplan with one macro rotated and one pin moved
# The open check must fail on a routed database whose tck port lost its wire
OPENS_CASE := $(FLOW_DIR)/opens_case
check-opens-broken: $(RESULTS)/6_final.odb
	@mkdir -p $(OPENS_CASE)
	@echo 'read_db $(RESULTS)/6_final.odb' > $(OPENS_CASE)/write.tcl
	@echo 'write_def $(OPENS_CASE)/good.def' >> $(OPENS_CASE)/write.tcl
	$(OPENROAD) $(OPENS_CASE)/write.tcl > $(OPENS_CASE)/write.log 2>&1
	python3 $(FLOW_ROOT)/scripts/break_route.py $(OPENS_CASE)/good.def $(OPENS_CASE)/broken.def tck
	@printf 'read_lef %s\n' $(LEF_INPUTS) > $(OPENS_CASE)/read.tcl
	@echo 'read_def $(OPENS_CASE)/broken.def' >> $(OPENS_CASE)/read.tcl
	@echo 'write_db $(OPENS_CASE)/broken.odb' >> $(OPENS_CASE)/read.tcl
	$(OPENROAD) $(OPENS_CASE)/read.tcl > $(OPENS_CASE)/read.log 2>&1
	@if $(CHECK_OPENS) $(OPENS_CASE)/broken.odb $(OPENS_CASE)/opens.txt > $(OPENS_CASE)/check.log 2>&1; then \
	  echo "check-opens-broken: the open check passed a broken route"; exit 1; fi
	@grep -q '^tck	' $(OPENS_CASE)/opens.txt || { echo "check-opens-broken: tck not listed"; cat $(OPENS_CASE)/opens.txt; exit 1; }
	@echo "check-opens-broken: the open check failed on the cut tck port, as it must"; grep -v '^#' $(OPENS_CASE)/opens.txt

# The split-net list on two small cases, written by tests/cases/spef_split_cases.py: of a whole net
# and a net whose resistors leave one load off, only the second must be listed; a file with no net
# must fail
SPEF_SPLIT_CASES := $(FLOW_DIR)/spef_split_cases
spef-split-cases:
	@python3 $(FLOW_ROOT)/tests/cases/spef_split_cases.py $(SPEF_SPLIT_CASES)
	@listed=$$(python3 $(FLOW_ROOT)/scripts/spef_split_nets.py $(SPEF_SPLIT_CASES)/two_nets.spef) || \
	  { echo "spef-split-cases: the script failed on two_nets.spef"; exit 1; }; \
	if [ "$$listed" != "split_net" ]; then echo "spef-split-cases: listed '$$listed', not split_net alone"; exit 1; fi; \
	echo "spef-split-cases: split_net listed and whole_net not, as they must be"
	@python3 $(FLOW_ROOT)/scripts/spef_split_nets.py $(SPEF_SPLIT_CASES)/no_net.spef; status=$$?; \
	if [ $$status -ne 2 ]; then echo "spef-split-cases: exit $$status on a file with no net, not 2"; exit 1; fi; \
	echo "spef-split-cases: a file with no net failed with exit 2, as it must"

check_floorplan_broken: $(RESULTS)/4_4_place.odb
	@echo "flow: check_floorplan_broken"
	@mkdir -p $(FLOW_DIR)/broken
	$(OPENROAD) $(FLOW_ROOT)/scripts/break_floorplan.tcl
	@if CHECK_ODB=$(FLOW_DIR)/broken/broken.odb $(OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/broken/check.log 2>&1; then \
	  echo "check_floorplan_broken: the check passed a broken floorplan"; exit 1; \
	else \
	  grep "FAIL" $(FLOW_DIR)/broken/check.log; echo "check_floorplan_broken: failed as expected"; \
	fi

flow-clean:
	rm -rf $(RESULTS) $(STAMPS) $(LOGS) $(FLOW_DIR)/reports $(FLOW_DIR)/broken

FORCE:

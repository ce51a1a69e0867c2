# Global placement

source $::env(FLOW_SRC)/common.tcl

open_stage $results/3_pdn.odb

# Place, timing-driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/4_1_global_place.odb
puts "global_place: done"

# Fill and final views

source $::env(FLOW_SRC)/common.tcl

open_stage_corners $results/$::env(FINAL_INPUT) 1
source $constraints/scan.sdc

# Fill without decap cells
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Antennas and routing checks after the router
check_antennas -report_file $reports/6_final_antenna.rpt
source $::env(FLOW_SRC)/macro_diodes.tcl
check_macro_diodes [ord::get_db_block] $reports/6_final_macro_diodes.rpt

# Write the views before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Nominal parasitics of the final database
# The hand-off ships sign-off's corner files, so no corner file is written here.
source $::env(FLOW_SRC)/parasitics.tcl
write_nominal_spef $results/6_final
puts "final: done"

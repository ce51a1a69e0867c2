# Placed timing report

source $::env(FLOW_SRC)/common.tcl

open_stage $results/4_4_place.odb
source $constraints/scan.sdc
set block [ord::get_db_block]
estimate_parasitics -placement

set report $reports/4_place_timing.txt
set handle [open $report w]
puts $handle "Placed timing at slow_1p08V_125C, flow constraints, 5% derates, 0.25 ns setup uncertainty\n"
close $handle

# Summary
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report

# Ten worst paths
puts "report: ten worst paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report

# Stall path
puts "report: stall path"
set stall [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" $::env(STALL_REGISTER)]
if {[llength $stall]} {
  report_checks -path_delay max -from $stall -format full_clock_expanded -fields {fanout cap} -digits 3 >> $report
} else {
  error "report: no register matches $::env(STALL_REGISTER)"
}

# Read data capture from every SRAM
puts "report: SRAM read paths"
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    report_checks -path_delay max -through [get_pins -of_objects $cell -filter "direction == output"] \
      -format end -digits 3 >> $report
  }
}

# Unconstrained endpoints
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: written to $report"

# Timing and electrical repair on the routed block
# The parasitics are extracted from the routed wires and read for both corners. Repair then
# changes cells and nets, the nets whose pins changed or moved lose their wires, and the router
# routes them again incrementally, with the clock trunks unrouted first (route_procs.tcl).

source $::env(FLOW_SRC)/common.tcl
source $::env(FLOW_SRC)/route_procs.tcl
source $::env(FLOW_SRC)/electrical.tcl

# Round of the repair: its input, the prefix of its files and the input's router report
# The first round reads the detailed route and the second the first round's result, because a
# round sizes its new buffers for routes that it has not yet made: on route-8 a sg13g2_buf_1 that
# the repair had added drove 169 fF once routed, and sign-off read setup at -0.116 ns. The third
# reads the skew stage's result.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
lassign [dict get {
  1 {6_2_detail_route.odb 6_3_eco 6_2_route_drc.rpt}
  2 {6_3_eco.odb 6_4_eco2 6_3_eco_route_drc.rpt}
  3 {6_5_skew.odb 6_6_eco3 6_5_skew_route_drc.rpt}
} $round] input prefix input_drc
open_stage_corners $results/$input 1 $results/${prefix}_before
source $constraints/scan.sdc
set block [ord::get_db_block]

# Routing layers as the routing stages have them
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Extracted parasitics of each corner, from the extraction session before this one
# They are read again after the SDC, as sign-off does, so that its port loads are timed with them.
foreach corner {slow fast} {
  read_spef -corner $corner $results/${prefix}_before_$corner.spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [net_pins $block]

# Repair slew, capacitance and fanout, then setup and hold
# The third round repairs hold only: with setup as well, on route-14's routes it resized cells whose nets, routed
# again, took the line-cache select path from +0.115 to +0.036 ns.
global_route -start_incremental
if {$round < 3} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
}
mend_limits $block [expr {$electrical_margin / 100.0}] $dont_use_cells
if {$round < 3} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set after [net_pins $block]
set rerouted 0
dict for {name members} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt

# Route the changed nets; the router also works on what the first route left
# A round that changed no net on a clean input skips the route, which is most of its time.
set input_drc $reports/$input_drc
if {$rerouted > 0 || ![file exists $input_drc] || [file size $input_drc] > 0} {
  route_incremental $block $reports/${prefix}_route_drc.rpt
} else {
  puts "eco: no net changed and the input routed clean, so no route"
  close [open $reports/${prefix}_route_drc.rpt w]
}

# Antenna repair on the detailed route
# Diodes go in where the routed wires break the rule, and the router joins them. The global
# route's repair left 29 nets over the rule on the detailed route of run route-3, and 101 on
# the repair stage's route of run route-4.
repair_routed_antennas $block $reports $prefix

# Supply pins of the new cells
global_connect

write_db $results/${prefix}_routed.odb
puts "eco: done"

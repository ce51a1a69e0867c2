# Global routing, repair and antennas

source $::env(FLOW_SRC)/common.tcl

open_stage_corners $results/5_cts.odb 1
source $constraints/scan.sdc
set block [ord::get_db_block]

# Drop the fences, so that antenna diodes can be placed beside any gate
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Antenna diodes at the memories' pins, legalised before the route (see macro_diodes.tcl)
source $::env(FLOW_SRC)/macro_diodes.tcl
place_macro_diodes $block
global_connect
detailed_placement
check_placement -verbose
if {[check_macro_diodes $block $reports/6_1_macro_diodes.rpt] > 0} {
  error "global_route: macro pins or gates without a diode within reach, see 6_1_macro_diodes.rpt"
}

# Routing layers and capacity
# Signals may use TopMetal1 between its straps; clocks stay on Metal2 to Metal5, where their
# trunk rule is defined. TopMetal2 belongs to the chip grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
# Five-iteration trials on the placement of run route-3 (row loader and MBIST controller in the
# spine): 0.3, 0.3 and 0.1 above left no overflow; 0.65, 0.5 and 0.15 above left 75.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1

# Route
# What overflow the router cannot clear is left to the detailed router and reported; run route-3
# kept 16 at the mouths of channels 0a and 1a (44 on a trial with an earlier clock tree).
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Timing repair on the global route's parasitics, before the detailed route
# Route-14 left the tree stage at +0.07 ns setup on placement estimates and read -1.08 ns here
# (-1.29 ns on the detailed route's extraction), so every miss went to the routed repair rounds,
# whose new buffers are sized before their nets are routed and lose part of the gain once routed.
# Repair here sees the global route's wires, and the router replaces the guides of the changed nets.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair.rpt
estimate_parasitics -global_routing
puts "global_route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Antenna diodes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/6_1_antenna.rpt
check_placement -verbose

# Supply pins of the new cells
global_connect

# Clear the congestion marks of the guides
# The router marks the guides where overflow is left, and the detailed router then refuses the
# whole route (DRT-0352), although the route was made with -allow_congestion (run route-3, 16
# overflows, 10,162 marked guides). The guides are written again unmarked, so that the detailed
# router takes on that overflow.
set cleared 0
foreach net [$block getNets] {
  set marked {}
  foreach guide [$net getGuides] {
    if {[$guide isCongested]} { lappend marked $guide }
  }
  foreach guide $marked {
    set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    incr cleared
  }
}
puts "global_route: $cleared guides unmarked"

write_guides $results/6_1_global_route.guide
write_db $results/6_1_global_route.odb
puts "global_route: done"

# Electrical limits on the last routes
# The routed rounds leave slew to repair_design, which works from Steiner estimates (electrical.tcl),
# and the skew stage and the third round route nets again after it, so a pin can end over its
# Liberty limit on the extracted routes. This stage takes the extracted routes of the third round and
# gives the driver of every data pin within 5% of its slew or capacitance limit the next drive
# strength of its family, or a buffer beside it where there is none, does the same for every buffer
# of drive 1 on a path under the setup target, gives a new antenna diode to every macro pin and
# driven gate that the routed rounds parted from its own, routes again every net whose extraction
# leaves a pin off its network, and routes the changed nets again.

source $::env(FLOW_SRC)/common.tcl
source $::env(FLOW_SRC)/route_procs.tcl
source $::env(FLOW_SRC)/electrical.tcl

# The stage runs twice (flow.mk): on the third round's routes, and again on its own routes, whose
# diode mending adds loads after its sizing
set input 6_6_eco3.odb
set prefix 6_7_limits
if {[info exists ::env(LIMITS_INPUT)]} { set input $::env(LIMITS_INPUT) }
if {[info exists ::env(LIMITS_PREFIX)]} { set prefix $::env(LIMITS_PREFIX) }
open_stage_corners $results/$input 1 $results/${prefix}_before
source $constraints/scan.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Read the parasitics again after the SDC, as eco.tcl does
foreach corner {slow fast} {
  read_spef -corner $corner $results/${prefix}_before_$corner.spef
}

# Hold slew to Liberty's limits alone
# Sign-off checks each pin against its Liberty limit, the library's default of 2.5074 ns for the
# standard cells. The flow's own design-wide 0.75 ns is set back to that default here, because
# mending slew against it cost setup (run electrical-1).
set_max_transition 2.5074 [current_design]
puts "limits: before"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
set before [net_pins $block]

# Drivers of the data pins within 5% of a limit
set margin 0.05
set drivers {}
foreach kind {max_slew max_capacitance} {
  foreach row [limit_rows $kind 200] {
    lassign $row name limit value slack
    if {$slack >= $margin * $limit} continue
    if {[[named_pin $name] is_top_level_port]} {
      puts "limits: port $name within the margin, left to its port buffer"
      continue
    }
    set pin [driver_pin $name]
    if {$pin eq ""} {
      puts "limits: $name within the margin, on a net that a port drives"
      continue
    }
    if {[sta::is_clock $pin]} continue
    puts [format "limits: %s %s %.4f against %.4f, driven by %s" $kind $name $value $limit [get_full_name $pin]]
    if {[get_full_name $pin] ni $drivers} { lappend drivers [get_full_name $pin] }
  }
}

# Buffers of drive 1 on the paths that miss the setup target
# The routed rounds' timing repair can stop short of the target, and the useful-skew stage leaves
# the registers on port paths alone, so a fanout buffer of drive 1 that the placement repair made
# can stay on such a path. Every such buffer on the worst path to an endpoint under the target
# takes the next drive strength; a port's own buffer is left to the port budgets.
set setup_drivers 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_name [get_lib_cells -of_objects $cell]] ne "sg13g2_buf_1"} continue
    if {[sta::is_clock $pin]} continue
    set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    if {[llength [get_ports -quiet -of_objects $input]] > 0} continue
    set name [get_full_name $pin]
    if {$name in $drivers} continue
    puts [format "limits: setup %s at %.3f ns, through %s" [get_full_name [$path_end pin]] \
      [expr {[$path_end slack] * 1e9}] $name]
    lappend drivers $name
    incr setup_drivers
  }
}
puts "limits: $setup_drivers buffers on paths under the setup target of $setup_margin ns"

# Size each driver up, or buffer it
set resized 0
set buffered 0
foreach driver $drivers {
  set pin [named_pin $driver]
  set cell [get_cells -of_objects $pin]
  set master [get_name [get_lib_cells -of_objects $cell]]
  set stronger [stronger_cell $master $dont_use_cells]
  if {$stronger ne ""} {
    replace_cell $cell $stronger
    puts "limits: $driver $master -> $stronger"
    incr resized
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "limits: no place for $driver" }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name limit_buffer_ -net_name limit_net_
    puts "limits: $driver ($master) buffered"
    incr buffered
  }
}
puts "limits: $resized drivers resized, $buffered buffered"

# Diodes for the macro pins and gates that the routed rounds parted from theirs (diode_mend.tcl)
source $::env(FLOW_SRC)/diode_mend.tcl
mend_macro_diodes $block

join_fences $block
detailed_placement
unlock_macro_diodes $block
check_placement -verbose

# Nets whose extraction leaves a pin off the network
# The extraction can split a net whose wire is whole, and sign-off's parasitics check fails on such
# a net; routed again from no wire, it extracts whole.
set split_nets [split [string trim [exec python3 $::env(FLOW_ROOT)/scripts/spef_split_nets.py \
  $results/${prefix}_before_slow.spef 2>@ stderr]] "\n"]
puts "limits: [llength $split_nets] nets split in the extraction: [join $split_nets {, }]"

# Take the wires off every net whose pins changed or moved, and route them again
set after [net_pins $block]
set rerouted 0
dict for {name members} $after {
  if {$name ni $split_nets && [dict exists $before $name] && [dict get $before $name] eq $members} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "limits: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt
route_incremental $block $reports/${prefix}_route_drc.rpt
repair_routed_antennas $block $reports $prefix
global_connect
# A new diode that the legaliser put beyond the reach, where the cells near a macro edge leave no
# site closer, is reported and left; a pin or gate with no diode on its net fails the stage.
set far [check_macro_diodes $block $reports/${prefix}_macro_diodes.rpt]
set handle [open $reports/${prefix}_macro_diodes.rpt]
set none [llength [lsearch -all [split [read $handle] "\n"] "*no diode on the net*"]]
close $handle
if {$none > 0} {
  error "limits: $none macro pins or gates without a diode on their net, see ${prefix}_macro_diodes.rpt"
}
if {$far > 0} {
  puts "limits: $far macro pins or gates with their nearest diode beyond the reach, see ${prefix}_macro_diodes.rpt"
}

write_db $results/${prefix}_routed.odb
puts "limits: done"

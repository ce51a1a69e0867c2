# Useful skew on the routed block
# After two repair rounds, sign-off of the trial route-9 read setup at -0.063 ns at one endpoint,
# lane 0's bilinear select_across[7], whose data comes late from a line-cache channel through the
# 2x2 read select; the repair rounds size and buffer the data path and could not close it. The same
# register's own paths leave it with more than 1.2 ns of setup slack (global route of this flow's
# build, placement estimates), so its clock can come later. This stage puts clock buffers in front
# of the clock pin of each register whose data path misses, one at a time and up to four in a
# chain, while the register's outgoing paths keep their setup margin and its data and scan inputs
# their hold margin, at both corners. A buffer that would break either is taken out again.
# The timing is the flow's (scan enable free, so shift paths are held too), from the
# extracted parasitics of the input; the new nets are timed without wires until they are routed.

source $::env(FLOW_SRC)/common.tcl
source $::env(FLOW_SRC)/route_procs.tcl

# Pass of the stage: its input, the prefix of its files and the input's router report
# The second pass reads the first pass's routes and writes what the third repair round reads. On
# route-17 the first pass met its target at all 45 registers, and the routes of its 156 nets then took
# tag_row[60], which it had not touched, from +0.210 to +0.188 ns. Buffers of the second pass are
# numbered from 1000, so their names stay unique.
set pass [expr {[info exists ::env(SKEW_PASS)] ? $::env(SKEW_PASS) : 1}]
lassign [dict get {
  1 {6_4_eco2.odb 6_5_skew1 6_4_eco2_route_drc.rpt 0}
  2 {6_5_skew1.odb 6_5_skew 6_5_skew1_route_drc.rpt 1000}
} $pass] input prefix input_drc first_buffer
open_stage_corners $results/$input 1 $results/${prefix}_before
source $constraints/scan.sdc
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Read the parasitics again after the SDC, as eco.tcl does
foreach corner {slow fast} {
  read_spef -corner $corner $results/${prefix}_before_$corner.spef
}

# Margins, in ns
set setup_target $setup_margin
set out_margin $setup_margin
set chain_limit 4
set register_limit 64
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

puts "skew: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Worst setup slack through a pin, and worst hold slack at a pin, over both corners
proc setup_slack {pin_name} {
  return [get_property [get_pins $pin_name] slack_max]
}
proc hold_slack {pin_name} {
  set paths [find_timing_paths -path_delay min -to [get_pins $pin_name]]
  if {[llength $paths] == 0} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# Connected pins of a register by role
proc register_pins {inst role} {
  set names [dict get {data {D SCD} out {Q Q_N}} $role]
  set found {}
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend found "[$inst getName]/$name"
  }
  return $found
}

proc worst_of {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [expr {$kind eq "setup" ? [setup_slack $pin] : [hold_slack $pin]}]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# Put one buffer between a register's clock pin and its clock net, beside the register
set added $first_buffer
proc insert_clock_buffer {block inst} {
  global added buffer_master
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set name "skew_buf_$added"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "skew_net_$added"]
  $net setSigType CLOCK
  incr added
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $clock_iterm disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  $clock_iterm connect $net
  return $buffer
}

proc remove_clock_buffer {inst buffer} {
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  set upstream [[$buffer findITerm A] getNet]
  $clock_iterm disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  $clock_iterm connect $upstream
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The database holds a timing name's brackets escaped
proc find_register {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# Input ports with budgets against the clock
set budget_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {rst_n s_axil_aresetn trst_n}} { lappend budget_inputs $port }
}

# Registers whose data path misses the setup target, worst first
set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_target \
  -sort_by_slack]
set endpoints {}
foreach path $paths {
  lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set registers {}
foreach endpoint $endpoints {
  lassign $endpoint pin slack
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
  set inst [find_register $block $inst_name]
  if {$inst eq "NULL" || $pin_name ni {D SCD}} {
    puts "skew: $pin ([format %.3f $slack] ns) is not a register's data pin, left"
    continue
  }
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[$inst getName] in $registers} continue
  # Registers on port paths keep their clock: sign-off holds them near the mean arrival
  # The reset ports are left out here. Their paths are bounded by a maximum delay with clock latency
  # ignored, so a later clock at the register does not change them, and on route-17 they kept
  # tag_pending[8], a register with a synchronous reset, at +0.158 ns.
  set name [$inst getName]
  if {[llength [find_timing_paths -path_delay max -from $budget_inputs -to [get_pins $name/D]]] > 0 ||
      [llength [find_timing_paths -path_delay max -from [get_pins $name/CLK] -to [all_outputs]]] > 0} {
    puts "skew: $name is on a port path, left"
    continue
  }
  lappend registers [$inst getName]
  if {[llength $registers] >= $register_limit} break
}
puts "skew: [llength $endpoints] endpoints miss setup, [llength $registers] registers to try"

global_route -start_incremental
set before [net_pins $block]

set skewed 0
foreach inst_name $registers {
  set inst [$block findInst $inst_name]
  set data [register_pins $inst data]
  set outputs [register_pins $inst out]
  set start_setup [worst_of $data setup]
  set buffers 0
  set reason "chain limit"
  while {$buffers < $chain_limit} {
    set buffer [insert_clock_buffer $block $inst]
    set in_setup [worst_of $data setup]
    set out_setup [worst_of $outputs setup]
    set in_hold [worst_of $data hold]
    if {$out_setup < $out_margin || $in_hold < $hold_margin} {
      remove_clock_buffer $inst $buffer
      set reason [format "next buffer would leave out %.3f, hold %.3f" $out_setup $in_hold]
      break
    }
    incr buffers
    if {$in_setup >= $setup_target} {
      set reason "target met"
      break
    }
  }
  set end_setup [worst_of $data setup]
  puts [format "skew: %s: %d buffers, setup %.3f -> %.3f ns, outgoing %.3f, hold in %.3f (%s)" \
    $inst_name $buffers $start_setup $end_setup [worst_of $outputs setup] [worst_of $data hold] $reason]
  if {$buffers > 0} { incr skewed }
}
puts "skew: $skewed registers skewed, [expr {$added - $first_buffer}] buffers tried"

# The new buffers join their register's fence, and are legalized
join_fences $block
detailed_placement
check_placement -verbose

# After the port-path searches, report_worst_slack can give a filtered search's figure (it read
# -29.25 ns where report_checks found no path below -1 ns, in a trial on this flow's global route),
# so the paths themselves are reported
puts "skew: after"
report_checks -path_delay max -format end -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -format end -group_path_count 5 -endpoint_path_count 1

# Take the wires off every net whose pins changed or moved, and route them again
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
puts "skew: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt
if {$rerouted > 0 || [file size $reports/$input_drc] > 0} {
  route_incremental $block $reports/${prefix}_route_drc.rpt
} else {
  puts "skew: no net changed and the input routed clean, so no route"
  close [open $reports/${prefix}_route_drc.rpt w]
}
repair_routed_antennas $block $reports $prefix
global_connect

write_db $results/${prefix}_routed.odb
puts "skew: done"

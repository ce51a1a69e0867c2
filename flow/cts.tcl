# Clock trees

source $::env(FLOW_SRC)/common.tcl

open_stage_corners $results/4_4_place.odb 0
source $constraints/scan.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Take the macros off the register tree
# They get a branch of their own after the tree, so that they can be clocked a fixed skew ahead,
# in functional access and in BIST alike.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { error "cts: [$inst getName] has no $pin" }
    $iterm disconnect
  }
  lappend macro_clocks $inst
}
puts "cts: [llength $macro_clocks] macros taken off the tree"

# Build one tree for each clock net
# The nets are listed, so that the tree builder balances no gated branch against its parent: its
# delay chains for that spread the registers of clk over 3.5 ns (run route-1). The branches are
# balanced below instead, from measured arrivals.
# Liberty's fanout limit of 8 binds the tree, so clusters hold 8 sinks at most.
# The tree buffers are sg13g2_buf_8: given buf_16 as well, the builder took it for all 2,075 of
# them (run route-3), and the supply pin of one such leaf carried 118.6% of the derated current
# limit in its Metal1 piece (supply EM check). The root buffer is sg13g2_buf_8 too, because the
# builder uses it at every branching level of each gated clock's tree: with sg13g2_buf_16 release
# 1.2 had 534 of them, 24,222 um2, for trees of 40 to 512 registers (run power-1).
repair_clock_inverters
set clock_nets {}
foreach port {clk s_axil_aclk tck} {
  lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $clock_nets] clock nets"
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
puts "cts: [join_fences $block] tree buffers joined their fences"

# A sorted list in even groups of at most 8, the fanout limit
proc groups_of_8 {items} {
  set count [expr {([llength $items] + 7) / 8}]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    lappend groups [lrange $items [expr {$group * [llength $items] / $count}] \
      [expr {($group + 1) * [llength $items] / $count - 1}]]
  }
  return $groups
}

# Split every tree buffer that drives more than 8 pins
# The tree builder left three at 16 (clkbuf_0_tck and two in the previous-row buffer's gated
# tree, run signoff-1), over Liberty's fanout limit. Each group of at most 8 sinks, in x order,
# gets a buffer of its own, so that all sinks of the net keep the same number of stages.
set split_index 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $sinks] <= 8} continue
  set sinks [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $sinks]
  set groups [groups_of_8 $sinks]
  foreach chunk $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $chunk {
      set box [$iterm getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {$sum_x / [llength $chunk] / double($dbu)}]
    set y [expr {$sum_y / [llength $chunk] / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name clock_split_$split_index -net_name clock_split_net_$split_index
    incr split_index
  }
  puts "cts: [$inst getName] drove [llength $sinks] pins, split into [llength $groups] groups"
}

# Groups of sinks near each other, at most 8 within 60 um of the group's westmost sink
proc near_groups {sinks} {
  set reach [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set left [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $sinks]
  set groups {}
  while {[llength $left]} {
    set first [[lindex $left 0] getBBox]
    set group {}
    set rest {}
    foreach iterm $left {
      set box [$iterm getBBox]
      if {[llength $group] < 8 && [$box xMin] - [$first xMin] <= $reach && abs([$box yMin] - [$first yMin]) <= $reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}

# Put a buffer in the middle of a group of sinks
proc buffer_group {group name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $group {
    set box [$iterm getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  return [list $x $y]
}

# Tree buffers, and the sinks on their nets that are not
proc tree_buffer {inst} {
  return [regexp {^(clkbuf_|clock_split_|clock_lift_|clock_far_)} [$inst getName]]
}
proc tree_sinks {net} {
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[tree_buffer [$iterm getInst]]} {
      incr buffers
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

# Lift the sinks off branch nets
# The builder hung one collar register on a net that fed three leaf buffers over 415 um (run
# route-3), and its clock pin saw 187 ps of slew at typ against 150. Sinks on a net that also
# feeds tree buffers get a buffer beside them, which gives them the same number of stages as the
# registers of the leaf buffers beside them. The sinks are lifted in groups by place: lifted as one,
# pair-select registers of two line-cache banks 450 um apart shared one buffer.
set lift_index 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  lassign [tree_sinks $net] buffers sinks
  if {$buffers == 0 || [llength $sinks] == 0} continue
  foreach group [near_groups $sinks] {
    buffer_group $group clock_lift_$lift_index
    incr lift_index
  }
}
puts "cts: $lift_index groups of sinks lifted off branch nets"

# Give far groups of registers a buffer of their own
# Small gated trees and legalization leave some tree buffers 250 to 450 um from a group of their
# registers, and on route-17 three such clock pins saw up to 169 ps of slew at typ against 150. A
# group of registers whose middle lies more than 150 um from its driver gets a buffer in that middle.
# Clock gates are left out: the top gates lie far apart on purpose, and the rounds below balance them.
set far_index 0
foreach inst [$block getInsts] {
  if {![tree_buffer $inst]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] driver_x driver_y
  lassign [tree_sinks $net] buffers sinks
  set registers [lmap iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set iterm
  }]
  foreach group [near_groups $registers] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      incr sum_x [[$iterm getBBox] xMin]
      incr sum_y [[$iterm getBBox] yMin]
    }
    set span [expr {(abs($sum_x / [llength $group] - $driver_x) + abs($sum_y / [llength $group] - $driver_y)) / double($dbu)}]
    if {$span <= 150} continue
    buffer_group $group clock_far_$far_index
    incr far_index
  }
}
puts "cts: $far_index far groups of sinks buffered"
puts "cts: [join_fences $block] new tree buffers joined their fences"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Gate that clocks a cell, or the clock port
proc clock_parent {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return "port:[[lindex [$net getBTerms] 0] getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return $driver }
    # A spare register's clock pin ends on a tie cell
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Gates of clk whose own clock comes straight from the root tree
set top_gates {}
set gate_parent {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set parent [clock_parent $inst CLK]
  dict set gate_parent $inst $parent
  if {$parent eq "port:clk"} { lappend top_gates $inst }
}

# Registers of clk by the top gate that they hang off, or on the root tree
proc measure_branches {block top_gates gate_parent} {
  set sums {}
  foreach inst [scan_flops $block] {
    set parent [clock_parent $inst CLK]
    set top $parent
    while {$top ne "" && ![string match port:* $top] && [dict get $gate_parent $top] ne "port:clk"} {
      set top [dict get $gate_parent $top]
    }
    if {$top eq "" || ([string match port:* $top] && $top ne "port:clk")} continue
    dict lappend sums $top [arrival $inst CLK]
  }
  return $sums
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Buffers of the branches
proc place_buffer {block name master x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc buffer_net {block inst name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}
proc near_pin {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Delay cell for a gap in ns, slow corner
# The cell's rising delay at slow with a light load (0.72, 0.41, 0.33, 0.2 and 0.15 ns) is at
# most 0.04 ns over the gap, so that pads stack towards the target instead of overshooting it:
# with coarser steps the north-band macros swung between padded and unpadded and ended 0.13 ns
# late (run route-2).
proc pad_cell {gap} {
  if {$gap > 0.68} { return sg13g2_dlygate4sd3_1 }
  if {$gap > 0.37} { return sg13g2_dlygate4sd2_1 }
  if {$gap > 0.29} { return sg13g2_dlygate4sd1_1 }
  if {$gap > 0.16} { return sg13g2_buf_1 }
  return sg13g2_buf_4
}
set ::pad_index 0
proc pad_pin {inst pins gap} {
  set loads [lmap pin $pins {get_pins "[$inst getName]/$pin"}]
  insert_buffer -buffer_cell [pad_cell $gap] -load_pins $loads \
    -buffer_name clock_pad_$::pad_index -net_name clock_pad_net_$::pad_index
  incr ::pad_index
}

# Remove the pad right ahead of a pin, if there is one
proc unpad_pin {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_pad_* [[$iterm getInst] getName]]} {
      remove_buffers [[$iterm getInst] getName]
      return 1
    }
  }
  return 0
}

# Branch from the clock port for early gates and the macros
# A root buffer at the clock pin drives one buffer a group, and each of those one buffer at every
# clock pin that it serves, to stay within fanout 8.
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set branch_index 0
proc build_branch {block name port_net port_box members pin {groups {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set root [place_buffer $block ${name}_root sg13g2_buf_16 [$port_box xMin] [expr {[$port_box yMin] - 20 * $dbu}]]
  [$root findITerm A] connect $port_net
  set root_net [buffer_net $block $root ${name}_root_net]
  # Members come in x order, in groups of at most 8, unless the caller gives the groups
  if {[llength $groups] == 0} {
    set groups [groups_of_8 [lsort -command {apply {{a b} {
      expr {[lindex [near_pin $a $::branch_pin] 0] - [lindex [near_pin $b $::branch_pin] 0]}
    }}} $members]]
  }
  set leaf_index 0
  set group 0
  foreach chunk $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $chunk {
      lassign [near_pin $inst $pin] x y
      incr sum_x $x
      incr sum_y $y
    }
    set group_x [expr {$sum_x / [llength $chunk]}]
    set group_y [expr {$sum_y / [llength $chunk]}]
    set branch [place_buffer $block ${name}_group_$group sg13g2_buf_16 $group_x $group_y]
    # Repeaters at most 400 um apart from the root to the group's buffer
    # Unrepeated, the 2 mm from the clock pin to a column left its macros 0.3 to 0.5 ns late.
    set root_x [$port_box xMin]
    set root_y [expr {[$port_box yMin] - 20 * $dbu}]
    set span [expr {abs($group_x - $root_x) + abs($group_y - $root_y)}]
    set steps [expr {int(ceil($span / (400.0 * $dbu)))}]
    set feed $root_net
    for {set step 1} {$step < $steps} {incr step} {
      set repeater [place_buffer $block ${name}_repeater_${group}_$step sg13g2_buf_16 \
        [expr {$root_x + ($group_x - $root_x) * $step / $steps}] \
        [expr {$root_y + ($group_y - $root_y) * $step / $steps}]]
      [$repeater findITerm A] connect $feed
      set feed [buffer_net $block $repeater ${name}_repeater_net_${group}_$step]
    }
    [$branch findITerm A] connect $feed
    set branch_net [buffer_net $block $branch ${name}_group_net_$group]
    foreach inst $chunk {
      lassign [near_pin $inst $pin] x y
      set leaf [place_buffer $block ${name}_leaf_$leaf_index sg13g2_buf_8 $x $y]
      [$leaf findITerm A] connect $branch_net
      set leaf_net [buffer_net $block $leaf ${name}_leaf_net_$leaf_index]
      foreach clock_pin [expr {$pin eq "A_CLK" ? {A_CLK A_BIST_CLK} : $pin}] {
        [$inst findITerm $clock_pin] disconnect
        [$inst findITerm $clock_pin] connect $leaf_net
      }
      incr leaf_index
    }
    incr group
  }
}

# Balance the top gates and place the macros a fixed skew ahead
# Each round measures after legalization: a gate whose registers come late moves to the early
# branch, and a pin that comes early gets a delay cell ahead of it, until every branch is
# within 60 ps of its target at the slow corner.
set macro_skew $::env(MACRO_SKEW)
set macros $macro_clocks
# The macros' branch has one group a column and one for the north band. In groups of x order
# one group mixed a column with a north-band macro, whose long wire left the north-band
# macros late (run route-2).
set ::branch_pin A_CLK
set macro_groups {west {} east {} north {}}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    dict lappend macro_groups north $inst
  } elseif {[$box xMin] < $middle_x} {
    dict lappend macro_groups west $inst
  } else {
    dict lappend macro_groups east $inst
  }
}
build_branch $block macro_clock $port_net $port_box $macros A_CLK [dict values $macro_groups]
set moved {}
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set branches [measure_branches $block $top_gates $gate_parent]
  set target [mean [dict get $branches port:clk]]
  set changes 0
  set late {}
  foreach gate $top_gates {
    if {![dict exists $branches $gate]} continue
    set depth [expr {[mean [dict get $branches $gate]] - [arrival $gate CLK]}]
    set gap [expr {$target - $depth - [arrival $gate CLK]}]
    if {$gap < -0.06} {
      if {$gate ni $moved} {
        lappend late $gate
      } elseif {[unpad_pin $gate CLK]} {
        incr changes
      }
    } elseif {$gap > 0.06} {
      pad_pin $gate CLK $gap
      incr changes
    }
  }
  if {[llength $late]} {
    set ::branch_pin CLK
    build_branch $block gate_clock_$round $port_net $port_box $late CLK
    lappend moved {*}$late
    incr changes [llength $late]
  }
  foreach inst $macros {
    set gap [expr {$target - $macro_skew - [arrival $inst A_CLK]}]
    if {$gap > 0.06} {
      pad_pin $inst {A_CLK A_BIST_CLK} $gap
      incr changes
    } elseif {$gap < -0.06 && [unpad_pin $inst A_CLK]} {
      incr changes
    }
  }

  # s_axil_aclk comes from the same source as clk, rising edges aligned, so its tree
  # is delayed at its root to the same mean
  set axil {}
  foreach inst [scan_flops $block] {
    if {[clock_root $inst] eq "s_axil_aclk"} { lappend axil [arrival $inst CLK] }
  }
  set gap [expr {$target - [mean $axil]}]
  if {$gap > 0.06} {
    set root_net [[$block findBTerm s_axil_aclk] getNet]
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    }
    insert_buffer -buffer_cell [pad_cell $gap] -load_pins $loads \
      -buffer_name clock_pad_$::pad_index -net_name clock_pad_net_$::pad_index
    incr ::pad_index
    incr changes
  }
  puts [format "cts: round %d, register mean %.3f ns, %d changes" $round $target $changes]
  if {$changes == 0} break
  join_fences $block
  detailed_placement
}

# Report the branches
estimate_parasitics -placement
set branches [measure_branches $block $top_gates $gate_parent]
set register_mean [mean [dict get $branches port:clk]]
dict for {branch values} $branches {
  set name [expr {[string match port:* $branch] ? $branch : [$branch getName]}]
  puts [format "cts: branch %s, %d registers at %.3f ns, %+.3f ns from the root registers" $name \
    [llength $values] [mean $values] [expr {[mean $values] - $register_mean}]]
}
set axil {}
foreach inst [scan_flops $block] {
  if {[clock_root $inst] eq "s_axil_aclk"} { lappend axil [arrival $inst CLK] }
}
puts [format "cts: s_axil_aclk reaches %d registers at %.3f ns, %+.3f ns from clk" [llength $axil] [mean $axil] \
  [expr {[mean $axil] - $register_mean}]]
foreach inst $macros {
  puts [format "cts: %s clock %.3f ns ahead of the registers" [$inst getName] \
    [expr {$register_mean - [arrival $inst A_CLK]}]]
}
puts "cts: $::pad_index pad cells, [llength $moved] gates on the early branch"

# Restitch the scan chains along the tree
# Stitched by location before the tree, 1,749 of route-16's 7,450 shift hops joined registers whose
# clock paths part at the clock port or at a clock gate, where a hop keeps little or none of the
# reconvergence credit, and 774 of them missed the hold margin. In tree order a chain runs through
# whole leaves and branches.
source $::env(FLOW_SRC)/scan_order.tcl
order_scan_chains $block $reports/scan_chains.txt

# Trunks at twice the minimum width and spacing
# The trunk runs from each clock port to the first buffer whose net branches.
set tech [$db getTech]
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks {}
foreach port {clk s_axil_aclk tck} {
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    $net setNonDefaultRule $trunk_rule
    lappend trunks [$net getName]
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $sinks] != 1} break
    set next [[lindex $sinks 0] getInst]
    set output [$next findITerm X]
    if {$output eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$next getMaster] getName]]} break
    set net [$output getNet]
  }
}
puts "cts: trunk rule on [join $trunks {, }]"

# Timing after the tree, with the port budgets from its mean arrival
set ::clock_tree_built 1
read_flow_sdc
source $constraints/scan.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup at both corners
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100

# Recover area
# The repair after placement sizes its wire and slew buffers on Steiner estimates before the tree,
# so many stay larger than the tree's timing needs. The power recovery takes cells off their larger
# sizes where the paths through them keep their slack; slew, load and setup are then repaired again.
# The delay cells are kept out of it, because it takes them for buffers and they are larger than
# the buffers that they would replace.
set recovery_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $recovery_dont_use
repair_timing -recover_power 100
unset_dont_use $recovery_dont_use
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
puts "cts: [join_fences $block] new cells joined their fences"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Supply pins of the new cells
global_connect

write_db $results/5_cts.odb
puts "cts: done"

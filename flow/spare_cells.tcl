# Spare cells

source $::env(FLOW_SRC)/common.tcl

read_db $results/4_2_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set spare_units $::env(SPARE_UNITS)

# Group contents, in row order
# The tie cells at either end take the group's inputs in two runs of at most 8, the fanout limit.
set group_cells {
  tie_0 sg13g2_tielo
  flop sg13g2_sdfrbpq_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inverter_0 sg13g2_inv_1
  inverter_1 sg13g2_inv_1
  mux sg13g2_mux2_1
  buffer sg13g2_buf_1
  tie_1 sg13g2_tielo
}
set group_width 0
foreach {role master} $group_cells {
  if {$master in $dont_use_cells} { error "spare_cells: $master is on the dont_use list" }
  incr group_width [[$db findMaster $master] getWidth]
}

# Registers of the spare units, by their place after global placement
set units [read_units]
proc spare_unit {units name wanted} {
  set name [string map {\\ {}} $name]
  while {[set dot [string last . $name]] > 0} {
    set name [string range $name 0 [expr {$dot - 1}]]
    if {[dict exists $units $name] && [dict get $units $name] in $wanted} { return [dict get $units $name] }
  }
  return ""
}
set registers {}
set unit_count {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
  set unit [spare_unit $units [$inst getName] $spare_units]
  if {$unit eq ""} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr unit_count $unit
}
foreach unit $spare_units {
  if {![dict exists $unit_count $unit]} { error "spare_cells: no register of $unit" }
  puts "spare_cells: $unit has [dict get $unit_count $unit] registers"
}

# Keep-outs: channel fences and their 20 um reach, and the blockages
# A group inside a channel's reach would be counted as the channel's by the repair stages and the
# floorplan check. The spine fence is no keep-out, because the spine units are the groups' main users.
set fence_reach [expr {20 * $dbu}]
set keep_outs {}
foreach region [$block getRegions] {
  if {[$region getName] eq "spine"} continue
  set box [lindex [$region getBoundaries] 0]
  lappend keep_outs [list [expr {[$box xMin] - $fence_reach}] [expr {[$box yMin] - $fence_reach}] \
    [expr {[$box xMax] + $fence_reach}] [expr {[$box yMax] + $fence_reach}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 1 }
  }
  return 0
}

# Legal place for a group nearest a point
# Rows stop short of the macros, so a place on a row is outside every macro halo.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set groups {}
proc group_place {x y} {
  global rows group_width keep_outs groups
  set best ""
  set best_distance 1e18
  foreach row $rows {
    lassign $row x0 y0 x1 y1 site orient
    set dy [expr {($y0 + $y1) / 2 - $y}]
    if {abs($dy) >= $best_distance || $x1 - $x0 < $group_width} continue
    set left [expr {min(max($x - $group_width / 2, $x0), $x1 - $group_width)}]
    set left [expr {$x0 + $site * (($left - $x0) / $site)}]
    set box [list $left $y0 [expr {$left + $group_width}] $y1]
    if {[overlaps $box $keep_outs] || [overlaps $box [lmap group $groups {lindex $group 1}]]} continue
    set distance [expr {hypot($left + $group_width / 2 - $x, $dy)}]
    if {$distance < $best_distance} {
      set best [list $box $orient]
      set best_distance $distance
    }
  }
  return $best
}

# Registers by 100 um bins, for the reach search
set bin [expr {100 * $dbu}]
set bins {}
set index 0
foreach register $registers {
  lassign $register x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $index
  incr index
}
proc within_reach {x y} {
  global bins bin reach registers
  set found {}
  set span [expr {int(ceil(double($reach) / $bin))}]
  set column [expr {$x / $bin}]
  set line [expr {$y / $bin}]
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    for {set j [expr {$line - $span}]} {$j <= $line + $span} {incr j} {
      if {![dict exists $bins "$i $j"]} continue
      foreach index [dict get $bins "$i $j"] {
        lassign [lindex $registers $index] rx ry
        if {hypot($rx - $x, $ry - $y) <= $reach} { lappend found $index }
      }
    }
  }
  return $found
}

# Greedy cover from points on a 20 um grid: each round places a group at the point that reaches most
# uncovered registers
# A point's count only falls as registers are covered, so a point whose stored count still leads
# after a recount is the best one.
set pitch [expr {20 * $dbu}]
set xs [lsort -integer [lmap register $registers {lindex $register 0}]]
set ys [lsort -integer [lmap register $registers {lindex $register 1}]]
set candidates {}
for {set x [lindex $xs 0]} {$x <= [lindex $xs end]} {incr x $pitch} {
  for {set y [lindex $ys 0]} {$y <= [lindex $ys end]} {incr y $pitch} {
    set reached [within_reach $x $y]
    if {[llength $reached]} { lappend candidates [list [list $x $y] [llength $reached] $reached] }
  }
}
puts "spare_cells: [llength $candidates] candidate points"
set covered {}
set number -1
while {[dict size $covered] < [llength $registers] && [llength $candidates]} {
  set candidates [lsort -integer -decreasing -index 1 $candidates]
  lassign [lindex $candidates 0] point count reached
  if {$count == 0} break
  set open [lmap item $reached { if {[dict exists $covered $item]} continue; set item }]
  set next [expr {[llength $candidates] > 1 ? [lindex $candidates 1 1] : 0}]
  if {[llength $open] < $next} {
    lset candidates 0 [list $point [llength $open] $open]
    continue
  }
  set candidates [lrange $candidates 1 end]

  set place [group_place {*}$point]
  if {$place eq ""} continue
  lassign $place box orient
  lassign $box x0 y0 x1 y1
  set new 0
  foreach item [within_reach [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] {
    if {![dict exists $covered $item]} {
      dict set covered $item 1
      incr new
    }
  }
  if {$new} { lappend groups [list [llength $groups] $box $orient] }
}

# Drop the groups whose registers all have another group within reach, smallest first
set reached_by {}
set kept {}
foreach group $groups {
  lassign [lindex $group 1] x0 y0 x1 y1
  set reached [within_reach [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  foreach item $reached { dict incr reached_by $item }
  lappend kept [list [llength $reached] $reached $group]
}
set groups {}
set dropped 0
foreach item [lsort -integer -index 0 $kept] {
  lassign $item count reached group
  if {[llength [lmap index $reached { if {[dict get $reached_by $index] > 1} continue; set index }]] == 0} {
    foreach index $reached { dict incr reached_by $index -1 }
    incr dropped
    continue
  }
  lappend groups $group
}
set groups [lmap group [lsort -integer -index 0 $groups] {lreplace $group 0 0 [incr number]}]
puts "spare_cells: $dropped groups dropped as covered by others"
puts "spare_cells: [llength $groups] groups reach [dict size $covered] of [llength $registers] registers"
if {[dict size $covered] < [llength $registers]} {
  error "spare_cells: [expr {[llength $registers] - [dict size $covered]}] registers have no group place within reach"
}

# Place each group in its row and tie its inputs low
# The first 8 inputs in row order go to the west tie cell and the rest to the east one. The gates
# are dont_touch so that repair leaves them. The flop is not, because a dont_touch register stops
# the tree builder (ODB-0370), and its tied clock pin keeps it off the tree and the scan chains.
foreach group $groups {
  lassign $group number box orient
  lassign $box x0 y0
  set x $x0
  set members {}
  foreach {role master} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${number}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    dict set members $role $inst
  }

  set pins {}
  dict for {role inst} $members {
    if {[string match tie_* $role]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
  }
  set runs [list [lrange $pins 0 7] [lrange $pins 8 end]]
  if {[llength $pins] > 16} { error "spare_cells: [llength $pins] inputs for two tie cells" }
  foreach run $runs side {0 1} {
    set net [odb::dbNet_create $block spare_${number}_tie_net_$side]
    $net setSigType SIGNAL
    [[dict get $members tie_$side] findITerm L_LO] connect $net
    foreach iterm $run { $iterm connect $net }
  }

}

# Supply pins, then dont_touch
# global_connect skips a dont_touch cell (ODB-0383), so the gates are marked after it.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Report the groups from the database
set area_of {}
set total_area 0.0
set cell_total 0
set handle [open $reports/spare_cells.txt w]
puts $handle "# Spare groups: name, lower left and centre (um), row orientation, cells, registers within $::env(SPARE_REACH) um"
puts $handle "# Units: $spare_units"
set placed {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} { dict lappend placed $number [list [lindex [$inst getLocation] 0] $inst] }
}
set worst_register 0.0
foreach number [lsort -integer [dict keys $placed]] {
  set cells [lmap item [lsort -integer -index 0 [dict get $placed $number]] {lindex $item 1}]
  set x0 1e18
  set y0 1e18
  set x1 0
  set y1 0
  set names {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set master [$inst getMaster]
    lappend names "[$inst getName]:[$master getName]"
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total_area [expr {$total_area + $area}]
    dict set area_of [$master getName] $area
    incr cell_total
  }
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  puts $handle [format "spare_%d %.2f %.2f %.2f %.2f %s %d %s" $number [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
    [[lindex $cells 0] getOrient] [llength [within_reach $centre_x $centre_y]] [join $names " "]]
}

# Farthest register from its nearest group
set centres [lmap group $groups {
  lassign [lindex $group 1] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}]
foreach register $registers {
  lassign $register x y
  set nearest 1e18
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
  }
  set worst_register [expr {max($worst_register, $nearest)}]
}

set summary [format "%d groups, %d cells, %.1f um2, farthest register %.1f um from a group" [llength $groups] \
  $cell_total $total_area [expr {$worst_register / $dbu}]]
puts $handle "# $summary"
dict for {master area} $area_of {
  puts $handle [format "# %s %.2f um2" $master $area]
}
close $handle
puts "spare_cells: $summary"

write_db $results/4_2_spare.odb
puts "spare_cells: done"

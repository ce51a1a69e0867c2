# Floorplan and scan targets

set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(CHECK_ODB)
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

puts "check_floorplan: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Utilization of cells and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $cell_area / $core_area}]
result utilization [expr {$utilization >= 49.0 && $utilization <= 57.0}] [format "%.1f%% (band 49 to 57)" $utilization]

# Outline 1.6 to 1, long side north
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 1.6) < 0.01}] [format "%.2f x %.2f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]

# Line-cache macros in two columns against the core edges
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set line_cache {}
set north {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    if {[regexp {g_lane\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
      dict set line_cache $lane $bank $inst
    } else {
      result macro_names 0 "$name has no lane and bank"
    }
  } else {
    lappend north $inst
  }
}
set column_ok 1
set orientation_ok 1
set details {}
set orientation_details {}
set band_ok 1
foreach lane [lsort [dict keys $line_cache]] {
  set previous ""
  foreach bank {3 2 1 0} {
    if {![dict exists $line_cache $lane $bank]} {
      set column_ok 0
      lappend details "lane $lane bank $bank missing"
      continue
    }
    set inst [dict get $line_cache $lane $bank]
    set box [$inst getBBox]
    set edge_ok [expr {$lane == 0 ? [$box xMin] == $core_x0 : [$box xMax] == $core_x1}]
    if {!$edge_ok} {
      set column_ok 0
      lappend details "lane $lane bank $bank off its core edge"
    }
    if {$previous ne "" && [$box yMin] < [[$previous getBBox] yMax]} {
      set column_ok 0
      lappend details "lane $lane bank $bank out of order"
    }
    set previous $inst
    set wanted [expr {$bank % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      set orientation_ok 0
      lappend orientation_details "lane $lane bank $bank is [$inst getOrient], not $wanted"
    }
  }
}
result macro_columns [expr {$column_ok && [dict size $line_cache] == 2}] \
  [expr {[llength $details] ? [join $details ", "] : "8 line-cache macros in two columns"}]
set column_top 0
dict for {lane banks} $line_cache {
  dict for {bank inst} $banks {
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
  }
}
foreach inst $north {
  if {[[$inst getBBox] yMin] <= $column_top} { set band_ok 0 }
  if {[$inst getOrient] ne "R0"} {
    set orientation_ok 0
    lappend orientation_details "[$inst getName] is [$inst getOrient], not R0"
  }
}
result macro_orientation $orientation_ok \
  [expr {[llength $orientation_details] ? [join $orientation_details ", "] : "pins face the channels and the logic"}]
result north_band [expr {[llength $north] == 2 && $band_ok}] "[llength $north] macros above the columns"

# Keep-outs, fences for the channels and the spine
# Detailed placement drops the fences before legalizing, so the check reads them from
# reports/fences.txt, which the floorplan writes with the units' cells as members, when the
# database has none. A member counts as outside when it lies more than 20 um beyond its fence,
# the reach within which repair cells join a fence.
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { lappend members [$inst getName] }
  }
  dict set fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members
}
set fence_file [file join [file dirname [file dirname $odb]] reports fences.txt]
if {![dict size $fences] && [file exists $fence_file]} {
  puts "check_floorplan: fences from $fence_file"
  set handle [open $fence_file]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line name box members
    dict set fences $name $box $members
  }
  close $handle
}
set fence_names {spine channel_0a channel_0b channel_1a channel_1b}
set missing {}
set strays 0
set stray_names {}
set reach [expr {20 * $dbu}]
foreach name $fence_names {
  if {![dict exists $fences $name]} {
    lappend missing $name
    continue
  }
  dict for {box members} [dict get $fences $name] break
  lassign $box x0 y0 x1 y1
  if {![llength $members]} {
    lappend missing "$name (no members)"
    continue
  }
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 - $reach || $x >= $x1 + $reach || $y < $y0 - $reach || $y >= $y1 + $reach} {
      incr strays
      if {[llength $stray_names] < 3} { lappend stray_names $member }
    }
  }
}
result keep_outs [expr {![llength $missing] && [llength [$block getBlockages]] >= 2}] \
  "fences missing: [expr {[llength $missing] ? $missing : {none}}], [llength [$block getBlockages]] blockages"
result fence_members [expr {$strays == 0}] \
  "$strays fenced cells more than 20 um outside their fence[expr {$strays ? " ([join $stray_names {, }])" : ""}]"

# Pin sides and order from the pin file
set handle [open $root/constraints/ellesmere_rect.pins]
set lines [split [read $handle] \n]
close $handle
set pin_errors {}
set pin_count 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set ports [lassign $line edge start end]
  set previous ""
  foreach port $ports {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend bits [list -1 $bterm]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]$" $name -> index]} {
        lappend bits [list $index $bterm]
      }
    }
    if {![llength $bits]} {
      lappend pin_errors "$port is no port"
      continue
    }
    foreach bit [lsort -integer -index 0 $bits] {
      set bterm [lindex $bit 1]
      incr pin_count
      set box [$bterm getBBox]
      switch $edge {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
        west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {-[$box yMin]}] }
        default { set on_edge 0; set along 0 }
      }
      if {!$on_edge} { lappend pin_errors "[$bterm getName] not on the $edge edge" }
      if {$previous ne "" && $along <= $previous} { lappend pin_errors "[$bterm getName] out of order" }
      set previous $along
    }
  }
}
set unplaced 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { incr unplaced }
}
result pin_sides [expr {![llength $pin_errors] && $unplaced == 0 && $pin_count == $signal_ports}] \
  "$pin_count pins checked, $unplaced unplaced[expr {[llength $pin_errors] ? ", [join [lrange $pin_errors 0 4] {, }]" : ""}]"

# Scan chains, traced from each scan input
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
# Register whose scan input a net reaches, through repair buffers
proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
          }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# Whether a net reaches a port, through repair buffers
proc reaches_port {net name} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { lappend next_nets [$output getNet] }
          }
        }
      }
    }
    set nets $next_nets
  }
  return 0
}

# Spare registers, whose clock pin is on a tie cell, belong to no chain
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set domain_count {}
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {[tied_clock $inst]} {
      incr spare_flops
      continue
    }
    lappend flops $inst
    dict incr domain_count [clock_root $inst]
  }
}
set expected 0
dict for {domain count} $domain_count {
  incr expected [expr {($count + 549) / 550}]
}
set chains 0
set chained 0
set chain_errors {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set domains {}
  set visited {}
  while {$net ne "NULL"} {
    set next [scan_load $net]
    if {$next eq "" || [dict exists $visited [$next getName]]} break
    dict set visited [$next getName] 1
    incr length
    dict set domains [clock_root $next] 1
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} continue
  incr chains
  incr chained $length
  set out_ok [reaches_port $net "scan_out\[$index\]"]
  if {!$out_ok} { lappend chain_errors "chain $index does not end on scan_out\[$index\]" }
  if {$length > 600} { lappend chain_errors "chain $index has $length registers" }
  if {[dict size $domains] != 1} { lappend chain_errors "chain $index spans [dict keys $domains]" }
}
result scan_chains [expr {![llength $chain_errors] && $chains == $expected && $chained == [llength $flops]}] \
  "$chains chains of $expected, $chained of [llength $flops] registers chained, $spare_flops spare registers left out, domains {$domain_count}[expr {[llength $chain_errors] ? ", [join $chain_errors {, }]" : ""}]"

# Spare groups as the spare stage placed them
# Every cell that the stage reported is still there with its master and place, fixed, outside the
# channels' reach and the blockages, with its inputs on the group's tie cells and its outputs open.
# The gates are dont_touch and the register is not, and every register of the spare units has a
# group within the reach (10% more after legalization, which moves the registers).
set spare_errors {}
set spare_file [file join [file dirname [file dirname $odb]] reports spare_cells.txt]
set unit_file [file join [file dirname [file dirname $odb]] results units.tsv]
set group_count 0
set spare_count 0
set farthest 0.0
if {![info exists ::env(SPARE_UNITS)] || ![info exists ::env(SPARE_REACH)] || ![file exists $spare_file] ||
    ![file exists $unit_file]} {
  lappend spare_errors "no SPARE_UNITS, SPARE_REACH, $spare_file or $unit_file"
} else {
  set centres {}
  set handle [open $spare_file]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    set cells [lassign $line group x0 y0 centre_x centre_y orient reached]
    incr group_count
    lappend centres [list [expr {$centre_x * $dbu}] [expr {$centre_y * $dbu}]]
    set tie_nets {}
    foreach cell $cells {
      lassign [split $cell :] name master
      if {[string match *_tie_* $name]} { lappend tie_nets [[[$block findInst $name] findITerm L_LO] getNet] }
    }
    set x [expr {round($x0 * $dbu)}]
    foreach cell $cells {
      lassign [split $cell :] name master
      incr spare_count
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend spare_errors "$name missing"
        continue
      }
      if {[[$inst getMaster] getName] ne $master} { lappend spare_errors "$name is [[$inst getMaster] getName]" }
      if {[$inst getLocation] ne [list $x [expr {round($y0 * $dbu)}]]} { lappend spare_errors "$name moved" }
      incr x [[$inst getMaster] getWidth]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend spare_errors "$name is [$inst getPlacementStatus]" }
      set register [string match sg13g2_sdf* $master]
      if {[$inst isDoNotTouch] == $register} {
        lappend spare_errors "$name [expr {$register ? {is} : {is not}}] dont_touch"
      }
      set box [$inst getBBox]
      foreach name_box [dict keys $fences] {
        if {![string match channel_* $name_box]} continue
        dict for {fence_box members} [dict get $fences $name_box] break
        lassign $fence_box fx0 fy0 fx1 fy1
        if {[$box xMin] < $fx1 + $reach && [$box xMax] > $fx0 - $reach && [$box yMin] < $fy1 + $reach && [$box yMax] > $fy0 - $reach} {
          lappend spare_errors "$name within 20 um of $name_box"
        }
      }
      foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {[$box xMin] < [$blocked xMax] && [$box xMax] > [$blocked xMin] && [$box yMin] < [$blocked yMax] && [$box yMax] > [$blocked yMin]} {
          lappend spare_errors "$name on a blockage"
        }
      }
      if {[string match *_tie_* $name]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { lappend spare_errors "$name/[[$iterm getMTerm] getName] is connected" }
        if {[$iterm isInputSignal] && $net ni $tie_nets} { lappend spare_errors "$name/[[$iterm getMTerm] getName] is not on its group's tie cells" }
      }
    }
  }
  close $handle

  # Registers of the spare units and their nearest group
  set units {}
  set handle [open $unit_file]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] path module
    dict set units $path $module
  }
  close $handle
  set spare_reach [expr {1.1 * $::env(SPARE_REACH) * $dbu}]
  set far 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set path [string map {\\ {}} [$inst getName]]
    set wanted 0
    while {[set dot [string last . $path]] > 0} {
      set path [string range $path 0 [expr {$dot - 1}]]
      if {[dict exists $units $path] && [dict get $units $path] in $::env(SPARE_UNITS)} { set wanted 1 }
    }
    if {!$wanted} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e18
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $spare_reach} { incr far }
  }
  if {$far} { lappend spare_errors "$far registers of the spare units farther than [format %.1f [um $spare_reach]] um from a group" }
  if {$group_count == 0} { lappend spare_errors "no spare group" }
}
result spare_groups [expr {![llength $spare_errors]}] \
  [format "%d groups, %d cells, farthest register %.1f um from a group%s" $group_count $spare_count [um $farthest] \
    [expr {[llength $spare_errors] ? ", [join [lrange $spare_errors 0 4] {, }]" : ""}]]

# Nothing above TopMetal1, in the database and in the flow's settings
set tech [ord::get_db_tech]
set top_metal2 [$tech findLayer TopMetal2]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $top_metal2} { incr above }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} { incr above }
    }
  }
}
set settings_ok 1
foreach script [glob $root/flow/*.tcl] {
  set handle [open $script]
  set text [regsub -all -line {^\s*#.*$} [read $handle] {}]
  close $handle
  if {[regexp {TopMetal2} $text]} {
    set settings_ok 0
  }
}
result routing_layers [expr {$above == 0 && $settings_ok}] "$above shapes on TopMetal2, flow settings [expr {$settings_ok ? {stop at TopMetal1} : {name TopMetal2}}]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }

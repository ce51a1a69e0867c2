# Floorplan

source $::env(FLOW_SRC)/common.tcl

# Read the synthesized netlist
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_libraries slow
read_verilog $results/1_synth.v
link_design $top
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers that ABC left
remove_buffers

# Swap every register outside the TAP for its scan twin
# This is done here because scan_replace fails once the power grid exists.
puts "floorplan: scan swap"
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue
  if {[clock_root $inst] eq "tck"} {
    incr kept
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "floorplan: $swapped registers swapped, $kept TAP registers kept"

# Join the test enable of every inferred clock gate to scan_en
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set iterm [$inst findITerm SCE]
  set net [$iterm getNet]
  if {$net eq $scan_en_net} continue
  $iterm disconnect
  $iterm connect $scan_en_net
  incr tied
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
puts "floorplan: $tied clock gates joined to scan_en"

# Size the outline from the scan netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set aspect 1.6

# Solve (W - 2mx)(H - 2my) = core area with W = 1.6 H
set b [expr {-2 * ($aspect * $margin_y + $margin_x)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_width [expr {$site_width * round(($aspect * $die_height - 2 * $margin_x) / $site_width)}]
set core_height [expr {$row_height * round(($die_height - 2 * $margin_y) / $row_height)}]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Line-cache macros by lane and bank
# Lane 0 takes the west column and lane 1 the east. In each column, banks 0 and 1 face
# each other across channel a at the top and banks 2 and 3 across channel b at the bottom.
set line_cache {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> lane bank]} {
    error "floorplan: line-cache macro [$inst getName] has no lane and bank in its name"
  }
  dict set line_cache $lane $bank $inst
}
if {[dict size $line_cache] != 2} {
  error "floorplan: expected two line-cache lanes, found [dict size $line_cache]"
}

# Channels are 24 rows tall, because at 16 rows the placer had to pack them to 84% while the
# spine stayed at 60%.
set channel_height [expr {24 * $row_height}]
set pair_gap $row_height
set macro_width 784.48
set macro_height 191.34
set lane_x [dict create 0 $core_x0 1 [expr {$core_x1 - $macro_width}]]

# Bottom edge, orientation and channel of each bank, from the south core edge up
set bank_y [dict create \
  3 [list $core_y0 MX b] \
  2 [list [expr {$core_y0 + $macro_height + $channel_height}] R0 b] \
  1 [list [expr {$core_y0 + 2 * $macro_height + $channel_height + $pair_gap}] MX a] \
  0 [list [expr {$core_y0 + 3 * $macro_height + 2 * $channel_height + $pair_gap}] R0 a]]
set column_top [expr {$core_y0 + 4 * $macro_height + 2 * $channel_height + $pair_gap}]

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

foreach lane {0 1} {
  foreach bank {0 1 2 3} {
    set inst [dict get $line_cache $lane $bank]
    lassign [dict get $bank_y $bank] y orientation
    place_macro -macro_name [$inst getName] -location [list [dict get $lane_x $lane] [snap $y 0.01]] -orientation $orientation -exact
  }
}

# North band macros, pins down, centred on the outline and against the north core edge
# Nothing may be placed above them: with the macros in the middle of the band, nets to their pins
# went round them from cells placed above (run route-5).
set height_stage ""
set previous_row ""
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_c2_bm_bist { set height_stage $inst }
    RM_IHPSG13_1P_256x48_c2_bm_bist { set previous_row $inst }
  }
}
if {$height_stage eq "" || $previous_row eq ""} {
  error "floorplan: north band macros not found"
}
set band_height [expr {$core_y1 - $column_top}]
set north_y [expr {$row_height * floor(($core_y1 - 118.78) / $row_height)}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set north_gap 40.0
place_macro -macro_name [$height_stage getName] \
  -location [list [snap [expr {$middle - $north_gap / 2 - 416.64}] 0.48] [snap $north_y $row_height]] -orientation R0 -exact
place_macro -macro_name [$previous_row getName] \
  -location [list [snap [expr {$middle + $north_gap / 2}] 0.48] [snap $north_y $row_height]] -orientation R0 -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Remove the rows under and beside the macros
# Without this the Metal1 rails follow the rows across the macros and short their own Metal1
# (run signoff-1). The halo keeps the cells' N-well clear of the macros' N-well and nBuLay at
# their edges: with 1 um on every side the well deck found 1,204 violations on the macro sides
# that face rows (NW.b1 1.8 um, NBL.d 2.2 um, NBL.c 3.2 um between nBuLay regions; gaps of 1.04
# um at the sides and 1.79 um above the north-band macros, route-3's sign-off run).
cut_rows -halo_width_x 3.5 -halo_width_y 2.5

# Keep the gap between the backs of two macros free of cells
foreach lane {0 1} {
  set x [dict get $lane_x $lane]
  set y [expr {$core_y0 + 2 * $macro_height + $channel_height}]
  set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($x + $macro_width) * $dbu)}] [expr {round(($y + $pair_gap) * $dbu)}]]
}

# Channels and spine as fences
# Only the bank logic (collar and read-capture registers) may sit in a channel, and only the
# spine units in the spine, so that other logic can't crowd their pins and read buses.
set units [read_units]
set spine_units $::env(SPINE_UNITS)
proc fence {block name box} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  return [odb::dbGroup_create $region $name]
}
set fences {}
foreach lane {0 1} {
  set x [dict get $lane_x $lane]
  foreach {channel top_bank bottom_bank} {a 0 1 b 2 3} {
    set bottom [expr {[lindex [dict get $bank_y $bottom_bank] 0] + $macro_height}]
    set box [list [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round(($x + $macro_width) * $dbu)}] [expr {round(($bottom + $channel_height) * $dbu)}]]
    set group [fence $block channel_${lane}${channel} $box]
    set scopes {}
    foreach bank [list $top_bank $bottom_bank] {
      set name [[dict get $line_cache $lane $bank] getName]
      # The bank scope is two levels above the macro (bank, wrapper, macro)
      set parts [split $name .]
      lappend scopes "[join [lrange $parts 0 end-2] .]."
    }
    dict set fences $group $scopes
  }
}
set spine_box [list [expr {round(($core_x0 + $macro_width) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($core_x1 - $macro_width) * $dbu)}] [expr {round($column_top * $dbu)}]]
set spine [fence $block spine $spine_box]

set fenced [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set placed 0
  dict for {group scopes} $fences {
    foreach scope $scopes {
      if {[string first $scope $name] == 0} {
        $group addInst $inst
        dict incr fenced [$group getName]
        set placed 1
        break
      }
    }
    if {$placed} break
  }
  if {!$placed && [unit_of $units $name] in $spine_units} {
    $spine addInst $inst
    dict incr fenced spine
  }
}
dict for {name count} $fenced {
  puts "floorplan: fence $name holds $count cells"
}

# Fence record for the floorplan check, since detailed placement drops the fences
set handle [open $reports/fences.txt w]
puts $handle "# Fences of the floorplan: name, box in DBU, member cells"
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { lappend members [$inst getName] }
  }
  puts $handle [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
}
close $handle

# Pins from the pin file
puts "floorplan: pins"
set die_x1 $die_width
set die_y1 $die_height
set handle [open $constraints/ellesmere_rect.pins]
set pin_lines [split [read $handle] \n]
close $handle
foreach line $pin_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set ports [lassign $line edge start end]
  set names {}
  foreach port $ports {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]$" $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} { error "floorplan: pin file names $port, which is no port" }
    foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  }
  set count [llength $names]
  switch $edge {
    north { set length $die_x1 }
    south { set length $die_x1 }
    west { set length $die_y1 }
    default { error "floorplan: unknown edge $edge" }
  }
  set from [expr {$start * $length}]
  set to [expr {$end * $length}]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set position [expr {$from + $index * $step}]
    switch $edge {
      north {
        place_pin -pin_name $name -layer Metal2 -location [list [snap $position 0.48] $die_y1] -pin_size {0.2 1.0} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer Metal2 -location [list [snap $position 0.48] 0] -pin_size {0.2 1.0} -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer Metal3 -location [list 0 [snap $position 0.42]] -pin_size {1.0 0.2} -force_to_die_boundary
      }
    }
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] is not in the pin file"
  }
}

# Report and save
report_design_area
puts "floorplan: column top [format %.2f $column_top], north band [format %.2f $band_height] um"
write_db $results/2_floorplan.odb
write_verilog $results/2_floorplan.v
puts "floorplan: done"

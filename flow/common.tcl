# Flow settings for every OpenROAD stage

set top ellesmere_rect
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(FLOW_DIR)
set results $flow_dir/results
set reports $flow_dir/reports
set constraints $::env(FLOW_ROOT)/constraints
set macro_masters $::env(MACROS)

# Standard-cell Liberty from the platform, the copy that sign-off reads
# The kit's copy (revision 0.1.4) gives most input pins a capacitance range, and OpenSTA loads late
# paths with its top and early paths with its bottom. On release 1.2 the flow then read setup up to
# 0.33 ns and hold up to 0.06 ns worse than sign-off. The platform's copy (0.1.3) has one value a pin.
set cell_liberty $platform/lib

set_thread_count $::env(THREADS)

# Repair margins, in ns
# The release's slack targets (0.193 and 0.047 ns) and a little more, because the flow's timing
# agrees with sign-off's and no longer hides a margin of its own. Stages after the tree take 0.01 ns
# more setup for the routes of their new cells.
set tree_setup_margin 0.20
set setup_margin 0.21
set hold_margin 0.06

# Slew and capacitance margin of the routed rounds, in percent
set electrical_margin 10

# Cells that repair must not use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

proc read_libraries {corner} {
  global kit cell_liberty macro_masters
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  read_liberty $cell_liberty/sg13g2_stdcell_${suffix}.lib
  foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_${macro_suffix}.lib
  }
}

proc read_flow_sdc {} {
  global constraints
  set ::env(SIGNOFF_MODE) flow
  read_sdc $constraints/ellesmere_rect.sdc
}

# Clock port that drives a register's clock pin, through buffers, inverters and clock gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || $iterm eq ""} { return "" }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    set input ""
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL" && $input ne ""} break
    }
    if {$input eq "NULL" || $input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Registers of the scan netlist
proc scan_flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# First stage of a synchronizer, fed by a register of another domain or by an input port
# Buffers ahead of the data input are looked through, because the port buffers stand there once
# the ports are buffered.
proc synchronizer_input {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL" && [clock_root $driver] ne $domain} { return 1 }
      if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} { set buffer $driver }
    }
    if {$buffer eq ""} { return 0 }
    set net [[$buffer findITerm A] getNet]
  }
  return 0
}

# Instance path to unit module, from synthesis
proc read_units {} {
  global results
  set units {}
  set handle [open $results/units.tsv]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] path module
    dict set units $path $module
  }
  close $handle
  return $units
}

proc unit_of {units name} {
  set name [string map {\\ {}} $name]
  while {[set dot [string last . $name]] > 0} {
    set name [string range $name 0 [expr {$dot - 1}]]
    if {[dict exists $units $name]} { return [dict get $units $name] }
  }
  return ""
}

# Timing views and estimates for a placed stage
proc open_stage {odb} {
  global platform dont_use_cells
  read_db $odb
  read_libraries slow
  read_flow_sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Timing views at both corners, for the stages from the clock tree on
# Port budgets follow the tree's mean arrival once it is built, and OpenSTA can't replace
# a port delay that has a reference pin, so the SDC is read once with the tree's state.
# A stage with extracted parasitics names their base, and they are read ahead of the SDC. The SDC
# picks the register nearest the mean clock arrival from the timing it finds, and without wires it
# picked one that cut 0.084 ns from every clk input budget against sign-off's pick.
proc open_stage_corners {odb tree_built {spef_base ""}} {
  global kit cell_liberty macro_masters platform dont_use_cells
  read_db $odb
  define_corners slow fast
  foreach corner {slow fast} {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    read_liberty -corner $corner $cell_liberty/sg13g2_stdcell_${suffix}.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_${macro_suffix}.lib
    }
  }

  # Read the extracted parasitics before the port budgets
  if {$spef_base ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner ${spef_base}_$corner.spef
    }
  }

  set ::clock_tree_built $tree_built
  read_flow_sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# New cells of a repair join the fence that they were placed in, so that legalization keeps them there
# A buffer at a macro pin lies just outside its channel, so each fence reaches 20 um beyond its edge.
# A buffer that repair put over a line-cache macro, or in the gap between two, joins the nearest
# fence, because the cells around a column are all fenced and legalization could not reach a free site.
proc join_fences {block} {
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} { lappend columns [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    lappend columns [$blockage getBBox]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    set nearest_distance 1e12
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $nearest_distance} {
        set nearest $region
        set nearest_distance $distance
      }
    }
    set over_macro 0
    foreach box $columns {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set over_macro 1 }
    }
    if {$nearest ne "" && ($nearest_distance <= $reach || $over_macro)} {
      [lindex [$nearest getGroups] 0] addInst $inst
      incr joined
    }
  }
  return $joined
}

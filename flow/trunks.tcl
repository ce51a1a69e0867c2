# Clock trunks at full width

source $::env(FLOW_SRC)/common.tcl

# Open the repaired route, or the detailed route when the repair stage is skipped
set input [expr {[info exists ::env(TRUNKS_INPUT)] ? $::env(TRUNKS_INPUT) : "6_3_eco.odb"}]
read_db $results/$input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} { error "trunks: the database has no clock_trunk rule" }

# Read a wire as a list of paths, each {start rule members}
# The Tcl decoder gives neither the extension of a point nor the corners of a patch, so both are
# taken from the wire's own entries: the extension is the operand (opcode 11) after the point's
# junction, and a patch is its opcode (14) and the three operands after it.
proc read_wire {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set start {}
  set rule NULL
  set members {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break

    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      if {$start ne ""} { lappend paths [list $start $rule $members] }
      set kind [expr {$opcode == $odb::dbWireDecoder_PATH ? "path" : "junction"}]
      set start [list $kind [$decoder getLayer] [$decoder getWireType]]
      if {$kind eq "junction"} { lappend start [$decoder getJunctionValue] }
      set rule NULL
      set members {}
    } elseif {$opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      error "trunks: [[$wire getNet] getName] has a short or a virtual wire, which this stage does not rewrite"
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend members [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set junction [$decoder getJunctionId]
      if {([$wire getOpcode [expr {$junction + 1}]] & 0x1f) != 11} {
        error "trunks: no extension after junction $junction of [[$wire getNet] getName]"
      }
      lappend members [list point {*}[$decoder getPoint] $junction [$wire getData [expr {$junction + 1}]]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend members [list via [$decoder getVia] [$decoder getJunctionId]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend members [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {[llength $patches] == 0} { error "trunks: [[$wire getNet] getName] has more patches than entries" }
      lappend members [list patch {*}[lindex $patches 0]]
      set patches [lrange $patches 1 end]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      lappend members [list iterm [$decoder getITerm]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      lappend members [list bterm [$decoder getBTerm]]
    }
  }
  if {$start ne ""} { lappend paths [list $start $rule $members] }
  if {[llength $patches]} { error "trunks: [[$wire getNet] getName] has patches that the decoder did not give" }
  return $paths
}

# Write the paths back into the wire, with junctions renumbered
proc write_wire {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  foreach path $paths {
    lassign $path start rule members
    lassign $start kind layer type junction
    set arguments [expr {$kind eq "path" ? $layer : [dict get $junctions $junction]}]
    if {$rule eq "NULL"} {
      $encoder newPath $arguments $type
    } else {
      $encoder newPath $arguments $type $rule
    }
    foreach member $members {
      switch [lindex $member 0] {
        point {
          lassign $member - x y old ext
          if {$ext eq ""} {
            dict set junctions $old [$encoder addPoint $x $y]
          } else {
            dict set junctions $old [$encoder addPoint $x $y $ext]
          }
        }
        via { dict set junctions [lindex $member 2] [$encoder addVia [lindex $member 1]] }
        tech_via { dict set junctions [lindex $member 2] [$encoder addTechVia [lindex $member 1]] }
        patch { $encoder addRect {*}[lrange $member 1 4] }
        iterm { $encoder addITerm [lindex $member 1] }
        bterm { $encoder addBTerm [lindex $member 1] }
      }
    }
  }
  $encoder end
}

# Turn a path of points into segment boxes at a given width
# An empty list means that the path has a via, a patch or a pin, or no length.
proc path_boxes {path width} {
  lassign $path start rule members
  set half [expr {$width / 2}]
  set boxes {}
  set last {}
  foreach member $members {
    if {[lindex $member 0] ne "point"} { return {} }
    lassign $member - x y
    if {$last ne ""} {
      lassign $last last_x last_y
      lappend boxes [list [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
        [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]]
    }
    set last [list $x $y]
  }
  return $boxes
}

# Give the end points of a piece in microns
proc piece_ends {piece} {
  global dbu original
  lassign $piece net index
  set members [lindex [dict get $original $net] $index 2]
  set ends {}
  foreach member [list [lindex $members 0] [lindex $members end]] {
    lappend ends [format %.3f [expr {double([lindex $member 1]) / $dbu}]] [format %.3f [expr {double([lindex $member 2]) / $dbu}]]
  }
  return $ends
}

# Find the nets that carry the trunk rule
set trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} { lappend trunks $net }
}
puts "trunks: [llength $trunks] nets with the clock_trunk rule: [join [lmap net $trunks {$net getName}] {, }]"
foreach port {clk s_axil_aclk tck} {
  if {[[[$block findBTerm $port] getNet] getNonDefaultRule] ne $trunk_rule} {
    error "trunks: the net of port $port has no clock_trunk rule"
  }
}

# Find the paths that the router left at the default width
# These are the tapers at the pins: a path on a layer of the rule with no rule of its own.
set pieces {}
set original {}
foreach net $trunks {
  set paths [read_wire [$net getWire]]
  dict set original $net $paths
  set index 0
  foreach path $paths {
    lassign $path start rule
    set layer [lindex $start 1]
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$rule eq "NULL" && $layer_rule ne "NULL" && $layer_rule ne ""} {
      set wide [path_boxes $path [$layer_rule getWidth]]
      if {[llength $wide]} {
        lappend pieces [list $net $index $layer_rule $wide]
      }
    }
    incr index
  }
}
puts "trunks: [llength $pieces] paths at the default width"

# Collect the other nets' shapes round the pieces, by layer
# Vias count at their full extent on both of their metal layers, and an instance whose master has
# an obstruction on a layer counts at its whole outline there, which errs on the safe side.
set reach [expr {1 * $dbu}]
set area {}
foreach piece $pieces {
  foreach box [lindex $piece 3] {
    lassign $box x1 y1 x2 y2
    lappend area [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
}
proc near {x1 y1 x2 y2} {
  foreach box $::area {
    lassign $box ax1 ay1 ax2 ay2
    if {$x1 < $ax2 && $ax1 < $x2 && $y1 < $ay2 && $ay1 < $y2} { return 1 }
  }
  return 0
}
set obstacles {}
proc add_obstacle {layer owner kind x1 y1 x2 y2} {
  if {[near $x1 $y1 $x2 $y2]} { dict lappend ::obstacles [$layer getName] [list $owner $kind $x1 $y1 $x2 $y2] }
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || $via eq ""} { set via [$shape getVia] }
          add_obstacle [$via getBottomLayer] $net wire {*}$box
          add_obstacle [$via getTopLayer] $net wire {*}$box
        } else {
          add_obstacle [$shape getTechLayer] $net wire {*}$box
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL" || $via eq ""} { set via [$sbox getBlockVia] }
        add_obstacle [$via getBottomLayer] $net supply {*}$box
        add_obstacle [$via getTopLayer] $net supply {*}$box
      } else {
        add_obstacle [$sbox getTechLayer] $net supply {*}$box
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        add_obstacle [$box getTechLayer] $net pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set outline [$inst getBBox]
  if {![near [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]} continue
  foreach iterm [$inst getITerms] {
    set owner [$iterm getNet]
    if {$owner eq "NULL"} { set owner $iterm }
    foreach {layer rect} [join [$iterm getGeometries]] {
      add_obstacle $layer $owner pin [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      add_obstacle $layer $inst obstruction [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
    }
  }
}

# List the foreign shapes that break the layer's spacing table against a wide box, each {owner kind text}
# An empty list means that the box is clear. The gap is measured edge to edge, or corner to
# corner, and the table is read at the wider of the two shapes and their parallel run.
proc conflicts {net layer box} {
  lassign $box x1 y1 x2 y2
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  if {![dict exists $::obstacles [$layer getName]]} { return {} }
  set found {}
  foreach obstacle [dict get $::obstacles [$layer getName]] {
    lassign $obstacle owner kind ox1 oy1 ox2 oy2
    if {$owner eq $net} continue
    set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
    set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
    set wider [expr {max($width, min($ox2 - $ox1, $oy2 - $oy1))}]
    if {$dx > 0 && $dy > 0} {
      set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
      set needed [$layer getSpacing $wider 0]
    } else {
      set gap [expr {max($dx, $dy)}]
      set run [expr {$dx > 0 ? min($y2, $oy2) - max($y1, $oy1) : min($x2, $ox2) - max($x1, $ox1)}]
      set needed [$layer getSpacing $wider [expr {max(0, $run)}]]
    }
    if {$gap < $needed} {
      lappend found [list $owner $kind [format "%s at %.3f um against %.3f um" [$owner getName] \
        [expr {double($gap) / $::dbu}] [expr {double($needed) / $::dbu}]]]
    }
  }
  return $found
}

# Give the rule to every piece that clears its neighbours, or that only signal wires block
# The blocking nets are routed again below, around the widened piece.
set report_file [open $reports/6_3_trunks.txt w]
puts $report_file "# net layer from to width_um result"
set widened {}
set moved {}
foreach piece $pieces {
  lassign $piece net index layer_rule wide
  set layer [$layer_rule getLayer]
  set found {}
  foreach box $wide {
    lappend found {*}[conflicts $net $layer $box]
  }
  set reason ""
  set blockers {}
  foreach finding $found {
    lassign $finding owner kind text
    if {$kind ne "wire" || [$owner getSigType] ne "SIGNAL" || [$owner getNonDefaultRule] ne "NULL"} {
      set reason $text
      break
    }
    if {$owner ni $blockers} { lappend blockers $owner }
  }
  if {$reason ne ""} {
    set result "left at the default width, $reason"
  } elseif {[llength $blockers]} {
    dict lappend widened $net $index
    foreach owner $blockers {
      if {$owner ni $moved} { lappend moved $owner }
    }
    set result "widened, [join [lmap owner $blockers {$owner getName}] {, }] routed again"
  } else {
    dict lappend widened $net $index
    set result widened
  }
  set line [format "%s %s (%s %s) (%s %s) %.3f %s" [$net getName] [$layer getName] {*}[piece_ends $piece] \
    [expr {double([$layer_rule getWidth]) / $dbu}] $result]
  puts "trunks: $line"
  puts $report_file $line
}
close $report_file

# Take the blocking nets' wires off
foreach net $moved {
  odb::dbWire_destroy [$net getWire]
}

# Rewrite the nets with the widened paths
dict for {net indices} $widened {
  set paths [dict get $original $net]
  foreach index $indices {
    lassign [lindex $paths $index] start rule members
    lset paths $index [list $start [$trunk_rule getLayerRule [lindex $start 1]] $members]
  }
  write_wire [$net getWire] $paths
}

set count [llength [join [dict values $widened]]]
puts "trunks: $count of [llength $pieces] paths widened"

# Route the blocking nets again around the fixed trunks
# An incremental route over the trunks' own wires once left them open (route_procs.tcl), so
# their paths are marked FIXED for the route, which the router keeps as they are, and are
# given back their own type after it.
if {[llength $moved]} {
  puts "trunks: routing [llength $moved] nets again: [join [lmap net $moved {$net getName}] {, }]"
  set kept {}
  set fixed {}
  foreach net $trunks {
    set paths [read_wire [$net getWire]]
    dict set kept $net $paths
    write_wire [$net getWire] [lmap entry $paths {lset entry 0 2 FIXED}]
    dict set fixed $net [read_wire [$net getWire]]
  }

  # Cover the trunks with obstructions for the route
  # The router reads a fixed wire at the layer's default width whatever its rule, and on route-14 it
  # put _40799_ back 0.180 um from the widened tck piece, so every trunk segment is an obstruction too.
  set obstructions {}
  foreach net $trunks {
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {![$shape isVia]} {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  puts "trunks: [llength $obstructions] trunk segments covered for the route"
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
  detailed_route -output_drc $reports/6_3_trunks_route_drc.rpt -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  # Check that the trunks came through the route unchanged
  dict for {net paths} $kept {
    if {[read_wire [$net getWire]] ne [dict get $fixed $net]} {
      error "trunks: the route changed the wire of [$net getName]"
    }
    write_wire [$net getWire] $paths
  }
  foreach net $moved {
    if {[$net getWire] eq "NULL"} { error "trunks: [$net getName] has no wire after the route" }
  }
}

write_db $results/[expr {[info exists ::env(TRUNKS_OUTPUT)] ? $::env(TRUNKS_OUTPUT) : "6_3_trunks.odb"}]
puts "trunks: done"

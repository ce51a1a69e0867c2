# Scan chains in clock-tree order

# Scan input reached from a net, through port and repair buffers
proc scan_load {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  if {$depth >= 8} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL"} continue
    set found [scan_load $out [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

# Registers of a chain from its scan input port, and the net at its first scan input
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set head ""
  while {$net ne "NULL"} {
    set scd [scan_load $net]
    if {$scd eq ""} break
    if {$head eq ""} { set head [$scd getNet] }
    set inst [$scd getInst]
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
  return [list $head $members]
}

# Input pin that carries a chain's last register to its scan output port
proc chain_tail_sink {block index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set sink $bterm
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan_order: scan_out\[$index\] has no driver" }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} { return $sink }

    # Stop at a buffer that also drives logic, whose input must stay on its register
    # On route-17 the walk went on through such a buffer at two chain tails, so the new stitch moved
    # its input to another register and changed the logic that it drives.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} { return $sink }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  error "scan_order: scan_out\[$index\] not traced"
}

# Source of every input pin but the scan inputs, through buffers, by pin name
proc pin_sources {block} {
  set sources {}
  set memo {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set source [net_source $net memo]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
      dict set sources "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $source
    }
  }
  return $sources
}

proc net_source {net memo_name {depth 0}} {
  upvar $memo_name memo
  set name [$net getName]
  if {[dict exists $memo $name]} { return [dict get $memo $name] }
  set source "none"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set source [$inst getName]
    if {$depth < 16 && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} { set source [net_source $input memo [expr {$depth + 1}]] }
    }
  }
  dict set memo $name $source
  return $source
}

# Registers of a clock tree in depth-first order
# The registers of one net come first, each the nearest to the one before, and the branches below
# follow in the same nearest-first order, so that the registers of one leaf stay together and each
# change of leaf is to a leaf nearby in the tree.
proc tree_order {net registers} {
  upvar $registers found
  set sinks {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend sinks $inst
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
      lappend branches $inst
    }
  }
  foreach inst [nearest_walk $sinks [expr {[llength $found] ? [lindex $found end] : ""}]] {
    lappend found $inst
  }
  foreach inst [nearest_walk $branches [expr {[llength $found] ? [lindex $found end] : ""}]] {
    foreach output {X GCLK Y} {
      set out [$inst findITerm $output]
      if {$out ne "NULL" && $out ne "" && [$out getNet] ne "NULL"} {
        tree_order [$out getNet] found
        break
      }
    }
  }
}

# Greedy nearest-neighbour order of instances, from a start instance if given
proc nearest_walk {insts start} {
  if {$start ne ""} {
    lassign [$start getLocation] x y
  } elseif {[llength $insts]} {
    lassign [[lindex $insts 0] getLocation] x y
  }
  set left $insts
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend ordered $inst
    set left [lreplace $left $best $best]
    lassign [$inst getLocation] x y
  }
  return $ordered
}

# Length of the hops of a chain, in um
proc hop_length {block members} {
  set total 0
  set previous ""
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$previous ne ""} { set total [expr {$total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}] }
    set previous [list $x $y]
  }
  return [expr {$total / double([$block getDbUnitsPerMicron])}]
}

# Restitch every chain in the order of its clock tree
proc order_scan_chains {block report} {
  set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]

  # Sources of the logic's inputs before the new stitch
  set sources_before [pin_sources $block]

  # Chains as stitched, with their domains
  set chains {}
  set old_length 0
  for {set index 0} {$index < $ports} {incr index} {
    lassign [trace_chain $block $index] head members
    if {[llength $members] == 0} continue
    set old_length [expr {$old_length + [hop_length $block $members]}]
    set domain [clock_root [lindex $members 0]]
    dict lappend chains $domain [list $index $head [chain_tail_sink $block $index] [llength $members]]
  }

  # Take the old hops off
  # The spare registers, whose clock pin is tied, keep their tied scan inputs.
  set hop_buffers {}
  foreach inst [scan_flops $block] {
    if {[clock_root $inst] eq ""} continue
    set scd [$inst findITerm SCD]
    set net [$scd getNet]
    if {$net eq "NULL"} continue
    $scd disconnect
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] eq "NULL"} {
        lappend hop_buffers [$iterm getInst]
      }
    }
  }
  foreach domain [dict keys $chains] {
    foreach chain [dict get $chains $domain] {
      [lindex $chain 2] disconnect
    }
  }

  # New order of each domain, cut into its chains again
  set handle [open $report w]
  set new_length 0
  foreach domain [dict keys $chains] {
    set root [[$block findBTerm $domain] getNet]
    set order {}
    tree_order $root order
    set members {}
    foreach inst $order {
      if {[clock_root $inst] eq $domain} { lappend members $inst }
    }
    set slots [dict get $chains $domain]
    set expected [tcl::mathop::+ {*}[lmap slot $slots {lindex $slot 3}]]
    if {[llength $members] != $expected} {
      error "scan_order: $domain tree reaches [llength $members] registers, chains hold $expected"
    }
    set count [llength $members]
    set chain_count [llength $slots]
    for {set position 0} {$position < $chain_count} {incr position} {
      lassign [lindex $slots $position] index head tail
      set first [expr {$position * $count / $chain_count}]
      set last [expr {($position + 1) * $count / $chain_count - 1}]
      set chain [lrange $members $first $last]

      # Never end a chain on a synchronizer's first stage
      if {[synchronizer_input [lindex $chain end] $domain]} {
        for {set swap [expr {[llength $chain] - 2}]} {$swap >= 0} {incr swap -1} {
          set candidate [lindex $chain $swap]
          if {![synchronizer_input $candidate $domain]} {
            set chain [lreplace $chain $swap $swap]
            lappend chain $candidate
            break
          }
        }
      }

      set net $head
      foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $q connect $net
        }
      }
      $tail connect $net
      set new_length [expr {$new_length + [hop_length $block $chain]}]
      puts $handle "chain $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    }
  }
  close $handle

  # Repair buffers that served only the old hops, and the buffers ahead of them
  set removed 0
  set candidates [lsort -unique $hop_buffers]
  while {[llength $candidates]} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    set input [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input eq "NULL"} continue
    foreach iterm [$input getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        lappend candidates $driver
      }
    }
  }

  # Scan nets of registers whose output now feeds nothing
  set dropped 0
  foreach inst [scan_flops $block] {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || ![string match *_scan [$net getName]]} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      [$inst findITerm Q] disconnect
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  # Check that no input pin off the scan paths has a new source
  # The scan-out paths from each chain's tail sink to its port change source by design.
  set scan_paths {}
  foreach domain [dict keys $chains] {
    foreach chain [dict get $chains $domain] {
      set sink [lindex $chain 2]
      if {[catch {$sink getInst} inst]} continue
      while {1} {
        lappend scan_paths [$inst getName]
        set net [[$inst findITerm X] getNet]
        set next ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { set next [$iterm getInst] }
        }
        if {$next eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$next getMaster] getName]]} break
        set inst $next
      }
    }
  }
  set sources_after [pin_sources $block]
  set changed {}
  dict for {pin source} $sources_before {
    if {![dict exists $sources_after $pin]} continue
    if {[lindex [split $pin /] 0] in $scan_paths} continue
    if {[dict get $sources_after $pin] ne $source} {
      lappend changed "$pin ($source, now [dict get $sources_after $pin])"
    }
  }
  if {[llength $changed]} {
    error "scan_order: [llength $changed] input pins off the scan paths have a new source, first [lindex $changed 0]"
  }
  puts "scan_order: [dict size $sources_after] input pins checked, none off the scan paths has a new source"
  puts [format "scan_order: chains restitched in tree order, hops %.0f um (were %.0f um)" $new_length $old_length]
  puts "scan_order: $removed hop buffers and $dropped scan nets removed"
}

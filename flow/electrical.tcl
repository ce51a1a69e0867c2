# Electrical repair from extracted loads

# Rows of one limit check: pin, limit, value and slack, nearest their limits first
# The report is read rather than the violator list, because the violator list leaves out a pin whose
# slack is within the timer's tolerance (1 fF for capacitance), which is how route-15 kept a macro pin
# at 64.72 fF against 64 fF.
proc limit_rows {kind count} {
  with_output_to_variable text [list report_check_types -$kind -max_count $count -digits 6 -no_line_splits]
  set rows {}
  set table 0
  foreach line [split $text "\n"] {
    if {[string match "---*" $line]} { set table 1; continue }
    if {!$table || [string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      error "electrical: unparsed line of the $kind check: $line"
    }
    lappend rows [list $pin $limit $value $slack]
  }
  if {!$table} { error "electrical: the $kind check printed no table" }
  return $rows
}

# Pin of a reported name, looked up exactly because bus bits read as patterns
proc named_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "electrical: no pin $name" }
  return $pin
}

# Driver pin of the net that a pin is on, or nothing for a net that a port drives
proc driver_pin {name} {
  set pin [named_pin $name]
  if {[get_property $pin direction] eq "output"} { return $pin }
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} { return $other }
  }
  return ""
}

# Next drive strength of a cell's family, or nothing
proc stronger_cell {master dont_use} {
  if {![regexp {^(.+)_([0-9]+)$} $master -> family strength]} { return "" }
  set best ""
  set best_strength 0
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {![regexp "^${family}_(\[0-9\]+)\$" $name -> candidate]} continue
    if {$candidate <= $strength || $name in $dont_use} continue
    if {$best eq "" || $candidate < $best_strength} {
      set best $name
      set best_strength $candidate
    }
  }
  return $best
}

# Mend every driver whose extracted load is within the margin of its limit
# repair_design finds these from the extracted loads, but sizes its buffers on a Steiner estimate
# with the platform's wire values, which on route-15 put the height-stage macro's A_DOUT[10] net at
# 45.1 fF against 59.2 fF extracted at slow, so it changed nothing. Here a standard cell takes the
# next drive strength of its family, and a macro pin or the strongest size gets a buffer beside it
# that takes over its loads. Clock nets are left to the tree stages. Slew is left to repair_design:
# mended against the flow's own 0.75 ns in the first round, it put buffers on the line-cache select
# wires, and setup after the round read -0.65 ns against route-15's -0.29 ns (run electrical-1).
proc mend_limits {block margin dont_use} {
  set dbu [$block getDbUnitsPerMicron]
  set mended {}
  set resized 0
  set buffered 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set drivers {}
    foreach row [limit_rows max_capacitance 500] {
      lassign $row name limit value slack
      if {$slack >= $margin * $limit} continue
      if {[[named_pin $name] is_top_level_port]} {
        puts "electrical: port $name within the margin, left to its port buffer"
        continue
      }
      set pin [driver_pin $name]
      if {$pin eq ""} {
        puts "electrical: $name within the margin, on a net that a port drives"
        continue
      }
      if {[sta::is_clock $pin]} continue
      set driver [get_full_name $pin]
      if {$driver ni $drivers && $driver ni $mended} { lappend drivers $driver }
    }
    puts "electrical: pass $pass, [llength $drivers] drivers within the margin"
    if {[llength $drivers] == 0} break

    foreach driver $drivers {
      set pin [named_pin $driver]
      set cell [get_cells -of_objects $pin]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set stronger [stronger_cell $master $dont_use]
      if {$stronger ne ""} {
        replace_cell $cell $stronger
        puts "electrical: $driver $master -> $stronger"
        incr resized
      } else {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} { error "electrical: no place for $driver" }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name limit_buffer_ -net_name limit_net_
        puts "electrical: $driver ($master) buffered"
        incr buffered
      }
      lappend mended $driver
    }
  }
  puts "electrical: $resized drivers resized, $buffered buffered"
  report_check_types -max_capacitance -max_count 5 -digits 4
}

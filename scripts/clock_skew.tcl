# Paths between the core clocks

# Report the worst slack as sign-off counts it, to check the rerun against its sta.tsv
set facts [open crossings.tsv w]
puts $facts [join [list worst max [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]] \t]
puts $facts [join [list worst min [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]] \t]

# List every endpoint of each direction with its worst path
foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
    foreach side {max min} {
        set ends [sta::find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                      -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            puts $facts [join [list path $from $to $side [$end check_role] [[$end pin] is_top_level_port] \
                [format %.6f [expr {[$end slack] * 1e9}]] [::so::name [$end pin]] \
                [::so::name [get_property $end startpoint]] [$end is_path_delay]] \t]
        }
        puts "$from -> $side -> $to: [llength $ends] endpoints"
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 5 \
            -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > cross_${from}_to_${to}_$side.rpt
    }
}
close $facts

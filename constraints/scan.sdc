# Scan chain port budgets

# Every chain is timed against clk, because both core clocks run at one period in shift.
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_clock [at_mean_arrival clk]
set_input_delay {*}$scan_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]

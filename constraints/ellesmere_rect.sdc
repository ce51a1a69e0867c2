# ellesmere_rect timing constraints

# The mode comes from SIGNOFF_MODE: func, shift, bist, jtag, or flow for
# synthesis and placement repair, which holds nothing by case analysis.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist jtag flow}} {
  error "ellesmere_rect.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 40.0
  set axil_period 40.0
} else {
  set clk_period 8.333
  set axil_period [expr {2 * $clk_period}]
}
set tck_period 50.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name s_axil_aclk -period $axil_period -waveform [list 0 [expr {$axil_period / 2}]] [get_ports s_axil_aclk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Case analysis by mode
# The BIST enable register selects functional or BIST access in every collar.
# It is held at its output because the macros' Liberty has no arc through A_BIST_EN.
set bist_enable_register [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" {u_mbist.bist_enable*}]
set bist_enable [get_pins -quiet -of_objects $bist_enable_register -filter "direction == output"]
if {[llength $bist_enable] != 1} {
  error "ellesmere_rect.sdc: expected one BIST enable register output, found [llength $bist_enable]"
}

switch $mode {
  func {
    # Functional mode, scan off and the TAP held in reset
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports trst_n]
    set_case_analysis 0 $bist_enable
  }
  shift {
    # Scan shift, reset synchronizers bypassed and the TAP in reset
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports trst_n]
  }
  bist {
    # Memory BIST at speed
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 1 $bist_enable
  }
  jtag {
    # TAP running beside the functional logic
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 $bist_enable
  }
}

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Crossings between tck and clk
# The BIST request, acknowledge and done levels end in two-flop synchronizers. The TAP's select and inject
# fields into the BIST controller, and the controller's fail bits into the TAP's shift register, cross with
# no synchronizer as qualified buses. Select and inject change only with the Update-DR that raises the
# request, and the controller takes them only while its synchronized request is high, two or more clk edges
# after the change. The fail bits are final before done rises and stay unchanged for at least 32 clk cycles
# after it falls, and the TAP takes them only while its synchronized done is high and no request of its own
# waits to be taken. Every such path is therefore bounded to one core period and has no hold check, and the
# hold false path rests on this handshake.
# No path joins tck and s_axil_aclk, so that pair needs no exception.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Asynchronous resets
# Each reset input ends in a synchronizer of its own domain (the TAP's is cleared at once, as IEEE 1149.1
# requires), so it is bounded to one core period and has no hold check.
set reset_ports [get_ports {rst_n s_axil_aresetn trst_n}]
set_max_delay 8.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Port budgets by clock
proc set_port_budget {clock input_max output_max inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input_max $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_max $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

set clk_default [expr {0.4 * $clk_period}]
set axil_default [expr {0.4 * $axil_period}]
if {$mode eq "shift"} {
  set axi_budget $clk_default
  set stream_budget $clk_default
  set axil_budget $axil_default
} else {
  set axi_budget 3.3
  set stream_budget 4.2
  set axil_budget 9.0
}

# AXI4 read master
set_port_budget clk $axi_budget $axi_budget \
  [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}] \
  [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arvalid m_axi_rready}]

# AXI4-Stream output
set_port_budget clk $stream_budget $stream_budget \
  [get_ports m_axis_tready] \
  [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]

# AXI4-Lite slave
set_port_budget s_axil_aclk $axil_budget $axil_budget \
  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
              s_axil_araddr[*] s_axil_arvalid s_axil_rready}] \
  [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
              s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

# Interrupt
set_port_budget s_axil_aclk 0 $axil_default {} [get_ports irq]

# JTAG
set_port_budget tck 20.0 20.0 [get_ports {tms tdi}] [get_ports {tdo tdo_en}]

# Test controls
set_port_budget clk $clk_default 0 [get_ports {scan_en test_mode}] {}

# Scan enable and test mode in the flow
# scan_en is free there, so that repair also sees the shift paths. Into clk it gets three core cycles,
# which is less than the 24 ns that shift leaves it, to avoid sizing it for 8.333 ns. Into
# s_axil_aclk the check runs from clk's edge at 8.333 ns to s_axil_aclk's at 16.666 ns, so it gets
# two s_axil_aclk cycles (21.7 ns after the budget), also less than shift's 24 ns. test_mode is
# static: it changes only while both inputs of each reset bypass agree, which an assertion in
# rect_reset_sync checks, so no register's next state follows it and its own paths need no repair.
if {$mode eq "flow"} {
  set_multicycle_path -setup 3 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 2 -from [get_ports scan_en] -to [get_clocks clk]
  # A hold multiplier of 2 keeps the hold check on the edges it had without the setup multiplier
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks s_axil_aclk]
  set_multicycle_path -hold 2 -from [get_ports scan_en] -to [get_clocks s_axil_aclk]
  set_false_path -from [get_ports test_mode]

  # The kit allows 2.5 ns of slew, and repair then builds fanout trees of sg13g2_buf_1 at
  # 1.4 ns a stage. A flow-only limit of 0.75 ns makes repair_design drive them properly.
  set_max_transition 0.75 [current_design]
}

# Scan chain ports
# The flow reads this file itself once the chains are stitched.
if {$mode ne "flow"} {
  source [file join [file dirname [info script]] scan.sdc]
}

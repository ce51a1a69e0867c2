# Synthesis

yosys -import

set top ellesmere_rect
set out $::env(FLOW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells from the platform's Liberty, which the later stages and sign-off read too
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period_ps [expr {round($::env(CLOCK_PERIOD) * 1000)}]

# Read cell and macro views
read_liberty -lib $stdcell_lib
foreach macro $::env(MACROS) {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the RTL, package first
set sources [lsort [glob $::env(RTL_DIR)/*.sv]]
set package [lsearch -all -inline $sources */rect_pkg.sv]
set sources [concat $package [lsearch -all -inline -not $sources */rect_pkg.sv]]
read_slang --keep-hierarchy --top $top -G LANES=$::env(LANES) -G SCAN_CHAINS=$::env(SCAN_CHAINS) {*}$sources
hierarchy -check -top $top

# Drop assertions, which have no cells
chformal -remove
delete {t:$print}

# Map register arrays to flip-flops before coarse synthesis
# Its memory_dff and opt_mem_widen would fold index registers into read ports and join words,
# and the flops would lose the RTL names that the rtl check pairs them by.
yosys proc
memory_collect
memory_map

# Coarse synthesis, hierarchy kept for the unit report, state machines in their RTL encoding
synth -top $top -nofsm -run :fine

# Gate the clock of every enabled register group
# SCE is tied low here and joined to scan_en by the floorplan script.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

synth -top $top -run fine:check -noabc
opt_clean -purge

# Name registers after their outputs
yosys rename -wire {t:$_*DFF*}

# Map registers, plain reset flops with Q only
dfflibmap -liberty $stdcell_lib -dont_use sg13g2_dfrbp_* -dont_use sg13g2_sdf*
opt

setundef -zero
abc -D $period_ps -liberty $stdcell_lib -script $::env(FLOW_SRC)/abc.script \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2 \
  -dont_use sg13g2_dlygate* -dont_use sg13g2_antennanp -dont_use sg13g2_ebufn* -dont_use sg13g2_einvn*
splitnets
opt_clean -purge

# Report cells by unit
tee -o $out/reports/synth_stat.txt stat -liberty $stdcell_lib -top $top
write_json $out/results/synth_hier.json

# Flatten for the flow, cells named after their unit
yosys rename -enumerate -pattern cell_% {t:sg13g2_*}
flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
tee -o $out/reports/synth_check.txt check -assert
tee -o $out/reports/synth_stat_flat.txt stat -liberty $stdcell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/results/1_synth.v

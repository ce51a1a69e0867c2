include = ["signoff/ellesmere_rect.limits.toml", "signoff/crossings.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# Release 1.5 goals
# Power is release 1.4's 65.35 mW less most of the BIST collars' 6.18 mW, which their
# clock gates remove. Cell area is release 1.4's goal of 1,048,000 um2 and at most 6,000 um2 of spare
# cells. No setup or hold margin of release 1.2 (0.1936 and 0.0479 ns, rounded down) is given away.
# Sign-off's setup_slack_ns and hold_slack_ns are already the worst over every mode and corner.
[[goal]]
figure = "power_mw"
max = 61.0

[[goal]]
figure = "cell_area_um2"
max = 1054000

[[goal]]
figure = "setup_slack_ns"
min = 0.193

[[goal]]
figure = "hold_slack_ns"
min = 0.047

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/macros/rect_sram_monitor_pkg.sv", "tb/macros/rect_sram_bist_monitor.sv", "tb/macros/rect_sram_model.sv",
         "tb/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/macros/rect_sram_monitor_pkg.sv", "tb/macros/rect_sram_bist_monitor.sv", "tb/macros/rect_sram_model.sv",
         "tb/macros/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/macros/rect_sram_monitor_pkg.sv", "tb/macros/rect_sram_bist_monitor.sv", "tb/macros/rect_sram_model.sv",
         "tb/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ellesmere_rect.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ellesmere_rect.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ellesmere_rect.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/ellesmere_rect.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# Capture clock checker
# The mutants are simulated from a netlist that Yosys reads without assertions, so the checker, which
# passes the gated clock on and holds nothing but its assertion, is simulated as written.
[[mutants.keep]]
module = "rect_capture_check"
reason = "a wire and an assertion: each line-cache capture clock must pulse exactly in the cycle after its bank's read"

# BIST clock checker
[[mutants.keep]]
module = "rect_gate_check"
reason = "a wire and an assertion: each BIST collar and sequencer clock must pulse exactly where its gate's enable terms call for it"

# Fixed port bits
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arlen[4]", "m_axi_arlen[5]",
         "m_axi_arlen[6]", "m_axi_arlen[7]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "Read addresses are 16-byte aligned, bursts are at most 16 beats, and the slave answers only OKAY or SLVERR."

# Chip grid taps, six a rail
# Tap k lies on the rail's TopMetal1 strap nearest x = (k - 1/2) W / 6, at y = 0.45 H for VDD and 0.55 H for VSS.
[power]
sources.VDD = [["TopMetal1", 222.08, 733.131], ["TopMetal1", 672.08, 733.131], ["TopMetal1", 1122.08, 733.131],
               ["TopMetal1", 1482.08, 733.131], ["TopMetal1", 1932.08, 733.131], ["TopMetal1", 2382.08, 733.131]]
sources.VSS = [["TopMetal1", 210.08, 896.049], ["TopMetal1", 660.08, 896.049], ["TopMetal1", 1110.08, 896.049],
               ["TopMetal1", 1560.08, 896.049], ["TopMetal1", 1920.08, 896.049], ["TopMetal1", 2370.08, 896.049]]

# Main rule decks only
# The extra decks (latch-up among them) are left out as at a release above 10,000 cells. On this die the latch-up
# deck alone runs over four hours, and all of them found no marker when run once on their own (run decks-1).
[decks]
extra_rules = false

# Fault cases: each patch removes a detecting element or background of the memory BIST,
# and the faults run must then miss a fault that the models inject
[[fault]]
patch = "tb/fault_patches/no_checkerboard.patch"
fails = "bench:run/test=faults,sram_fault_passes"

[[fault]]
patch = "tb/fault_patches/no_complement_compare.patch"
fails = "bench:run/test=faults,sram_fault_passes"

[[fault]]
patch = "tb/fault_patches/final_read_only.patch"
fails = "bench:run/test=faults,sram_fault_passes"

[[fault]]
patch = "tb/fault_patches/down_elements_upward.patch"
fails = "bench:run/test=faults,sram_fault_passes"

[[fault]]
patch = "tb/fault_patches/no_m3_compare.patch"
fails = "bench:run/test=faults,sram_fault_passes"

[[fault]]
patch = "tb/fault_patches/release_1_4_background.patch"
fails = "bench:run/test=faults,sram_fault_passes"

# Only the slow bridges escape here, and the port monitors see the stimulus unchanged
[[fault]]
patch = "tb/fault_patches/no_physical_compare.patch"
fails = "bench:run/test=faults,sram_fault_passes"

# Stimulus cases: each patch changes the sequence that the collars give the macros while every compare
# still agrees, and the port monitors in the macro models must then fail run bist
[[fault]]
patch = "tb/fault_patches/checkerboard_bit_flipped.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tb/fault_patches/m4_upward.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tb/fault_patches/no_last_element.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tb/fault_patches/shallow_short_range.patch"
fails = "bench:run/test=bist"

# Clock gate cases: a stuck enable must fail run bist through the gate checkers
[[fault]]
patch = "tb/fault_patches/collar_gate_stuck_low.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tb/fault_patches/collar_gate_stuck_high.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tb/fault_patches/sequence_gate_stuck_high.patch"
fails = "bench:run/test=bist"

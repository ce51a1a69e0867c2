route-17: first build of release 1.5
====================================

Route-17 is the first build of release 1.5's design: the clock-gated BIST
collars with the physical background, the spare cells and the scan chains
stitched again in clock-tree order. It was built in a fresh clone of main
with an empty build folder, and ``make signoff`` gave SIGNOFF FAIL:
equivalence and the RTL comparison found two register-file registers whose
next state differs, and the final netlist's gate simulation failed six
runs. The cause is the scan re-stitch at the tree stage, which moved a
shared buffer's input at two chain tails. The flow is mended (commit
721eecb), and release 1.5 was not built again in this session, so it is
not recorded and not released. Every figure below is route-17's and holds
for that layout only.

.. image:: route-17.png
   :width: 480

The build
---------

The clone started at commit 925f9e3, and the build came forward twice
before ``make signoff``, each time with make rerunning only the stages whose
inputs' content changed:

=============== ========== =================================================
Commit          make gds   What changed, and what it gave
=============== ========== =================================================
925f9e3         7,453 s    The whole flow. After the useful-skew stage the
                           flow read setup at +0.158 ns at
                           ``u_back_end.u_row_tags.tag_pending[8]``, which
                           the stage had left because rst_n reaches its
                           synchronous reset, and it had stopped at its
                           limit of 32 registers with 45 under its target
46d129f         1,430 s    The skew stage and after: reset ports no longer
                           count as port paths there, and up to 64
                           registers are tried. All 45 met the target, and
                           the rerouted nets then took tag_row[60] from
                           +0.210 to +0.188 ns
cd86733         1,761 s    The skew stage in two passes. The second pass
                           skewed tag_row[60] alone (+0.188 to +0.273 ns),
                           and the third round began at +0.21 ns
=============== ========== =================================================

Between the second and third rows, commit 2c50387 changed ``flow/eco.tcl``
as well, which every routed round reads. The build was stopped within a
minute of starting the first round again, eco.tcl was put back as it was
(cd86733), and the first round's content stamp was written again by hand
from the same inputs, so that make did not redo the round. The first
round's log was overwritten by that stopped start, and its database is the
first build's.

``make signoff`` then ran at cd86733. The recorded run
started beside it and was stopped once equivalence had failed.

Verdicts
--------

=========================================== ========================================
Run                                         Verdict
=========================================== ========================================
``make signoff``: sign-off                  SIGNOFF FAIL: 26 passed; failed:
                                            gatesim (18 of 24), equiv (5 of 6), rtl
                                            (5 of 6), clocks (40 of 44), record (15
                                            of 18); not applicable: frozen,
                                            rebuilt, levels
=========================================== ========================================

The goals passed 8 of 8: power 58.16 mW (61.0), cell area 1,037,784 um2
(1,054,000), setup +0.2128 ns (0.193) and hold +0.0625 ns (0.047). The
record item compares with release 1.4's ``runs/signoff.csv`` and fails on
power, wire length and excepted endpoints, which a new release records
anew. Mutants passed (26 of 30 against 26, control draw 18 of 20), the
faults check 14 of 14, electrical 37 of 37, slack 66 of 66, and IR, grid,
routing, LVS and DRC on the main decks passed.

The equivalence failure
-----------------------

Sign-off's equivalence and RTL items both name the same two registers::

    fail registers: 2 of 7538 registers' next states differ from the synthesised netlist:
    u_registers.next_dem_base[24], u_registers.next_frame_base[24]

Gate simulation of the final netlist failed runs steep, edges,
backpressure, shadow, resets and newframe from every start, for example
``BENCH FAIL axi: burst at 0x1184000 of 1 beats runs past the end of
memory``, which follows from DEM_BASE bit 24. Tracing the write logic of
``next_dem_base[24]`` through the stage databases shows where it changed:

=================== ==========================================================
Stage database      Source of repair buffer wire6440, which feeds the write
                    logic (cell_277, B)
=================== ==========================================================
4_4_place.odb       ``u_registers.write_data_q[24]``
5_cts.odb           ``u_registers.next_tile_height[1]``
6_final.odb         ``u_registers.next_tile_height[1]``, through wire9573
=================== ==========================================================

``write_data_q[24]`` was the last register of a chain, and its output went
to ``scan_out`` through wire6440, which placement repair had also given the
write logic. The re-stitch at the tree stage walks back from each
``scan_out`` port to the first register and moves the pin that it reaches,
so it moved wire6440's input to the new chain's last register. The walk now
stops at a buffer that drives anything besides the path to the port, and
the stage checks afterwards that no input pin off the scan paths has a new
source through buffers. On a copy of route-17's placed database the mended
stage checks 138,990 input pins and passes, and the old walk with the same
check stops on 6 pins, the first ``output358/A`` (write_data_q[24], now
next_tile_height[1]). The project's scan shift check passed on route-17,
because the chains themselves were right.

Clock pin slew
--------------

The clocks item failed at the typical corner in every mode: three clock
pins are over the 150 ps limit, the worst
``u_back_end.g_lane[1].u_line_cache.g_bank[2].g_pair.u_pair.even_read_q``
at 168.87 ps. The tree stage put three pair-select registers of that
channel and one output packer register (``full``) on one branch net,
``clknet_6_58_0_clk_regs``, driven by a sg13g2_buf_8 at (2,056, 1,002) um,
about 750 um from the channel registers. Route-16's worst clock pin was
73 ps. This was found after the build and is not mended: the flow checks
slew against its own 0.75 ns limit, not the clock pins' 150 ps.

Against release 1.4
-------------------

Release 1.4's figures are from its record (route-16), route-17's from
``make signoff``'s sign-off run and ``scripts/power_tables.py`` on it.

================================== ============ ============
Figure                             Route-16     Route-17
================================== ============ ============
Power (mW)                         65.352       58.164
Clock network (mW)                 17.806       15.110
Sequential (mW)                    21.271       16.906
Combinational (mW)                 8.331        8.202
Macros (mW)                        17.944       17.946
MBIST collars (mW)                 6.180        0.130
MBIST controller (mW)              0.473        0.196
Cell area (um2)                    1,046,141    1,037,784
Hold buffers (um2)                 30,569       9,112
Spare cells (um2)                  0            5,024
Setup slack, every mode (ns)       +0.214       +0.213
Hold slack, every mode (ns)        +0.061       +0.063
Static IR drop, worst (%)          0.30         0.29
Utilization (sign-off)             56.9%        56.7%
Placed cells                       63,983       63,602
Synthesized cells                  51,133       51,413
================================== ============ ============

The collars now draw 0.130 mW in the workload, against their goal of
0.6 mW: 0.112 mW of clock in their ten gates and the tree ahead of them,
0.017 mW in their flops and 0.001 mW of logic. The own checks of ``make
signoff`` ran on route-17: supply EM passes with the worst share at 0.71
of the derated limit (VSS Metal1, 0.75 on route-16), the taps carry 9.27
to 11.25 mA at 1.25 times the workload (10.27 to 12.68 mA on route-16), and
the clock trunk check and the scan shift simulation of the final netlist
pass. The hand-off views and ``make macro-power`` were not looked at for
this build.

Hold buffers
------------

================== ======================= ========= =========
Stage              Database                Route-16  Route-17
================== ======================= ========= =========
Clock tree         5_cts.odb               1,295     424
Global route       6_1_global_route.odb    443       72
Repair round one   6_3_eco.odb             83        56
Repair round two   6_4_eco2.odb            46        6
Repair round three 6_6_eco3.odb            5         0
Final              6_final.odb             1,872     558
================== ======================= ========= =========

The causes are traced in run hold-1. The mended re-stitch gives the same
424 at the tree stage on a copy of route-17's placed database.

Memory BIST
-----------

Every macro's BIST window in a run is the same length, because the
macros run side by side: 4 guard cycles, 15,360 March cycles (30 x 512) and
8 drain cycles with A_BIST_EN high. A 512-word macro takes 15,360 accesses
in it and a 256-word macro 7,680, the upper half of the addresses skipped.
From the Update-DR that raises the request to done seen through the TAP, a
pass of run faults took 15,568 to 15,569 cycles, which include the TAP's
polling. The bench's twelve runs took 67.9 s of RTL simulation time in
``make signoff`` (sign-off notes over 40 s), against 38.9 s in route-16's.

Sign-off's faults check passed 14 of 14. Each patch's runs, from the
faults folder of ``make signoff``'s run:

.. Generated by scripts/faults_table.py from the faults folder of run route-17.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - What its runs showed
   * - ``checkerboard_bit_flipped``
     - faults: fail bits 03ff 03ff 03ff 03ff 03ff 03ff; 6 monitor deviations; missing: none

       bist: rect_sram_bist_monitor.sv, u_front_end.u_prev_row.u_sram.u_macro window 0: column checkerboard M0 write at address 0, written word differs in bits 
   * - ``collar_gate_stuck_high``
     - faults: stopped at rect_gate_check.sv, gated clock u_front_end.u_height_stage.u_sram.u_collar.u_gate_check: 50 pulses where the enable terms call for 49

       bist: rect_gate_check.sv, gated clock u_front_end.u_height_stage.u_sram.u_collar.u_gate_check: 50 pulses where the enable terms call for 49
   * - ``collar_gate_stuck_low``
     - faults: stopped at rect_gate_check.sv, gated clock u_front_end.u_height_stage.u_sram.u_collar.u_gate_check: 0 pulses where the enable terms call for 1

       bist: rect_gate_check.sv, gated clock u_front_end.u_height_stage.u_sram.u_collar.u_gate_check: 0 pulses where the enable terms call for 1
   * - ``down_elements_upward``
     - faults: fail bits 02ff 03ff 03ff 03ff 03ff 03ff; 60 monitor deviations; missing: class 2 cfidup1

       bist: rect_sram_bist_monitor.sv, u_front_end.u_height_stage.u_sram.u_macro window 0: solid M3 expected read at address 255, seen read at address 0
   * - ``final_read_only``
     - faults: fail bits 02fb 0238 03fe 036f 03e7 017c; 0 monitor deviations; missing: class 0 tfup, class 1 afalias, class 1 afmulti, class 2 cfiddown0, class 2 cfiddown1, class 2 cfidup0, class 2 cfidup1, class 2 cfindown, class 3 cfst11, class 4 wcfidup0, class 5 rbridgeandrows

       bist: passes
   * - ``m4_upward``
     - faults: fail bits 03ff 03ff 03ff 03ff 03ff 03ff; 60 monitor deviations; missing: none

       bist: rect_sram_bist_monitor.sv, u_front_end.u_height_stage.u_sram.u_macro window 0: solid M4 expected read at address 255, seen read at address 0
   * - ``no_checkerboard``
     - faults: fail bits 03ef 01ff 02ff 03fd 03fe 03ff; 60 monitor deviations; missing: class 4 wbridgeor, class 4 wcfiddown0, class 4 wcfidup1, class 4 wcfst00, class 4 wcfst11

       bist: rect_sram_bist_monitor.sv, u_front_end.u_height_stage.u_sram.u_macro window 0: column checkerboard M0 write at address 0, written word differs in b
   * - ``no_complement_compare``
     - faults: fail bits 03ff 03fd 03ff 037f 03ff 017d; 0 monitor deviations; missing: class 0 tfup, class 2 cfiddown0, class 2 cfidup0, class 4 wcfidup0

       bist: passes
   * - ``no_last_element``
     - faults: fail bits 03ff 03ff 03ff 03ff 03ff 03ff; 60 monitor deviations; missing: none

       bist: rect_sram_bist_monitor.sv, u_front_end.u_height_stage.u_sram.u_macro window 0: window ended with no core reset declared, physical checkerboard M5 e
   * - ``no_m3_compare``
     - faults: fail bits 02ff 03ff 03ff 03ff 03ff 03ff; 0 monitor deviations; missing: class 2 cfidup1

       bist: passes
   * - ``no_physical_compare``
     - faults: fail bits 03df 03ef 01f7 02fb 037d 03be; 0 monitor deviations; missing: class 5 rbridgeandgroup, class 5 rbridgeandrows, class 5 rbridgeorgroup, class 5 rbridgeorrows

       bist: passes
   * - ``release_1_4_background``
     - faults: fail bits 03df 03ef 01f7 02fb 037d 03be; 60 monitor deviations; missing: class 5 rbridgeandgroup, class 5 rbridgeandrows, class 5 rbridgeorgroup, class 5 rbridgeorrows

       bist: rect_sram_bist_monitor.sv, u_front_end.u_height_stage.u_sram.u_macro window 0: window ended with no core reset declared, physical checkerboard M0 e
   * - ``sequence_gate_stuck_high``
     - faults: stopped at rect_gate_check.sv, gated clock u_mbist.u_sequence_check: 50 pulses where the enable terms call for 49

       bist: rect_gate_check.sv, gated clock u_mbist.u_sequence_check: 50 pulses where the enable terms call for 49
   * - ``shallow_short_range``
     - faults: fail bits 03ff 03fc 03fc 03ff 03fc 03fd; 12 monitor deviations; missing: class 0 tfup, class 1 afalias, class 2 cfidup0, class 2 cfindown, class 3 cfst10, class 4 wbridgeor, class 5 rbridgeorgroup

       bist: rect_sram_bist_monitor.sv, u_front_end.u_height_stage.u_sram.u_macro window 0: solid M0 expected write at address 128, seen read at address 0

Mutants
-------

The draw changed with the new RTL. ``make signoff``'s run caught 26 of 30
in the draw over all modules (bar 85%) and 18 of 20 in the control draw
(bar 70%), the same as CI's run at 925f9e3. The survivors:

============ ======================================================================
Mutant       Change, and what would reach it
============ ======================================================================
11           tile_start stuck at 0 in the output packer's reset term of position,
             release 1.2's survivor 12: nothing at LANES = 2
14           Bit 2 of the drain length's constant inverted in the BIST controller
             (8 drain cycles become 4): only a check of the run's length in
             cycles, which the bench does not make
16           Bit 25 of the busy counter's saturation constant: a run of
             4,261,412,864 cycles
22           start_q stuck at 0 in the front end's ``busy_q <= 1``: nothing, as
             in release 1.2
91 (control) A collar's check_read_q inverted: the collar then compares in every
             cycle but the one after a read, against a held A_DOUT that agrees,
             so only a fault read in exactly that cycle would show it, and the
             bench has no such case
95 (control) Reset value of the row tags' collision flag: nothing, as in release
             1.4 (its 93)
============ ======================================================================

The arguments are read from the RTL and are not proved. Mutant 100 of the
control draw, the fail clear inverted in a collar's gate enable, was
caught in run resident by the collar's gate checker.

Testbench changes against release 1.4
-------------------------------------

The locked files (the bench package, AXI memory, stream sink and the
reference model) did not change, and the lock item passes. ``git diff
8204011`` over ``tb`` and ``tests``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Change, and its reason
   * - ``tb/ellesmere_rect_tb.sv``
     - Run faults only: six passes sized for 30 W accesses, the fail bits
       read and printed by macro in every pass beside the monitors'
       deviations, a pass that does not end cut off by a declared core
       reset. The collar's new sequence and fault class need them.
   * - ``tb/macros/rect_sram_bist_monitor.sv``
     - Three backgrounds (30 W accesses), the physical word checked at
       every bit, the background named, deviations counted by macro,
       $display in run faults
   * - ``tb/macros/rect_sram_monitor_pkg.sv``
     - The switch and the per-macro counts that the monitor and the bench
       share
   * - ``tb/macros/rect_sram_model.sv``
     - Fault class 5, the slow bridge between physical neighbours, and the
       rotation over six classes
   * - ``tb/fault_patches/*.patch``
     - Nine rebased onto the new controller and collar, five new
       (release_1_4_background, no_physical_compare and three stuck gates)
   * - ``tests/sram_monitor_tb.sv``
     - Nine cases on the physical background
   * - ``tests/sram_fault_tb.sv``
     - March over three backgrounds, the bridge missed over two, the
       16-cycle threshold
   * - ``tests/sram_checks.sh``
     - The new subtypes, cases and broken model copies

Not checked
-----------

* Release 1.5 was not built again after the mend, so no layout of it has
  passed equivalence, gate simulation or the clock pin slew.
* The kit's extra DRC decks and density rules were not run on route-17.
* The recorded and release runs were not made.

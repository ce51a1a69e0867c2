release-1.2: ellesmere_rect 1.2
===============================

Release 1.2 is the design, flow and sign-off configuration of commit
2334366. The RTL (frozen at commit 9fbc22a), the constraints and the flow
are those of releases 1.0 and 1.1. The changes are in the memory BIST's
verification: the port monitor in the project's macro models and its own
bench, the testbench's checks of the monitors' counts and its reset in
mid-pass, four stimulus patches in the sign-off configuration, and the
mutants item, which now passes, so the pending list is empty. The release
run gives SIGNOFF PASS, and the block is signed off at this commit.

The build
---------

The build is route-13, in a fresh clone of main with an empty build
folder. ``make gds THREADS=8`` ran at commit bb15eb1 and took 7,913 s, on a
machine shared with the monitor's development runs and the mutants run.
The clone then came forward to commit 2334366, which changes no file of
the flow, the RTL or the constraints, and ``make signoff THREADS=8
SIGNOFF_THREADS=8`` found every stage up to date by the stamps, so it ran
the sign-off, the own checks, their bad inputs, the open check's bad input,
the hand-off views with their checks and the clock-skew table (4,336 s,
exit status 0).

Stage times at eight threads:

======================== ========= ======================== =========
Stage                    Time      Stage                    Time
======================== ========= ======================== =========
Synthesis                36 s      Detailed route           2,646 s
Floorplan                6 s       Extraction (each)        32-39 s
Grid                     14 s      Repair round one         2,762 s
Global placement         31 s      Repair round two         573 s
Scan stitching           2 s       Useful skew              758 s
Resize                   403 s     Trunks                   25 s
Detailed placement       12 s      Final                    63 s
Clock tree               290 s     Stream-out               13 s
Global route             89 s
======================== ========= ======================== =========

The layout is route-12's (release 1.1) and so route-11's: 1_synth.v,
4_4_place.odb, 6_final.odb, 6_final.v and 6_final.def are byte for byte the
same, every SPEF differs only in its date line, and the GDS only in its
library and structure header dates (282 of 10,868,355 records, all BGNLIB
or BGNSTR). The global route has no overflow.

Verdicts
--------

=========================================== ========================================
Run                                         Verdict
=========================================== ========================================
``make signoff``: sign-off                  SIGNOFF PASS: 31 passed; not
                                            applicable: frozen, rebuilt, levels
``make signoff``: own checks                supply EM, clock trunks, scan shift and
                                            four-state pass, and each fails on its
                                            bad input
``make signoff``: hand-off views            LEF, GDS, netlists and Liberty at three
                                            corners pass, each check fails on its
                                            broken copy, and the open check fails on
                                            the cut tck port
``make signoff``: clock skew                late 0.382, 0.229, 0.138 ns and early
                                            0.374, 0.217, 0.133 ns (slow, typical,
                                            fast), as on route-11 and route-12
``signoff run --record`` (signoff-12)       SIGNOFF PASS: 30 passed; not
                                            applicable: frozen, rebuilt, levels,
                                            record
``signoff run --release``                   SIGNOFF PASS: 31 passed; not
                                            applicable: frozen, rebuilt, levels
=========================================== ========================================

Against signoff-11 (release 1.1), the sign-off run of ``make signoff``
gave every figure the same but two: the mutants item, 90% of the draw over
all modules against 80% (27 of 30, with 9, 29 and 32 now caught by the port
monitor), and the RTL simulation time (41.9 s against 37.7 s). The faults
check catches each of its nine planted defects, the five of release 1.1
through run faults and the four new ones through run bist.

The recorded run (signoff-12, ``-j 8``, 2,708 s, started once ``make
signoff``'s own sign-off run had ended, beside its own checks) rewrote
``runs/signoff.csv`` with the same 16 values as releases 1.0 and 1.1, so the
file is unchanged.

The release run took 2,856 s at eight cores on route-13's final database
and GDS, with the locked limits beside the clone, started after ``make
signoff`` had finished and beside the recorded run. It passed the lock (2
of 2), every slack item (66 of 66), the mutants item (27 of 30 against 26,
control draw 18 of 20), the faults check (9 of 9) and the record check (18
of 18 figures within their bounds of ``runs/signoff.csv``). The release
run leaves the kit's extra DRC decks out above 10,000 cells, and the
density rules were not run. Run decks-1 read the extra decks outside
sign-off on the same layout.

The faults check now names the port monitor, not a fail bit, as what makes
run faults fail on two of the five older patches (``no_checkerboard`` and
``down_elements_upward``), because both change the sequence that the
macros see and Verilator stops at the monitor's first error. Run faults'
fail-bit checks were seen to catch both before the monitor (runs faults-1
and release-1.1), and the three patches that remove compares are still
caught by the fail bits::

    no_checkerboard: caught by bench:run/test=faults,sram_fault_passes: %Error: rect_sram_bist_monitor.sv:168: ... sram monitor: ...u_height_stage.u_sram.u_macro window 0
    no_m3_compare: caught by bench:run/test=faults,sram_fault_passes: BENCH FAIL test=faults: faults pass 0: fail bits 0x02ff, expected 0x03ff, missing 0x0100

In the release run the bench's twelve runs took 40.8 s of RTL simulation
time, with the recorded run on the machine.

The README's targets against this run
-------------------------------------

Every figure of the README's targets table, as the release run measured it.

========================================= ==================== ====================
Target (README)                           README (signoff-12)  Release run
========================================= ==================== ====================
Setup, slow, every mode                   +0.194 ns            +0.194 ns
Hold, typ and fast, every mode            +0.048 ns            +0.048 ns
Clock pin slew, typ                       66 ps                66 ps
Slew, load, fanout, port buffers          37 of 37 items       37 of 37 items
Resident throughput                       1.000                1.000
Step-to-stream latency                    12 (unit-bench)      not measured by
                                                               sign-off
Cells, buffers and ties aside             49,256               49,256
Macro area                                1,321,158 um2        1,321,158 um2
Die area                                  4,251,769 um2        4,251,769 um2
Scan chain length                         535 (route-13)       not measured by
                                                               sign-off
Power at typical, workload                89.1 mW              89.1 mW
Static IR drop, VDD / VSS                 0.32% / 0.36%        0.32% / 0.36%
Tap current at 1.25 times                 11.9 to 18.1 mA      own check, not part
                                          (own checks)         of the run
Supply EM, worst share                    0.81 (own checks)    own check, not part
                                                               of the run
Clock trunk width                         2.00 x (own checks)  own check, not part
                                                               of the run
Global-route overflow                     0 (route-13)         not measured by
                                                               sign-off
Detailed-route violations, opens          0, 0                 0, 0 of 71,662 nets
Antenna nets                              0                    0
DRC markers, main decks                   0                    0
LVS                                       12 of 12             12 of 12
Coverage, lines and branches              99.87%, 99.85%       99.87%, 99.85%
Memory BIST on the final netlist          passes               passes
                                                               (final/test=bist)
Memory faults, run faults                 50 of 50 reported    passes on RTL and
                                                               both netlists from
                                                               four starts
BIST port stimulus                        every pass complete  passes on RTL and
                                                               both netlists (runs
                                                               bist and faults)
BIST defects planted by patch             9 of 9 caught        9 of 9 caught
Mutants caught                            27 of 30             27 of 30
Hand-off view checks                      pass (route-13)      not part of the run
========================================= ==================== ====================

The figures that the release run does not measure come from the same build
through ``make signoff``'s own checks and hand-off checks (route-13), or
from the unit bench (latency), as the README's table says.

release-1.1: ellesmere_rect 1.1
===============================

Release 1.1 is the design, flow and sign-off configuration of commit
c215bd6. The RTL (frozen at commit 9fbc22a), the constraints and the flow
are those of release 1.0. The changes are in the memory test's
verification: the fault list, the project's fault-injecting models of the
three macros, run faults, the five planted BIST defects of the sign-off
configuration, the mutants rerun and its pending row, and the allowed skew
between the core clock pins. The block is not signed off: the mutants item
stays open under a row whose reason starts with 'tool:', and a release run
fails on any open item.

The build
---------

The build is route-12, in a fresh clone of main with an empty build
folder. ``make gds THREADS=8`` ran at commit 47a0553 and took 7,215 s, on a
machine shared with the extra decks' run, the benches and a CI run. The
clone then came forward to commit c215bd6, which changes no file of the
flow, the RTL or the constraints, and ``make signoff THREADS=8
SIGNOFF_THREADS=8`` found every stage up to date by the stamps, so it ran
the sign-off, the own checks, their bad inputs, the open check's bad input,
the hand-off views with their checks and the clock-skew table (3,543 s,
exit status 0, the sign-off run about 1,800 s of it).

Stage times at eight threads:

======================== ========= ======================== =========
Stage                    Time      Stage                    Time
======================== ========= ======================== =========
Synthesis                39 s      Detailed route           2,419 s
Floorplan                6 s       Extraction (each)        29-34 s
Grid                     17 s      Repair round one         2,524 s
Global placement         36 s      Repair round two         495 s
Scan stitching           3 s       Useful skew              641 s
Resize                   349 s     Trunks                   26 s
Detailed placement       10 s      Final                    71 s
Clock tree               297 s     Stream-out               13 s
Global route             89 s
======================== ========= ======================== =========

The layout is route-11's (release 1.0): 6_final.odb, 6_final.v, 6_final.def,
1_synth.v and 4_4_place.odb are byte for byte the same, the SPEF differs
only in its date line, and the GDS only in its library and structure
header dates (282 of 10,868,355 records, all BGNLIB or BGNSTR).

Verdicts
--------

=========================================== ========================================
Run                                         Verdict
=========================================== ========================================
``make signoff``: sign-off                  SIGNOFF OPEN: 30 passed; open: mutants;
                                            not applicable: frozen, rebuilt, levels
``make signoff``: own checks                supply EM, clock trunks, scan shift and
                                            four-state pass, and each fails on its
                                            bad input
``make signoff``: hand-off views            LEF, GDS, netlists and Liberty at three
                                            corners pass, each check fails on its
                                            broken copy, and the open check fails on
                                            the cut tck port
``make signoff``: clock skew                late 0.382, 0.229, 0.138 ns and early
                                            0.374, 0.217, 0.133 ns (slow, typical,
                                            fast), as on route-11
``signoff run --record`` (signoff-11)       SIGNOFF OPEN: 29 passed; open: mutants;
                                            not applicable: frozen, rebuilt,
                                            levels, record
``signoff run --release``                   SIGNOFF FAIL: 30 passed; failed:
                                            mutants; not applicable: frozen,
                                            rebuilt, levels
=========================================== ========================================

Against signoff-10 (release 1.0), the sign-off run of ``make signoff``
gave all 130 figures the same but the RTL simulation time (37.7 s against
23.6 s, with run faults added and the machine loaded). The faults check,
which had nothing to judge in release 1.0, catches each of its five planted
defects. The mutants item gives 24 of 30 with the same survivors as
mutants-3 (control draw 18 of 20).

The recorded run (signoff-11, ``-j 5``, 2,768 s) rewrote
``runs/signoff.csv`` with the same values as release 1.0's, so the file is
unchanged. A first attempt, started beside ``make signoff``'s own sign-off
run and the release run, was killed by the kernel's out-of-memory handler
after 1,554 s and was started again once ``make signoff`` had finished.

The release run took 2,520 s at six cores on route-12's final database and
GDS, with the locked limits beside the clone. It passed the lock (2 of 2),
every slack item (66 of 66), the faults check (5 of 5, each planted defect
caught by run faults) and the record check (18 of 18 figures within their
bounds of ``runs/signoff.csv``). Under the release bars an open item fails,
so the mutants item, 24 of 30 in the draw over all modules against 26
(control draw 18 of 20), fails. Its pending row's reason starts with
'tool:' (runs mutants-1, mutants-2 and mutants-3). The release run leaves
the kit's extra DRC decks out above 10,000 cells, and the density rules
were not run. Run decks-1 read the extra decks outside sign-off.

In the release run the bench's twelve runs took 40.7 s of RTL simulation
time, with two other sign-off runs on the machine. One after another on an
idle machine they take 35.6 s.

The README's targets against this run
-------------------------------------

Every figure of the README's targets table, as the release run measured it.

========================================= ==================== ====================
Target (README)                           README (signoff-11)  Release run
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
Scan chain length                         535 (route-12)       not measured by
                                                               sign-off
Power at typical, workload                89.1 mW              89.1 mW
Static IR drop, VDD / VSS                 0.32% / 0.36%        0.32% / 0.36%
Tap current at 1.25 times                 11.9 to 18.1 mA      own check, not part
                                          (own checks)         of the run
Supply EM, worst share                    0.81 (own checks)    own check, not part
                                                               of the run
Clock trunk width                         2.00 x (own checks)  own check, not part
                                                               of the run
Global-route overflow                     0 (route-12)         not measured by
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
BIST defects planted by patch             5 of 5 caught        5 of 5 caught
Mutants caught                            24 of 30             24 of 30 (fails
                                                               under the release
                                                               bars)
Hand-off view checks                      pass (route-12)      not part of the run
========================================= ==================== ====================

The figures that the release run does not measure come from the same build
through ``make signoff``'s own checks and hand-off checks (route-12), or
from the unit bench (latency), as the README's table says.

monitor-1: the BIST port monitor on the RTL and both netlists
=============================================================

Until this run the bench judged the memory BIST only through the fail
bits, and only where run faults put a fault (review row M3). The project's
macro models now hold a monitor of the BIST port that checks every access
of every pass against the sequence of the design specification (Test, BIST
port monitor). The RTL, constraints and flow are unchanged.

The monitor's own bench
-----------------------

``make lockstep`` at commit 277c630: the lockstep results are as before
(0 mismatches, Icarus 20,000 cycles a macro, Verilator 100,000), and the
monitor's 24 cases go as they must. The four good cases pass under both
simulators, and every bad case fails on the deviation it must give::

    sram checks: monitor bit_flip fails under verilator and icarus, ... checkerboard M0 write at address 0, written word differs in bits 0x000000000020 ...
    sram checks: monitor order fails under verilator and icarus, ... solid M4 expected read at address 511, seen read at address 0
    sram checks: monitor guard_fall fails under verilator and icarus, ... A_BIST_MEN at 1 at the edge before the fall of A_BIST_EN, ...
    sram checks: monitor x_enable_idle fails under icarus, ... A_BIST_EN at x outside a window

The cases with unknown values run under Icarus alone, because Verilator is
two-state. ``make lockstep-broken`` still fails on every broken copy.

Patches
-------

The four stimulus patches were applied to copies of commit bb15eb1 (no
monitor) and of the tree of commit 277c630, and runs bist and faults were
built as sign-off builds them (Verilator, seed 1):

============================== ============================== ================================
Patch                          Without the monitor            With the monitor
============================== ============================== ================================
``checkerboard_bit_flipped``   bist and faults pass           both fail: checkerboard M0
                                                              write at address 0, bit 5 of the
                                                              previous-row macro
``m4_upward``                  bist and faults pass           both fail: solid M4 expected
                                                              read at address 255, seen at 0
``no_last_element``            bist and faults pass           both fail: window ended with no
                                                              core reset declared
``shallow_short_range``        bist passes, faults misses     both fail: solid M0 expected
                               macros 0 and 1 in three passes write at address 128
============================== ============================== ================================

Sign-off
--------

``signoff run signoff/ellesmere_rect.toml --only
lock,design,bench,coverage,faults,gatesim -j 4 --out build/signoff/mon1``
on the tree of commit 277c630, with the netlists of route-12 (the same
layout as route-13, byte for byte): lock, design, bench 17 of 17, coverage
7 of 7, gatesim 24 of 24 and faults 9 of 9 pass. The faults check took
1,102 s.

Every gate simulation log of runs bist and faults shows the monitors'
lines. On the synthesized and the final netlist, from three random starts
and from all ones, each bist run gives 16 complete passes, 24 windows
without an access (unselected macros), 10 windows ended early under the
declared mid-pass reset, no window before arming and no deviation, and each
faults run 50 complete passes::

    sram monitor: ellesmere_rect_tb.dut.u_front_end.u_height_stage.u_sram.u_macro window 0: complete, M0 to M5 over solid and checkerboard, 5120 accesses
    sram monitor: ellesmere_rect_tb.dut.u_back_end.g_lane[0].u_line_cache.g_bank[0].u_sram.u_macro window 0: complete, M0 to M5 over solid and checkerboard, 10240 accesses
    sram monitor: ellesmere_rect_tb.dut.u_front_end.u_height_stage.u_sram.u_macro window 2: ended early under a declared core reset in solid M2 at address 214, 1197 accesses
    [...] test=bist: port monitors saw 16 complete passes, 24 idle windows, 10 ended early, 0 not judged, 0 deviations

The bench compares these counts with the macros that each run selects, so
a monitor that did not run, or a pass that it did not see whole, fails the
run.

Bench time
----------

On an idle machine sign-off counted 41 s for the twelve runs before the
monitor and 42 s with it. The figures from one run after another and from
single runs pinned to a core overlap (design specification, BIST port
monitor), so the monitor's cost is below the machine's spread and nothing
was changed to make up for it.

Not checked
-----------

The monitor does not judge read data, the collar's compare or the fail
flags (run faults and the nine patches do), A_BIST_DIN and A_BIST_BM at
reads, or anything between clock edges. Unknown values are seen only in
the Icarus cases of its own bench. The mid-pass reset of run bist is the
only place where the real design ends a window early.

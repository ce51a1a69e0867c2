Route-18: the BIST start order and handshake mended, and the tree stage's far sinks
===================================================================================

Route-18 is the build of commit e236834: release 1.5's design with the BIST
start arbitration and request handshake mended, and the tree stage grouping
its lifted sinks by place and buffering far groups of registers. It was
built in a fresh clone with an empty build folder (``make gds``, 6,634 s in
its stages), brought forward to commit 0d40eb3, which changed only the
testbench, the bench list and documents, so that ``make gds`` then ran
nothing, and signed off there. Its first sign-off failed the electrical item
at one macro pin. A last routed stage was added for it (commit 3239d78),
make reran that stage and the three after it, and the recorded run
signoff-15 gave SIGNOFF PASS, 30 passed. The own checks and hand-off checks
pass on the same results.

.. image:: route-18.png
   :width: 480

The RTL change
--------------

Three faults of the BIST start were mended in the RTL (commit 252c120):

* The tile control tested a pending tile start first in every idle cycle,
  so a BIST request that waited behind one tile was passed by every START
  written after it. A flag now records a BIST request that arrived while no
  tile start was pending, and holds tile starts off until its grant.
* The TAP raised a request only while the core's acknowledge was low, and
  the core held the acknowledge until its run had ended, so a start raised
  during a run (after ``trst_n`` or a drop) was lost and MBIST_STATUS then
  reported the earlier run's done and fail bits. The TAP now raises the
  request whenever it is low, the core takes a request raised during a run
  at that run's end, and MBIST_STATUS reports neither busy nor done from a
  raise until the TAP has seen its request taken.
* The tck/clk exception's reason in the SDC named only synchronizers. It now
  names the select, inject and fail buses and what keeps them stable.

Run ``bist`` now ends with the start-order check and run ``jtag`` with the
restart check (the design item allows twelve bench runs). On commit
164c7b6's RTL both fail, run ``bist`` with ``tile B's first AR in cycle
72666, before the BIST windows ended in cycle 89573`` and run ``jtag`` with
``MBIST_CTRL captures 0x0ffc after the raise, expected start, inject and
select 0x0080``. On the mended RTL both pass: the BIST windows end 15,421
cycles after tile A's last beat and tile B's first AR follows 8 cycles
later, and after a raise during a run MBIST_STATUS reads done 15,434 (after
``trst_n``) and 15,493 (after start clear) cycles after the first run's end,
with the fail bit of the selected macro alone.

The coverage exclusion for the tile clear's wait now names that line alone
(``if (tags_clear) begin``), so the drain's wait at every tile end is
counted. CI at commit 0d40eb3 (1,458 s) gave lines 99.875% (1,599 of 1,601)
and branches 99.709% (686 of 688), and mutants 27 of 30 and 19 of 20.

Clock pin slew
--------------

Route-17 failed the clocks item on three pair-select registers at up to
168.87 ps at typical against 150 ps. On route-18's placed database the
tree stage of commit 252c120 showed the same kind of net in two forms, read
at typical on placement estimates with the stage's own database:

=============================================== ============ ===============
Net                                             Spread       Worst pin
=============================================== ============ ===============
``clock_lift_net_188892`` (one lift buffer for  450 um       96.8 ps
pair-select registers of banks 0 and 2)
``clknet_3_4_0__01795_`` (a small gated tree's  300 um       83.8 ps
buffer, six lane-0 address registers)
=============================================== ============ ===============

The lift step had put every sink of a branch net under one buffer, wherever
they lay, and small gated trees left some buffers far from their
registers. The stage now lifts sinks in groups of at most 8 within 60 um,
and gives a group of registers whose middle lies more than 150 um from its
driver a buffer in that middle. A first trial that included clock gates in
the distance rule buffered 53 groups and left the lane gate's 1,494
registers 0.231 ns late against the root registers, because the top gates
lie far apart by design. With gates left out, the stage made 50 lift groups
and 28 far groups, the worst register clock pin read 59.6 ps, the lane gate
branch stood at +0.025 ns, and the stage ended at +0.10 ns setup and +0.06
ns hold with 475 hold buffers (576 before). Signoff-15 reads the worst
register clock pin at 56.4 ps at typical in every mode
(``u_front_end.u_prev_row.u_sram.u_collar.expect_read_q[0]``), against
168.87 ps on route-17 and 73 ps on route-16.

Verdicts
--------

=============================================== ==================================
Run                                             Verdict
=============================================== ==================================
``signoff run --record`` at 0d40eb3 (1,707 s)   SIGNOFF FAIL: 29 passed; failed:
                                                electrical (33 of 37)
``signoff run --record`` at 3239d78,            SIGNOFF PASS: 30 passed; not
signoff-15 (1,759 s)                            applicable: frozen, rebuilt,
                                                levels, record
Own checks, their bad inputs, the open check's  pass (1,039 s)
bad input, hand-off views and checks,
clock-skew table, at 3239d78
``make macro-power`` at 3239d78                 77.745 mW, IR 0.32%, supply EM pass
CI (``.ci/run``, empty HOME) at 3239d78         pass, 1,153 s
``signoff run`` at f6737a0 (record compared)    SIGNOFF PASS: 31 passed (record
                                                18 of 18), 1,995 s
CI at f6737a0                                   pass, 1,217 s
=============================================== ==================================

The sign-off steps of ``make signoff`` were run by hand, the sign-off run
with ``--record`` in place of the plain run, because the record check
compares with ``runs/signoff.csv``, which held release 1.4's figures.
``--release`` was not run.

The first run's electrical item read
``u_back_end.g_lane[1].u_line_cache.g_bank[2].u_sram.u_macro/A_BIST_ADDR[5]``
at 0.6114 ns against its Liberty limit of 0.5952 ns at slow, in every mode.
Its driver, the collar register ``macro_bist_address[5]``
(sg13g2_sdfrbpq_1), sits 20 um from the pin and also drives the next scan
flop, ``capture_q[5]``, 194 um away. The flow's second round listed the
pin (0.61 against 0.60) and repair_design left it, and the third round
repairs hold alone. The new stage (``flow/limits.tcl``, design
specification, Floorplan) resized that register to sg13g2_sdfrbpq_2 and
``fanout3160``, which drove A_BIST_DIN of a lane-1 bank-1 macro at 0.586 ns,
to sg13g2_buf_2, and routed 13 nets again with no violation. Signoff-15's
worst slew at a limit is A_BIST_DIN[31] of the same macro at 0.5583 ns
against 0.5952 ns. Otherwise the two runs differ by 3.6 um2 of cell area,
0.0001 mW of power and a few um of wire.

Figures
-------

Route-17's figures are from its record, route-18's from signoff-15,
``scripts/power_tables.py`` on it and the own checks.

================================== ============ ============
Figure                             Route-17     Route-18
================================== ============ ============
Power (mW)                         58.164       58.621
Clock network (mW)                 15.110       15.547
Sequential (mW)                    16.906       16.908
Combinational (mW)                 8.202        8.220
Macros (mW)                        17.946       17.946
MBIST collars (mW)                 0.130        0.175
MBIST controller (mW)              0.196        0.179
Cell area (um2)                    1,037,784    1,041,056
Hold buffers                       558          625
Spare cells (groups, um2)          39, 5,024    42, 5,411
Setup slack, every mode (ns)       +0.213       +0.215
Hold slack, every mode (ns)        +0.063       +0.061
Clock pin slew, typ (ps)           168.87       56.41
Static IR drop, worst (%)          0.29         0.28
Supply EM, worst share             0.71         0.76
Taps at 1.25 times workload (mA)   9.27-11.25   9.30-11.33
Clock trunks, worst share          n/a          0.083
Utilization (sign-off)             56.7%        56.8%
Placed cells                       63,602       63,679
Synthesized cells                  51,413       51,421
Longest scan chain (flops)         n/a          537
================================== ============ ============

With every macro access counted (``make macro-power``) route-18 draws
77.745 mW (sign-off's power and IR items rerun with each macro's clock
energy from the enables' joint states, 19.064 mW added over the ten
macros). IR is then 0.32%, supply EM passes with the worst share at 0.72
(VDD Metal1), and the taps carry 10.66 to 15.70 mA at 1.25 times that
workload. Release 1.4 drew 84.5 mW by the same measure (route-16).

The hold buffers came from the tree stage (475), the global route (95) and
the first two repair rounds (54 and 1). The useful-skew stage put 25
buffers ahead of 20 registers (23 ahead of 18 in its first pass, 2 in its
second), and every register that it tried met its target. The tree stage's
far-group buffers are counted with the clock-tree buffers.

Mutants: 27 of 30 of the draw over all modules (survivors 12, 16 and 22)
and 19 of 20 of the control draw (survivor 95); the bars are 26 and 14.
The survivors are those of route-17 under new numbers: an output packer
reset term, a saturation constant of PERF_BUSY, the front end's busy flag
from the tile start, and a row-tag reset value. Sign-off's faults check
caught all 14 patches, the bench took 62.5 s of RTL simulation for its
twelve runs (sign-off notes over 40 s), and coverage is 99.875% of lines
and 99.709% of branches.

Not run
-------

The kit's extra DRC decks (about 4.5 hours, run decks-1) and its density
rules were not run on route-18. ``--release`` was not run, so this build is
signed off and not released. The integration notes' clock arrival and
skew tables, and their hold-buffer and scan figures, still give route-16's
figures where they name route-16.


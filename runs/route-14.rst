route-14: first build of the power and area changes
===================================================

route-14 is ``make gds`` and ``make signoff`` at eight threads in a fresh
clone of commit 4cd0ac5 with an empty build folder. Against route-13
(release 1.2) it has the line cache read by need with its capture registers
clocked only after a read, test_mode static in the flow's constraints, tie
cells shared by up to eight pins, the clock tree's root buffer at
sg13g2_buf_8, and the flow's timing on the standard-cell Liberty that
sign-off reads (run timing-1), with repair margins at the release's slack
targets. The flow took 9,160 s to GDS, of which detailed routing took
3,172 s and the two repair rounds 2,589 and 1,238 s.

.. image:: route-14.png
   :width: 600

The picture is the routed GDS from ``make route-image``. The floorplan and
macro places are route-13's.

Sign-off
--------

``make signoff`` gave SIGNOFF FAIL, with 28 checks passed:

* goals: an error on the setup and hold goals, whose formulas had taken the
  names of sign-off's own figures setup_slack_ns and hold_slack_ns. The
  goals now bound those figures directly (commit 367e972). Power and cell
  area passed their goals.
* record: power, cell area and the count of excepted endpoints moved from
  ``runs/signoff.csv`` by more than the 2% allowed, as expected of a change
  that has not been recorded.
* mutants: open, 25 of 30 under its pending row (two survivors in the
  capture clock gates, see the README).

Every other check passed, among them slack (66 of 66), electrical, power,
IR, routing, antenna, DRC, LVS, equivalence, gate simulation, coverage and
faults (9 of 9). Of the own checks, supply EM, scan shift and four-state
passed, and the clock-trunk check failed (below). The hand-off view checks
passed, each bad input failed as it must, and ``make clock-skew`` found
sign-off's worst slacks in every mode and corner. ``make signoff`` took
4,638 s and exited with status 1.

================================ ============ ============ ============
Figure                           Release 1.2  route-14     Target 1.3
================================ ============ ============ ============
Power at typical, workload       89.06 mW     64.95 mW     75.7 mW
Cell area                        1,103,297    1,033,426    1,048,000
                                 um2          um2          um2
Setup slack, every mode, slow    +0.194 ns    +0.115 ns    0.193 ns
Hold slack, every mode           +0.048 ns    +0.029 ns    0.047 ns
Placed cells                     70,949       63,282
Utilization (sign-off)           58.3%        56.6%
Static IR drop                   0.36%        0.31%        1.6%
Tap current at 1.25 times        11.9 to      10.3 to      22 mA
                                 18.1 mA      12.5 mA
Supply EM, worst layer           0.81 (VDD    0.63 (VSS    1.00
                                 Metal1)      Metal1)
RTL bench time (sign-off)        40.8 s       47.1 s       40 s advice
================================ ============ ============ ============

Power and cell area meet their targets with margin, and the power and area
record (power-2) splits both by group, unit and kind. Setup and hold miss.
The bench time is from a machine that was running a flow trial beside the
sign-off run.

Timing misses
-------------

Setup misses at ``g_lane[1].u_lane.queue[1][110]`` (+0.115 ns), whose data
comes from the edge walker's ``active`` register through a span
generator. The repair rounds had closed it in their own view (the second
round ended at +0.189 ns with one endpoint under its 0.21 ns margin), and
each round's routes took it back: after the second round's route the skew
stage read 274 endpoints under the margin, and it tries at most 32
registers. Hold misses at ``u_divider_u.partial_minus_q[17]`` (+0.029 ns),
one of the 31 registers that the skew stage put clock buffers ahead of. The
stage timed the new buffers' nets without wires and kept the register at
+0.062 ns of hold, and the routed nets took 33 ps of it.

Two trials of a third repair round after the skew stage (flow stage
``eco3``) ran on copies of route-14's skew-stage database, each followed by
sign-off's slack check alone:

========================================== ========= ========= ============
Third round                                Setup     Hold      Nets routed
========================================== ========= ========= ============
None (route-14)                            +0.115 ns +0.029 ns
Setup and hold repair                      +0.036 ns +0.060 ns 203
Hold repair only                           +0.115 ns +0.060 ns 30
========================================== ========= ========= ============

With setup repair as well, the round resized 13 cells, and their nets,
routed again, took lane 0's line-cache select path
(``capture_word_parity`` to ``u_bilinear.select_down[7]``) from +0.26 ns to
+0.036 ns. The flow now keeps the hold-only round (commit e3e0e96).
Setup remains short of the target, and the next build has to close the
select path and the walker's span path with margin before the repair
rounds, rather than rely on them.

Clock trunks
------------

The trunk stage left two Metal2 pieces of ``clk`` and two of ``tck`` at the
default width, because a neighbouring signal wire stood 0.18 um away where
the wider piece needs 0.21 and 0.24 um (``6_3_trunks.txt``). The trunk
check failed on these four pieces, at 7.4% of the derated current limit.
The stage has no way yet to move a neighbour out of the way, and route-13
had no such conflict.

Not checked
-----------

* ``--record`` and ``--release`` were not run on route-14, because its
  timing misses the targets.
* The trials of the third round were judged by sign-off's slack check
  alone, not by a whole sign-off run.
* The integration notes keep release 1.2's figures.

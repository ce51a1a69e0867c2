Route-26: the first build through the antenna stage
===================================================

Route-26 is the build of commit 6cca5b7 in a fresh clone with an empty
build folder (``make gds THREADS=8``), started with nothing else running on
the machine. During its useful-skew stage the clone was brought forward to
commit 444ab84, which changes only ``flow/antenna_mend.tcl``, a file that
only the antenna stage reads; the stage had not yet run, so every stage
ran on 444ab84's files. Its recorded sign-off run signoff-18 fails
the goals item alone, on setup slack (+0.187 ns against 0.193 ns), so
route-26 is not signed off; every other check and goal passes, and so do
the own checks and the hand-off checks on its results.

The build
---------

Stage times at eight threads, in seconds:

=================================== ========
Stage                               Time (s)
=================================== ========
Synthesis to detailed placement     1,131
(with the repair after placement)
Clock trees                         504
Global route                        440
Detailed route                      4,591
First routed repair round           2,755
Second routed repair round          994
Useful skew, first and second pass  1,071, 179
Third repair round (hold)           916
Limits stage, first and second run  1,507, 783
Clock trunks                        29
Antenna stage (one round)           1,232
Final stage and GDS                 101, 23
=================================== ========

The extraction before each round took 32 to 52 s more. Up to the global
route the stages gave route-22's and route-25's figures exactly: 523 hold
buffers and 304 buffers in the tree stage, 3,763 macro-pin diodes with the
farthest 44.3 um from its pin, and no overflow. The detailed route had
32,963 violations after its first pass, 13,372 after its third, 743 after
its fourth and none at its end; route-22's took 1,966 s and route-25's
4,799 s. The useful-skew stage met its target at all 10 registers that it
tried in its first pass and left the output-packer registers on port
paths. At the start of the third round the flow's timing read +0.21 ns
setup and +0.05 ns hold.

The stages took 16,099 s in all (06:30 to 11:03 by the clock). The first
limits run resized 17 drivers, those within 5% of Liberty's limits and 3
buffers on paths under the setup target, gave 81 macro pins and gates a diode again
(63 reused, 18 new) and routed ``tie_shared_net_76`` again from no wire,
the one net that its extraction split, as on route-23. The second run
read +0.19 ns setup in the flow's timing, resized 6 more drivers (4
buffers on paths under the target among them), mended
no diode and found no split net. 84 diodes are left serving no pin of
their own net, and the final stage found all 3,757 macro pins and driven
gates with a diode within 50 um.

The antenna stage's first round streamed the trunk stage's database out
and ran the GDS check on it in 1,214 s: no gate over the rule, so the
stage passed its input on unchanged and added no diode.

Sign-off
--------

Recorded run signoff-18 (``signoff run signoff/ellesmere_rect.toml -j 8
--record``, about 65 minutes beside the own checks): SIGNOFF FAIL, 29 passed;
failed: goals; not applicable: frozen, rebuilt, levels and record (the
record item wrote ``runs/signoff.csv`` and compared nothing). The goals
item passed seven of its eight figures and failed setup:

================================= ============== ============
Figure                            Goal           Route-26
================================= ============== ============
Power at typical, workload        at most 61.0   58.01 mW
Cell area                         at most        1,048,257 um2
                                  1,054,000
Setup slack, every mode, corner   at least 0.193 +0.187 ns
Hold slack, every mode, corner    at least 0.047 +0.064 ns
================================= ============== ============

The four endpoints under the setup goal, all at slow and in modes func,
bist and jtag, are output-packer registers on paths from the
``m_axis_tready`` port: ``m_axis_tdata[61]`` (+0.187 ns), ``[41]``
(+0.188), ``[36]`` (+0.189) and ``[43]`` (+0.1925). The worst path runs
from the port's input delay (4.2 ns after a height-stage register's
clock) through the port buffer, the packer's accept logic (a nand2, two
rebuffers, an xnor2, a nand3, a nor2, a nor3) and three fanout buffers of
the packer's load enable to the register's D pin, 2.95 ns of logic. The
first limits run sized up the three drive-1 rebuffers on it, where the
flow's timing read +0.207 ns; on its second run the flow's timing no
longer put the path under the 0.21 ns target. Sign-off reads it over 20 ps
worse than the flow does, and the useful-skew stage leaves registers on
port paths alone, so nothing in the flow moved it further. The miss stands
in ``signoff/pending``; the goal is not eased.

Other sign-off figures: clock pin slew 58.4 ps at typical; 37 of 37
electrical items; static IR drop VDD 0.24% and VSS 0.28%; LVS 12 of 12;
DRC none; coverage 99.88% of lines and 99.71% of branches; 14 of 14
planted BIST defects caught; mutants 27 of 30 (survivors 12, 16 and 22)
and 19 of 20 in the control draw (survivor 95); gate simulation, memory
BIST on the final netlist among it, 24 of 24; 49,795 cells without
buffers and ties, 67,634 placed.

Own checks and hand-off
-----------------------

Run on route-26's results as ``make signoff`` runs them, after or beside
the recorded sign-off:

* ``make antenna-gds`` at four threads (2,063 s): pass, no gate over the
  rule.
* Supply EM (``make supply-em``): pass. Worst VSS Metal1 at 0.63 of the derated limit, VDD
  Metal1 0.57, vias at most 0.16, other layers at most 0.29; taps 9.25 to
  11.19 mA against 22 mA; 58.00 mW at 1.25 times.
* Clock trunks: pass, every trunk at 2.00 times minimum width, current at
  most 8.4% of the derated limit (clk).
* Scan shift: pass, 14 chains of 503 to 537 flops, each returning its
  pattern after exactly its length; four-state: pass.
* Bad inputs (``own-checks-broken``, ``check-opens-broken``): each failed
  as it must.
* Hand-off views and their checks (``make handoff handoff-broken``, 1,095
  s, run after the sign-off had written its report): pass. The abstract
  against the database and the pin file, the GDS's layers, both netlists
  against sign-off's and the Liberty models at three corners against flat
  port timing; each broken view failed as it must.
* Clock-skew table (``make clock-skew``): pass; between the core clock
  pins 0.557 ns late and 0.316 ns early at slow, 0.334 and 0.184 ns at
  typical, 0.194 and 0.118 ns at fast.

Not run
-------

``make macro-power``, the kit's extra DRC decks, the density rules and
``--release``. Route-26 was not rebuilt a second time.


Trial of the antenna stage on the detailed route
------------------------------------------------

While the build ran its repair rounds, the stage's scripts were run by
hand in a scratch folder on route-26's detailed-route database, before any
routed repair, at six threads:

* The GDS check (1,259 s) marked 114 gates (87 on Metal4, 13 on Metal3,
  12 on Metal2 and 2 on Metal5) on 54 cells, at ratios from 201.6 to
  541.4. 29 of the cells are channel-feed buffers, 12 are registers (six
  of them row-loader write-data registers) and one is the clock pad buffer
  of ``s_axil_aclk``; 31 lie between x = 790 and 841 um. The router's
  check had passed them all.
* ``flow/antenna_mend.tcl`` at commit 6cca5b7 stopped at the second mark:
  it found each mark's cell while adding diodes, and the diodes that it
  had just put on the first cell lay under that cell's next mark. Commit
  444ab84 finds every mark's cell first and mends each cell once.
* With 444ab84 the mend put 106 diodes on the input nets of the 54 cells
  and routed 123 nets again, the router's antenna repair left none over
  its rule, the open check found no open net, and the trunk stage widened
  all 20 trunk paths again. The mend then failed its own check of the
  macro-pin diodes (23 pins or gates without a diode on their net),
  which is right for this input: the limits stage, which mends those
  diodes, runs after it. For the rest of the trial a copy of the mend in
  the scratch folder reported that check instead of failing on it.
* The next round's GDS check (1,117 s) marked 5 gates on two cells: the
  clock pad buffer of ``s_axil_aclk`` again, now at 201.9 on Metal2 (284.4
  on Metal3 before its diode), and one cell that round 1 had not marked,
  at 200.3 on Metal4, whose net the mend's reroute had changed. In the
  stage this round would mend them and a third would check the result;
  the trial stopped here. The pad buffer's mark shows that a diode beside
  a marked gate does not clear it where the route reaches the diode only
  above the marked layer.

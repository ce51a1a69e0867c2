Route-22: area recovered at the tree stage and ties shared in bands
===================================================================

Route-22 is the build of commit e9b439c in a fresh clone with an empty build
folder (``make gds THREADS=8``). It is the first build with the tree
stage's area recovery and the repair stage's tie sharing in bands. Its cell
area came under the goal, and its setup slack at the end of the flow did
not, so it was not signed off; route-23 is the same flow with one more rule
in the limits stage.

Where route-21's area was
-------------------------

Route-21 missed the cell-area goal by 9,130 um2 (1,063,130 um2 against
1,054,000 um2, signoff-16). Its cells, read from its final database
(masters' areas added up, fill cells left out, which gives sign-off's
figure), were largest in these groups:

=========================================== ======= ==========
Cells (instance names as repair gives them) Count   Area (um2)
=========================================== ======= ==========
sg13g2_buf_1 fanout buffers                 4,720   34,256
sg13g2_buf_8 wire buffers                   927     21,865
sg13g2_antennanp at macro pins and gates    3,764   20,488
sg13g2_buf_8 channel feeds                  516     12,171
sg13g2_dlygate4sd3_1 hold buffers           617     10,075
sg13g2_tiehi shared ties                    1,356   9,841
sg13g2_buf_4 and sg13g2_buf_2 wire buffers  1,195   14,036
=========================================== ======= ==========

By stage, route-21's cells grew from 857,656 um2 after the spare cells to
970,428 um2 after the repair after placement, 1,034,720 um2 after the tree
stage, 1,060,695 um2 after the global route (the diodes among it) and
1,063,130 um2 at the end. The 1,356 ties served 8,682 pins, where the
fanout limit of 8 allows 1,086.

Trials on route-21's tree database
----------------------------------

Scripts run by hand in a scratch folder on route-21's ``5_cts.odb`` at the
flow's two corners and placement estimates, four threads:

========================================================= ============ =====================
Trial                                                     Cells (um2)  Setup, hold (ns)
========================================================= ============ =====================
Route-21's tree stage, as built                           1,034,720    +0.02, +0.06
``repair_timing -recover_power 100``                      1,022,997    +0.01, n/a
then ``repair_design`` (20% margins), setup repair at     1,025,072    +0.20, +0.06
0.20 ns and hold repair at 0.06 ns
The same with ``-recover_power 40``                       1,036,353    +0.17, +0.06
========================================================= ============ =====================

The recovery at 100% resized 2,641 cells. Its largest changes, after the
repair that followed, were 534 wire buffers from sg13g2_buf_8 to
sg13g2_buf_2, 231 wire buffers from sg13g2_buf_4 to sg13g2_buf_1, 343
registers from sg13g2_sdfrbpq_2 to sg13g2_sdfrbpq_1 and 157 sg13g2_nand2_2
to sg13g2_nand2_1. It also turned 135 buffers into sg13g2_dlygate4sd3_1,
which is larger than sg13g2_buf_2, so the flow keeps the delay cells out of
the recovery. At 40% it resized 97 cells and the repair after it added more
than it took off. The setup option that was passed to the recovery
(0.3 and 0.6 ns in two trials) changed nothing in its result.

The build
---------

Stage times 6,280 s at eight threads, 1,966 s of them the detailed route.
``make`` was stopped by mistake during the detailed route; the router went
on to the end and wrote its database, and ``make gds`` was started again
and went on from there, so no stage ran twice. A second build of e9b439c in
the checkout's build folder, which reused route-21's stages up to the
spare cells (their inputs had not changed), ran alongside it to the
detailed route and gave the same counts and slacks in the repair, tree and
global-route stages; it was then stopped.

=============================== ============ ============
Figure                          Route-21     Route-22
=============================== ============ ============
Shared ties                     1,356        1,136
Cells after the repair (um2)    970,428      968,803
Cells after the tree (um2)      1,034,720    1,021,863
Hold buffers of the tree stage  475          523
Cells after global route (um2)  1,060,695    1,045,846
Global-route overflow           0            0
Cells at the end (um2)          1,063,130    1,048,271
Setup at the start of limits2   +0.21 ns     +0.17 ns
(flow's timing, slow)
=============================== ============ ============

At the tree stage the recovery resized 2,643 cells, ``repair_design`` then
resized 983 and added 304 buffers, and the stage ended at +0.14 ns setup
and +0.06 ns hold on placement estimates. The global-route stage placed
3,763 diodes (2,644 at macro inputs, 1,119 at driven gates), the detailed
route ended with no violation, and the limits stage gave 75 pins and gates
a diode again (56 reused, 19 new), leaving 86 diodes that serve no pin of
their own net. The final stage found all 3,756 macro pins and driven gates
with a diode within 50 um.

Setup
-----

The useful-skew stage met its target at all 19 registers that it tried and
left 13 output-packer registers (``entry[3][*]``) that lie on port paths.
The flow's timing at slow then read +0.173 ns at
``u_back_end.u_output_packer.entry[3][34]`` (a scratch reading on the
limits2 database with its extracted routes), from ``m_axis_tready``
through the port buffer, eight gates and buffers, two sg13g2_buf_1 fanout
buffers (0.39 and 0.49 ns, driving 5 and 8 loads) and the register's input
gate. The second
routed round had stopped at the same paths with RSZ-0062 (+0.167 ns
against its 0.21 ns target), and the third round repairs hold alone. On
route-21 the flow read +0.21 ns there and sign-off +0.208 ns, so
route-22 would miss the setup goal of 0.193 ns. Its sign-off was stopped
after lock, design, size, structure, bench, placement and grid had
passed, and no own check was run on it.

Sizing the five sg13g2_buf_1 on the worst paths (four fanout buffers and
one rebuffer) to sg13g2_buf_2 on route-22's extracted routes, by hand in
a scratch folder, read +0.442 ns at that register and +0.216 ns for the
block, with hold unchanged at +0.060 ns. Commit aa368b7 puts that rule
into the limits stage (route-23).

CI (``.ci/run``, empty HOME) at e9b439c: pass, 1,438 s.

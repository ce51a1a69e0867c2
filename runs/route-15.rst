route-15: timing repair at the global route
===========================================

route-15 is the build of release 1.3. Against route-14 it repairs setup and
hold on the global route's parasitics before the detailed route, and the
clock-trunk stage routes a blocking signal net again instead of leaving a
trunk piece tapered. Beside it, a build of the flow without the repair at
the global route ran from a fresh clone of commit 698797d, and was stopped
at the skew stage once the comparison below was clear.

Both builds began in fresh clones with empty build folders, at eight
threads. route-15's clone was made at commit 860ebc2 (branch of 698797d
with the global route's repair) and came forward during detailed routing to
commit 98d1de8, whose only flow change is the trunk stage, and before
``make signoff`` to commit dbe48c3, which changes documents only. Every
stage before the trunk stage has the same inputs at all three commits, and
the stamps are taken from file contents, so the build is the one that a
clean build of dbe48c3 makes.

Cause
-----

route-14's clock-tree stage ended at +0.07 ns setup on placement estimates,
and its global route read -1.08 ns (TNS -60 ns). The flow did not repair
there, so every miss went to the repair rounds on the routed block, whose
buffers and resized cells are sized before their nets are routed again. Each
round's routes then took back part of its gain, and after the second round
274 endpoints were under the 0.21 ns margin, more than the skew stage's 32
registers.

The global route's repair uses the same margins as the routed rounds (setup
0.21 ns, hold 0.06 ns) and the router then replaces the guides of the
changed nets before the detailed route.

Slack through the flow
----------------------

Worst setup and hold at the start of each stage, from the stage logs
(flow timing, which agrees with sign-off's, run timing-1), and the
endpoints under the skew stage's 0.21 ns target:

================================== ======================== ========================
Point in the flow                  Without repair at the    route-15
                                   global route
================================== ======================== ========================
Global route                       -1.08 / -0.18 ns,        -1.08 / -0.18 ns, then
                                   TNS -64.1 ns             +0.09 / +0.01 ns after
                                                            its repair
Detailed route, extracted          -1.30 / -0.17 ns,        -0.49 / -0.02 ns,
                                   TNS -91.7 ns             TNS -6.6 ns
After the first round's route      -0.51 / +0.02 ns         -0.29 / +0.06 ns
After the second round's route     +0.05 / +0.06 ns,        +0.12 / +0.06 ns,
                                   74 endpoints under 0.21  14 endpoints under 0.21
After the skew stage's route       stopped                  +0.20 / +0.06 ns
================================== ======================== ========================

The repair at the global route resized 169 cells and added 42 buffers and 5
hold buffers, and the stage took 292 s against 100 s. The first routed round
then routed 1,657 nets again instead of 2,766, and the second 198 instead of
542. The skew stage put 15 buffers ahead of 13 registers (row-tag and
bilinear select registers and one divider register), and its route lost no
setup. The third round added 2 hold buffers and routed 10 nets.

The row-tag register ``tag_row[49]`` kept its clock, because one skew buffer
would have left its scan input 0.042 ns of hold against the stage's 0.06 ns
margin.

Clock trunks
------------

The trunk stage found ``clk``'s two Metal2 pieces at (1344.48, 829.50)
blocked by the routed wire of ``_14004_``, as route-14's were by
``_13981_``. It widened both, routed the net again around the fixed trunks
and checked that no trunk wire changed.

.. image:: route-15.png
   :width: 600

The picture is the routed GDS from ``make route-image``.

Sign-off
--------

``make gds`` took 9,476 s, of which detailed routing took 3,393 s and the
three repair rounds 1,886, 1,163 and 503 s. ``make signoff`` then gave
SIGNOFF FAIL with 28 checks passed. The record failed on the moved
figures, as it must before ``--record``, and electrical failed on one pin:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_front_end.u_height_stage.u_sram.u_macro/A_DOUT[10] 64.72 fF (at most 64)

The same pin fails in the other three modes. The net runs about 330 um
from the macro to ``word_q[10]`` and the collar's compare gate, and route-14
had it at 60.14 fF. The flow's extractions gave it 59.2 fF of wire from the
first repair round's routes on, and its checks listed no capacitance
violation, so no round buffered it. Where the flow's view and sign-off's
part on this pin was not traced. It is listed in ``signoff/pending``.

Every other check passed, among them goals (8 of 8), slack (66 of 66),
faults (9 of 9), power, IR, DRC, LVS, equivalence and gate simulation, and
the mutants item stayed open under its pending row (25 of 30).

================================ ============ ============ ============ ============
Figure                           Release 1.2  route-14     route-15     Target 1.3
================================ ============ ============ ============ ============
Power at typical, workload       89.06 mW     64.95 mW     64.93 mW     75.7 mW
Cell area                        1,103,297    1,033,426    1,038,588    1,048,000
                                 um2          um2          um2          um2
Setup slack, every mode, slow    +0.194 ns    +0.115 ns    +0.199 ns    0.193 ns
Hold slack, every mode           +0.048 ns    +0.029 ns    +0.060 ns    0.047 ns
Placed cells                     70,949       63,282       63,575
Hold buffers (netlist)           1,723        1,188        1,523
Useful-skew buffers              62           63           15
================================ ============ ============ ============ ============

The worst setup endpoint is ``u_back_end.u_row_tags.tag_row[49]``
(+0.199 ns, from ``demand_row[0]``), the one register that the skew stage
left alone, and the worst hold is ``u_divider_u.partial_q[0]``'s scan input
in shift at fast (+0.060 ns).

Not checked
-----------

* The build without the repair at the global route was stopped at the
  skew stage, so its final figures were not measured.
* A trial that let the skew stage trade hold below its margin, for the
  third round to mend, was started on a copy of route-15's second-round
  database and stopped once route-15's own figures were known.

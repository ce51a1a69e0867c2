route-6: north-band macros against the north edge (trial)
=========================================================

The frozen RTL (commit 9fbc22a) with the flow of commit 7bf13c3 and two
changes: the two north-band macros stand against the north core edge
instead of in the middle of the band, and the pin file puts the ``m_axi_``
ports at 0.03 to 0.31 of the north edge and the ``m_axis_`` ports at 0.76 to
0.97, west and east of the macros. One ``make gds`` at six threads built it
from an empty folder in a copy of the repository, beside route-5. Sign-off
ran on it in part, as run signoff-6 (``--only
lock,slack,electrical,clocks,antenna,routing,power,ir``). The changes were
committed after the run, together with port buffering, which this run did
not have.

.. image:: route-6.png
   :width: 600

Why
---

route-5's worst setup path ends at A_DIN[25] of the height-stage macro
through a net from a gate placed above the macro, which the route takes
1,280 um round it. Its slowest clock pins (156 ps at typ) hang on a leaf
buffer of the divider's gated clock that sits north of the projection macro,
with its registers south of it. The AXI read ports above the height-stage
macro drew that logic north of it. With the macros at the edge and the
ports beside them, no cell can sit above a macro.

Result
------

A first look, by global routing of each placed database without a clock
tree (the placement-stage judge), gave setup -0.94 against -1.85 ns, and
15 pins over their slew limit against 106. The whole run:

========================================== ============== ==============
Figure                                     route-5        route-6
========================================== ============== ==============
Floorplan check                            10 of 10       10 of 10
Setup / hold after the tree (estimate)     -0.06 / -0.14  +0.02 / +0.05
Setup / hold at global route (estimate)    -2.10 / -0.41  -1.00 / -0.89
Global-route overflow                      24             24
Setup / hold before repair (extracted)     -3.07 / -0.44  -0.40 / -0.30
Setup TNS before repair                    -304.80 ns     -21.24 ns
Setup / hold after repair (estimate)       -0.07 / +0.05  +0.02 / +0.05
Nets routed again, hold buffers            7,281, 819     1,783, 201
Antenna nets left by the repair stage      0              1
Open nets, router violations               0, 0           0, 0
========================================== ============== ==============

Sign-off's figures on the two blocks:

========================== ================= =================
Figure                     signoff-4         signoff-6
========================== ================= =================
Setup, slow                -1.64 ns, 96 ends -0.18 ns, 55 ends
Hold, typ / fast           -0.10 / -0.20 ns  -0.04 / -0.08 ns
Clock pin slew, typ        156 ps            71 ps
A_DIN slew, slow           53 pins, 1.35 ns  58 pins, 1.36 ns
Ports without a buffer     127               149
Antenna nets               0                 1 (ratio 258)
Power, typ                 89.1 mW           88.6 mW
IR drop, VSS               0.42%             0.35%
========================== ================= =================

The clocks check passes every item on route-6, and fails only on the
pending row that no longer matches. The setup misses now sit in the
divider of the projection unit (``u_divider_u.carry_q[38]`` to
``sum_q[39]``). The A_DIN slew misses are unchanged in kind: they are the
fill write data of lane 0, bank 2 and lane 1, bank 3, whose routes go round
the columns. The hold misses are a channel's capture registers on the scan
path.

Trials beside it
----------------

* Channel feed buffers placed inside each channel at its spine end, and
  added to the channel's fence, kept the floorplan check's fence members
  in place, but the placement-stage judge read 27 misses at macro data pins
  against 25 without them (9 with sg13g2_buf_8 on large groups). The version
  in the spine had read 2, with four fence members pushed out. Neither is
  in the flow.
* ``buffer_ports -inputs -outputs`` before ``repair_design`` on route-5's
  scan database put 212 input and 157 output buffers in; afterwards only
  the clock ports and the ten constant outputs meet anything but a buffer,
  and setup after the placement repair stays at 0.00 ns. This is in the
  flow from the same commit as the floorplan change; no routed run has used
  it.

Not checked
-----------

signoff-6 ran eight checks only; drc, lvs, the bench, the own checks and the
rest have not read route-6. The antenna net that the repair stage left was
not traced. route-6 ran at six threads, so ``make`` at the default eight
will not repeat it exactly.

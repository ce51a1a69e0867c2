route-3: fill and BIST buses moved to the spine, routed to GDS
================================================================

The frozen RTL (commit 9fbc22a) with the outline of commit 1304fd7, rows
cut under the macros (commit 1c046e8), and the flow of commit 3ee59c7. Global
routing, detailed routing, the final stage and the GDS ran through ``make
gds`` at eight threads. Global placement, scan stitching, repair and detailed
placement (eight threads) and the clock stage (four) ran outside make with the committed scripts while they were being
changed, and their databases were then taken into make's folder; the
floorplan and detailed placement were rerun by make afterwards and gave the
same databases byte for byte. No ``make gds`` has yet run from a clean
folder in one go at one thread count.

.. image:: route-3.png
   :width: 600

The picture shows the routed metals, Metal1 to TopMetal1, in the kit's
layer colours.

Why
---

Run route-2's global route overflowed where the fill write data and the
BIST broadcast crossed the top macro of each column. A net trace of the
placed database (drivers found through buffers) gave the crossings from the
north band into the channels and macros: the row loader's 128 write-data
nets, each to the A_DIN pins of four macros, and the MBIST controller's 20
nets into each channel. Apart from one reset net, nothing else crossed. The specification's
floorplan already put the fill pipeline in the spine; the flow had left the
row loader and the MBIST controller in the north band. Both now belong to
the spine fence.

Placement
---------

The floorplan put 21,093 cells in the spine fence. Two placements failed before the one kept, both at the same
floorplan:

* Timing-driven global placement stopped in its own rebuffering with
  RSZ-2008 (wire step options empty, on one of its wire buffers), whether
  its resizer changes were kept or not.
* Routability-driven placement left the spine's cells unspread against the
  spine's top edge (its last inflation round went back to a snapshot at
  0.9 overflow), and detailed placement then failed (DPL-0017).

Global placement is now driven by density alone (0.60), and the resize
stage repairs after scan stitching: repair_design left setup at -4.42 ns,
and repair_timing brought it to 0.00 ns. Detailed placement with the
fences kept still failed: the legalizer emptied the middle of the spine
inside its fence and would have moved the spine's cells 130 um on average
(wirelength +144%). Without the fences it moves cells 3.4 um on average
(wirelength +5%), so the stage drops them before legalizing. Setup after
detailed placement: -0.11 ns (TNS -2.42 ns) at the slow corner.

Global-route trials
-------------------

Five congestion iterations on the placed database, before the clock tree:

============================= ==========
Layer adjustments             Overflow
============================= ==========
0.3, 0.3, 0.1 above           0
0.65, 0.5, 0.15 above         75
============================= ==========

Against 14,377 for the first setting on route-2's placement.

Clock trees
-----------

Three changes to the clock stage, each from a figure of route-2 or
signoff-1:

* The macros' branch has one group buffer a column and one for the north
  band, fed from the clock pin through repeaters at most 400 um apart.
  Without the repeaters the column macros came 0.3 to 0.5 ns late in a
  trial of this run; in groups of x order (route-2) the north-band macros
  came 0.12 ns late.
* Delay pads come in five steps (0.15 to 0.72 ns) and never exceed the gap
  by more than 0.04 ns, so that they no longer swing between padded and
  unpadded.
* A tree buffer that drives more than 8 pins is split into groups of at
  most 8 (clkbuf_0_tck drove 16).

The clock stage balanced in eight rounds. Figures at the slow corner, from
placement estimates:

========================================== ==================
Figure                                     route-3
========================================== ==================
Root registers of clk, mean                2.976 ns
Gated branches against the root            -0.056 to +0.171 ns
s_axil_aclk registers against clk          +0.021 ns
Line-cache macros ahead of the registers   0.773 to 0.840 ns
North-band macros ahead of the registers   0.817 and 0.838 ns
Pad cells, gates on the early branch       101, 4
Setup before repair                        -0.51 ns
Setup after repair                         -0.01 ns, TNS -0.02 ns
Hold after repair (both corners)           +0.04 ns, 1,378 buffers
========================================== ==================

The lane clock gate's branch (1,490 registers) stays 0.171 ns late: it is
already on the early branch from the clock pin, and only padding every
other branch could bring it in.

Global route
------------

Twenty congestion iterations at 0.3, 0.3 and 0.1 above, in 285 s:

======== ======== ======== ======== ======== ========= ============
Metal2   Metal3   Metal4   Metal5   TopMet1  Total     Wirelength
======== ======== ======== ======== ======== ========= ============
0        4        7        5        0        16        5.17 m
======== ======== ======== ======== ======== ========= ============

Against 15,963 in route-2. The 16 lie at the mouths of channels 0a and 1a
by the spine. The router marked 10,162 guides around them as congested, and
the detailed router then refused the whole route (DRT-0352); the stage now
writes the guides unmarked. Its estimate gave setup -0.90 ns (TNS -165 ns)
and hold -0.32 ns. Antenna repair found 271 violations, put in 239 jumpers
and 110 diodes in two rounds, and left none on the global route.

Detailed route
--------------

The router ran to its own end in 56 minutes:

========== ======= ======= ======= ===== ===== ===== ===== =====
Iteration  0       1       2       3     4     5     6     7
========== ======= ======= ======= ===== ===== ===== ===== =====
Violations 30,340  12,331  12,547  551   22    13    13    0
========== ======= ======= ======= ===== ===== ===== ===== =====

Wirelength 3.90 m, 480,924 vias, nothing on TopMetal2. The block holds
69,692 cells before fill (1.118 mm2, 58.6% of the core with the macros).
After fill, the final stage's antenna check finds 29 nets over the ratio.

Repair on the routed block (not used)
-------------------------------------

The new eco stage ran once on this route: from the flow's extraction it
read setup -1.35 ns (TNS -35.8 ns) and hold -0.32 ns, repaired 144 slew
misses, setup (to +0.03 ns, by resizing 65 cells) and hold (to +0.05 ns,
640 buffers), and routed the 5,478 changed nets again to no violations in
26 minutes. But its route left the ``tck`` trunk without its Metal3 piece
from the pin, and the extraction then wrote ``tck`` with no connections,
which OpenSTA refuses, so every timing check of the sign-off run stopped.
The final stage therefore takes the detailed route directly, and the repair
stage runs only with ``ECO=1`` until the cause is found. In its first trial,
extracting inside the repair session broke the router's wires (DRT-1010);
extraction now runs in a session of its own.

Not checked
-----------

This record does not read the clock trunks or the antenna ratios of the
final route; sign-off run signoff-2 and the own checks give them. The
repair stage's figures come from the flow's own extraction at nominal RC,
not from sign-off.

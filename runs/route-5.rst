route-5: clean build with the trunks unrouted before each incremental route
===========================================================================

The frozen RTL (commit 9fbc22a) with the flow of commit 7bf13c3. One
``make`` at eight threads ran every stage from synthesis to the GDS in an
empty build folder, in 2 hours 39 minutes. The machine ran a second flow
(route-6) beside it from the CTS stage on, so the stage times are longer than
those of route-4.

.. image:: route-5.png
   :width: 600

Why
---

route-4's repair stage left the four trunk nets with the non-default rule
open (clk, s_axil_aclk, tck and the pad net ahead of the s_axil_aclk tree).
The eco_reopen stage routed them again after the antenna rounds, and
sign-off then found ``tck`` over the antenna ratio (261 against 200). Since
commit b836290 every incremental detailed route first destroys the wires of
all nets with the rule, so that the router routes them again with the
changed nets, and eco_reopen gets an antenna round of its own. route-5 is the
first run of that flow, and the first from an empty folder.

Result
------

Placement, trees and the detailed route are those of route-4: the floorplan
check passes 10 of 10, and the two final DEFs list the same cells in the
same places except for the antenna diodes of the repair stage. The stages
that changed:

========================================== ============== ==============
Figure                                     route-4        route-5
========================================== ============== ==============
Setup / hold before repair (estimate)      -3.07 / -0.44  same
Setup / hold after repair (estimate)       -0.07 / +0.05  same
Hold buffers                               819            819
Nets routed again                          7,281          7,281
Antenna nets, rounds 1 and 2, after        101, 2, 0      102, 2, 0
Open nets after the repair route           4              0
eco_reopen                                 525 s          1 s (none)
Antenna nets in the final check            0              0
Router violations                          0              0
Repair stage                               3,878 s        4,905 s
========================================== ============== ==============

The final block has 70,919 cells with the ten macros and without fill, at
58.3% of the core. Stage times, from make's log:

============ ======= ============ =======
Stage        Time    Stage        Time
============ ======= ============ =======
synth        46 s    cts          383 s
floorplan    7 s     global_route 269 s
pdn          13 s    detail_route 3,123 s
global_place 41 s    extract      50 s
scan_stitch  3 s     eco          4,905 s
resize       552 s   eco_reopen   1 s
detail_place 19 s    final, gds   96 s
============ ======= ============ =======

The whole sign-off run of this block is signoff-4.

Not checked
-----------

The router's own figures were not compared net by net with route-4's. The
repeat of route-4's placement was read from the DEF's component list alone.

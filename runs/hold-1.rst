hold-1: the hold buffers of release 1.4, read by path
=====================================================

Route-16, the build of release 1.4, ends with 1,872 hold buffers, all
sg13g2_dlygate4sd3_1 (16.33 um2 each, 30,569 um2). This run counted them by
the stage that inserted them, named the path that each one mends, and found
the causes. The largest cause, shift hops whose two registers sit on clock
paths that part at the clock port or at the lane clock gate, goes away when
the chains are stitched again in clock-tree order at the tree stage, which
release 1.5 does.

Every hold buffer is named ``hold`` and a running number, so each one was
counted in the first stage database that holds its name. No buffer was
removed or resized after it was inserted. The global route stage logs
"Inserted 1 hold buffers" for its 443, as the release 1.4 record notes.

Method
------

The tree stage was run again at 4 threads on a copy of route-16's
``4_4_place.odb`` with the flow's ``cts.tcl`` unchanged, except that the
session lists every hold endpoint under 1.0 ns at each corner just before
its ``repair_timing -hold``. The repair then found the same 1,326
endpoints under the 0.06 ns margin and inserted 1,295 buffers, and the
resulting ``5_cts.odb`` is byte for byte route-16's, so the list is what
route-16's repair saw: placement estimates, the flow's constraints (scan_en
free, test_mode false), slow_1p08V_125C and fast_1p32V_m40C in one session.
The same database timed in sign-off's shift mode shows every one of those
endpoints, and func mode all but the 47 at macro BIST inputs, which its case
analysis on the BIST enable removes. Shift hops stay in func, because the
SCD hold check of sg13g2_sdfrbpq_1 does not depend on scan_en. The buffers
of the later stages were classified on route-16's final database with
sign-off's slow and fast SPEF, by the worst hold path through each buffer.

Hold buffers by stage and cause
-------------------------------

Every path below binds at the fast corner unless it says otherwise.

============================================ ====== ======= ===== ===== ===== =====
Cause                                        Tree   Global  Round Round Round Total
                                                    route   one   two   three
============================================ ====== ======= ===== ===== ===== =====
Scan shift, Q to SCD (and scan_in to SCD)    782    262     41    16    2     1,103
``s_axil_aclk`` register file to ``clk``     322    0       0     0     0     322
tile control (a nand2 and an inverter)
Input ports (m_axi_rdata, rresp, rlast,      99     7       13    0     0     119
s_axil_rready)
Functional register to register, ``clk``     61     58      9     24    2     154
Register to macro inputs (A_BIST_ADDR at     31     116     20    6     1     174
slow and fast, A_DIN and A_ADDR)
Total                                        1,295  443     83    46    5     1,872
============================================ ====== ======= ===== ===== ===== =====

No reset, clock-gate enable or macro A_DOUT path needed a buffer. Three
paths from the list before the tree stage's repair, shortened::

    Startpoint: u_back_end.g_lane[0].u_lane.u_bilinear.select_across[8]$_DFF_P_
    Endpoint: u_back_end.g_lane[0].u_line_cache.g_bank[2].u_sram.u_collar.bist_fail$_SDFFE_PP0P_
       0.111    0.723 ^ u_back_end.u_lane_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.217    1.498 v u_back_end.g_lane[0].u_lane.u_bilinear.select_across[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.002    1.500 v ...u_collar.bist_fail$_SDFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
       0.148    1.741 ^ clkbuf_leaf_366_clk_regs/X (sg13g2_buf_8)
       0.000    1.791   clock reconvergence pessimism
               -0.177   slack (VIOLATED)

    Startpoint: u_registers.next_pose[199]$_SDFFE_PN0P_ (clocked by s_axil_aclk)
    Endpoint: u_tile_control.pose[79]$_SDFF_PN0_ (clocked by clk)
               -0.045   slack (VIOLATED)

    Startpoint: m_axi_rdata[57] (input port clocked by clk)
    Endpoint: u_back_end.u_read_master.beat_data[57]$_DFF_P_
               -0.035   slack (VIOLATED)

Causes
------

A shift hop is a bare Q to SCD wire. At fast, with both clock pins at the
same nominal arrival, such a hop has about 0.20 ns of hold slack, so it
misses the 0.06 ns margin only where the check sees the capture clock more
than about 0.14 ns after the launch clock. The 5% early and late derates
alone charge 0.136 ns over the whole clock insertion at fast, and the check
takes back only the share before the point where the two clock paths part.
So what decides a hop is where its clock paths part:

================================ ====== ============== ===================
Clock paths part                 Hops   Under 0.06 ns  Credit, median (ns)
================================ ====== ============== ===================
Within one leaf                  2,117  0              0.136
Inside one tree                  3,570  8              0.119
At the lane clock gate's GCLK    314    104            0.076
At the ``clk`` port              1,435  670            0
================================ ====== ============== ===================

Scan stitching orders the registers in a serpentine over 50 um bands after
global placement, before any tree exists. The lane clock gate feeds 1,494
registers in the spine, and the tree stage puts it on the early branch that
it builds from the ``clk`` port. Its registers are placed among those of the
main tree, so the serpentine crosses between the two trees 1,435 times, and
such a hop gets no credit at all.

The other causes do not depend on the chains. ``s_axil_aclk`` and ``clk``
enter at two ports, so no register-file path into the core shares a clock
pin and none gets credit. The read master's input ports have a -min budget
of 0 ns from the mean register arrival, and the beat registers clock about
0.1 ns later than that at fast. The functional paths mostly run from lane
registers on the early branch to channel capture registers on the main tree
and part at the port as the hops do. The macros' A_BIST_ADDR hold of 0.75 ns
at slow exceeds the early macro clock's share after derates, as the design
specification (Budgets) plans. None of these was changed.

Fix: chains in clock-tree order
-------------------------------

The chains keep their stitch after global placement, so that placement
repair sees their wires, and the tree stage stitches them again once the
trees and their branch balancing are done (``flow/scan_order.tcl``). For
each domain it walks the tree depth-first from the clock port, takes each
net's registers in a nearest-neighbour order and then the branches below
it, and cuts the domain's registers into as many equal chains as before,
with the tail rule for synchronizer first stages. Repair buffers left
driving nothing are removed. On a copy of route-16's placed database:

================================================= ============= ===========
Tree stage, flow constraints, placement estimates Route-16      Tree order
================================================= ============= ===========
Shift hops parting at the port or the lane gate   1,749         6
Endpoints under 0.06 ns before hold repair        1,326         541
of which scan shift                               782           2
Hold buffers inserted                             1,295         550
Setup after hold repair and legalization (ns)     +0.15         +0.15
Hold buffers after global route                   1,738         928
Scan hop wire (mm, between register origins)      175           253
================================================= ============= ===========

Setup before the tree stage's repair was 0.2 ns worse with the tree order
(-0.68 against -0.48 ns), and that repair closed it with 174 resized cells
and 30 buffers against 170 and 24. The cause was not traced. The prototype's
tree-stage netlist passes the project's scan shift check, which fails when it
is given route-16's chain report against that netlist.

In release 1.5's build (route-17, with the gated collars and the spare
cells) the counts by stage are:

=================== ======================= ========= =========
Stage               Database                Route-16  Route-17
=================== ======================= ========= =========
Clock tree          5_cts.odb               1,295     424
Global route        6_1_global_route.odb    443       72
Repair round one    6_3_eco.odb             83        56
Repair round two    6_4_eco2.odb            46        6
Repair round three  6_6_eco3.odb            5         0
Final               6_final.odb             1,872     558
=================== ======================= ========= =========

The hold buffers fall from 30,569 um2 to 9,112 um2. Route-17's buffers were
counted by name in each stage database as above, and their paths were not
traced one by one. The global route stage again logs fewer than it inserts
(26 of 72).

What was not run
----------------

The other causes were not prototyped. A hold exception on the register
file's held levels would address the largest of them, but would need a
proof of its own. The typical corner was not timed, and the later stages'
buffers were classified on the final database rather than on each stage's
own timing when it inserted them. Route-16's ``5_cts.odb`` holds four clock
pad cells that drive nothing (clock_pad_618925, clock_pad_1008964,
clock_pad_1018965 and clock_pad_1198983), which were not looked into.

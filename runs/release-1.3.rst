release-1.3: ellesmere_rect 1.3
===============================

Release 1.3 is the design, flow and sign-off configuration of commit
55edfc8. Against release 1.2 the line cache reads by need, the flow's
timing agrees with sign-off's and repairs on the global route's parasitics,
tie cells are shared, and the trunk stage routes a blocking net again. The
testbench and the reference model are release 1.2's, locked. Every
release 1.3 target is met, but the release run gives SIGNOFF FAIL on the
mutants item (25 of 30) and on one macro pin's load, and sign-off's macro
power estimate stays open under a row of the project's own. The block is
not signed off at this commit.

The build
---------

The build is route-15, in a fresh clone with an empty build folder. ``make
gds THREADS=8`` began at commit 860ebc2 and took 9,476 s. The clone came
forward during detailed routing to commit 98d1de8, whose only flow change
is the trunk stage (the other files were own scripts, tests and
documents), and before ``make signoff`` to dbe48c3 (documents). The stamps
follow file contents, and every stage before the trunk stage has the same
inputs at the three commits. ``make signoff SIGNOFF_THREADS=8`` then ran
the sign-off, the own checks, their bad inputs, the open check's bad input,
the hand-off views with their checks and the clock-skew table
(4,621 s). It exited with an error, as its sign-off run failed.

Stage times at eight threads:

======================== ========= ======================== =========
Stage                    Time      Stage                    Time
======================== ========= ======================== =========
Synthesis                48 s      Detailed route           3,393 s
Floorplan                6 s       Extraction (each)        33-38 s
Grid                     15 s      Repair round one         1,886 s
Global placement         43 s      Repair round two         1,163 s
Scan stitching           4 s       Useful skew              618 s
Resize                   400 s     Repair round three       503 s
Detailed placement       15 s      Trunks                   371 s
Clock tree               358 s     Final                    73 s
Global route and repair  292 s     Stream-out               15 s
======================== ========= ======================== =========

The global route has no overflow. Run route-15 gives the slack at each
stage against a build without the global route's repair.

Verdicts
--------

=========================================== ========================================
Run                                         Verdict
=========================================== ========================================
``make signoff``: sign-off                  SIGNOFF FAIL: 28 passed; failed:
                                            electrical, record; open: mutants
``make signoff``: own checks                supply EM, clock trunks, scan shift and
                                            four-state pass, and each fails on its
                                            bad input, as does the macro power
                                            estimate
``make signoff``: hand-off views            LEF, GDS, netlists and Liberty at three
                                            corners pass, each check fails on its
                                            broken copy, and the open check fails on
                                            the cut tck port
``make signoff``: clock skew                late 0.434, 0.261, 0.150 ns and early
                                            0.443, 0.251, 0.144 ns (slow, typical,
                                            fast)
``signoff run --record`` (signoff-13)       SIGNOFF OPEN: 28 passed; open: mutants,
                                            electrical
``signoff run --release``                   SIGNOFF FAIL: 29 passed; failed:
                                            mutants, electrical
=========================================== ========================================

The recorded run (signoff-13, ``-j 8``, 2,528 s) ran at commit a31da3a,
whose ``signoff/pending`` has the electrical row, once ``make
signoff``'s own sign-off run had ended and beside its own checks, hand-off
views and clock-skew table. It gave SIGNOFF OPEN with mutants and
electrical open, and rewrote eight of the 16 values of
``runs/signoff.csv`` (power, cell area, setup, hold, synthesized cells,
timed and excepted endpoints, wire length), committed as 55edfc8.

The release run took 2,418 s at eight cores at commit 55edfc8, after the
recorded run, with a CI run of the same commit beside it. It passed the
lock (3 of 3), every slack item (66 of 66), the goals (8 of 8), the faults
check (9 of 9) and the record check (18 of 18), and failed the mutants
item (25 of 30 against 26, control draw 18 of 20) and the electrical item
(33 of 37, the one pin in four modes), because a release counts no pending
row. The release run leaves the kit's extra DRC decks out above 10,000
cells, and the density rules were not run. Its twelve bench runs took
45.4 s of RTL simulation time.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are from signoff-12 and run power-1, release 1.3's
from ``make signoff``'s sign-off run of route-15 and the tables below. The
joint-state rows count every macro access (``make macro-power``, run
power-3 for release 1.2).

================================== ============ ============ ==========
Figure                             Release 1.2  Release 1.3  Change
================================== ============ ============ ==========
Power (mW)                         89.057       64.933       -27.1%
Clock network (mW)                 19.890       17.449       -12.3%
Sequential (mW)                    22.665       21.253       -6.2%
Combinational (mW)                 8.287        8.287        0.0%
Macros (mW)                        38.214       17.944       -53.0%
Macros, 8 x 512x64 (mW)            38.192       17.922       -53.1%
Macros, 256x48 and 256x32 (mW)     0.017, 0.006 0.017, 0.006
Power, every access counted (mW)   105.51       84.06        -20.3%
Cell area (um2)                    1,103,296.7  1,038,588.0  -5.9%
Logic (um2)                        368,873.0    371,137.3    +2,264.3
Scan flops (um2)                   474,110.0    474,870.2    +760.2
Clock gates (um2)                  1,233.8      1,480.6      +246.8
Clock-tree buffers (um2)           62,983.3     51,784.8     -11,198.5
Useful-skew buffers (um2)          450.0        108.9        -341.1
Hold buffers (um2)                 28,135.9     24,870.0     -3,265.9
Repair buffers (um2)               84,549.2     84,854.0     +304.8
Tie cells (um2)                    63,126.6     9,892.1      -53,234.5
Tie cells                          8,698        1,363
Repair buffers                     7,897        7,887
Hold buffers                       1,723        1,523
Useful-skew buffers (registers)    62 (25)      15 (13)
Placed cells                       70,949       63,575
Setup slack, every mode (ns)       +0.194       +0.199
Hold slack, every mode (ns)        +0.048       +0.060
Static IR drop, VDD / VSS          0.32% /      0.25% /
                                   0.36%        0.31%
Tap current at 1.25 times (mA)     11.9 to 18.1 10.3 to 12.6
Same, every access counted (mA)    12.9 to 21.8 11.4 to 17.0
Supply EM, worst share             0.81 (VDD    0.64 (VDD
                                   Metal1)      Metal1)
Same, every access counted         0.89         0.69
Clock trunks                       2.00 x,      2.00 x,
                                   <= 0.063     <= 0.073
Utilization (cells and macros      58.3%        56.7%
against the core)
================================== ============ ============ ==========

The line cache's change shows in the macros' row, which falls by more than
the reads (2.25 against four a sample) because sign-off weights each
access by the product of the enables' duties, and A_MEN's duty fell too.
Counted from the enables' joint states the block falls by 20.3%. The
clock network fell with the capture registers' gated branches and the
tree's smaller root buffers. The logic grew by 2,264 um2 with the need
logic and the global route's repair. The MBIST collars' clock column rose
from 0.80 to 1.83 mW because more of the tree's leaf buffers now drive
collar flops alone (106 against 50), and the tables count such a buffer to
its unit, while the tree shared by units fell from 534 cells and 9.24 mW to
347 cells and 6.36 mW.

The combinational row is the same to the printed digit in both releases,
and neither figure was copied. Sign-off's reports (``report.json`` of the
release runs) give::

   release 1.2, route-13:  "combinational_power_mw": 8.287277966683018
   release 1.3, route-15:  "combinational_power_mw": 8.286580672587036

so the change is -0.0007 mW. Route-14, a different build, read 8.2001 mW
(run power-2).

Hold buffers by stage
---------------------

The hold-buffer rows are the netlist's. The stage logs of route-15 report
1,115 hold buffers (RSZ-0032), 408 fewer than the 1,523 of the final
netlist, and all 408 were inserted by the hold repair of the global route
stage, which logged 5. The table counts the instances named ``hold`` and a
number in the database that each stage wrote to ``build/flow/results``.

=================== ======================= ======== ============ =====
Stage               Database                Logged   In database  New
=================== ======================= ======== ============ =====
Clock tree          5_cts.odb               944      944          944
Global route        6_1_global_route.odb    5        1,357        413
Detailed route      6_2_detail_route.odb             1,357        0
Repair round one    6_3_eco.odb             161      1,518        161
Repair round two    6_4_eco2.odb            3        1,521        3
Useful skew         6_5_skew.odb                     1,521        0
Repair round three  6_6_eco3.odb            2        1,523        2
Trunks              6_3_trunks.odb                   1,523        0
Final               6_final.odb                      1,523        0
=================== ======================= ======== ============ =====

The global route stage's new names run from hold9993 to hold10426 with 21
gaps, and five names follow the last gap, which matches a repair that backs
out 21 of its buffers (a buffer that raises its driver's slew by more than
20% or takes the worst setup slack below the margin) and counts only the
buffers kept after the last one it backed out. The upstream source of the
hold repair sets its count to zero when it backs a buffer out, and the
installed binary's source was not read. The stage's own figures agree with
413: the area column of its hold table grows by 0.3% (0.7% for the clock
tree's 944), and the detailed placement after the repair places 63,300
cells against 62,845 after the clock tree stage, which is the 413 hold
buffers with the stage's 18 and 24 repair buffers::

   [INFO RSZ-0046] Found 663 endpoints with hold violations.
       final |       0 |       5 |            0 |    +0.3% |   0.014 |   0.000 | u_front_end.u_height_stage.g_slot[0].data_q[33]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 5 hold buffers.
   Total cells:                   63300

The names of the other stages' hold buffers have no gaps, so their logged
counts are right. Release 1.2's build (route-13) has no gap either, and its
logs and databases agree at 1,354, 358 and 11 (1,723 in all). Note that the
repair checks ``-max_buffer_percent`` against the same count, so the limit
does not hold once a buffer has been backed out. The global route stage
allows 10% of about 63,000 instances, far above its 413. The log table
below therefore undercounts the hold buffers by the global route's 408,
and every other table takes them from the netlist.

The README's targets against this run
-------------------------------------

Every figure of the README's targets table, as the release run measured it.

========================================= ==================== ====================
Target (README)                           README (signoff-13)  Release run
========================================= ==================== ====================
Setup, slow, every mode                   +0.199 ns            +0.199 ns
Hold, typ and fast, every mode            +0.060 ns            +0.060 ns
Clock pin slew, typ                       74 ps                74 ps
Slew, load, fanout, port buffers          33 of 37 items       33 of 37 items
Resident throughput                       1.000                1.000
Step-to-stream latency                    12 (unit-bench)      not measured by
                                                               sign-off
Cells, buffers and ties aside             49,501               49,501
Macro area                                1,321,158 um2        1,321,158 um2
Die area                                  4,251,769 um2        4,251,769 um2
Scan chain length                         536 (route-15)       not measured by
                                                               sign-off
Power at typical, workload                64.9 mW              64.9 mW
Static IR drop, VDD / VSS                 0.25% / 0.31%        0.25% / 0.31%
Tap current at 1.25 times                 10.3 to 12.6 mA      own check, not part
                                          (own checks)         of the run
Supply EM, worst share                    0.64 (own checks)    own check, not part
                                                               of the run
Clock trunk width                         2.00 x (own checks)  own check, not part
                                                               of the run
Global-route overflow                     0 (route-15)         not measured by
                                                               sign-off
Detailed-route violations, opens          0, 0                 0, 0 of 64,314 nets
Antenna nets                              0                    0
DRC markers, main decks                   0                    0
LVS                                       12 of 12             12 of 12
Coverage, lines and branches              99.87%, 99.85%       99.87%, 99.85%
Memory BIST on the final netlist          passes               passes
                                                               (final/test=bist)
Memory faults, run faults                 50 of 50 reported    passes on RTL and
                                                               both netlists from
                                                               four starts
BIST defects planted by patch             9 of 9 caught        9 of 9 caught
Mutants caught                            25 of 30             25 of 30 (fails)
Hand-off view checks                      pass (route-15)      not part of the run
Goals of release 1.3                      4 of 4 met           8 of 8 goals pass
========================================= ==================== ====================

The figures that the release run does not measure come from the same build
through ``make signoff``'s own checks and hand-off checks (route-15), or
from the unit bench (latency), as the README's table says.

Tables
------

The tables below were generated by ``scripts/power_tables.py`` on
``make signoff``'s sign-off run of route-15, with the command of run
power-1, and are not edited. Every sum agrees with sign-off's report to
the last printed digit.

.. Tables of run release-1.3, generated by scripts/power_tables.py

.. table:: Power by group (mW)

   ===============================================  ======  =========  ========
   Group                                             Power  Share (%)  Sign-off
   ===============================================  ======  =========  ========
   Clock network                                    17.449       26.9    17.449
   Clock network: clock gates                        0.131        0.2
   Clock network: clock-tree buffers and inverters  17.284       26.6
   Clock network: useful-skew buffers                0.034        0.1
   Sequential (flops)                               21.253       32.7    21.253
   Combinational                                     8.287       12.8     8.287
   Macros                                           17.944       27.6    17.944
   Macros: 8 x 512x64                               17.922       27.6
   Macros: 1 x 256x48                                0.017        0.0
   Macros: 1 x 256x32                                0.006        0.0
   -----------------------------------------------  ------  ---------  --------
   Total                                            64.933      100.0    64.933
   ===============================================  ======  =========  ========

.. table:: Power by unit (mW)

   ==========================  ======  ==========  =============  ======  ======  =========
   Unit                         Clock  Sequential  Combinational  Macros   Total  Share (%)
   ==========================  ======  ==========  =============  ======  ======  =========
   MBIST collars                1.833       4.274          0.029           6.137        9.5
   Line cache, lane 0           0.830       0.491          1.176   8.864  11.361       17.5
   Line cache, lane 1           0.865       0.500          1.533   9.058  11.956       18.4
   Lane 0 logic                 1.381       2.756          1.380           5.516        8.5
   Lane 1 logic                 1.190       2.707          1.390           5.287        8.1
   Row tags                     0.554       1.209          0.065           1.827        2.8
   Row loader                   0.294       0.926          0.295           1.514        2.3
   Edge walker                  0.130       0.248          0.482           0.860        1.3
   Read master                  0.630       1.275          0.130           2.035        3.1
   Output packer                0.893       1.864          0.466           3.224        5.0
   Back end, other              0.046       0.304          0.007           0.357        0.5
   Height stage                 0.491       1.576          0.075   0.006   2.147        3.3
   Previous row                 0.294       0.174          0.015   0.017   0.499        0.8
   Projection                   0.799       1.209          0.754           2.761        4.3
   Triangle setup               0.232       0.346          0.069           0.647        1.0
   Front end, other             0.000       0.005          0.000           0.005        0.0
   Tile control                 0.331       0.689          0.028           1.047        1.6
   Register file                0.169       0.268          0.044           0.481        0.7
   MBIST controller             0.079       0.344          0.005           0.428        0.7
   TAP                          0.046       0.066          0.000           0.111        0.2
   Reset synchronizers          0.000       0.024          0.000           0.024        0.0
   Clock tree shared by units   6.364       0.000          0.000           6.364        9.8
   Buffers shared by units      0.000       0.000          0.344           0.344        0.5
   Top level (ports only)       0.000       0.000          0.000           0.000        0.0
   --------------------------  ------  ----------  -------------  ------  ------  ---------
   Total                       17.449      21.253          8.287  17.944  64.933      100.0
   ==========================  ======  ==========  =============  ======  ======  =========

.. table:: Cell area by kind

   ================================  ======  ===========  =========  ==========
   Kind                               Cells   Area (um2)  Share (%)  Power (mW)
   ================================  ======  ===========  =========  ==========
   Logic                             41,926    371,137.3       35.7       3.359
   Scan flops                         7,464    474,870.2       45.7      21.187
   Flops without scan                    62      3,040.9        0.3       0.066
   Clock gates                           48      1,480.6        0.1       0.131
   Clock-tree buffers and inverters   2,250     51,784.8        5.0      17.284
   Useful-skew buffers                   15        108.9        0.0       0.034
   Hold buffers                       1,523     24,870.0        2.4       0.240
   Repair buffers                     7,887     84,854.0        8.2       3.525
   Channel feed buffers                 600     13,390.3        1.3       1.078
   Port buffers                         369      2,788.7        0.3       0.085
   Tie cells                          1,363      9,892.1        1.0       0.000
   Antenna diodes                        68        370.1        0.0       0.000
   --------------------------------  ------  -----------  ---------  ----------
   Total (sign-off's cell area)      63,575  1,038,588.0      100.0      46.989
   ================================  ======  ===========  =========  ==========

.. table:: Placed outside the cell area

   ======  =========  ===========  ==========
   Kind    Instances   Area (um2)  Power (mW)
   ======  =========  ===========  ==========
   Macros         10  1,321,157.6      17.944
   Fill      488,364  1,742,068.9       0.000
   ======  =========  ===========  ==========

.. table:: Cell area by unit

   ==========================  ======  =====  ===========  =========  ==========
   Unit                         Cells  Flops   Area (um2)  Share (%)  Macros
   ==========================  ======  =====  ===========  =========  ==========
   MBIST collars                4,412    822     89,883.6        8.7
   Line cache, lane 0           2,177    268     41,887.2        4.0  4 x 512x64
   Line cache, lane 1           2,295    268     44,977.2        4.3  4 x 512x64
   Lane 0 logic                 5,023    568     80,898.7        7.8
   Lane 1 logic                 4,938    562     79,233.0        7.6
   Row tags                     3,878    246     48,674.9        4.7
   Row loader                   3,160    216     42,912.4        4.1
   Edge walker                  4,577    364     65,414.6        6.3
   Read master                  1,136    218     23,681.5        2.3
   Output packer                2,225    339     38,459.8        3.7
   Back end, other                489     64      7,644.1        0.7
   Height stage                 4,120    776     82,515.3        7.9  1 x 256x32
   Previous row                 1,356    411     38,405.4        3.7  1 x 256x48
   Projection                  12,089    860    157,731.2       15.2
   Triangle setup               2,304    375     42,413.4        4.1
   Front end, other                 8      1        121.6        0.0
   Tile control                 2,405    536     49,828.9        4.8
   Register file                3,571    500     59,730.0        5.8
   MBIST controller               306     64      6,339.5        0.6
   TAP                            422     62      6,274.2        0.6
   Reset synchronizers             31      6        667.7        0.1
   Clock tree shared by units     347      0      8,255.5        0.8
   Buffers shared by units      2,304      0     22,625.6        2.2
   Top level (ports only)           2      0         12.7        0.0
   --------------------------  ------  -----  -----------  ---------  ----------
   Total                       63,575  7,526  1,038,588.0      100.0  10 macros
   ==========================  ======  =====  ===========  =========  ==========

.. table:: Inserted cells in the final netlist

   ================================  =====  =========================================================================================================
   Cells                             Count  Masters (sg13g2)
   ================================  =====  =========================================================================================================
   Clock-tree buffers and inverters  2,250  2,081 buf_8, 47 buf_4, 35 buf_1, 29 dlygate4sd2_1, 21 buf_16, 18 inv_1, 10 dlygate4sd1_1, 9 dlygate4sd3_1
   Useful-skew buffers                  15  15 buf_1
   Hold buffers                      1,523  1,523 dlygate4sd3_1
   Repair buffers: fanout            5,141  4,672 buf_1, 372 buf_2, 68 buf_4, 26 buf_8, 3 buf_16
   Repair buffers: load_slew           584  344 buf_4, 179 buf_8, 60 buf_2, 1 buf_1
   Repair buffers: max_cap              11  8 buf_8, 3 buf_2
   Repair buffers: rebuffer             75  48 buf_1, 14 buf_2, 7 buf_8, 5 buf_4, 1 buf_16
   Repair buffers: wire              2,076  911 buf_8, 608 buf_2, 542 buf_4, 12 buf_1, 3 buf_16
   Channel feed buffers                600  516 buf_8, 84 buf_4
   Port buffers: input                 212  190 buf_1, 13 buf_4, 9 buf_2
   Port buffers: output                157  157 buf_1
   Tie cells                         1,363  1,350 tiehi, 13 tielo
   Antenna diodes                       68  68 antennanp
   ================================  =====  =========================================================================================================

The 15 useful-skew buffers clock 13 registers.

Of the 51,119 synthesized cells, 49,501 are in the final netlist under their own names, 476 of them in another drive strength and 7,464 on another master (scan flops for plain ones).

.. table:: What the stages inserted, by their logs

   =============  =====  ============  =============  ==========  =======  =======  ============  ======  ================
   Stage           Ties  Port buffers  Channel feeds     Buffers  Removed  Resized  Hold buffers  Diodes  Skewed registers
   =============  =====  ============  =============  ==========  =======  =======  ============  ======  ================
   resize         1,362           369            600       7,828       34    1,194
   cts                                                        25               125           944
   global_route                                               42               169             5      20
   eco                                                        24                97           161      46
   eco2                                                        2                24             3       2
   skew                                                                                                                 13
   eco3                                                                                        2
   All stages     1,362           369            600       7,921       34    1,609         1,115      68                13
   -------------  -----  ------------  -------------  ----------  -------  -------  ------------  ------  ----------------
   Final netlist  1,363           369            600  7,887 left                           1,523      68                13
   =============  =====  ============  =============  ==========  =======  =======  ============  ======  ================

Not checked
-----------

* The kit's extra DRC decks and its density rules were not run on route-15.
* The joint-state power assumes A_MEN = A_REN | A_WEN, which the wrappers
  give outside BIST, and was not measured in BIST runs.
* The hold buffers that the repair backed out are known only from the gaps
  in the instance names, because it logs nothing when it backs one out.

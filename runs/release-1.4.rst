release-1.4: ellesmere_rect 1.4
===============================

Release 1.4 is the design, flow and sign-off configuration of commit
8204011. Against release 1.3 the routed repair rounds mend every driver
within 10% of its capacitance limit on the extracted loads, a capture clock
checker in the RTL catches the two mutants that release 1.3 left, detailed
placement puts back a fence member that legalization takes beyond its
fence's reach, and the records of release 1.3 trace its hold-buffer count.
The testbench and the reference model are locked as in release 1.3.
``signoff run --release`` gives SIGNOFF PASS, 31 passed, so the block is
signed off at commit 8204011 with run release-1.4.

The build
---------

The build is route-16, in a fresh clone of main with an empty build
folder. ``make gds THREADS=8`` ran at commit f8828df and took 4,701 s, and
``make signoff SIGNOFF_THREADS=8`` then ran the sign-off, the own checks,
their bad inputs, the open check's bad input, the hand-off views with their
checks and the clock-skew table (2,886 s, exit 0). Between f8828df and
8204011 only documents, ``runs/signoff.csv`` and this build's layout picture
changed, none of them a file that a stage reads. Three
earlier clean builds were stopped before ``make gds`` ended: the first for
an RTL tool switch (``ifdef SYNTHESIS``) that sign-off's design item
refuses, the second for checker net names that changed sign-off's mutant
draw (run mutants-5), and the third because its placement failed the
floorplan check, which detailed placement now mends.

.. image:: route-16.png
   :width: 480

Stage times at eight threads:

======================== ========= ======================== =========
Stage                    Time      Stage                    Time
======================== ========= ======================== =========
Synthesis                27 s      Detailed route           1,773 s
Floorplan                4 s       Extraction (each)        22-25 s
Grid                     8 s       Repair round one         993 s
Global placement         22 s      Repair round two         366 s
Scan stitching           2 s       Useful skew              354 s
Resize                   243 s     Repair round three       319 s
Detailed placement       9 s       Trunks                   20 s
Clock tree               189 s     Final                    58 s
Global route and repair  129 s     Stream-out               12 s
======================== ========= ======================== =========

The stages took about half of route-15's times, and why was not looked
into. The global route has no overflow. The
first repair round mended three height-stage macro pins (A_DOUT[1], [9] and
[11]) with a buffer each, and the second and third rounds found none within
the margin. Setup before the third round was +0.21 ns and hold +0.06 ns in
the flow's view.

Verdicts
--------

=========================================== ========================================
Run                                         Verdict
=========================================== ========================================
``make signoff``: sign-off                  SIGNOFF PASS: 31 passed; not applicable:
                                            frozen, rebuilt, levels
``make signoff``: own checks                supply EM, clock trunks, scan shift and
                                            four-state pass, and each fails on its
                                            bad input, as does the macro power
                                            estimate
``make signoff``: hand-off views            LEF, GDS, netlists and Liberty at three
                                            corners pass, each check fails on its
                                            broken copy, and the open check fails on
                                            the cut tck port
``make signoff``: clock skew                late 0.558, 0.346, 0.204 ns and early
                                            0.655, 0.393, 0.245 ns (slow, typical,
                                            fast)
``make macro-power``                        84.48 mW with every macro access
                                            counted, supply EM passes at that power
``signoff run --record`` (signoff-14)       SIGNOFF PASS: 30 passed; not applicable:
                                            frozen, rebuilt, levels, record
``signoff run --release`` (release-1.4)     SIGNOFF PASS: 31 passed; not applicable:
                                            frozen, rebuilt, levels
=========================================== ========================================

The recorded run (signoff-14, ``-j 8``, 1,681 s) ran at commit f8828df,
beside ``make signoff``'s own sign-off run, and rewrote six of the 16
values of ``runs/signoff.csv`` (power, cell area, setup, hold, synthesized
cells, wire length), committed as 8204011. The release run took 1,845 s at
eight cores at commit 8204011, beside ``make signoff``'s own checks and
``make macro-power``. It passed the lock (3 of 3), the electrical item
(37 of 37), every slack item (66 of 66), the mutants (27 of 30 against 26,
control draw 18 of 20), the goals (8 of 8), the faults check (9 of 9) and
the record check (18 of 18). It leaves the kit's extra DRC decks out above
10,000 cells, and the density rules were not run. Its twelve bench runs
took 43.5 s of RTL simulation time, against the 40 s that sign-off asks of
a bench (a note, not a failure).

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are from its record (route-15), release 1.4's from
``make signoff``'s sign-off run of route-16 and the tables below. The
every-access rows are ``make macro-power``.

================================== ============ ============ ==========
Figure                             Release 1.3  Release 1.4  Change
================================== ============ ============ ==========
Power (mW)                         64.933       65.352       +0.6%
Clock network (mW)                 17.449       17.806       +2.0%
Sequential (mW)                    21.253       21.271       +0.1%
Combinational (mW)                 8.287        8.331        +0.5%
Macros (mW)                        17.944       17.944       0.0%
Power, every access counted (mW)   84.06        84.48        +0.5%
Cell area (um2)                    1,038,588.0  1,046,141.3  +0.7%
Logic (um2)                        371,137.3    371,462.1    +324.8
Scan flops (um2)                   474,870.2    474,893.8    +23.6
Clock-tree buffers (um2)           51,784.8     52,476.1     +691.3
Useful-skew buffers (um2)          108.9        72.6         -36.3
Hold buffers (um2)                 24,870.0     30,569.0     +5,699.0
Repair buffers (um2)               84,854.0     85,841.1     +987.1
Tie cells (um2)                    9,892.1      9,819.5      -72.6
Tie cells                          1,363        1,353
Repair buffers                     7,887        7,934
Hold buffers                       1,523        1,872
Useful-skew buffers (registers)    15 (13)      10 (9)
Placed cells                       63,575       63,983
Setup slack, every mode (ns)       +0.199       +0.214
Hold slack, every mode (ns)        +0.060       +0.061
Static IR drop, VDD / VSS          0.25% /      0.27% /
                                   0.31%        0.30%
Tap current at 1.25 times (mA)     10.3 to 12.6 10.3 to 12.7
Same, every access counted (mA)    11.4 to 17.0 11.4 to 17.1
Supply EM, worst share             0.64 (VDD    0.75 (VDD
                                   Metal1)      Metal1)
Same, every access counted         0.69         0.76
Clock trunks                       2.00 x,      2.00 x,
                                   <= 0.073     <= 0.062
Utilization (cells and macros      56.7%        56.9%
against the core)
================================== ============ ============ ==========

Release 1.4's netlist has 51,133 synthesized cells against 51,129 with the
same logic: the checker modules are wires in synthesis, but with them ABC
maps the logic a little differently, so placement and routing are a new
build rather than route-15 again. The hold buffers rose by 349, 443 of them
from the global route stage (against 413), and the worst supply EM share,
a VDD Metal1 rail segment in lane 0's channel, rose from 0.64 to 0.75. Both
are a new layout's spread, not a trend that this release set out to move.

The macro pins nearest their capacitance limit
----------------------------------------------

=========================================== ===================== ==========================
Pin (slow_1p08V_125C, 64 fF limit)          Release 1.3 (fF)      Release 1.4 (fF)
=========================================== ===================== ==========================
height stage A_DOUT[10]                     64.72 (over)          7.88, a placement repair
                                                                  buffer at the pin
height stage A_DOUT[3]                      61.54                 54.64
height stage A_DOUT[4]                      below 43.7            55.64 (worst)
lane 0 bank 2 A_DOUT[0]                     below 43.7            55.29
height stage A_DOUT[14]                     58.72                 55.09
lane 1 bank 1 A_DOUT[2]                     49.22                 52.41
height stage A_DOUT[1], [9] and [11]        50.4, 45.5 and 49.4   5.65, 4.99 and 5.83, the
                                                                  routed rounds' buffers
=========================================== ===================== ==========================

In release 1.4 the netlist and its placement differ from route-15's, so
different pins are the long ones. The first routed round found A_DOUT[1],
[9] and [11] within its margin and buffered them.

Sign-off's worst capacitance pin is A_DOUT[4] at 55.64 fF, and the flow's
view of the same database with sign-off's SPEF reads the same value
(run electrical-1 gives the method). No routed pin is above the flow's own
0.75 ns slew limit: the worst is 0.674 ns on lane 1's pair select, and the
worst against a Liberty limit is a macro's A_BIST_DIN[30] at 0.536 ns
against 0.595 ns.

Hold buffers by stage
---------------------

The global route stage's hold repair logs fewer buffers than it inserts,
as on route-15 (release 1.3's record):

=================== ======================= ======== ============ =====
Stage               Database                Logged   In database  New
=================== ======================= ======== ============ =====
Clock tree          5_cts.odb               1,295    1,295        1,295
Global route        6_1_global_route.odb    1        1,738        443
Repair round one    6_3_eco.odb             83       1,821        83
Repair round two    6_4_eco2.odb            46       1,867        46
Repair round three  6_6_eco3.odb            5        1,872        5
Final               6_final.odb                      1,872        0
=================== ======================= ======== ============ =====

The stages not listed added none. The global route stage's new names run
from hold10395 to hold10839 with two numbers missing and one name after the
last gap.

The README's targets against this run
-------------------------------------

========================================== ======================= ======================
Target (README)                            Recorded (signoff-14)   Release run
========================================== ======================= ======================
Setup, slow, every mode                    +0.214 ns               +0.214 ns
Hold, typ and fast, every mode             +0.061 ns               +0.061 ns
Clock pin slew, typ                        73 ps                   73 ps
Slew, load, fanout, port buffers           37 of 37 items          37 of 37 items
Resident throughput                        1.000                   1.000
Cells, buffers and ties aside              49,521                  49,521
Macro area                                 1,321,158 um2           1,321,158 um2
Die area                                   4,251,769 um2           4,251,769 um2
Power at typical, workload                 65.4 mW                 65.4 mW
Static IR drop, VDD / VSS                  0.27% / 0.30%           0.27% / 0.30%
Detailed-route violations, opens           0, 0 of 64,738 nets     0, 0 of 64,738 nets
Antenna nets                               0                       0
DRC markers, main decks                    0                       0
LVS                                        12 of 12                12 of 12
Coverage, lines and branches               99.87%, 99.70%          99.87%, 99.70%
Memory BIST on the final netlist           passes                  passes
Memory faults, run faults                  50 of 50, RTL and       50 of 50, RTL and
                                           both netlists           both netlists
BIST port stimulus                         594 passes complete     594 passes complete
BIST defects planted by patch              9 of 9 caught           9 of 9 caught
Mutants caught                             27 of 30                27 of 30
Goals of release 1.3                       8 of 8 pass             8 of 8 pass
========================================== ======================= ======================

The targets that sign-off does not measure come from ``make signoff``'s own
checks and hand-off checks of the same build: scan chains of at most 536
flops, taps 10.3 to 12.7 mA (11.4 to 17.1 mA with every access counted),
supply EM at 0.75 of the derated limit at worst (0.76 with every access
counted), clock trunks at 2.00 times the minimum width and at most 0.062
of the derated current, and every hand-off view check passing. The
step-to-stream latency is the unit bench's, 12 cycles.

Tables
------

The tables below were generated by ``scripts/power_tables.py`` on
``make signoff``'s sign-off run of route-16, and its sums agree with
sign-off's report.

.. Tables of run release-1.4, generated by scripts/power_tables.py

.. table:: Power by group (mW)

   ===============================================  ======  =========  ========
   Group                                             Power  Share (%)  Sign-off
   ===============================================  ======  =========  ========
   Clock network                                    17.806       27.2    17.806
   Clock network: clock gates                        0.131        0.2
   Clock network: clock-tree buffers and inverters  17.652       27.0
   Clock network: useful-skew buffers                0.023        0.0
   Sequential (flops)                               21.271       32.5    21.271
   Combinational                                     8.331       12.7     8.331
   Macros                                           17.944       27.5    17.944
   Macros: 8 x 512x64                               17.922       27.4
   Macros: 1 x 256x48                                0.017        0.0
   Macros: 1 x 256x32                                0.006        0.0
   -----------------------------------------------  ------  ---------  --------
   Total                                            65.352      100.0    65.352
   ===============================================  ======  =========  ========

.. table:: Power by unit (mW)

   ==========================  ======  ==========  =============  ======  ======  =========
   Unit                         Clock  Sequential  Combinational  Macros   Total  Share (%)
   ==========================  ======  ==========  =============  ======  ======  =========
   MBIST collars                1.875       4.274          0.031           6.180        9.5
   Line cache, lane 0           0.823       0.491          1.172   8.864  11.350       17.4
   Line cache, lane 1           0.865       0.500          1.526   9.058  11.949       18.3
   Lane 0 logic                 1.429       2.756          1.404           5.588        8.6
   Lane 1 logic                 1.249       2.716          1.406           5.371        8.2
   Row tags                     0.556       1.207          0.066           1.829        2.8
   Row loader                   0.295       0.920          0.302           1.516        2.3
   Edge walker                  0.128       0.247          0.487           0.862        1.3
   Read master                  0.560       1.290          0.134           1.985        3.0
   Output packer                0.968       1.865          0.492           3.325        5.1
   Back end, other              0.182       0.307          0.008           0.497        0.8
   Height stage                 0.659       1.573          0.031   0.006   2.269        3.5
   Previous row                 0.194       0.173          0.013   0.017   0.397        0.6
   Projection                   1.242       1.210          0.753           3.205        4.9
   Triangle setup               0.232       0.349          0.079           0.660        1.0
   Front end, other             0.000       0.005          0.000           0.005        0.0
   Tile control                 0.320       0.689          0.027           1.036        1.6
   Register file                0.173       0.268          0.045           0.486        0.7
   MBIST controller             0.123       0.344          0.005           0.473        0.7
   TAP                          0.046       0.066          0.000           0.112        0.2
   Reset synchronizers          0.011       0.024          0.000           0.035        0.1
   Clock tree shared by units   5.873       0.000          0.000           5.873        9.0
   Buffers shared by units      0.000       0.000          0.350           0.350        0.5
   Top level (ports only)       0.000       0.000          0.000           0.000        0.0
   --------------------------  ------  ----------  -------------  ------  ------  ---------
   Total                       17.806      21.271          8.331  17.944  65.352      100.0
   ==========================  ======  ==========  =============  ======  ======  =========

.. table:: Cell area by kind

   ================================  ======  ===========  =========  ==========
   Kind                               Cells   Area (um2)  Share (%)  Power (mW)
   ================================  ======  ===========  =========  ==========
   Logic                             41,949    371,462.1       35.5       3.338
   Scan flops                         7,464    474,893.8       45.4      21.205
   Flops without scan                    62      3,040.9        0.3       0.066
   Clock gates                           48      1,480.6        0.1       0.131
   Clock-tree buffers and inverters   2,270     52,476.1        5.0      17.652
   Useful-skew buffers                   10         72.6        0.0       0.023
   Hold buffers                       1,872     30,569.0        2.9       0.203
   Repair buffers                     7,934     85,841.1        8.2       3.620
   Channel feed buffers                 600     13,390.3        1.3       1.083
   Port buffers                         369      2,812.3        0.3       0.086
   Tie cells                          1,353      9,819.5        0.9       0.000
   Antenna diodes                        52        283.0        0.0       0.000
   --------------------------------  ------  -----------  ---------  ----------
   Total (sign-off's cell area)      63,983  1,046,141.3      100.0      47.408
   ================================  ======  ===========  =========  ==========

.. table:: Placed outside the cell area

   ======  =========  ===========  ==========
   Kind    Instances   Area (um2)  Power (mW)
   ======  =========  ===========  ==========
   Macros         10  1,321,157.6      17.944
   Fill      486,317  1,734,515.6       0.000
   ======  =========  ===========  ==========

.. table:: Cell area by unit

   ==========================  ======  =====  ===========  =========  ==========
   Unit                         Cells  Flops   Area (um2)  Share (%)  Macros
   ==========================  ======  =====  ===========  =========  ==========
   MBIST collars                4,426    822     89,985.2        8.6
   Line cache, lane 0           2,171    268     41,843.7        4.0  4 x 512x64
   Line cache, lane 1           2,311    268     45,253.0        4.3  4 x 512x64
   Lane 0 logic                 5,002    568     80,798.9        7.7
   Lane 1 logic                 4,996    562     79,964.2        7.6
   Row tags                     3,866    246     48,595.1        4.6
   Row loader                   3,155    216     42,934.1        4.1
   Edge walker                  4,458    364     63,538.5        6.1
   Read master                  1,138    218     23,641.6        2.3
   Output packer                2,230    339     39,062.2        3.7
   Back end, other                492     64      7,814.6        0.7
   Height stage                 4,081    776     82,016.3        7.8  1 x 256x32
   Previous row                 1,183    411     35,366.3        3.4  1 x 256x48
   Projection                  12,291    860    161,447.1       15.4
   Triangle setup               2,411    375     44,120.8        4.2
   Front end, other                 7      1        105.2        0.0
   Tile control                 2,797    536     56,199.2        5.4
   Register file                3,570    500     59,713.7        5.7
   MBIST controller               313     64      6,417.5        0.6
   TAP                            425     62      6,328.6        0.6
   Reset synchronizers             34      6        727.6        0.1
   Clock tree shared by units     320      0      7,511.6        0.7
   Buffers shared by units      2,304      0     22,743.5        2.2
   Top level (ports only)           2      0         12.7        0.0
   --------------------------  ------  -----  -----------  ---------  ----------
   Total                       63,983  7,526  1,046,141.3      100.0  10 macros
   ==========================  ======  =====  ===========  =========  ==========

.. table:: Inserted cells in the final netlist

   ================================  =====  ==========================================================================================================
   Cells                             Count  Masters (sg13g2)
   ================================  =====  ==========================================================================================================
   Clock-tree buffers and inverters  2,270  2,087 buf_8, 52 buf_4, 31 buf_16, 31 buf_1, 26 dlygate4sd2_1, 18 inv_1, 14 dlygate4sd3_1, 11 dlygate4sd1_1
   Useful-skew buffers                  10  10 buf_1
   Hold buffers                      1,872  1,872 dlygate4sd3_1
   Repair buffers: fanout            5,146  4,648 buf_1, 351 buf_2, 87 buf_4, 57 buf_8, 3 buf_16
   Repair buffers: load_slew           561  333 buf_4, 174 buf_8, 53 buf_2, 1 buf_16
   Repair buffers: max_cap              15  13 buf_8, 2 buf_2
   Repair buffers: rebuffer            103  79 buf_1, 8 buf_2, 8 buf_4, 7 buf_8, 1 buf_16
   Repair buffers: wire              2,109  917 buf_8, 653 buf_2, 529 buf_4, 7 buf_1, 3 buf_16
   Channel feed buffers                600  516 buf_8, 84 buf_4
   Port buffers: input                 212  188 buf_1, 14 buf_4, 9 buf_2, 1 buf_8
   Port buffers: output                157  157 buf_1
   Tie cells                         1,353  1,341 tiehi, 12 tielo
   Antenna diodes                       52  52 antennanp
   ================================  =====  ==========================================================================================================

The 10 useful-skew buffers clock 9 registers.

Of the 51,133 synthesized cells, 49,521 are in the final netlist under their own names, 458 of them in another drive strength and 7,464 on another master (scan flops for plain ones).

.. table:: What the stages inserted, by their logs

   =============  =====  ============  =============  ==========  =======  =======  ============  ======  ================
   Stage           Ties  Port buffers  Channel feeds     Buffers  Removed  Resized  Hold buffers  Diodes  Skewed registers
   =============  =====  ============  =============  ==========  =======  =======  ============  ======  ================
   resize         1,352           369            600       7,846       29    1,224
   cts                                                        24               170         1,295
   global_route                                               76               235             1      18
   eco                                                        17                69            83      34
   eco2                                                                         14            46
   skew                                                                                                                  9
   eco3                                                                                        5
   All stages     1,352           369            600       7,963       29    1,712         1,430      52                 9
   -------------  -----  ------------  -------------  ----------  -------  -------  ------------  ------  ----------------
   Final netlist  1,353           369            600  7,934 left                           1,872      52                 9
   =============  =====  ============  =============  ==========  =======  =======  ============  ======  ================



Not checked
-----------

* The kit's extra DRC decks and its density rules were not run on route-16.
  The extra decks last read route-11's layout (run decks-1).
* The capture bounds under the north-band macros were not in this build
  (run electrical-1), so the height-stage capture registers still lie up to
  about 260 um from their pins.
* The joint-state power assumes A_MEN = A_REN | A_WEN, which the wrappers
  give outside BIST, and was not measured in BIST runs.

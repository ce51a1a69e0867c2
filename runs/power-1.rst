power-1: where power and area go in release 1.2
===============================================

Release 1.2 (commit 2334366) draws 89.1 mW at typical on the workload, and
its standard cells cover 1,103,297 um2 beside 1,321,158 um2 of macros.
This run splits both figures by group, unit and kind of cell before any
change to the design or the flow, so that each planned change can be
measured against its own rows. The layout is route-13's and the power
figures are signoff-12's: sign-off's power check on the final netlist with
extracted parasitics, at the typical corner (typ_1p20V_25C, mode func),
with the activity of the bench's workload run (test=workload, one tile of
the peak workload in 111,859 ns). The ``make signoff`` run on route-13, the
recorded run signoff-12 and the release run wrote byte-identical power
tables, so the figures here hold for all three.

Making the tables
-----------------

``scripts/power_tables.py`` reads sign-off's power table of every instance
and its report, the final netlist, the typical Liberty and the kit's LEF,
and prints the tables as reStructuredText on standard output. Its progress
and checks go to standard error. The tables of this record come from this
command, on one core in 18 s and 0.5 GB::

   python3 scripts/power_tables.py \
       build/signoff/ellesmere_rect/power/instances.tsv \
       build/signoff/ellesmere_rect/report.json \
       build/flow/results/6_final.v \
       $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib power-1 \
       --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
       --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
       --synth build/flow/results/1_synth.v \
       --logs build/flow/logs

For the next release you pass that build's files and nothing else changes.
``--synth`` and ``--logs`` are optional and add the last two tables, and
``--dump FILE`` writes each instance with its kind, unit, group, area and
power, so that you can compare two builds instance by instance. The script
exits with status 1 and a message on a missing file, a line that it cannot
parse, a netlist that names other instances than the power table, or a sum
that misses sign-off's figure by more than 0.1%. It compares power_mw, its
internal, switching and leakage parts, the four group figures,
cell_area_um2, macro_area_um2 and placed_cells. On this build every one
agrees to the last printed digit::

   power_tables: clock_power_mw: 19.8901 here, 19.8901 in sign-off's report, agrees
   power_tables: sequential_power_mw: 22.6651 here, 22.6651 in sign-off's report, agrees
   power_tables: combinational_power_mw: 8.2873 here, 8.2873 in sign-off's report, agrees
   power_tables: macro_power_mw: 38.2145 here, 38.2145 in sign-off's report, agrees
   power_tables: cell_area_um2: 1,103,296.7232 here, 1,103,296.7232 in sign-off's report, agrees
   power_tables: placed_cells: 70,949.0000 here, 70,949.0000 in sign-off's report, agrees

Groups
~~~~~~

Sign-off puts an instance in the clock group if any of its outputs carries
a clock in the power mode, and otherwise in the sequential group if it is a
register. Macros form a group of their own and everything else is
combinational. The script traces clk, s_axil_aclk and tck from their ports
through every cell but registers and macros, and its clock group is the
same 2,349 instances as the list that sign-off's power check wrote beside
the power table (``clocks.log``). The clock group is therefore the clock
tree, the 40 clock gates and the 62 useful-skew buffers. Note that a
register's own clock-pin power stays in the sequential group.

Cell area
~~~~~~~~~

Sign-off's cell_area_um2 is the sum of the placed boxes of the row cells
that have signal pins (``signoff help layout``, placement). It counts tie
cells and antenna diodes, and leaves out the 471,066 fill cells and the ten
macros. The flow places no decap or tap cells. Because sign-off measures
the placed boxes, the script takes each cell's area from the LEF, and
Liberty only stands in for a cell that the LEF lacks. Two Liberty areas
differ from the LEF:

=================== ============= ============= ===========================
Cell                Liberty (um2) LEF (um2)     Cells, difference
=================== ============= ============= ===========================
sg13g2_sdfrbpq_2    72.576        65.3184       484, +3,512.6 um2
sg13g2_a22oi_1      10.8486       10.8864       1,031, -39.0 um2
=================== ============= ============= ===========================

With Liberty areas the sum is 1,106,770.4 um2, 0.31% over sign-off, and the
script fails, so you must pass the standard-cell LEF.

Kinds
~~~~~

A cell's kind comes from its master first: macro, fill, antenna diode, tie
cell, clock gate (sg13g2_slgcp_1), scan flop (a register with SCE) or flop
without scan (the TAP's sg13g2_dfrbpq). Every other cell is sorted by the
name that its stage gives it:

================================ ======================================= ======================================
Kind                             Names                                   Inserted by
================================ ======================================= ======================================
Clock-tree buffers and inverters ``clkbuf_*``, ``delaybuf_*``,           clock_tree_synthesis and the clock
                                 ``clock_split_*``, ``clock_lift_*``,    tree stage's own branches, splits,
                                 ``clock_pad_*``, ``macro_clock_*``,     lifts and delay pads
                                 ``gate_clock_*``, and any other cell
                                 that passes a clock on
Useful-skew buffers              ``skew_buf_N``                          the useful-skew stage
Hold buffers                     ``holdN``                               repair_timing -hold (clock tree stage
                                                                         and both routed repair rounds)
Repair buffers                   ``fanoutN``, ``load_slewN``,            repair_design and repair_timing
                                 ``max_capN``, ``wireN``,                -setup (resize, clock tree stage,
                                 ``rebufferN``, ``splitN``               routed repair rounds)
Channel feed buffers             ``channel_feed_N``                      the resize stage's spine feeds
Port buffers                     ``inputN``, ``outputN``                 buffer_ports in the resize stage
Logic                            every other cell                        synthesis
================================ ======================================= ======================================

The only cells that the last rule of the clock-tree row catches are 18
sg13g2_inv_1 that repair_clock_inverters cloned from a TAP inverter
(``u_tap.cell_80_N``).

Units
~~~~~

A cell belongs to the unit whose hierarchical path begins its name. The
MBIST collars of all ten macros form one row. The tie cells and the wrapper
logic of each macro stay with its host unit. A cell whose name has no such
path was inserted by the flow, and it goes by what it drives, through other
such cells: to the unit that it drives, to a shared row if it drives more
than one unit, and to its driver's unit if it drives only ports. Of the
12,988 cells without a path, 10,488 drive one unit, 2,187 drive several
and 313 drive only ports. Tie cells carry their load's path in their names,
so each lands with the register or macro that it ties.

Tables
------

The tables in this section were generated by ``scripts/power_tables.py``
with the command above and are not edited. Power is in mW and the shares
are of the block's 89.057 mW or of the 1,103,296.7 um2 cell area.

.. Tables of run power-1, generated by scripts/power_tables.py

.. table:: Power by group (mW)

   ===============================================  ======  =========  ========
   Group                                             Power  Share (%)  Sign-off
   ===============================================  ======  =========  ========
   Clock network                                    19.890       22.3    19.890
   Clock network: clock gates                        0.113        0.1
   Clock network: clock-tree buffers and inverters  19.640       22.1
   Clock network: useful-skew buffers                0.137        0.2
   Sequential (flops)                               22.665       25.5    22.665
   Combinational                                     8.287        9.3     8.287
   Macros                                           38.214       42.9    38.214
   Macros: 8 x 512x64                               38.192       42.9
   Macros: 1 x 256x48                                0.017        0.0
   Macros: 1 x 256x32                                0.006        0.0
   -----------------------------------------------  ------  ---------  --------
   Total                                            89.057      100.0    89.057
   ===============================================  ======  =========  ========

.. table:: Power by unit (mW)

   ==========================  ======  ==========  =============  ======  ======  =========
   Unit                         Clock  Sequential  Combinational  Macros   Total  Share (%)
   ==========================  ======  ==========  =============  ======  ======  =========
   MBIST collars                0.804       4.291          0.008           5.103        5.7
   Line cache, lane 0           0.342       1.210          1.135  19.100  21.787       24.5
   Line cache, lane 1           0.358       1.158          1.538  19.092  22.145       24.9
   Lane 0 logic                 1.441       2.769          1.364           5.574        6.3
   Lane 1 logic                 1.291       2.698          1.377           5.366        6.0
   Row tags                     0.745       1.204          0.057           2.006        2.3
   Row loader                   0.416       0.919          0.304           1.639        1.8
   Edge walker                  0.183       0.247          0.490           0.920        1.0
   Read master                  0.782       1.299          0.140           2.221        2.5
   Output packer                1.112       1.864          0.488           3.463        3.9
   Back end, other              0.217       0.305          0.007           0.530        0.6
   Height stage                 0.732       1.578          0.089   0.006   2.405        2.7
   Previous row                 0.222       0.174          0.013   0.017   0.426        0.5
   Projection                   1.009       1.207          0.765           2.981        3.3
   Triangle setup               0.246       0.348          0.075           0.669        0.8
   Front end, other             0.000       0.005          0.000           0.005        0.0
   Tile control                 0.414       0.689          0.025           1.128        1.3
   Register file                0.181       0.268          0.045           0.494        0.6
   MBIST controller             0.099       0.342          0.006           0.448        0.5
   TAP                          0.047       0.066          0.000           0.113        0.1
   Reset synchronizers          0.009       0.024          0.000           0.033        0.0
   Clock tree shared by units   9.241       0.000          0.000           9.241       10.4
   Buffers shared by units      0.000       0.000          0.359           0.359        0.4
   Top level (ports only)       0.000       0.000          0.000           0.000        0.0
   --------------------------  ------  ----------  -------------  ------  ------  ---------
   Total                       19.890      22.665          8.287  38.214  89.057      100.0
   ==========================  ======  ==========  =============  ======  ======  =========

.. table:: Cell area by kind

   ================================  ======  ===========  =========  ==========
   Kind                               Cells   Area (um2)  Share (%)  Power (mW)
   ================================  ======  ===========  =========  ==========
   Logic                             41,701    368,873.0       33.4       3.349
   Scan flops                         7,452    474,110.0       43.0      22.599
   Flops without scan                    62      3,040.9        0.3       0.066
   Clock gates                           40      1,233.8        0.1       0.113
   Clock-tree buffers and inverters   2,247     62,983.3        5.7      19.640
   Useful-skew buffers                   62        450.0        0.0       0.137
   Hold buffers                       1,723     28,135.9        2.6       0.234
   Repair buffers                     7,897     84,549.2        7.7       3.542
   Channel feed buffers                 604     13,484.6        1.2       1.069
   Port buffers                         369      2,797.8        0.3       0.093
   Tie cells                          8,698     63,126.6        5.7       0.001
   Antenna diodes                        94        511.7        0.0       0.000
   --------------------------------  ------  -----------  ---------  ----------
   Total (sign-off's cell area)      70,949  1,103,296.7      100.0      50.842
   ================================  ======  ===========  =========  ==========

.. table:: Placed outside the cell area

   ======  =========  ===========  ==========
   Kind    Instances   Area (um2)  Power (mW)
   ======  =========  ===========  ==========
   Macros         10  1,321,157.6      38.214
   Fill      471,066  1,677,360.2       0.000
   ======  =========  ===========  ==========

.. table:: Cell area by unit

   ==========================  ======  =====  ===========  =========  ==========
   Unit                         Cells  Flops   Area (um2)  Share (%)  Macros
   ==========================  ======  =====  ===========  =========  ==========
   MBIST collars                5,018    822     91,855.8        8.3
   Line cache, lane 0           2,658    264     42,195.7        3.8  4 x 512x64
   Line cache, lane 1           2,882    264     47,243.3        4.3  4 x 512x64
   Lane 0 logic                 5,510    566     84,052.1        7.6
   Lane 1 logic                 5,450    560     83,183.0        7.5
   Row tags                     3,889    246     48,001.8        4.4
   Row loader                   3,381    216     45,428.9        4.1
   Edge walker                  4,986    364     69,373.6        6.3
   Read master                  1,372    218     25,873.3        2.3
   Output packer                2,517    339     41,177.8        3.7
   Back end, other                570     64      8,551.3        0.8
   Height stage                 5,227    776     96,972.4        8.8  1 x 256x32
   Previous row                 1,699    411     41,094.3        3.7  1 x 256x48
   Projection                  12,846    860    165,462.4       15.0
   Triangle setup               2,763    375     48,070.7        4.4
   Front end, other                 8      1        112.5        0.0
   Tile control                 3,061    536     55,754.7        5.1
   Register file                4,060    500     63,649.2        5.8
   MBIST controller               372     64      6,842.1        0.6
   TAP                            435     62      6,413.9        0.6
   Reset synchronizers             39      6        776.6        0.1
   Clock tree shared by units     534      0     12,907.6        1.2
   Buffers shared by units      1,660      0     18,220.2        1.7
   Top level (ports only)          12      0         83.5        0.0
   --------------------------  ------  -----  -----------  ---------  ----------
   Total                       70,949  7,514  1,103,296.7      100.0  10 macros
   ==========================  ======  =====  ===========  =========  ==========

.. table:: Inserted cells in the final netlist

   ================================  =====  ===========================================================================================================
   Cells                             Count  Masters (sg13g2)
   ================================  =====  ===========================================================================================================
   Clock-tree buffers and inverters  2,247  1,572 buf_8, 534 buf_16, 40 buf_4, 32 buf_1, 21 dlygate4sd2_1, 18 inv_1, 17 dlygate4sd3_1, 13 dlygate4sd1_1
   Useful-skew buffers                  62  62 buf_1
   Hold buffers                      1,723  1,723 dlygate4sd3_1
   Repair buffers: fanout            5,112  4,603 buf_1, 387 buf_2, 100 buf_4, 22 buf_8
   Repair buffers: load_slew           625  385 buf_4, 168 buf_8, 69 buf_2, 3 buf_1
   Repair buffers: max_cap              27  19 buf_8, 8 buf_2
   Repair buffers: rebuffer             56  37 buf_1, 9 buf_2, 5 buf_8, 4 buf_4, 1 buf_16
   Repair buffers: wire              2,077  849 buf_8, 629 buf_2, 586 buf_4, 12 buf_1, 1 buf_16
   Channel feed buffers                604  520 buf_8, 84 buf_4
   Port buffers: input                 212  188 buf_1, 14 buf_4, 10 buf_2
   Port buffers: output                157  157 buf_1
   Tie cells                         8,698  8,657 tiehi, 41 tielo
   Antenna diodes                       94  94 antennanp
   ================================  =====  ===========================================================================================================

The 62 useful-skew buffers clock 25 registers.

Of the 50,876 synthesized cells, 49,255 are in the final netlist under their own names, 477 of them in another drive strength and 7,452 on another master (scan flops for plain ones).

.. table:: What the stages inserted, by their logs

   =============  =====  ============  =============  ==========  =======  =======  ============  ======  ================
   Stage           Ties  Port buffers  Channel feeds     Buffers  Removed  Resized  Hold buffers  Diodes  Skewed registers
   =============  =====  ============  =============  ==========  =======  =======  ============  ======  ================
   resize         8,698           369            604       7,893       36    1,212
   cts                                                        22        7      182         1,354
   global_route                                                                                       23
   eco                                                        18               236           358      71
   eco2                                                        7                30            11
   skew                                                                                                                 25
   All stages     8,698           369            604       7,940       43    1,660         1,723      94                25
   -------------  -----  ------------  -------------  ----------  -------  -------  ------------  ------  ----------------
   Final netlist  8,698           369            604  7,897 left                           1,723      94                25
   =============  =====  ============  =============  ==========  =======  =======  ============  ======  ================

What stands out
---------------

The eight 512x64 line-cache macros draw 38.19 mW, 42.9% of the block (4.75
to 4.80 mW each), because each lane reads all four of its banks in every
active cycle (design specification, Line cache and row tags), and reading
the line cache by need works on the macros row (Macros: 8 x 512x64, and the
macro column of the two line-cache rows). The clock network (19.89 mW) and
the flops (22.67 mW) come next, and 512 of the flops are the pair selects'
even and odd capture registers, which are clocked in every cycle whether
their bank was read or not (2.27 mW of the line-cache rows' sequential
column). Leaving the capture registers of unread banks unclocked works on
those sequential rows and on the clock rows: the line-cache rows' clock
column and the clock tree shared by units (9.24 mW, 8.70 mW of it in the
tree of clk_regs, the net from the clk port to the registers and clock
gates). The 8,698 tie cells, one for each tied pin (7,465 register reset
pins and 1,194 macro pins), take 63,127 um2, 5.7% of the cell area, for
1 uW, and shared tie cells work on the tie cells row. Fewer repair and skew
buffers work on the repair buffers row (7,897 cells, 84,549 um2, 3.54 mW),
the hold buffers row (1,723 cells, 28,136 um2, 0.23 mW) and the useful-skew
buffers row (62 cells, 450 um2, 0.14 mW). The MBIST collars draw 5.10 mW in
a workload that runs no BIST, 4.29 mW of it in 822 flops that are clocked
in every cycle, and no planned change works on them yet.

Earlier figures against this build
----------------------------------

============================== ============================================================
Earlier record                 Release 1.2, from the stage logs and the final netlist
============================== ============================================================
8,664 tie cells (place-1)      8,657 sg13g2_tiehi and 41 sg13g2_tielo, as the resize stage
                               logged them (RSZ-0042), all in the final netlist
369 hold buffers               the two routed repair rounds' 358 and 11. With the clock tree
                               stage's 1,354 the netlist holds 1,723
25 buffers                     the routed rounds' repair_design buffers (18 and 7). Over all
                               stages 7,940 were inserted and 43 removed, which leaves the
                               7,897 repair buffers of the netlist
197 resized                    the routed rounds' setup resizes (181 and 16), 266 with their
                               repair_design resizes. All stages logged 1,660 resizes, and
                               477 synthesized cells end on another drive strength
62 sg13g2_buf_1 ahead of 25    confirmed: the skew stage tried 65 and kept 62, and their
registers                      chains end at 25 registers
============================== ============================================================

The records' figures are right for what they counted, except the tie
count, which is place-1's from an earlier build.

Bad inputs
----------

The script was run on four broken inputs in the scratch folder
outside the repository, each with the other arguments
of the command above less ``--synth`` and ``--logs``. Each run exited with
status 1 and printed nothing on standard output:

* The power table cut at 15,000,000 bytes, in the middle of a line.
* The power table cut after 300,000 whole lines.
* The power table with ``n/a`` in place of the total of line 70,822.
* The report with clock_power_mw raised by 0.2%.

::

   power_tables: FAIL .../truncated.tsv: the last line has no end, so the file was cut off: '...FILLER_144_2318\tsg'
   power_tables: FAIL the netlist and the power table name different instances: 242,026 only in the netlist (FILLER_272_4531, ...)
   power_tables: FAIL .../garbled.tsv line 70822: unparsed line: ANTENNA_36 sg13g2_antennanp ... n/a
   power_tables: FAIL the sums do not reproduce sign-off's clock_power_mw within 0.1%

A missing file gives ``power_tables: FAIL no such file: ...`` in the same
way.

Not checked
-----------

* Glitch power is not in any figure, because sign-off takes the activity
  from a run without cell delays.
* The 9.24 mW of clock tree that drives several units is not split between
  them, so each unit's clock column counts only the buffers under it alone.
* The script's clock trace applies no case analysis. It agrees with
  sign-off's own list on this build, and on a later build a difference
  shows in the comparison with ``clocks.log`` and in the check of the clock
  sum.
* No OpenROAD session was run, because the final netlist gives all the
  connectivity that the rules need. Sign-off was not run again.

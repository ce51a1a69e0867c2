Integration notes
=================

ellesmere_rect is delivered as one flat hard block with a die of 2609.76 x
1629.18 um, fixed at RTL freeze. It holds ten SRAM macros of the IHP SG13G2
kit and routes on Metal1 to TopMetal1. The memory interconnect and the
terrain correlator abut its north edge, and the register bus and JTAG enter
from the west. Every path inside the block, through the macros too, is timed
on the flat netlist with its own parasitics, so only the ports are left to
the chip's timing. The ports, registers and reset effects are specified in
the interface specification, and the design, floorplan and budgets in the
design specification.

Figures below name the run that made them, as recorded in the run records.
Route-26 (built at commit 444ab84) is the latest build and signoff-18 its
recorded sign-off run, which fails the setup goal alone, so the block is
not signed off (Open items). Figures that name an earlier run, route-18 and
route-16 (release 1.4) among them, were not measured again on route-26.

Pins
----

The pin order is kept in ``constraints/ellesmere_rect.pins``, which the
floorplan stage reads. Each line gives an edge, the start and end of a span
as fractions of that edge, and the ports in order. Bus bits run from bit 0
up, which is the interconnect's bit order. North and south run from west to
east, and the west edge runs from north to south. The pins of a span are
spaced evenly and snapped to the routing grid.

======= ============= ===================== ============================================
Edge    Span          Position (um)         Ports in order
======= ============= ===================== ============================================
North   0.03 to 0.31  x = 78.3 to 809.0     ``m_axi_araddr``, ``m_axi_arlen``,
                                            ``m_axi_arvalid``, ``m_axi_arready``,
                                            ``m_axi_rdata``, ``m_axi_rresp``,
                                            ``m_axi_rlast``, ``m_axi_rvalid``,
                                            ``m_axi_rready`` (175 pins)
North   0.49 to 0.51  x = 1278.8 to 1331.0  ``clk``, ``rst_n``
North   0.76 to 0.97  x = 1983.4 to 2531.5  ``m_axis_tdata``, ``m_axis_tuser``,
                                            ``m_axis_tlast``, ``m_axis_tvalid``,
                                            ``m_axis_tready`` (68 pins)
West    0.97 to 0.72  y = 1580.3 to 1173.0  ``s_axil_aclk``, ``s_axil_aresetn``, then
                                            the AW, W, B, AR and R channels in
                                            interface order, then ``irq`` (101 pins)
West    0.70 to 0.66  y = 1140.4 to 1075.3  ``tck``, ``trst_n``, ``tms``, ``tdi``,
                                            ``tdo``, ``tdo_en``
South   0.45 to 0.55  x = 1174.4 to 1435.4  ``scan_in``, ``scan_out``, ``scan_en``,
                                            ``test_mode`` (30 pins)
======= ============= ===================== ============================================

North and south pins are Metal2 shapes of 0.2 x 1.0 um at the die edge, and
west pins are Metal3 shapes of 1.0 x 0.2 um. The two north-band macros
stand against the north core edge between the read port and the stream, so
the middle of the north edge carries only ``clk`` and ``rst_n``. The LEF
check holds the abstract's pins to the pin file (route-7, route-8). If the
interconnect's bit order changes, you change the pin file and rebuild the
block.

Clocks
------

================= ============== ========= ===============================
Clock             Frequency      Period    Relation
================= ============== ========= ===============================
``clk``           120 MHz        8.333 ns  Core clock
``s_axil_aclk``   60 MHz         16.666 ns Divided by two from the source
                                           of ``clk``, rising edges aligned
``tck``           up to 20 MHz   50 ns     Asynchronous to both
================= ============== ========= ===============================

In scan shift, ``clk`` and ``s_axil_aclk`` both run at 25 MHz (40 ns) from
one source with their edges aligned, and ``tck`` stays at 50 ns.

The block constrains both core clocks at their pins with ``clk`` rising at
0 ns and ``s_axil_aclk`` rising at 0 ns and falling at 8.333 ns. There are no
clock groups, false paths or delay limits between the two, so every path
from one domain to the other is timed as a single-cycle path between the
nearest rising edges. You must therefore deliver ``s_axil_aclk`` so that each
of its rising edges reaches its pin together with a rising edge of ``clk`` at
the ``clk`` pin. In the chip's constraints, define ``s_axil_aclk`` as a clock
generated from the source of ``clk`` and divided by two. The AXI4-Lite ports
and ``irq`` are then timed on the divided clock, with its phase at the block
boundary, and the period is exactly twice that of ``clk``.

Skew between the core clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``func``, 38 endpoints in ``s_axil_aclk`` take data from ``clk`` (the read
data, the handshake and status bits and the core's reset notice), and 536
endpoints in ``clk`` take data from ``s_axil_aclk`` (the shadow tile
registers and the register file's reset notice). Skew here is the arrival of
a rising edge at the ``s_axil_aclk`` pin less that of the aligned ``clk``
edge at the ``clk`` pin. When ``s_axil_aclk`` comes late, paths launched by
``clk`` lose hold slack and paths launched by ``s_axil_aclk`` lose setup
slack. When it comes early, the other two lose. The two clocks enter at
separate pins, so no common path is credited and the slack moves by exactly
the skew.

You must keep the skew within these limits at each corner:

========= ============================== ==============================
Corner    ``s_axil_aclk`` late, at most  ``s_axil_aclk`` early, at most
========= ============================== ==============================
Slow      0.558 ns                       0.655 ns
Typical   0.346 ns                       0.393 ns
Fast      0.204 ns                       0.245 ns
========= ============================== ==============================

Both limits are set by hold, by functional registers at every corner. The
late one comes from ``u_tile_control.start_acknowledge`` to
``u_registers.start_request``, and the early one from
``u_registers.next_pose[86]`` to ``u_tile_control.pose[206]``. The scan
ports, which set release 1.3's late limit, no longer bind. The setup slacks
between the domains were 1.448 ns or more on release 1.3 and were not
listed again. The limits are the worst slacks over all four modes, rounded
down to the picosecond, with sign-off's 5% derates and clock uncertainty
(50 ps hold, 250 ps setup) left in place, so the uncertainty stays in
reserve. They assume each clock pin is driven as in sign-off
(``sg13g2_buf_2``).

The chip's own timing cannot check this skew, because the Liberty views hold
only the port arcs. ``make clock-skew`` (``scripts/clock_skew.sh``) reruns
each of sign-off's timing sessions with reports of the paths between the two
clocks in place of its own, checks that each session still gives sign-off's
worst slacks, and prints the table. The figures above come from it on
route-16's sign-off results (release 1.4). Release 1.3's layout gave 0.434,
0.261 and 0.150 ns late and 0.443, 0.251 and 0.144 ns early, and release
1.2's 0.382, 0.229 and 0.138 ns late and 0.374, 0.217 and 0.133 ns early.

The clock arrives at the registers inside the block after the following
mean delays from its pin, taken over the registers on port paths
(signoff-14). The spread of those registers' arrival about that mean is
given for the slow corner from signoff-13 and was not measured again.

================= ======== ======== ======== =========================
Clock             Slow     Typical  Fast     Port registers, slow
================= ======== ======== ======== =========================
``clk``           2.85 ns  1.77 ns  1.17 ns  0.21 ns (462 registers)
``s_axil_aclk``   2.99 ns  1.83 ns  1.19 ns  0.10 ns (92 registers)
``tck``           0.92 ns  0.56 ns  0.35 ns  0.01 ns (10 registers)
================= ======== ======== ======== =========================

Resets
------

Each reset is active low and may be asserted alone at any time. The block
synchronizes both edges of ``rst_n`` and ``s_axil_aresetn`` in their own
domains and clears its registers synchronously, so you must keep the
domain's clock running for the whole pulse. The minimum lengths and the
effects are those of the interface specification (Resets).

=================== =============== ==================== ==========================
Reset               Domain          Minimum              Effect alone
=================== =============== ==================== ==========================
``rst_n``           ``clk``         16 ``clk`` cycles    Ends any tile or BIST run
                                    (133 ns)             and returns the read
                                                         master, the stream and
                                                         every core register to
                                                         reset. The register file
                                                         keeps its contents and
                                                         cancels a pending start.
``s_axil_aresetn``  ``s_axil_aclk`` 8 ``s_axil_aclk``    Clears the register file,
                                    cycles (133 ns)      STATUS and ``irq``. A
                                                         running tile or BIST run
                                                         goes on, and its DONE is
                                                         lost.
``trst_n``          ``tck``         1 ``tck`` cycle, or  Resets the TAP. A BIST run
                                    asynchronous         goes on, and no new
                                                         request is raised.
=================== =============== ==================== ==========================

``rst_n`` is also the ARESETn of the interconnect's port for ``m_axi_`` and
of the correlator's port for ``m_axis_``. You must reset those two ports with
it, so that no burst or beat is left half done on either side. The AXI4-Lite
master is reset with ``s_axil_aresetn``, and ``trst_n`` is the chip's JTAG
reset. Where a partner that shares a reset needs a longer pulse, the longer
one applies.

Because the clear is synchronous, every valid and ready output of a domain
is low within four of its clock cycles after the reset falls, not at the
falling edge itself. The partners are in reset over that time and must
ignore the block's VALID outputs. The block accepts an asynchronous release.
If a partner needs the release synchronous to its clock, as AXI partners
usually do, the chip's reset controller must provide it. RREADY rises at
most eight ``clk`` cycles after ``rst_n`` rises and then stays high.

With ``test_mode`` high the synchronizers are bypassed and the resets come
straight from the pins.

Modes
-----

The block is constrained in four modes. You enter each one from the pins
and the TAP as follows.

======= ============ ============== ============ ================================
Mode    ``scan_en``  ``test_mode``  ``trst_n``   How it is entered
======= ============ ============== ============ ================================
func    0            0              low          Normal operation with the TAP
                                                 held in reset
shift   toggled      1              low          Set ``test_mode``, run both core
                                                 clocks at 40 ns and shift with
                                                 ``scan_en`` high
bist    0            0              high         Start a BIST run through the TAP
                                                 (see Memory BIST)
jtag    0            0              high         Release ``trst_n`` and run the
                                                 TAP beside the functional logic
======= ============ ============== ============ ================================

In func, bist and jtag the core clocks run at 8.333 and 16.666 ns. In
flight, hold ``trst_n`` low so that the TAP stays in reset, as func assumes.
The modes and their case analysis are defined in the design specification
(Clocks and modes).

Port budgets
------------

The input and output delays below are the time that the chip may take
outside the block. Each one counts from the clock's mean arrival at the
block's registers (see Clocks), not from the clock pin. The minimum delays
are 0 ns, so the block's hold checks assume that no input changes before the
clock edge reaches its registers. This holds when you balance the partners'
registers with the block's.

=============================== =============== ============ ============= ==============
Ports                           Clock           Input delay  Output delay  Modes
=============================== =============== ============ ============= ==============
``m_axi_``                      ``clk``         3.3 ns       3.3 ns        func, bist,
                                                                           jtag
``m_axis_``                     ``clk``         4.2 ns       4.2 ns        func, bist,
                                                                           jtag
``s_axil_``                     ``s_axil_aclk`` 9.0 ns       9.0 ns        func, bist,
                                                                           jtag
``irq``                         ``s_axil_aclk``              6.666 ns      func, bist,
                                                                           jtag
``tms``, ``tdi``, ``tdo``,      ``tck``         20 ns        20 ns         all
``tdo_en``
``scan_en``, ``test_mode``      ``clk``         40% of the                 all
                                                period
``scan_in``, ``scan_out``       ``clk``         40% of the   40% of the    all
                                                period       period
=============================== =============== ============ ============= ==============

In shift every port of ``clk`` and ``s_axil_aclk`` takes 40% of the 40 ns
period, which is 16 ns. The resets are asynchronous inputs with no input
delay. Each ends in a synchronizer (in the TAP, an asynchronous clear), and
the path to it is bounded to 8.333 ns inside the block.

The block assumes that each input is driven by ``sg13g2_buf_2`` and that
each output drives 20 fF. Every input is sampled by a register and every
output comes from one, except ten output bits that are constant 0 and come
from tie cells: ``m_axi_araddr[3:0]``, ``m_axi_arlen[7:4]``,
``s_axil_bresp[0]`` and ``s_axil_rresp[0]``. The only path from an input to
an output is the asynchronous clear from ``trst_n`` to ``tdo`` and
``tdo_en``.

Liberty views
-------------

The block comes with one Liberty timing model a corner, at
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Each is written in
``func`` mode in an OpenROAD session with that corner alone loaded, from the
flow's extracted SPEF. The models leave out the input driving cell, because
the model writer would count the clock port's driver into every arc. Your
chip constraints must give the drivers. Figures in the models that rest on
the kit's abstract SRAM models are estimates.

Because the models are written in ``func`` mode, time the scan ports in
shift against the budgets above, using the shift SDC of the hand-off.

Power
-----

The supplies are VDD and VSS at 1.2 V. The chip grid feeds each rail through
six taps on the block's TopMetal1 straps, which are 6 um wide and are VDD
and VSS pins in the abstract. Tap k (k = 1 to 6) lies on the rail's strap
nearest x = (k - 1/2) W / 6, at y = 0.45 H for VDD and y = 0.55 H for VSS,
where W and H are the die's width and height. On this outline the VDD taps
are at y = 733.131 um and the VSS taps at y = 896.049 um, in the block's
coordinates.

The block draws 58.6 mW at typical over the peak workload by sign-off's
power check (signoff-15, route-18), and 77.7 mW with every macro access
counted (``make macro-power`` on route-18). Release 1.4 drew 65.4 mW by
sign-off's check (signoff-14). That check weights each macro access by the
product of the enables' duties, although A_MEN is A_REN or A_WEN, and so
counts about half of the line cache's reads and writes. With every access
counted release 1.4 drew 84.5 mW (``make macro-power`` on route-16, the
method of run power-3). Size the chip's supply for the figure with every
access counted.

A tile whose every bilinear pair straddles a word reads four line-cache
banks a sample, as every tile did in release 1.2, where the workload drew
105.5 mW with every access counted (run power-3, on route-13). Release
1.2's layout at that power is the bound for such a tile.

At 1.25 times each of these, the taps carry the following currents:

===== ========== ========== ========== ========== ========== ==========
Tap   VDD x (um) VDD (mA)   VDD bound  VSS x (um) VSS (mA)   VSS bound
                            (mA)                             (mA)
===== ========== ========== ========== ========== ========== ==========
1     222.08     16.34      21.12      210.08     16.38      21.27
2     672.08     16.56      21.35      660.08     17.07      21.84
3     1122.08    12.27      13.60      1110.08    12.25      13.62
4     1482.08    12.31      13.86      1560.08    11.41      12.87
5     1932.08    15.40      20.02      1920.08    15.69      20.40
6     2382.08    15.12      19.96      2370.08    15.20      19.92
===== ========== ========== ========== ========== ========== ==========

The first column of each rail is route-16 at 84.5 mW and the second the
four-read bound. By sign-off's own figure, route-16's taps carry 10.27 to
12.68 mA (signoff-14 with the supply EM check).

The straps and via arrays at each tap are sized for 22 mA, which the bound
reaches within 0.2 mA at VSS tap 2. Size the chip's TopVia2 array at each
tap for the same 22 mA. The technology LEF allows 10 mA a TopVia2 cut, or
6 mA under the 60% derate, so each tap needs at least four cuts. Three cuts
of 0.9 um at the 1.06 um spacing (TV2.b) fit across a 6 um strap inside its
0.5 um enclosure (TV2.c), so two rows of three are enough.

The block's IR analysis takes the taps as ideal sources at the workload's
power. Static drop is linear in current, so the 2% limit at 1.25 times the
workload is 1.6% at the workload itself. The block reaches 0.27% on VDD
and 0.30% on VSS by sign-off's figure (signoff-14), 0.34% on the worse rail
with every access counted, and 0.43% at the four-read bound. The drop of
the chip grid up to the taps adds to these. If the chip holds the sum to
the same limit, its grid may take up to 1.17% at the workload's power.

Every strap, rail segment and via is held to 60% of the technology LEF's DC
limit at 1.25 times the workload's currents. The worst item of each layer
reaches the following share of that derated limit on route-16 with every
macro access counted. What remains below 100% is the margin.

============ ========== ==========
Layer        VDD        VSS
============ ========== ==========
Metal1       75.6%      57.9%
Via1 to Via4 7.9%       7.3%
Metal2       4.9%       4.9%
Metal3       0.8%       0.8%
Metal4       22.5%      45.2%
Metal5       27.0%      31.2%
TopVia1      18.6%      18.2%
TopMetal1    15.8%      15.3%
============ ========== ==========

At the four-read bound Metal1 reaches 89.4% on VDD and 66.3% on VSS, and
Metal4 on VSS 59.1% (run power-3). Metal1 is read at the rail's width, as
the design specification explains (Power grid).

TopMetal2
---------

TopMetal2 belongs to the chip grid, whose lines run over the block. The
block draws nothing on TopMetal2, and route-16's GDS has no TopMetal2 or
TopVia2 shape (the hand-off GDS check, route-16). Its abstract has obstructions on Metal1 to TopMetal1 and none
on TopMetal2.
Every TopMetal2 rule of the kit is therefore met or missed by the chip's own
lines over the block. This includes TM2.bR, which keeps 5 um between
TopMetal2 lines where one of them is wider than 5 um and they run side by
side for more than 50 um, in power straps and rings as well. You must
measure it on the chip's layout.

The block's TopMetal1 carries signal wires as well as the supply straps,
because only Metal5 and TopMetal1 are free over the macros. Place TopVia2
only at the taps, on the VDD and VSS straps.

Scan and test
-------------

Every register outside the TAP is a mux-D scan flop. The chains are
stitched by the flow, hold at most 600 flops and never mix clock domains.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The clock gates take
``scan_en`` as their test enable, and ``test_mode`` bypasses the reset
synchronizers. In functional use, hold ``scan_en`` and ``test_mode`` low,
and change ``test_mode`` only while both reset pins have been steady for
three cycles of their clocks.

The flow writes the chain list with one line a chain, which gives the
chain's index, its clock, its length and its first and last flop.
There are 13 chains of 535 or 536 flops on ``clk`` and one of 503 flops on
``s_axil_aclk`` (route-16). A load therefore takes 536 shift cycles. The
project's scan shift simulation passes through all 14 chains on the final
netlist (route-16).

Memory BIST
-----------

Memory BIST runs at speed on ``clk`` and is reached only through the TAP,
with the instructions of the interface specification (JTAG). With ``clk``
running, ``rst_n`` and ``trst_n`` high and ``scan_en`` and ``test_mode``
low, a run goes as follows:

#. Load ``MBIST_CTRL`` (0b1000) into the instruction register.
#. Shift in start (bit 0), inject error (bit 1) and the macro select
   (bits 11:2, numbered as in the interface specification, JTAG), and go
   through Update-DR. This raises the request.
#. Load ``MBIST_STATUS`` (0b1001) and shift it out until done (bit 1) is set.
   The fail bits (bits 11:2) then hold one bit a macro.
#. Load ``MBIST_CTRL`` again and update it with start clear, which drops the
   request before the next run.

The core starts a run only on a request that it has seen low since its own
reset, so neither reset alone starts one. A tile start waits while a run is
busy, and also while a request taken before the START waits behind the
tile then running. Software can see both in STATUS.BIST_BUSY. With inject
error set, every selected macro must report a fail, which shows that each
collar's compare and fail path works. A run takes about 15,420 ``clk``
cycles from the Update-DR that raises the request to done: 15,360 cycles of
March C- and about 60 cycles of request synchronization, grant, hold, guards
and drain. A run that waits behind a tile or another run starts when that
ends. Done reaches ``MBIST_STATUS`` two or three ``tck`` cycles later, so
poll done from then on. All selected macros run side by side: a 512-word macro sees 15,360
accesses and a 256-word macro 7,680 in the same run. A core reset clears
done, and the fail bits then read 0 until the next run ends.

A run applies March C- over the solid, the column and the physical
background. The memory faults that it detects, and those that it does not,
are listed in the design specification (Test), and the bench injects them
through models of the macros (run faults). It does not test the macros'
functional port path or their data retention. The collars and the
controller's sequencer are clock-gated, so outside a run they draw no clock
power.

Spare cells
-----------

The block holds groups of spare cells for metal-only changes (release 1.4's
layout has none). Route-18 holds 42 groups,
each a scan flop, a NAND2, a NOR2, two inverters, a 2-input mux and a
buffer of drive 1, with two tie cells that hold every input low. The
outputs are open, the gates are dont_touch, and the flop's clock pin is
tied, so it is on no clock tree and no scan chain. They are placed near the
registers of the control units, the register file, the MBIST controller and
the output packer, each such register within 112 um of a group (design
specification, Spare cells). To use a group, clear dont_touch on the cells
that you reconnect, move their inputs from the tie nets and route the
changed nets in a metal-only round. The flow writes
``reports/spare_cells.txt`` from the database at the spare stage. The
floorplan check compares the placed database with it. The table gives each group's lower left corner, its row
orientation and the registers of those units within reach.

.. include:: spare_groups.rst

AXI defaults
------------

The read master has no ARID, ARSIZE or ARBURST port. The interconnect must
take ID 0, 16-byte beats and INCR bursts for it, and the default values of
its other AR attributes. The port has no RID either, and it expects the
interconnect to return its bursts in order. It keeps up to four bursts
outstanding, holds RREADY high once it is out of reset and issues reads only.

The AXI4-Lite slave has no AWPROT or ARPROT and decodes 8 address bits. The
stream has no TKEEP or TSTRB, and every byte of a beat is valid.

Software
--------

The frame, DEM and pose formats, with their alignment rules, are given in
the interface specification (Data formats). A tile is started in this order:

#. Write FILL, TILE_SIZE, FRAME_BASE, FRAME_STRIDE, FRAME_ROWS, DEM_BASE,
   DEM_STRIDE and POSE0 to POSE11.
#. Write 1 to CTRL.START. PENDING is set until the core takes the copy.
#. Write the next tile's registers if you wish. Such writes wait while
   PENDING is set and then apply to the next tile.
#. Wait for DONE, either by polling STATUS or on ``irq`` with DONE enabled
   in IRQ_ENABLE. Read RERR, then clear DONE and RERR by writing 1 to them.

The frame and the DEM must not change between the start of a tile and its
DONE. After a reset of ``s_axil_aresetn`` alone, write the tile registers
again before you start the next tile.

Hand-off
--------

``make handoff`` builds the hand-off files from the final routed database
and the sign-off run's results into ``build/flow/handoff``, so run it after
``make signoff``. It refuses a database or GDS that the sign-off run did
not read.

=================================== ==========================================
File                                Content
=================================== ==========================================
``ellesmere_rect.gds``              Final layout on Metal1 to TopMetal1, with
                                    standard-cell fill and no metal fill
``ellesmere_rect.lef``              Abstract with the outline, the signal
                                    pins, the TopMetal1 straps as ``VDD`` and
                                    ``VSS`` pins, and obstructions on Metal1
                                    to TopMetal1
``ellesmere_rect_<corner>.lib``     Timing model at ``slow``, ``typ`` and
                                    ``fast``
``ellesmere_rect.v``                Final netlist without supply pins
``ellesmere_rect.pg.v``             Final netlist with ``VDD`` and ``VSS``
``ellesmere_rect_<corner>.spef``    Parasitics at each corner, as sign-off
                                    timed them
``ellesmere_rect_<mode>.sdc``       Constraints of ``func``, ``shift``,
                                    ``bist`` and ``jtag`` as the timer holds
                                    them
``ellesmere_rect.pins``             Pin file that the flow placed the pins
                                    from
``ellesmere_rect_scan_chains.txt``  Scan chains with their clock, length and
                                    end registers
``reports/VDD_ir.txt``,             Static IR drop of each rail
``reports/VSS_ir.txt``
``reports/supply_em.txt``           Supply EM of every strap, via and tap
``reports/clock_trunks.txt``        Width and current of the clock trunks
=================================== ==========================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` of the kit's standard cells, with the kit's SRAM views at
``fast_1p32V_m55C`` for the fast corner. Times are in ns and capacitances in
pF in every view.

Each timing model is written in an OpenROAD session of its own, with only its
corner loaded, because with several corners loaded the fast model takes the
slow corner's clock-to-output. The models are written from the constraints
without the input driving cell, because the timer would otherwise count the
clock port's driver into every arc and make hold at the chip look better
than flat timing shows. Your own constraints give the drivers.

Each view is held to the block by a check, and each check fails on a broken
copy (``make handoff-broken``):

============ ==============================================================
View         Check
============ ==============================================================
LEF          Pin names, layers, sides and positions against the final
             database and the pin file; obstructions cover the core;
             nothing on TopVia2 or TopMetal2
Liberty      Every port arc of each corner against flat timing of the
             final database with the same parasitics, within 5 ps or 1%
GDS          No shape on TopMetal2 or TopVia2 in the whole hierarchy
Netlists     Equal to the netlists that sign-off read, whose items equiv,
             rtl, gatesim and structure pass
============ ==============================================================

The LEF, GDS and netlist checks and the Liberty check at all three corners
pass on route-7 (signoff-7), route-8 (signoff-8), route-10 (signoff-10),
route-12 (signoff-11), route-13 (signoff-12), route-15 (release 1.3) and
route-16 (release 1.4).
The netlists instantiate the kit's
RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist and
RM_IHPSG13_1P_256x32_c2_bm_bist, whose views you take from the PDK. The
block's LVS and DRC treat the macros as black boxes (signoff-10). Use the
written SDC files rather than the committed constraints, because the
committed file sets its port delays through a procedure of the sign-off
tool.

Open items
----------

Route-26 has an antenna diode beside every macro input pin and every cell
that a macro output drives, and its GDS passes the project's strict antenna
check. Its sign-off misses the setup goal (+0.187 ns against 0.193 ns), so
the block is not signed off. Release 1.4 was built without those diodes.
The sign-off configuration lists two open items in ``signoff/pending``,
the setup goal and the power estimate. They and the items open outside
sign-off are below.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Item
     - Figure
     - Run
   * - Setup goal
     - +0.187 ns against 0.193 ns at slow, at four output-packer registers
       on paths from ``m_axis_tready``. Every other check and goal passes.
     - route-26 (signoff-18)
   * - Power estimate
     - Sign-off's power counts each macro access by the product of the
       enables' duties. The figures above with every access counted come
       from the project's own estimate.
     - power-3, route-16
   * - Density and fill
     - The kit's density rules were not run, and the block has no metal
       fill. The extra decks, latch-up among them, read route-11's layout
       once outside sign-off with no marker, and were not run on route-15,
       route-16, route-18 or route-26.
     - decks-1
   * - Memory BIST background
     - Release 1.4's checkerboard gives equal values to cells in adjacent
       rows and where two column groups meet, so it is not a physical
       checkerboard. Release 1.5 adds a physical background and clock-gates
       the collars; route-18 (commit 3239d78) passed sign-off without the
       macro-pin diodes, and route-26, with them, misses the setup goal.
       Not released.
     - route-18, route-26

Setup passes at +0.214 ns at slow and hold at +0.061 ns at fast in every
mode (signoff-14). The flow gives 9 registers inside the block a later
clock than the tree's (useful skew, design specification, Floorplan). The
stage leaves every register on a port path alone, so none of them has a
data path from an input port or to an output port. In shift mode, where
every scan flop counts as a port register through ``scan_en``, every
``clk`` register arrives within 0.50 ns of the mean at slow, inside
sign-off's 1.2 ns window.

Design specification
====================

ellesmere_rect turns a raw descent-camera frame into a map-aligned tile for
the terrain correlator. You place a frame and the tile's DEM in memory, write
the pose matrix and the tile registers, and start the tile. The block projects
each DEM post into the frame, splits each cell into two triangles, samples
each map pixel bilinearly at its interpolated source coordinates and sends
the tile on its AXI4-Stream port. A tile is W x H cells of 8 x 8 map pixels,
with W and H from 1 to 255.

The block is one flat level in IHP SG13G2 at 120 MHz, with ten SRAM macros
and standard cells planned at about 32,000 (49,753 at the first synthesis),
so its sign-off timing is flat. Its ports,
registers, data formats, reset effects and JTAG instructions are given in the
interface specification (Interface) and are not repeated here.

Data path
---------

A tile is processed cell row by cell row from north to south, and within a
row cell by cell from west to east. The units are listed in the order in
which the data passes through them.

=================== ======================================== ===============
Unit                Function                                 Macros
=================== ======================================== ===============
Read master         AXI4 read bursts for row fills and
                    heights
Height stage        Heights of the next post rows, double-   1 x 256x32
                    buffered by post row
Projection unit     Post times pose matrix, two dividers
Previous-row buffer Projections of the previous post row     1 x 256x48
Triangle setup      Two triangles a cell, their gradients
                    and the frame rows the cell needs
Edge walker         Spans to the lanes, one span generator
                    a lane
Row tags and stall  16 row tags, miss look-ahead, stall
                    register
Row loader          Prefetch and demand fills of frame rows
Lanes               Stepping, line-cache read, bilinear      4 x 512x64 a
                    interpolation                            lane
Output packer       Eight pixels to a 64-bit beat, skid
                    buffer
Tile control        Register file, shadow copy, start
                    arbiter, performance counters
Test                MBIST controller and collars, TAP
=================== ======================================== ===============

Heights and projection
~~~~~~~~~~~~~~~~~~~~~~

While cell row j is sampled, the read master fetches the heights of post row
j + 2 into the height stage. The stage holds two 16-bit heights a word and
two post rows of up to 256 posts. A tile begins by fetching post rows 0 and
1 and projecting row 0, and no post row beyond H is fetched.

The projection unit multiplies the homogeneous post (i, j, h, 1) by the pose
matrix and divides u' and v' by w' in two iterative dividers. With a 24-bit
pose entry, a 16-bit height and indices up to 255, the sums u', v' and w'
need 40 signed bits. The results match the reference model bit for bit, and
invalid posts are stored as the reserved value of the interface
specification. The unit must sustain one post in 10 cycles or less. At one
quotient bit a cycle a division would take more than 24 cycles, so each
divider retires at least three quotient bits a cycle.

The previous-row buffer holds the u and v of post row j. Cell i of row j
reads posts i and i + 1 from it, takes posts i and i + 1 of row j + 1 from
the projection unit, and then overwrites entry i with the new post i. The
last cell of a row (i = W - 1) also writes entry W with the new post W. A
small FIFO lets the projection unit run a few posts ahead, also across the
end of a cell row.

Setup and walk
~~~~~~~~~~~~~~

Triangle setup splits each cell along the diagonal from its north-east to
its south-west corner and forms the exact gradients of both triangles. It
also gives the frame rows that the cell needs, from the floor of the least v
of its corners to the floor of the greatest plus one, clamped to the frame.
A cell that is invalid or lies wholly outside the frame needs no rows.

The edge walker visits the pixels of a cell in raster order. The k-th pixel
of the tile's walk goes to lane k mod LANES, so the lanes step in lock-step
on consecutive pixels. For each lane and pixel row the walker issues at most
two spans, one a triangle, each with its start coordinates, its step (LANES
times the triangle's x gradient) and its pixel count. Each lane has its own
span generator and can take a new span in any cycle. At three lanes the lanes
together need about 1.8 spans a cycle, which a single shared generator could
not supply.

At three lanes a group can span a cell boundary. When a cell ends with a
group still open and no next cell record is waiting, or the cell is the
tile's last, the walker pads the remaining lanes with empty pixels and
starts the next cell at lane 0. The stream order is unchanged, because the
packer skips the padded lanes.

Lanes and output
~~~~~~~~~~~~~~~~

A lane adds its step to its coordinates once a cycle, forms the line-cache
addresses, reads the banks of its own cache copy that the sample needs,
selects the 2 x 2 neighbourhood and interpolates. The accumulator is 28 bits wide and needs no
guard bits, because every pixel of a valid triangle lies inside the hull of
its vertices. A pixel outside the frame or in an invalid cell takes FILL,
makes no cache access and causes no fill, as the in-frame rule of the
interface specification states.

======================= ===== ==============================================
Stage                   Cycle Work
======================= ===== ==============================================
Step                    1     Add the step, tag look-ahead on the new value
Address                 2     Bank addresses, registered stall applied
Read                    3     Read of two or four 512x64 banks
Capture and select      4     Capture A_DOUT, select the 2 x 2 pixels
Interpolate             5, 6  Horizontal, then vertical blend and rounding
Pack                    7-9   Up to three cycles to fill a beat
Output register         10    Stream register
======================= ===== ==============================================

The output packer collects the eight pixels of one pixel row of a cell into
a beat and sends the beats in walk order. Its skid buffer asserts a
registered full before it can overflow, and back-pressure holds the lanes
through the same network as the stall.

The packer places lane k of a group at byte position + k, so the lanes
present in a group must be lanes 0 to n - 1. Walker padding keeps to this,
since it pads the lanes after the last pixel. The lane-to-stream testbench
(``make unit-bench``) checks it on every group at two and three lanes, and
fails at three lanes if it saw no group with lanes missing.

Lane count
~~~~~~~~~~

LANES is a parameter of 2 or 3 and is planned at 2. After the first
synthesis it is set to the value that minimises
\|cells / 32,000 - 1\| + \|macros / 10 - 1\|, with macros = 4 LANES + 2. The
RTL and the testbench build at both values.

A third lane adds four macros, which costs 0.4 in the second term. If a lane
costs L cells, the first term can fall by at most L / 32,000, so LANES moves
to 3 only if a lane costs more than 12,800 cells and the two-lane build is at
least that far below 32,000 cells. With lanes of about 4,000 cells as
planned, the rule keeps LANES at 2.

The first synthesis (run ``synth-1`` in the run records) gave 49,753 cells
at two lanes and 59,504 at three, without ABC buffers. The rule gives
0.555 at two lanes and 0.859 + 0.4 = 1.259 at three, so LANES is 2.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

The pose, post coordinate, gradient and bilinear sample formats are given in
the interface specification (Data formats). All internal arithmetic is
exact, so you can compare the block with the reference model bit for bit at any point
where the two share a value.

Line cache and row tags
-----------------------

Each lane owns a full copy of the line cache, four 512x64 macros that hold
16 rows of the 1,024-pixel frame. Frame row y lives in slot y mod 16. With
integer division, pixel x of that row is in word x / 8, in the bank of word
parity (x / 8) mod 2 and row parity y mod 2, at address
64 ((y mod 16) / 2) + (x / 8) / 2. Rows y and y + 1
of a bilinear sample are always in different row-parity banks, and words
x / 8 and (x + 1) / 8 are the same word unless x mod 8 = 7, when they are in
different word-parity banks. A lane therefore reads, for each sample, both
row parities in the bank of word parity (x / 8) mod 2, and the other
word-parity bank as well only when the pair straddles a word. That is 2.25
macro reads a sample on average instead of four. The address stage forms
this need and registers it with the bank addresses, so the read enables
come from registers as before. An RTL assertion checks in every cycle that
each line-cache macro's read enable equals its lane's need: no read that the
sample does not need and none that it needs missing. No pixel comparison can
see a read without need, so this assertion is what catches one.

The two banks of one row parity face each other across a channel, where
their words are captured and pixels x and x + 1 are selected beside the
macros, so only 16 bits a row parity run from a channel to its lane in the
spine. A bank's capture register is clocked through a clock gate only in
the cycle after the bank was read, and otherwise keeps its word.

A checker in simulation (``rect_capture_check``) sits between each of these
clock gates and its capture registers and passes the gated clock on. Outside
scan shift, it counts the gated clock's pulses against the bank's macro read
enable (A_REN) of the cycle before, and a pulse without a read or a read
without a pulse fails the run. It watches the gate's output, so a gate enable
stuck at 1 shows even where the enable net itself is right, for example at
the gate cell's pin. No port can show such a fault, because A_DOUT holds
between reads and the register only takes the word it already holds, so the
checker is what catches it. In synthesis the checker is a wire, because
its counters drive nothing. Sign-off simulates its mutants from a netlist
that Yosys reads without assertions, and keeps this module whole there,
which is why the checker lies in the clock path rather than beside it: a
module with no output would be removed from that netlist.

One set of 16 row tags serves all copies, because a fill writes all the
copies. A tag holds the resident row, a valid bit and an error bit for a row
fetched with an error.

Stall
~~~~~

The tag check looks at the coordinates that enter the address stage, so a
miss is known one cycle before the access. The miss is registered. In the
next cycle the stall holds every lane register, the span queues and the read
enables (A_MEN with A_REN) of every line-cache macro, and the pipeline behind
the address stage takes a bubble. Fill writes are not held, because the fill
is what ends the stall. No read is made from a row that is not resident.
The stall is released when every row that the held group needs is resident,
and the held group then makes its read. An RTL assertion checks that
a miss in one cycle drops every lane enable and every line-cache read in the
next.

The rows of one group collide in one slot when the lower rows of two lanes
differ by d with d mod 16 in {0, 1, 15} and d not in {0, 1, -1}, which
needs lanes 15 or more rows apart. Such a group always misses first. It is
then served lane by lane, lowest lane first, one lane a cycle once that
lane's rows are resident, and it leaves with its last lane. The words of
the lanes served earlier stay in their capture registers, which are
clocked only after a read of their bank.

The held group is checked again in every held cycle, also in cycles held
only by a fill write or a full output. The stall event that PERF_STALL
counts is a cycle in which a group is in the step or address stage and the
lanes are held by the tags or by a fill write. Output back-pressure is not
counted.

Row loader
~~~~~~~~~~

Each slot is invalid, pending a row, or valid with a row and its error
bit. A slot turns pending when the loader decides to fetch into it, before
the burst is issued, so its old tag no longer hits while the new row's
beats overwrite it. It turns valid in the cycle of the 64th beat's write.
At most one fill is pending a slot.

Demand comes only from the held group, one row at a time, lowest lane's
lower row first, and goes ahead of prefetch. It evicts the slot's row
without a range check, and waits while the slot is pending another row.

The loader prefetches for the next cell of the same tile, one row at a
time, from the next cell's first row to its last. It skips a row that is
resident or pending, a slot that is pending, and a slot whose valid row lies
in the current or the next cell's range. The current cell is the oldest cell
with a group that has not yet passed the address stage, so the rows of a
held group are protected too. Rows of the next cell that do not fit are
left to demand misses. This keeps a cell taller than 16 rows from evicting
its own rows, which would stop sampling without ever showing a deadlock.

A row is fetched as four 16-beat bursts of 128 bits. Beat b carries words
2b and 2b + 1, which are written to the even-word and odd-word banks of the
row's parity in all copies at once. Each write takes one cycle in which the
lanes are held, so a row costs 64 cycles of sampling, interleaved with it,
and the bus latency is hidden behind the current cell. A row that the walker
needs before its fill is done stalls the lanes as a miss.

The row tags are cleared at every accepted tile start, once the read master
has no burst outstanding, and after a BIST run. A tile is done only when
its last beat has left and no read burst is outstanding. A prefetched row of
one tile therefore cannot land in the next, and a new frame is not sampled
from rows of an old one.

Protocol models
~~~~~~~~~~~~~~~

The row-tag, prefetch, stall, fill and replay protocol is model-checked in
Murphi at two lanes, four slots and rows 0 to 4, which is the smallest size
at which two rows of one group share a slot and a cell is taller than the
cache. One model covers the messages between the walker, the loader and the
read master, and one covers the tag and stall pipeline cycle by cycle. They
check that no row is read before it is resident, that no row of an earlier
tile is used, that fills complete in order, and that a held group keeps
making progress (a bound on bursts and idle cycles while it waits). You run
them with ``make model``, outside CI, in about 70 s. ``make -C model/murphi
plan`` runs the protocol of the first draft, and each of its two
counterexamples must appear.

The models found two faults in the first draft, and the rules above carry
both fixes:

* A slot kept its tag until the last beat of its next fill, so a group that
  hit on the old row read words of the new one. The tag is now dropped when
  the fill is decided.
* Prefetch protected only the walker's cell and the next one, so a held
  group of an older cell lost its row to a prefetch in the cycle it was
  released. The current cell is now the oldest one with an unread group.

The models leave out pixel data, real sizes (two beats a row, four slots),
bus latency beyond one idle cycle in the pipeline model, height bursts,
read errors, output back-pressure and tile boundaries in the pipeline model.
The steep run of the testbench replays both counterexamples on the RTL at
full size. Row 32 stands for the models' row 0 and row 48 for row 4, so the
two rows share slot 0. The order of events is set at the ports, by holding
the stream's TREADY low and by holding a chosen burst at its first beat on
the R channel. Both cases use a 3 x 2 tile whose post heights place each
cell on the rows given below, with map pixels one frame column apart.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - What the bench drives
     - What the bench checks
   * - Tag dropped when a fill is decided (``test_fill_decided``)
     - Cell (0,0) reads rows 32 to 34. The stream is held in cell (1,0)
       while cell (2,0), of rows 33 to 48, is prefetched, so row 48 is
       decided into the slot of row 32. The R channel lets only the first
       of its four bursts through. The stream is then released, and cell
       (0,1) reads row 32 at columns 40 to 47, which lie in that burst. The
       other three bursts follow 400 cycles later.
     - The stream matches the reference model, and row 32 is fetched again
       before the first beat of cell (0,1) leaves.
   * - Current cell as the oldest one with an unread group
       (``test_older_cell_held``)
     - The stream is held once beat 19 of the tile has left. A group of
       cell (2,0) that reads row 32 is then held in the address stage, the
       walker has taken cell (0,1) of rows 33 and 34, and the next cell
       (1,1) spans rows 33 to 48.
     - While the stream is held, no row other than 32 to 34 is fetched into
       their slots. Row 32 is fetched once before the first beat of cell
       (0,1) leaves.

Both cases pass at two and three lanes. Each case fails on a copy of the RTL
with the draft rule put back. With the tag kept until the last beat of the
next fill, cell (0,1) leaves with pixels of row 48 and row 32 is not fetched
again. With prefetch protecting only the walker's cell and the next, row 48
is fetched into slot 0 during the hold and row 32 is fetched a second time.
The RTL checks a held group against the tags again in every held cycle, so
under the second draft rule the group misses and waits rather than reading
the wrong row. The cost is the lost row, which is what the bench counts.

The replays follow the order of the model traces, not their cycles. In the
second case the hold comes from the full output rather than a miss. A demand
fill held on the R channel would hold every later beat too, because beats
return in order, and the loader could then issue no burst of the next cell.

Read master
-----------

The read master keeps up to four bursts outstanding on one ID and holds
RREADY high, so the R channel can deliver a beat in each cycle. Fills take
priority over height fetches.

=============== ====== ============================= ======================
Burst           Beats  Alignment                     Issued when
=============== ====== ============================= ======================
Row fill        16     256 bytes, from FRAME_BASE    The loader needs a row
                       and FRAME_STRIDE
Height          1 to 4 Ends at or before the next    The height stage's
                       64-byte boundary, from        four-beat buffer can
                       DEM_BASE and DEM_STRIDE       take the whole burst
=============== ====== ============================= ======================

A fill burst starts on a 256-byte boundary and a height burst does not pass a
64-byte boundary, so no burst crosses a 4 KB boundary. The height stage
drains one 32-bit word a cycle, which is why a height burst waits for room
for all of its beats. A height burst delays a fill by at most four
beats. Errors and RLAST checks follow the interface specification (Read
errors).

The testbench checks RERR against the bus, not against the pixels. At the
end of each tile RERR must be set exactly when the bench's AXI slave has
sent an error beat or a burst with a wrong RLAST since RERR was last
cleared. The reference model reports the pixels and posts that took a read
error, and does not predict RERR. The rerr run adds an error beat in a row
that a cell's range fetches and no pixel reads (row 19 of its 4 x 1 tile),
a row fill with RLAST on beat 5, and a one-beat height burst with RLAST
low. In each of them the stream is clean and RERR is set.

Clocks and modes
----------------

================ =============== ============== ===========================
Clock            Port            Period         Domain
================ =============== ============== ===========================
Core             ``clk``         8.333 ns       Data path, read master,
                                                stream, BIST
Register         ``s_axil_aclk`` 16.666 ns      Register file
JTAG             ``tck``         50 ns          TAP
================ =============== ============== ===========================

``s_axil_aclk`` is divided from the source of ``clk`` with rising edges
aligned. The constraints give it exactly twice the period of ``clk``, because
16.667 ns against 8.333 ns would leave the timer a 1 ps edge relationship.
Paths between the two are timed as related clocks and carry levels that each
side holds for at least one ``s_axil_aclk`` period, not a single ``clk``
pulse. Paths between ``tck`` and the other clocks pass through two-flop
synchronizers and are bounded by a maximum delay of one ``clk`` period, with
clock latency ignored and hold not checked.

====== ========== =============== ======== ==================================
Mode   ``clk``    ``s_axil_aclk`` ``tck``  Held by case analysis
====== ========== =============== ======== ==================================
func   8.333 ns   16.666 ns       50 ns    scan_en 0, test_mode 0, trst_n 0,
                                           BIST enable 0
shift  40 ns      40 ns           50 ns    test_mode 1, trst_n 0
bist   8.333 ns   16.666 ns       50 ns    scan_en 0, test_mode 0, BIST
                                           enable 1
jtag   8.333 ns   16.666 ns       50 ns    scan_en 0, test_mode 0, BIST
                                           enable 0
====== ========== =============== ======== ==================================

In ``func`` the TAP is held in reset, as it is in flight. In ``jtag`` the TAP
runs beside the functional logic, and in ``bist`` the BIST controller drives
the macros' BIST ports at speed. The BIST enable is held at the output of its
register, because the macros' Liberty has no arc through A_BIST_EN. In
``shift`` scan_en is left free so that its tree is timed, and the flow's own
constraints leave scan_en free so that hold repair also covers the shift
paths. test_mode is static in every mode, so the flow's constraints put a
false path on it and repair never works on its paths. It may change only
while both inputs of each reset bypass agree, which holds whenever the reset
pin has been steady for three cycles of its domain, and an RTL assertion in
the reset synchronizer checks this. Each mode defines all three clocks.

Setup uncertainty is 250 ps and hold uncertainty 50 ps in all modes, with
5% early and late derates on cells and nets. Setup is signed off at
slow_1p08V_125C, and hold at slow_1p08V_125C and fast_1p32V_m40C.

Resets
------

Each domain has its own active-low reset. ``rst_n`` and ``s_axil_aresetn``
are sampled by a synchronizer in their own domain, so both their assertion
and their release are synchronized, and they clear their registers
synchronously. Where a register behind a clock gate is cleared synchronously,
the clear also forces the gate open, because such a clear needs a clock
edge. ``trst_n`` resets the TAP asynchronously, as IEEE 1149.1 requires. With
test_mode high the synchronizers are bypassed and the resets come from the
pins.

Each synchronizer gives an early notice to the related domain before its own
domain clears. While it sees the notice of ``rst_n``, the register file
cancels PENDING, drops its start request and treats the core's acknowledge
and busy as low. While it sees the notice of ``s_axil_aresetn``, the core
treats the start request as low. A tile-start handshake that a reset cuts
therefore ends with both sides at rest, and neither side sees a false
acknowledge or a false DONE.

The BIST request from the TAP is a level that resets to 0. The TAP raises
it on any Update-DR with start set while it is low, whatever the core is
doing, and lowers it on start clear or at Test-Logic-Reset. The core takes a
rising request when it is idle, or at the end of the run that it meets, and
then raises its acknowledge, which falls again when the request falls. After
``rst_n`` the core takes a request only after it has seen the request low, so
a reset of either side alone does not start a run. The select and inject
fields change only with a rising request, and the core takes them only while
its synchronized request is high, two or more ``clk`` edges after the
change. A fall and a new rise are at least four ``tck`` cycles apart, so the
core cannot miss a new request. From a raise until it has seen the
acknowledge low and then high with done low, the TAP reports neither busy
nor done. It captures the fail bits only while it reports done, so a host
never reads an earlier run's result as that of its new request.

The minimum lengths in the interface specification (Resets) are derived from
the worst case of each step in sequence. A reset of ``rst_n`` alone counts in
``clk`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - ``clk``
   * - Arrival at any time and two synchronizer stages to the notice
     - 3
   * - Notice ahead of the clear, so that the register file has sampled it on
       an ``s_axil_aclk`` edge and blocks the crossing
     - 2
   * - Clear through the clock gates (one edge to open the gate, one to clear
       the registers behind it)
     - 2
   * - Cleared acknowledge and busy sampled by the register file before the
       notice falls
     - 2
   * - Sum
     - 9

A reset of ``s_axil_aresetn`` alone counts in ``s_axil_aclk`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - ``s_axil_aclk``
   * - Arrival at any time and two synchronizer stages to the notice
     - 3
   * - Notice ahead of the clear, so that the core has sampled it and treats
       the start request as low
     - 1
   * - Clear through the clock gates
     - 2
   * - The core's dropped acknowledge sampled by the register file while it
       is still cleared
     - 1
   * - Sum
     - 7

The minimum of ``rst_n`` is set at 16 ``clk`` cycles and that of
``s_axil_aresetn`` at 8 ``s_axil_aclk`` cycles. Both leave room for a third
synchronizer stage, should the MTBF at the fast corner need one, and both are
133 ns, so one chip reset pulse that meets either meets both. ``rst_n`` keeps
its larger margin because the interconnect and the correlator take it as
their ARESETn. The handshake with ``tck`` needs no share of either minimum,
because the core waits for the request to be seen low.

Test
----

Memory BIST is a March C- controller in the core domain with one collar at
each macro. The collar drives the macro's own BIST port, generates the solid,
column and physical backgrounds and compares the read data locally, so only
the address, the operation and the background are broadcast. A collar's fail
flag is sticky and is cleared when a run is accepted. Done rises only after
the fail bits are final. The macros get no access in the cycle before and
the cycle after A_BIST_EN changes, as their datasheet requires. One arbiter
in the core domain takes tile starts and BIST starts in the order in which
they arrive, and a tile start wins when both arrive in one cycle. A BIST
request that arrives while no tile start is pending holds every later tile
start off until its grant.

BIST clock gating
~~~~~~~~~~~~~~~~~

Every collar register is clocked through the collar's own clock gate, so the
collars draw no clock power outside a run. The gate is enabled by:

======================== ==================================================
Term                     Reason
======================== ==================================================
Run flag and the         The collar's macro takes part in the run, from the
collar's select          grant (HOLD) to the end of the guard after
                         A_BIST_EN falls (ENABLE_OFF)
Fail clear               Every collar, selected or not, drops its select
                         and its fail flag in the cycle before the run's
                         first guard
Core reset               The collar's registers are cleared synchronously
scan_en (test enable)    Scan shift
======================== ==================================================

The run flag comes from the controller's phase register and the select and
clear from its registers, so every term is in the ``clk`` domain and settles
a whole cycle before the edge that it opens. The broadcast bus is zero in
the drain and the final guard (12 cycles), so a collar's retimed bus and
compare pipeline are back at zero before its gate closes, and its fail flag
then holds until the next clear. The clear must open the unselected collars
too. A collar that kept its select from an earlier run would otherwise drive
A_BIST_MEN in a run that did not select it, because A_BIST_EN goes to every
macro.

The controller's sequencer, broadcast and fail retime registers are clocked
through one more gate, enabled while the controller is busy or in reset.
Outside a run these registers are zero or unchanged. The request handshake,
phase and guard counter stay on ``clk``, and the counter holds at zero while
idle.

A checker in simulation (``rect_gate_check``) sits between each of these
gates and its registers, as ``rect_capture_check`` does in the line cache.
It gets its own copy of the enable terms, counts the pulses that they call
for against the gated clock's pulses, and fails the run at the first
difference. A gate enable stuck at 1 costs only power and changes no port,
so the checker is what catches it. A gate stuck at 0 is caught by the
checker first, at the core reset, which calls for a pulse. It also leaves
its macro without BIST accesses and its collar without a clear, which run
``bist`` fails through the port monitor and the fail bits.

Memory fault list
~~~~~~~~~~~~~~~~~

The controller runs March C- three times, over the solid, the column and the
physical background in that order, and every read compares the whole word.
Its elements are M0 up (w0), M1 up (r0, w1), M2 up (r1, w0), M3 down (r0,
w1), M4 down (r1, w0) and M5 up (r0), where 0 stands for the background word
and 1 for its complement. In the solid background every bit of the word is 0
for r0 and w0 and 1 for r1 and w1. In the column background, bit b of word A
is that value XOR A[0] XOR b[0]. In the physical background, every bit of
word A is that value XOR A[0] XOR A[2]. A 256-word macro sees the same
sequence with the upper half of the addresses skipped.

The BIST is meant to detect the faults below in each of the three macro types
(512x64, 256x48 and 256x32). Cells of different words are any two cells
whose word addresses differ, whatever their bit positions.

=============================== ======================= =========================================
Fault                           Cells                   Detected by
=============================== ======================= =========================================
Stuck-at 0 and 1                Any cell                The first read that expects the other
                                                        value (M1 or M2), either background
Transition up and down          Any cell                The read after the failed write (M2
                                                        after M1, M3 after M2 in the solid
                                                        background), either background
Single-read faults (a read      Any cell                M1 or M2, either background
that flips the cell or returns
the wrong value)
Address decoder faults: an      Any word                M1 and M2 (up) with M3 and M4 (down),
address reaching another word                           either background
instead of its own, or two
words at once
Address decoder faults: an      Any word                Column or physical background, where
address reaching no word, so                            consecutive words expect complementary
that its word is reached by                             data and the output keeps the previous
none                                                    word
Inversion and idempotent        Two cells of different  M1 to M5 (M5 for a victim disturbed in
coupling                        words                   M4 by an aggressor at a lower address),
                                                        either background
State coupling                  Two cells of different  M1 to M4, either background
                                words
Bridging (AND, OR) between      Neighbouring cells of   M1 to M4, any background
neighbouring cells              different words
Slow bridging (AND, OR) that    Column 3 of one group   Physical background only, M1 or M2,
needs the two cells opposite    and column 0 of the     where the two cells stay opposite from
for at least 16 cycles          next in a row, and one  one element to the next
                                column of two adjacent
                                rows (words A, A + 4)
Bridging, and state coupling    Bits b and b+1 of one   Column background, which gives the two
that needs opposite states      word                    bits opposite values in every word
State coupling that needs       Any two bits of one     Solid or physical background, which
equal states                    word                    write every bit of a word equal
Inversion and idempotent        Bits b and b+1 of one   Solid and column backgrounds, each
coupling                        word                    idempotent subtype in one of them
=============================== ======================= =========================================

Bits b and b+1 of one word have neighbouring column circuits (write drivers,
sense amplifiers and data lines). In the array they are four bit lines apart,
and the pairs on either side of the row decoder (bits 31 and 32 of the
512x64 macro, for example) are not neighbours at all.

The BIST is not meant to detect:

* faults between two bits of one word whose indices have the same parity,
  when the fault needs the two bits in opposite states, because every
  background writes such bits equal,
* neighbourhood pattern-sensitive faults in general, since March C- is not a
  pattern test. The physical background holds every cell opposite to its
  four neighbours only between elements, and a cell is read in the middle of
  an element, when one of its neighbours in the address order has already
  been written,
* data retention faults, since no element pauses,
* read disturb faults that need two reads of one cell in a row, since each
  element reads a word once,
* write disturb faults, since March C- writes a cell only to change it. The
  column background's first element writes over the solid background's
  zeros, so a cell that a write of 0 over 0 disturbs is detected where A[0]
  XOR b[0] is 0, and a write of 1 over 1 is never tried,
* linked faults in general,
* faults of the functional port's own path (A_CLK, A_ADDR, A_DIN, A_BM and
  the functional enables), since the BIST drives the BIST port and clock
  only. A_BM and A_BIST_BM are tied high, so a mask fault that loses a bit's
  write shows as a stuck cell.

Array arrangement
~~~~~~~~~~~~~~~~~

The macros' datasheets name them as column mux 2, but their address sections
give two column address bits (A[1:0]) and the row address in the bits above,
with every row bit inverted. The datasheets print the row field one bit too
high (ADDR[9:2] for 512x64, ADDR[8:2] for the 256-word macros), so the ranges
below come from the pins and the kit's netlists. Their array widths (2 x 128,
2 x 96 and 2 x 64 columns) fit four columns a data bit, but their heights
give the word count instead of the row count, and their bit-to-column formula
(32 columns a data bit, split at bit 12) fits none of these macros.

The kit's netlists give the rest. The column decoder takes A[1:0] and the
row register A[8:2] (A[7:2] for the 256-word macros). Each data bit's column
circuit serves four bit-line pairs, and its mux input j, selected when
A[1:0] is j, sits on the group's bit line j. Every word line runs out from
the central row decoder through the bit cells in bit-line order. So a row
holds four words, word 4r + c in column c of every data bit's group, the
columns of a group run 0 to 3 outward from the decoder, and groups are not
mirrored. The left half holds the lower half of the data bits. This is read
from the schematic netlists and not from the layout.

Both halves run outward from the decoder, with the two middle bits (31 and
32 of the 512x64 macro) nearest to it. In the upper half column 3 of bit b's
group meets column 0 of bit b + 1's group, and in the lower half it meets
column 0 of bit b - 1's group. Either way the two cells are words 4r + 3 and
4r of row r. The two middle bits do not meet.

With this arrangement the column background does not put opposite values in
every pair of neighbouring cells, and the physical background does:

============================== =============================== ==================
Neighbours                     Column background               Physical
                                                               background
============================== =============================== ==================
Same group, adjacent columns   Opposite, because the two words Opposite (A[0])
                               differ in A[0]
Adjacent groups (bits b, b+1)  Equal, because column 3 of one  Opposite (A[0])
                               group meets column 0 of the
                               next
Same column, adjacent rows     Equal, because the two words    Opposite (A[2])
                               differ only in the row address
============================== =============================== ==================

Along a row the cells run in columns 0 to 3 of one group and then 0 to 3 of
the next, so the column parity A[0] alternates at every step, across group
boundaries too. Adjacent rows differ in their least row bit A[2], and the
inverted row bits keep rows adjacent in the address order. Both hold for the
512x64, 256x48 and 256x32 macros alike, because all three have four columns
a data bit and the row field from A[2]. The cells on either side of the row
decoder are not neighbours. The physical background writes every bit of a
word equal, so it is a third background rather than a replacement for the
column one, which bits b and b+1 of a word need.

Under the solid and column backgrounds, neighbours of the two equal kinds
above are opposite only between the write of the first of them in an element
and the access of the second in the same element. That is at most 7 cycles
(adjacent rows are 4 words apart, and each word takes a read and a write).
Under the physical background the two are opposite throughout the time from
one element's write to the next element's access, which is at least W
cycles. A slow bridge, which needs the two cells opposite for 16 cycles
before it acts, is therefore caught only by the physical background.

Fault cases
~~~~~~~~~~~

The bench injects the list's faults through the project's own models of the
three macros (``tb/macros``), which behave as the kit's models until a
plusarg selects a fault (``+sram_fault`` for one fault, ``+sram_fault_passes``
for the rotation below). The faults are grouped in six classes:

===== ==================================== ========================================
Class Fault types                          Subtypes
===== ==================================== ========================================
0     Cell                                 Stuck-at 0 and 1, transition up and
                                           down, read flipping the cell, read
                                           returning the complement
1     Address decoder                      An address reaching no word, reaching
                                           another word, writing two words (read as
                                           AND)
2     Transition coupling between words    Inversion up and down, idempotent up or
                                           down to 0 or 1
3     State coupling and bridging between  State coupling for each aggressor and
      words                                victim value, AND and OR bridges between
                                           neighbouring cells (adjacent columns of
                                           a group, adjacent groups, adjacent rows)
4     Bits b and b+1 of one word           AND and OR bridges, state coupling for
                                           each aggressor and victim value,
                                           inversion and idempotent coupling
5     Slow bridging between physical       AND and OR bridges, each at a group
      neighbours                           boundary and across adjacent rows
===== ==================================== ========================================

A slow bridge acts only once its two cells have been opposite at 16
consecutive edges of the macro's clock. A read of either cell then returns
the AND (or OR) of both, and the stored cells never change. Its subtypes are
``rbridgeandgroup``, ``rbridgeandrows``, ``rbridgeorgroup`` and
``rbridgeorrows`` in ``+sram_fault``. With the four-field form
``+sram_fault=SUBTYPE,INDEX,WORD,BIT`` the model takes the given cell's
neighbour, word WORD + 4 (WORD - 4 in the top row) across rows, or at a
group boundary the cell that meets it, for which WORD must lie in column 0
or 3. The six-field form names both cells, and the model refuses a pair that
are not neighbours of the subtype's kind.

Run ``faults`` makes six BIST passes through the TAP with every macro
selected. In pass p macro i holds one fault of class (p + i) mod 6, so each
macro holds each class once and every pass must end with every fail bit set.
The subtype is (i + seed) mod the class's number of subtypes, and the cells
come from a hash of the bench seed, the macro and the pass. A fault-free pass
of every macro, which must set no fail bit, is the first pass of run
``bist``. With ten macros every subtype of classes 0 to 3 and 5 is injected
in some macro, and 10 of the 12 subtypes of class 4. Faults between bits of
one word further apart than b and b+1 are not injected.

Every pass runs to its end and its fail bits are read, whatever the port
monitors saw. A pass that is not done 1,024 cycles after its nominal length
(30 x 512 cycles) fails the run and is ended with a core reset declared to
the monitors, so that the next pass can start. After each pass the testbench
gives one line for the pass and one for each macro:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Contents
   * - ``pass P done after N cycles, classes by macro ..., fail bits 0xHHHH,
       D monitor deviations``
     - Cycles from the request to the done seen through the TAP (cut off for
       a pass ended by a core reset), the class that each macro held, the
       fail bits and the monitors' deviations in the pass
   * - ``pass P macro I PATH: class C SUBTYPE, fail bit set, no monitor
       deviation``
     - The macro's MBIST index and instance, the fault planted (no fault if
       none), its fail bit (clear (missing) or set (extra) against the
       expected bit) and its monitor's deviations with the first

The run fails if any pass has a missing or extra fail bit or a monitor
deviation, or if a macro's window was not seen complete, each with the
bench's usual failure line. So a patch that changes both the sequence and
the compares shows its deviations and its escapes in one run.

A pass takes about 15,420 cycles from the Update-DR to done (30 W accesses
of the 512-word macros and about 60 cycles of request synchronization,
grant, hold, guards and drain), against about 10,300 with two backgrounds.
The pass lengths that run ``faults`` prints run to the done seen through the
TAP, so they include the testbench's polling. On one core run ``faults`` took 15.2 to 16.3 s and run
``bist`` 9.5 to 10.5 s, against 8.5 to 10.2 s and 7.5 to 10.2 s for release
1.4's testbench and RTL on the same machine (three repetitions of each with
the new ones, six with release 1.4's). The twelve runs simulate 2,638 us
against 2,124 us, 24% more, all of it in runs ``bist`` (583 against 415 us)
and ``faults`` (803 against 457 us). Sign-off (``--only lock,design,bench
-j 4``) counted 61 s and 51 s for the twelve runs in two runs on a loaded
machine, against 55 s for release 1.4's, and noted each as over 40 s, which
slows gate simulation and mutants. Six passes are the fewest that put every
class in every macro, so the list's rows stay grouped in classes, and within
a class one run injects the subtypes that the macro index and seed pick.

Each patch in ``tb/fault_patches`` removes a detecting element or background
from the controller or the collars, and sign-off's faults check applies it
to a copy of the project and requires run ``faults`` to fail:

============================ ============================== ===================
Patch                        Removed                        Classes that escape
============================ ============================== ===================
``no_checkerboard``          The column background (solid   4
                             in its place)
``no_complement_compare``    The compares of M2 and M4      0, 2, 3, 4
``final_read_only``          The compares of M1 to M4       0 to 5
``down_elements_upward``     The down order of M3 and M4    2
``no_m3_compare``            The compare of M3              2, 3
``release_1_4_background``   The physical background (the   5
                             pass ends after the column
                             background's M5)
``no_physical_compare``      The compares of the physical   5
                             background
============================ ============================== ===================

The escapes are those of a cycle model of the controller, collar and fault
model over 24 placements of every subtype in each macro type, and the fail
bits of each patch's run faults agree with it. With the physical background
an address reaching no word (class 1) no longer escapes
``no_checkerboard``, because consecutive words stay complementary under
A[0] XOR A[2] except from 4k + 3 to 4k + 4, where the down elements catch
it. In the seed-1 draw of run faults only some of these classes meet a
placement that escapes (class 3 of ``no_complement_compare`` and
``no_m3_compare`` escapes in no pass there). ``no_physical_compare`` keeps
the stimulus exactly as specified, so the port monitors see nothing and run
faults fails only through the missed slow bridges, one macro a pass.
``no_checkerboard``, ``down_elements_upward`` and ``release_1_4_background``
also change the sequence, and their runs show the monitors' deviations and
the escapes side by side.

BIST port monitor
~~~~~~~~~~~~~~~~~

The project's model of each macro also holds a monitor of the macro's BIST
port. It checks the stimulus that the collar gives the macro against the
sequence of the memory fault list, at every bit of every macro in every
pass. It does not judge the read data or the collar's compare and fail flag.
Those are judged by run ``faults`` and the patches above, because a wrong
compare only shows when a fault sits where the compare looks.

The monitor samples the pins at the rising edge of A_BIST_CLK. A window
begins at an edge where A_BIST_EN is 1 after an edge where it was 0, and ends
at the first edge where it is 0 again. An access is an edge of the window
with A_BIST_MEN at 1. Within a window the monitor expects the solid
background's elements M0 to M5, then the column background's and then the
physical background's, each element over the macro's W words (upward 0 to
W-1, downward W-1 to 0) with the element's operations at each address in
order. So a pass is 30 W accesses, 15,360 for a 512-word macro and 7,680 for
a 256-word one. A read has
A_BIST_REN at 1 and A_BIST_WEN at 0, and a write the reverse. A write's
A_BIST_BM is all ones and its A_BIST_DIN is the word given above for its
address, element and background. Edges without an access may fall anywhere
in a window.

These are deviations:

* an access whose operation, address, mask or written word differs from the
  next one expected, and any access after the physical background's M5,
* X or Z on A_BIST_EN at any edge, on A_BIST_MEN within a window, and on
  A_BIST_WEN, A_BIST_REN and A_BIST_ADDR at an access (A_BIST_DIN and
  A_BIST_BM at a write),
* A_MEN or A_BIST_MEN at 1 (or unknown) at the edge before or the edge after
  a change of A_BIST_EN, which the datasheet forbids,
* a window that has accesses but ends before the last access of the
  physical background's M5,
* a window without an access in a macro that the run selected, and a window
  with an access in one that it did not.

A core reset ends a BIST run (interface specification, Resets). The
controller then drops A_BIST_EN at the next edge, possibly right after an
access, so the reset also breaks the datasheet's idle cycle. The testbench
declares the reset to the monitors before it asserts ``rst_n``, and while it
is declared a window may end early, and without the idle edge before its
end. The words of such a macro are not defined afterwards, which costs
nothing, because a BIST run overwrites every word of a selected macro
anyway.

The first deviation of a window is reported with $error, naming the macro
instance, background (solid, column or physical), element, address and, for
a written word, the bits that differ. The monitor then stops judging that
window. In run ``faults`` the testbench has the monitors report with
$display instead, because Verilator stops at the first $error and the run
must go on to read the fail bits. Each monitor also counts its deviations by
MBIST index and keeps the first, which the testbench prints in the macro's
line of the pass. Every window ends
with one line that names the macro and says whether its sequence was seen
complete (with the accesses counted), had no access, ended early under a
declared reset, or began before the monitors were armed. The testbench arms
the monitors once its resets are released, so that the random starts of
gate simulation are not judged, and tells them the macros that each run
selects. After each run it checks from the monitors' counts that every
selected macro's window was seen complete and every other window had no
access, so a monitor that did not run fails the run. Icarus goes on after
$error, so the testbench also adds the monitors' deviations to its failures.

Run ``bist`` resets the core 2,000 cycles into a pass, so every macro's
window ends early there. Outside a window the monitor only looks for the
start and for an unknown A_BIST_EN. In the lockstep benches, which do not
arm it, it judges nothing, and it never drives the model. It cannot see what
happens between edges, A_BIST_DIN and A_BIST_BM at reads, or unknown values
under Verilator, which is two-state.

The monitor does not slow the bench measurably. On an idle machine, with
commit bb15eb1 (before the monitor) and commit 277c630 (with it) built
alike:

================================== ====================== ======================
Measure                            Before the monitor     With the monitor
================================== ====================== ======================
Sign-off's count of the twelve     41 s                   42 s
runs (``--only bench -j 4``)
Twelve runs one after another,     40.4 and 37.3 s        37.6 and 40.8 s
two repetitions
Run ``bist`` on one core, three    6.0 to 8.2 s           5.8 to 6.6 s
repetitions
Run ``faults`` on one core, three  6.5 to 8.2 s           6.3 to 7.5 s
repetitions
================================== ====================== ======================

The difference is well inside the machine's spread from one repetition to
the next, so nothing was changed to make up for it. The bench stays about
at sign-off's 40 s, as it was before the monitor.

Each kind of deviation is seen to fail in the monitor's own bench
(``tests/sram_monitor_tb.sv``, 33 cases in ``make lockstep``, each bad case
on the deviation that it must give, under Icarus and Verilator, or under
Icarus alone for unknown values). Nine of them spoil the physical
background: a wrong written bit, a cleared mask bit, the column pattern or a
pattern without the A[2] term written in its place, M3 run upward, a window
that ends after its M4 or after the column background's M5, an access after
the column background's M5 where the physical M0 must begin, and (under
Icarus alone) an unknown written bit.

The fault bench (``tests/sram_fault_tb.sv`` in ``make lockstep``) runs March
C- over the three backgrounds, injects each of the 37 subtypes in each macro
and sees the reads change. It injects each slow bridge in each macro over
the solid and column backgrounds alone and sees every read as written. A
hold case writes the two words equal, sets them apart with one write and
reads the first word a given number of cycles later, once with each value,
and the bridge must be seen after 16 and 40 cycles and missed after 15.
``make lockstep-broken`` moves the threshold to 15, 17 and 1 cycles in
copies of the model and sees the hold and escape cases fail.

Four more patches in ``tb/fault_patches``
change the stimulus that the collars give, each written so that every
compare still agrees with what was written and no fail bit is set.
Sign-off's faults check requires run ``bist`` to fail on each. Before the
monitor (commit bb15eb1, seed 1), three of them passed runs bist and faults:

============================== ================================= ===============
Patch                          Change                            Without the
                                                                 monitor
============================== ================================= ===============
``checkerboard_bit_flipped``   Bit 5 of every word of the        bist and faults
                               previous-row macro (256x48)       pass
                               written and expected inverted in
                               the checkerboard
``m4_upward``                  M4 of both backgrounds runs       bist and faults
                               upward                            pass
``no_last_element``            The pass ends after the           bist and faults
                               checkerboard's M4                 pass
``shallow_short_range``        The 256-word macros take only     bist passes,
                               addresses 0 to 127 of the sweep   faults misses
                                                                 macros 0 and 1
============================== ================================= ===============

They were rebased onto the three backgrounds: ``checkerboard_bit_flipped``
flips bit 5 in the column background, and ``no_last_element`` ends the pass
after the physical background's M4. Three more patches stick the BIST clock
gates, and sign-off's faults check requires run ``bist`` to fail on each:

=============================== ================================================
Patch                           Seen by
=============================== ================================================
``collar_gate_stuck_low``       The gate checkers (no pulse in the core
                                reset), then every collar without accesses and
                                every fail bit 0
``collar_gate_stuck_high``      The collars' gate checkers alone. The port
                                monitors and fail bits see nothing.
``sequence_gate_stuck_high``    The controller's gate checker alone
=============================== ================================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and changes
TDO on the falling edge of ``tck``. Its instructions and data registers are
given in the interface specification (JTAG).

Every register outside the TAP is a mux-D scan flop. Chains hold at most 600
flops and do not mix clock domains. Clock gates are sg13g2_slgcp_1 with their
test enable on scan_en, and test_mode bypasses the reset synchronizers. The
scan ports are declared in the RTL and stitched by the flow. Their number is
set at the first synthesis to the sum over the clock domains of
ceil(flops / 550). The flow stitches the chains by location after global
placement, so that placement repair sees their wires, and stitches them
again in the order of the clock tree once the tree is built, so that each
leaf's registers follow one another. A shift hop whose two clock paths part
at the clock port or at a clock gate keeps little of the clock reconvergence
credit and far more often needs a hold buffer.

Floorplan
---------

The outline is a rectangle of 1.6 : 1 with its long side north, at 52%
utilization. Utilization counts the scan netlist's standard cells and the
macros against the core.

============================== ========== =================================
Item                           Estimate   Basis
============================== ========== =================================
Standard cells                 0.65 mm2   32,000 cells as planned
Macros                         1.321 mm2  8 x 512x64 (784.48 x 191.34 um),
                                          256x48 (596.48 x 118.78 um),
                                          256x32 (416.64 x 118.78 um)
Core                           3.79 mm2   1.971 mm2 / 0.52
Core outline                   2.46 x     1.6 : 1
                               1.54 mm
Die                            about 2.5  Core plus the boundary ring
                               x 1.56 mm
============================== ========== =================================

These figures are the first estimate. The first synthesis (run synth-1)
gave 49,753 cells and 7,531 flops, so the outline is sized from the scan
netlist instead.

The RTL is frozen at commit 9fbc22a, and the outline below is fixed from
then on (``CORE_SIZE`` in the flow). It comes from the scan netlist of that
RTL after the floorplan's scan swap (run route-2):

============================== ===================================
Item                           Value
============================== ===================================
Standard cells                 844,371 um2 (scan flops and ties included)
Macros                         1,321,158 um2
Core area at 52%               4,164,479 um2
Margins, core to die           10.08 um (21 sites) east and west,
                               11.34 um (3 rows) north and south
Core                           2589.60 x 1606.50 um (5,395 sites x 425 rows)
Die                            2609.76 x 1629.18 um, 1.602 : 1
Utilization                    52.1%
============================== ===================================

The die height H solves (1.6 H - 20.16) (H - 22.68) = 4,164,479 um2, and
the core is then rounded to whole sites and rows.

::

   north:  m_axi_ (AR, R)              clk  rst_n              m_axis_
   +-------------------------------------------------------------------+
   |                        | height stage | projection |              |
   | s_axil_                | 256x32       | 256x48     |              |
   | irq      register file, TAP, projection unit, read master, packer |
   | JTAG                                                              |
   +--------------------+---------------------------+------------------+
   | LC0.0 pins south   | lane 0    row tags,       | LC1.0 pins south |
   |   channel 0a       |           stall, setup,   |   channel 1a     |
   | LC0.1 pins north   |           walker, row     | LC1.1 pins north |
   | LC0.2 pins south   |           loader, MBIST   | LC1.2 pins south |
   |   channel 0b       |                  lane 1   |   channel 1b     |
   | LC0.3 pins north   |                           | LC1.3 pins north |
   +--------------------+---------------------------+------------------+
   south:              scan_in  scan_out  scan_en  test_mode

Each lane's four 512x64 macros form a column against the west or east core
edge. The macros have their pins on one long edge, so the two macros of a pair
face each other across a pin channel, one in R0 and one mirrored in X. A
channel holds the read-capture registers, BIST collars and input hold buffers
of its pair, and each column has two channels. A column is 765 um of macros
plus its channels.

The spine between the columns is about 890 um wide (2.46 mm less two 784 um
columns) and holds both lanes, the row tags and stall register, triangle
setup, the edge walker, the row loader (the fill pipeline) and the MBIST
controller. The north band holds the interfaces, the register file, the TAP,
the read master, the output packer, the projection unit and its two macros.
The two macros sit against the north core edge with their pins down, the
``m_axi_`` ports west of them and the ``m_axis_`` ports east, so that no cell
can be placed above a macro. With the macros in the middle of the band (run
route-5), the height stage's write data and the divider's leaf clock buffers
were placed above them, and their nets went round the macros (1,280 um of
wire for a 47 x 148 um pin box, and clock pins at 156 ps of slew).
Fill data runs from the north edge down the spine and into the four
channels, and each lane's read data runs from its two channels into the
spine. The row loader and the MBIST controller sit in the spine because
their buses reach all eight line-cache macros: placed in the north band, the
fill write data (128 nets, each to four macros' A_DIN pins) and the BIST
broadcast (20 nets a channel) crossed the top macro of each column on
TopMetal1, the only free vertical layer there, and global routing overflowed
there (runs route-2 and route-3). Channels and the spine are kept clear of other logic
by exclusive placement fences through global placement and repair. The fences
are dropped before legalization: with the rows cut under the macros, the
legalizer emptied the middle of the spine inside its fence and moved the
spine's cells 130 um on average, against 3.4 um without the fences (run
route-3). A fence member that the legalizer takes more than 20 um beyond its
fence is then fixed on a free site inside it, nearest its place before
legalizing, and the legalizer runs again around it. On release 1.4's
netlist this brought back one spine inverter that had gone 38 um into a
channel. Cells that later stages add go beside their loads. Over the macros only Metal5 and TopMetal1 are free
for routing.

Spare cells
~~~~~~~~~~~

The block carries groups of spare cells, so that a logic fix found after
tape-out can be made by a change of the metal layers alone. A stage between
scan stitching and the repair after placement (``flow/spare_cells.tcl``)
places the groups on the globally placed scan netlist. Each group is one row
segment of abutted cells, fixed (FIRM) so that legalization and detailed
placement keep it, and every name in it begins with ``spare_`` and the
group's number.

======================== ================== ========== ========================
Cell                     Master             Area (um2) Connection
======================== ================== ========== ========================
``spare_N_tie_0``        sg13g2_tielo       7.26       Drives the first 8 inputs
``spare_N_flop``         sg13g2_sdfrbpq_1   63.50      D, SCD, SCE, CLK and
                                                       RESET_B tied low
``spare_N_nand``         sg13g2_nand2_1     7.26       Inputs tied low
``spare_N_nor``          sg13g2_nor2_1      7.26       Inputs tied low
``spare_N_inverter_0``   sg13g2_inv_1       5.44       Input tied low
``spare_N_inverter_1``   sg13g2_inv_1       5.44       Input tied low
``spare_N_mux``          sg13g2_mux2_1      18.14      Inputs tied low
``spare_N_buffer``       sg13g2_buf_1       7.26       Input tied low
``spare_N_tie_1``        sg13g2_tielo       7.26       Drives the other 7 inputs
Group                                       128.82     15 inputs, outputs open
======================== ================== ========== ========================

The flop is the scan flop that the floorplan swaps in, and the gates are the
drive-1 cells of their functions, none of them on the flow's dont_use list.
The group's 15 inputs are shared between two tie cells in runs of at most 8,
Liberty's fanout limit, as the repair stage shares the synthesis ties.
RESET_B is tied low as well, so that the flop holds 0 and no simulation
starts it at X. Every output is left open.

Every cell but the flop is dont_touch, so that repair neither sizes nor
removes it. The flop must not be dont_touch, because the tree builder
disconnects the clock pin of every register that it reaches and stops on a
dont_touch one (ODB-0370). Its clock pin is tied instead, which keeps it off
every clock tree, and since the stage runs after stitching it is in no scan
chain. The floorplan check and the scan shift simulation leave out a scan
flop whose clock pin is on a tie cell, and the repair stage's tie sharing
leaves the groups' dont_touch ties alone. Note that an ECO must clear
dont_touch on a cell before it can reconnect its pins.

The groups serve the units whose logic is most likely to change after
tape-out:

* control: tile control, read master, edge walker with its span generators,
  triangle setup and row loader (``rect_tile_control``, ``rect_read_master``,
  ``rect_edge_walker``, ``rect_span_generator``, ``rect_triangle_setup``,
  ``rect_row_loader``)
* the register file (``rect_register_file``)
* the MBIST controller (``rect_mbist_controller``)
* the output packer (``rect_output_packer``)

The row tags and stall, the lanes, the line cache and the projection unit
have no groups of their own. The row tags sit between the walker and the row
loader, so most of their registers are near a group anyway.

Every register of these units must have a group centre within the spare
reach (``SPARE_REACH``, 112 um) of its own centre. The stage covers the
registers greedily: it places a group at the point of a 20 um grid that
reaches most uncovered registers, snaps it to the nearest free row segment
and counts from the snapped place, until every register is covered, and then
drops any group whose registers all have another group within reach. Row
segments stop short of the macros, so no group lies in a macro halo. A group
also keeps out of the blockages between the macro pairs and out of each
channel fence and the 20 um beyond it, within which the repair stages and
the floorplan check count a cell as the channel's. The spine fence is no
keep-out, because five of the nine units live in it.

The count follows from the area budget. Spare cells and their ties may take
at most 6,000 um2, which is 46 groups of 128.82 um2. On release 1.4's
globally placed netlist (route-16) the cover of the 2,612 registers took 52
groups (6,699 um2) at a reach of 100 um, 47 at 110 um and 43 (5,539 um2) at
112 um, so the reach is 112 um. On route-18's netlist the stage covers
2,615 registers with 42 groups, 378 cells and 5,410.5 um2, the farthest
register 112.0 um from its group (route-17: 39 groups, 5,024 um2). Legalization moves the
registers by a few um, and the floorplan check allows 10% beyond the reach
(123.2 um) on the placed database.

The stage writes ``reports/spare_cells.txt`` from the database, and the
floorplan check compares a later database with it (the placed one in CI): each listed cell
must be there with its master and place, fixed, dont_touch unless it is the
flop, with its inputs on its group's ties and its outputs open.

Channel routing budget
~~~~~~~~~~~~~~~~~~~~~~

A channel is 784.48 um long and 90.72 um (24 rows) high, and its wires run
along it on Metal3 and Metal5. Metal1 is left to the cells, and Metal2 and
Metal4 serve the pins, which lie along both macro edges. The table gives the
tracks across one channel.

======================== ========= ===================================
Layer                    Tracks    After
======================== ========= ===================================
Metal3 (0.42 um pitch)   216       151 after the global router's 0.3
Metal5 (0.42 um pitch)   202       182 after its 0.1, with one pair of
                                   row straps (14 tracks) taken out
Both                     418       333
======================== ========= ===================================

The TopMetal1 straps' via stacks (two 6 um straps every 90 um) take one or
two of the nine Metal3 and Metal5 tracks of each row where they land, so the
channel is narrowest over the straps. Route-7's overflow sat there.

The nets that must run along a channel are, by class: the fill write data
(128 nets at the spine end, one pin each, falling to none at the far end),
the macros' addresses and enables (about 24, to the middle of the macros),
the BIST broadcast (20), the read select outputs, and the clock, scan and
reset branches. Hold buffers and the capture registers stay beside the pins.
The table gives the nets whose global-route guides cross a channel on
Metal3 or Metal5, 16 um and 196 um in from the spine, on route-7 and on the
same placement flow with channel feed buffers (run route-8).

========================== ============== ============== ============== ==============
Class                      0a, 16 um      0a, 196 um     0b, 16 um      0b, 196 um
                           route-7/8      route-7/8      route-7/8      route-7/8
========================== ============== ============== ============== ==============
Fill write data            197 / 170      117 / 92       78 / 126       46 / 98
Addresses and enables      18 / 20        19 / 20        17 / 18        23 / 23
BIST                       54 / 34        57 / 55        37 / 33        56 / 54
Read data                  15 / 12        82 / 82        20 / 20        87 / 86
Clock                      11 / 12        11 / 12        9 / 3          9 / 4
Hold buffers               0 / 3          1 / 0          0 / 0          0 / 0
Other                      32 / 90        20 / 6         7 / 23         6 / 8
Total                      327 / 341      307 / 267      168 / 223      227 / 273
========================== ============== ============== ============== ==============

Counts are per net and layer, so a net on both layers counts twice, and the
router's own capacity accounting is finer than the 333 tracks above. On
route-7 channel 0a carried 70 fill nets more than its own 128 at its spine
end: they belonged to channel 0b, whose pins they reached round the column,
and with the other through-traffic they filled the channel to its capacity.
The global route of route-7 left 31 overflowed edges at the channels' spine
ends and beside the columns.

The cause was the repair's buffering. A net with loads in two channels of a
column took its repair buffers along a straight line over the macros between
them, legalization moved those buffers into one channel, and the route from
there to the other channel's loads went round the column (273 nets on
route-7's placement, 253 of them at macro pins, up to 2,494 um of wire for a
449 um pin box). Each channel's loads of such a net now hang on a buffer of
their own, placed in the spine level with the channel, before the repair
after placement (604 buffers on 156 nets: the fill write data, the BIST
broadcast and the resets). No net is then driven from another channel, and
the global route after the tree has no overflow (run route-8). Channel 0a's
spine end is still the densest spot of the block: the row loader sits beside
it, and the spine's nets into the feed buffers there dip into the channel's
first 16 um (most of route-8's 90 other nets at that cut).

Every port gets a buffer beside it before the repair after placement,
because sign-off wants a buffer at each port that switches, and the repair
alone left 127 ports on logic (run signoff-4). The clock ports are left to
the tree, and the constant outputs to their tie cells.

Synthesis leaves a tie cell on the reset pin of every register without a
reset, because the kit's scan flops all have one, and repair does not
buffer a tie net. The repair stage therefore shares the ties: the pins are
taken in bands of 60 um, along each band in turn west to east and east to
west, and a run of at most 8 pins (Liberty's fanout limit) shares one tie
cell at its middle. A run ends early where the next pin lies 60 um or more
in x from its first pin, so that no run spans more than 60 um by 60 um. On
route-22 the 8,682 tied pins share 1,136 ties; the fanout limit allows no
fewer than 1,086, and squares of 60 um, each with runs of its own, took
1,356 (route-21).

The macros are clocked 0.8 ns ahead of the mean register arrival of ``clk``
at the slow corner, on both A_CLK and A_BIST_CLK. Their branch starts at the
clock pin and has one group buffer for each column and one for the north
band, fed through repeaters at most 400 um apart. The skew follows from the
Liberty views. The macros' input hold is 0.85 to 1.08 ns at slow, and a
collar register's clock-to-output and wire give about 0.5 ns, so 0.8 ns of
early clock covers most of that hold at slow. At fast the skew shrinks with
the buffer delays, and hold buffers in the channels make up the rest. The
read capture gains the same 0.8 ns over its 0.8 ns of margin. The stall
path pays it out of the 6 ns that its budget below leaves for wire. The flow
holds each macro within 0.1 ns of the skew.

The register trees are built of sg13g2_buf_8 alone, with at most 8 sinks a
buffer, Liberty's fanout limit. With sg13g2_buf_16 allowed, the tree builder
took it for every tree buffer, and the supply pin of one leaf carried more
than the derated current limit in its Metal1 (route-3). Sinks that the tree
builder hangs on a net that also feeds tree buffers get buffers of their own,
one for each group of at most 8 within 60 um, so that no clock pin sees the
slew of a long branch. A group of registers whose middle lies more than
150 um from its tree buffer gets a buffer in that middle as well. The clock
pins must see at most 150 ps at typical. Route-17's three pins at up to
169 ps hung 450 to 750 um from their buffer. On route-18's placed
database the two rules take the worst register clock pin from 97 to 60 ps
(typical, placement estimates). Clock gates are left out of the distance
rule, because the top gates lie far apart by design and the balancing
rounds set their arrival.

The repair after placement sizes its wire and slew buffers on Steiner
estimates before the tree, and keeps many at sizes that the loads do not
need: route-21 ended with 927 wire buffers of sg13g2_buf_8. After its setup
repair the tree stage therefore runs the timer's power recovery, which
takes cells off their larger sizes where the paths through them keep their
slack, and then repairs slew, load and setup again before its hold repair.
The delay cells are kept out of the recovery, because it takes them as
buffers and they are larger than the buffers that they would replace. On
route-22 the recovery resized 2,643 cells, the repair after it resized 983
and added 304 buffers, and the stage ended 12,857 um2 below route-21's tree
stage (1,021,863 um2 against 1,034,720 um2 of cells) at +0.14 ns setup and
+0.06 ns hold on placement estimates, with 523 hold buffers (475 on
route-21).

Before the global route every macro input pin gets an sg13g2_antennanp of
its own, and so does every standard cell that a macro output drives
(``flow/macro_diodes.tcl``). The memories' LEF gives an input pin its gate
area but not the metal inside the macro, which takes up to 41% of the
technology's cumulative ratio of 200, and the router's antenna check counts
a driver's diffusion on every layer, also where only a higher metal joins
it. A macro pin's diode takes a site in one of the four rows nearest the
macro edge that holds the pin, within 2.9 um of the pin's x, on the first
row with room, and stays fixed there for the rest of the flow, so that the
legalisers move the other cells instead and the router joins the diode to
the pin's Metal2 on the lowest metals. A driven cell's diode is put on the
cell and legalised. The stage fails if any pin or gate has no diode on its
net within 50 um. On route-22 it placed 3,763 diodes (2,644 at macro
inputs, every one in such a site, and 1,119 at driven cells, 20,483 um2),
the furthest 44.3 um from its pin or gate.

The routed repair rounds buffer some macro nets, and a buffer takes a net's
pins to a new net and can leave their diodes on the old one: after
route-20's rounds 103 pins and gates had no diode within 50 um. The limits
stage (``flow/limits.tcl``, with ``flow/diode_mend.tcl``) therefore gives
each such pin or gate a diode within the reach that serves no pin of its own
net, and a new diode where there is none; the diodes already placed are
locked while the new ones are legalised. It fails if a pin or gate is left
with no diode on its net, and reports one whose nearest diode the legaliser
put beyond the reach (``reports/6_7_limits_macro_diodes.rpt``); the final
stage reports the same check again (``reports/6_final_macro_diodes.rpt``).
The antenna stage (below) and the own check ``make antenna-gds`` run the
kit's antenna deck on the routed block and the final GDS in a run-time copy
that counts a diffusion only from the metal that joins it, with the macros'
own metal and gates.

After the global route the flow repairs slew, capacitance, setup and hold
on the global route's parasitics at both corners, with the margins of the
routed rounds below, and the router replaces the guides of the changed
nets. Without it the tree stage's +0.07 ns on placement estimates became
-1.08 ns at the global route and -1.29 ns on the detailed route (route-14),
and every routed round's own routes took back part of its gain. With it the
detailed route starts at -0.49 ns with 6.6 ns of TNS instead of -1.30 ns
and 91.7 ns (run route-15).

After detailed routing the flow extracts the routed wires, repairs slew,
capacitance, setup and hold at the slow and fast corners together, and
routes the changed nets again. The extraction uses the technology LEF's cut
resistances (20 ohm for Via1 to Via4), because the platform's wire settings
leave 2 ohm in the database, and it writes a file for each corner with the
capacitance 12% above and below nominal. With one nominal file at 2 ohm, the
repair read +0.02 ns of setup where sign-off read -0.18 ns (route-6).
The repair runs twice, each round from a fresh extraction of the routed
block, because a round sizes the buffers that it adds for routes that it has
not yet made: on route-8 a sg13g2_buf_1 that the first round had added drove
169 fF once routed, and sign-off read setup at -0.116 ns behind it. The
second round took that to -0.063 ns at one endpoint (trial route-9). Each
round then repairs antennas on the detailed route and checks that every pin
of every routed net joins its wire. The margins are the release's slack
targets and a little more (setup 0.21 ns, hold 0.06 ns), since the flow's
timing agrees with sign-off's (run timing-1).

Every routed round, the third as well, then mends each driver that is still
within 10% of its capacitance limit on the extracted loads
(``flow/electrical.tcl``). repair_design counts such a driver from the
extracted loads but places its buffers on a Steiner estimate of the net with
the platform's wire values, and on route-15 it estimated the height-stage
macro's A_DOUT[10] net at 45.1 fF against 59.2 fF extracted at slow, so it
changed nothing and the pin reached sign-off at 64.72 fF against its 64 fF
limit (run electrical-1). A standard cell takes the next drive strength of
its family, and a macro pin or a cell of the strongest size gets a
sg13g2_buf_4 beside it that takes over its loads. The step reads the limit
report of the 500 pins nearest their limits, because the timer's violator
list leaves out a pin within 1 fF of its capacitance limit. Clock nets, ports
and nets that a port drives are left to the stages that size them.

Slew is not mended this way. The flow's own limit of 0.75 ns (constraints,
flow mode) is there so that placement repair builds proper fanout trees,
and sign-off applies the Liberty's 2.5 ns to standard cells. Mended to
0.75 ns in the first routed round, the step put buffers on the line-cache
select wires between the channels and the spine, and setup after the round
read -0.65 ns against -0.29 ns without it (run electrical-1). Routed pins
above 0.75 ns therefore remain, up to 0.94 ns on route-15.

The endpoint that the repair rounds leave is a bilinear unit's
``select_across`` register, whose data comes from a line-cache channel's
capture registers through the 2x2 read select and the wire into the spine.
Its own outgoing paths keep more than 1 ns of setup slack (1.2 ns at global
route), so a stage after the second round (``flow/skew.tcl``) gives such
registers a later clock: from a fresh extraction, it takes the registers
whose data path still misses setup, up to 64 of them, leaves out any
register whose data input has a path from an input port or whose output has
a path to an output port (sign-off holds those near the mean clock arrival),
and puts sg13g2_buf_1 cells one at a time in front of each register's clock
pin, up to four, until its data path has 0.21 ns of setup slack. The reset
ports do not count as such paths here, because their paths are a maximum
delay with clock latency ignored, which a later clock does not change. On
route-17 they had kept a register with a synchronous reset
(``tag_pending[8]``) at +0.158 ns. A buffer is taken out again if the register's outgoing paths would
keep less than 0.21 ns of setup slack, or its data and scan inputs less than
0.06 ns of hold, at either corner under the flow's constraints (scan enable
free, test mode static). The stage times its new buffers' nets without
wires, so it runs a second pass (``flow/skew2.tcl``) on the first pass's
extracted routes, which skews the registers that those routes took under
the target. On route-17 the first pass met the target at all 45 registers
that it tried, and its 156 rerouted nets then took ``tag_row[60]``, which it
had not touched, from +0.210 to +0.188 ns. A third round after the second
pass repairs hold alone on the routed result. The new buffers join their register's fence and are
legalized, and the changed nets are routed as in a repair round, with the
open check and antenna repair after them. In shift mode every scan flop is
a register on a port path (through ``scan_en``), held within 1.2 ns of the
mean arrival; four buffers at most keep a skewed register inside that
window (0.62 ns on route-10). On route-10 the stage put 62 buffers ahead of
25 registers, and sign-off read setup at +0.194 ns (signoff-10). On route-15
it put 15 buffers ahead of 13 registers, and sign-off read +0.199 ns
(signoff-13). Every
incremental route starts with the clock trunks unrouted, because over their
existing wires the router left the trunks open (runs route-3 and route-4).
A net that is still left open is routed again from its guides, and the
final stage refuses a database with an open net.

A last repair stage (``flow/limits.tcl``) reads the third round's extracted
routes against Liberty's limits alone, with the flow's 0.75 ns set back to
the library's 2.5074 ns. It gives the driver of every data pin within 5% of
its slew or capacitance limit the next drive strength of its family, or a
buffer where there is none, because a pin that the rounds leave near its
limit on Steiner estimates can end over it on the extracted routes. It
gives every sg13g2_buf_1 on the worst path to an endpoint under the setup
target the next drive strength, leaving a port's own buffer to the port
budgets, because the rounds' timing repair can stop short of the target
and the useful-skew stage leaves the registers on port paths alone. It
mends the macro pins' antenna diodes (above), and it routes again, from no
wire, every net whose extraction leaves a pin off its resistor network
(``scripts/spef_split_nets.py``), because sign-off's parasitics check fails
on such a net even where its wire is whole. It then routes the changed nets
again. It runs twice, the second time on its own routes (``6_8_limits2``),
because the diodes that it gives back load nets whose drivers it has
already sized.

The trunks of ``clk``, ``s_axil_aclk`` and ``tck`` carry the non-default
rule ``clock_trunk`` (0.40 um on Metal2 to Metal5) from the clock tree stage
on. The detailed router keeps that width except at cell pins, where it
narrows every wire of such a net to the layer's default width, and the
installed OpenROAD has no setting that stops it. A stage after the repair
(``flow/trunks.tcl``) therefore widens each narrowed path to the rule's width
on its own centre line, where no shape of another net on the layer is closer
than the LEF's spacing table allows at that width. Where only routed signal
wires stand in the way, the stage widens the path, takes those nets' wires
off and routes them again, with every trunk wire fixed and covered by an
obstruction of its own size, because the router reads a fixed wire at the
layer's default width. It stops if the route changed a trunk wire. A path
blocked by anything else stays narrow, the stage names the shape in the way
in ``reports/6_3_trunks.txt``, and the trunk check then fails. The stage changes
no connection and must follow the last route, because every incremental
route takes the trunk wires off and brings the tapers back. Run trunks-1
records the three structures that were tried.

The router's antenna check counts a driver's diffusion on every layer once
any metal joins it, and the kit's rule counts it only from the metal that
joins it, so a route that the router passes can break the rule at any
gate. The antenna stage after the trunks (``flow/antenna.sh``) therefore
streams the routed block out (``flow/stream.sh``) and runs the project's GDS
antenna check on it (``scripts/antenna_gds.sh``, the check of ``make
antenna-gds``). The check marks a gate at each of its poly shapes, so the
cell under every mark is found before any diode is added, and a cell with
several marks is mended once: every signal input net of that cell takes a
new sg13g2_antennanp placed on the cell and legalised beside it
(``flow/antenna_mend.tcl``), and an input whose net already has a diode
within 3 um is routed again with it.
The stage routes the changed nets, routes any net left open again, widens
the trunks again and checks the result, in up to three rounds. A mark
outside a standard cell, a check that does not run or a mark left after the
third round fails the stage, so the final stage receives a block that the
GDS check passes.

Power grid
----------

The supplies are VDD and VSS. The grid has Metal1 follow-pin rails, Metal5
horizontal straps, TopMetal1 vertical straps and a Metal5 macro grid that
crosses each macro's Metal4 VDD!, VDDARRAY! and VSS! pins. TopMetal2 belongs
to the chip grid, and the block has nothing on it.

The rows, and with them the Metal1 rails, stop 3.5 um short of every macro
at its sides and 2.5 um at its top and bottom edge. A rail across a macro
would short its inner Metal1, and the kit's well rules keep N-well 1.8 um
(NW.b1), 2.2 um (NBL.d) and 3.2 um (NBL.c, for the nBuLay that the deck
derives under wide N-well) from the macros' N-well and nBuLay at their
edges. With rows 1 um short, the well deck found 1,204 such violations on
route-3's layout.

The flow builds the Metal5 row straps as a grid of their own, because in
one grid with the rails pdngen stops with PDN-0179: it takes the rails
beside a strap that runs parallel to them for channels that it cannot
repair. The row straps are 2 um wide, in pairs 20 rows (75.6 um) apart, and
join the 6 um TopMetal1 straps (90 um pitch) at every crossing. Run place-1
was made before the row straps were added.

The chip grid feeds each rail through six taps along the block's length. For
an outline of width W and height H, tap k (k = 1 to 6) lies at
x = (k - 1/2) W / 6 on the rail's TopMetal1 strap nearest to y = 0.45 H for
VDD and y = 0.55 H for VSS. The taps are the only feed points of the IR
analysis.

Static drop is linear in current, so 2% at 1.25 times the peak workload's
power is 1.6% at the workload's own power, which is the sign-off limit. Strap
and via widths are sized so that every segment and cut carries under 60% of
the technology LEF's DC current density at 1.25 times the workload's
currents. The 60% derate covers a 125 C junction over a 15-year powered
life.

The taps do not share the current equally, because the line-cache columns
under taps 1, 2, 5 and 6 draw most of it. A resistive estimate of this
floorplan gives the tap currents below at 1.25 times the workload. They are
an estimate until the first IR run's current files replace them.

====== ====== ====== ====== ====== ====== ======
Tap    1      2      3      4      5      6
====== ====== ====== ====== ====== ====== ======
mA     20.1   18.1   14.2   14.1   17.9   19.9
====== ====== ====== ====== ====== ====== ======

The straps and via arrays near each tap are sized for 22 mA, 10% above the
largest estimate. TopMetal1 allows 15 mA/um, or 9 mA/um after the derate,
so a tap strap that carried the whole 22 mA in one direction would need
2.44 um. Tap straps are therefore at least 2.5 um wide, above the layer's
1.64 um minimum. Via arrays are sized by the same 60% rule from the LEF's
cut-layer figures.

The project's supply EM script checks every segment and cut, per layer and
per tap, from the sign-off run's current files.

The IR solver merges each rail with the pin fingers of the cells on it, cuts
the shape into vertical strips and puts its nodes at the middles of the edges
that two strips share. Where the fingers of two abutting cells overlap in x,
those middles lie on the fingers, so the row's current shows in the current
file as a slanted segment from one finger to the other. On route-5 the worst
VDD segment of this kind carried 0.169 mA at 1.25 times the workload between
a clock leaf buffer (13 uA) and the register above it (4 uA), so it is the
row's current, and in the layout it flows along the 0.44 um rail, because the
fingers end inside the cells. The script reads a slanted Metal1 segment at
the width of the rail that spans it and touches the shapes at both ends, and
a straight segment inside a finger at the finger's width. Read at the finger,
route-5's solver files gave VDD Metal1 108.7% and VSS 97.7% of the derated
limit; read at the rail, 76.4% and 57.7%. Its bad inputs include a rail
overloaded across two overlapping fingers and a finger that carries more
than its width allows, and the script must fail on both.

A rail's own cells draw much less than its worst segment carries. The rails
beside each tap's TopMetal1 strap carry part of the tap's current sideways to
the next strap's via stacks, in parallel with the row straps (0.21 mA into
route-5's worst rail at the tap strap, against 0.064 mA drawn by the cells
along it). Row straps every 10 rows instead of every 20 lower the worst
Metal1 figure from 76.4% to 68.7% (VDD) and 57.7% to 50.4% (VSS) on route-5's
placement, solved again with the same instance powers, and take 5% of
Metal5's routing resources. TopMetal1 straps at half the pitch made the rails
worse (86.0%), because the next stacks then draw more of the sideways
current. The grid keeps its 20-row pitch, since every strap and via is
within the limit without the change, and the denser row straps would take
Metal5 tracks from the channels, which the channel budget above needs.

The clock trunks of all three
clocks, from each clock port to the first branching buffers, are routed at
twice the minimum width, and the trunk script checks their average current
(C V f from the extracted capacitance) against the same derated limit.

Budgets
-------

The timing figures are from the slow Liberty views of the kit's macros and
cells. The macro figures rest on the kit's abstract models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Budget
     - Basis
   * - 512x64 read capture
     - 6.42 to 6.73 ns clock to A_DOUT at slow, 7.07 ns with the 5% derate.
       The 8.333 ns period less 7.07 ns, 0.25 ns uncertainty and about
       0.19 ns capture setup leaves about 0.8 ns for wire and skew.
     - Capture register in the channel within about 100 um of the pins,
       with nothing in between
   * - 256x48 and 256x32 read capture
     - 5.26 and 5.13 ns clock to A_DOUT at slow, which leaves over 2 ns
     - Same rule
   * - Macro input hold
     - 0.85 to 1.08 ns at slow, 0.34 to 0.41 ns at fast
     - Early macro clock, then hold buffers in the channels
   * - Stall
     - Registered miss to every lane enable and to the read enables of 8
       macros about 1.1 mm away. A_MEN setup of 0.65 to 0.75 ns and the
       early macro clock come off the period, which leaves about 6 ns for a
       skew of 1 ns, against about 2.5 ns estimated for the buffered net.
     - Tag store and stall register at the spine centre
   * - Stepping loop
     - One add of about 28 bits, the tag look-ahead and the miss register in
       one cycle. About 7.5 ns remain after uncertainty, clock to output and
       setup.
     - Cannot be pipelined, because each cycle's coordinates depend on the
       previous cycle's
   * - Latency
     - 10 cycles planned against 12, a margin of 2
     - Stage table above, no fill pending and TREADY high
   * - Throughput
     - 1 pixel a lane a cycle with the rows resident, a cell every 32 cycles
       at two lanes. A tile one cell wide needs two new posts a cell, 20
       cycles of projection against 32 (21.3 at three lanes).
     - Projection in 10 cycles a post or less, one span generator a lane
   * - Fill
     - 64 write cycles a row (1,024 bytes in 16-byte beats). A cell row of n
       new frame rows costs 64 n cycles against 32 W of sampling at two
       lanes. A demand miss adds the bus latency and at most four height
       beats.
     - Prefetch from the next cell's rows, demand miss as fallback
   * - Cells
     - 32,000 planned (table below)
     - Counted at the first synthesis
   * - Power
     - About 100 mW at typical planned, of which four line-cache reads a
       sample were 8 x 68.9 pJ x 120 MHz = 66 mW at full duty. Reads by
       need (2.25 a sample) are 37 mW at full duty, and 66 mW remains the
       bound for a tile whose every pair straddles a word. Release 1.2
       drew 89.1 mW on the workload, 38.2 mW of it in the line-cache
       macros (run power-1), and route-14, which reads by need, 65.0 mW
       with 17.9 mW in those macros (run power-2). Sign-off weights each
       macro access by the product of the enables' duties, although
       A_MEN is A_REN or A_WEN, and so counts about half of the accesses.
       Counted from the enables' joint states, release 1.2 drew 105.5 mW
       and route-14 84.1 mW (run power-3).
     - Liberty internal power, with each access counted once
   * - Current a rail
     - 100 mW at 1.2 V is 83 mA, taken as 85 mA, and 105 mA at 1.25 times.
       Six taps of 14 to 20 mA each, sized for 22 mA. Release 1.2's
       four reads a sample, at 105.5 mW with every access counted, take
       the taps to 12.9 to 21.8 mA (run power-3).
     - Tap estimate above
   * - Clock trunk
     - Twice minimum width on Metal2 to Metal5 is 0.40 um, so 60% of
       2 mA/um allows 0.48 mA. At 1.32 V that is about 3.0 pF of trunk for
       ``clk``, 6.1 pF for ``s_axil_aclk`` and 18 pF for ``tck``.
     - C V f against the derated limit
   * - Scan
     - 4,000 to 6,000 flops in 9 to 12 chains. Counting 550 a chain leaves
       50 flops a chain for later changes before the 600 limit.
     - Sum over domains of ceil(flops / 550)
   * - Routing
     - Metal1 to TopMetal1
     - TopMetal2 is the chip grid

============================== ===========
Unit                           Cells
============================== ===========
Lanes                          2 x 4,000
Projection unit                6,000
Triangle setup and walker      3,000
Read master and row loader     3,000
Output packer                  2,000
Registers and control          4,000
BIST and TAP                   4,000
Hold buffers and wrappers      2,000
Total                          32,000
============================== ===========

The cell split is planned, not counted, and the first synthesis replaces
it.

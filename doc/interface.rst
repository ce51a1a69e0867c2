Interface
=========

ellesmere_rect has four functional interfaces and a test port. The core
clock ``clk`` runs the AXI4 read master, the AXI4-Stream output and every
unit of the data path. The register file runs on ``s_axil_aclk``, which has
exactly twice the period of ``clk`` and rising edges aligned with it. The TAP
runs on ``tck``, which is asynchronous to both.

Parameters
----------

=============== ======= ===================================================
Parameter       Default Meaning
=============== ======= ===================================================
``LANES``       2       Pixel lanes, 2 or 3. Each lane owns four 512x64
                        line-cache macros.
``SCAN_CHAINS`` 14      Scan chains. Set at the first synthesis to the sum
                        over the clock domains of ceil(flops / 550).
=============== ======= ===================================================

Ports
-----

Every input is sampled by a register inside the block, and every output
comes from a register. No path runs from an input port to an output port.

Clocks and resets
~~~~~~~~~~~~~~~~~

================== === ===== ==============================================
Port               Dir Width Description
================== === ===== ==============================================
``clk``            in  1     Core clock, 120 MHz
``rst_n``          in  1     Core reset, active low. Also ARESETn of the
                             ``m_axi_`` and ``m_axis_`` interfaces.
``s_axil_aclk``    in  1     Register clock, 60 MHz, divided from the
                             source of ``clk``
``s_axil_aresetn`` in  1     Register reset, active low
``tck``            in  1     JTAG test clock, up to 20 MHz
``trst_n``         in  1     JTAG test reset, active low
================== === ===== ==============================================

AXI4 read master (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The master issues INCR bursts of full 128-bit beats on a single ID, so
ARID, ARSIZE and ARBURST are not present and take their AXI4 default values
(ID 0, 16 bytes a beat, INCR) at the interconnect. Up to four bursts are
outstanding. RREADY rises at most eight ``clk`` cycles after ``rst_n``
rises and then stays high.

=================== === ===== =============================================
Port                Dir Width Description
=================== === ===== =============================================
``m_axi_araddr``    out 32    Byte address, a multiple of 16
``m_axi_arlen``     out 8     Beats minus one: 15 for a row fill, 0 to 3 for
                              a height burst
``m_axi_arvalid``   out 1
``m_axi_arready``   in  1
``m_axi_rdata``     in  128   Byte 0 of the beat is bits 7:0
``m_axi_rresp``     in  2     OKAY (0) or an error (2 or 3); see below
``m_axi_rlast``     in  1     Checked against the burst length
``m_axi_rvalid``    in  1
``m_axi_rready``    out 1
=================== === ===== =============================================

AXI4-Stream output (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== ==============================================
Port               Dir Width Description
================== === ===== ==============================================
``m_axis_tdata``   out 64    Eight map pixels; byte x holds pixel x
``m_axis_tuser``   out 1     High on the first beat of a tile
``m_axis_tlast``   out 1     High on the last beat of a tile
``m_axis_tvalid``  out 1
``m_axis_tready``  in  1
================== === ===== ==============================================

AXI4-Lite slave (``s_axil_aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave decodes an 8-bit byte address. AWPROT and ARPROT are not present.
Write strobes are honoured per byte. Each channel accepts one transfer at a
time.

=================== === ===== =============================================
Port                Dir Width Description
=================== === ===== =============================================
``s_axil_awaddr``   in  8
``s_axil_awvalid``  in  1
``s_axil_awready``  out 1
``s_axil_wdata``    in  32
``s_axil_wstrb``    in  4
``s_axil_wvalid``   in  1
``s_axil_wready``   out 1
``s_axil_bresp``    out 2     OKAY, or SLVERR for an unmapped address
``s_axil_bvalid``   out 1
``s_axil_bready``   in  1
``s_axil_araddr``   in  8
``s_axil_arvalid``  in  1
``s_axil_arready``  out 1
``s_axil_rdata``    out 32
``s_axil_rresp``    out 2     OKAY, or SLVERR for an unmapped address
``s_axil_rvalid``   out 1
``s_axil_rready``   in  1
``irq``             out 1     Level interrupt, from a ``s_axil_aclk``
                              register
=================== === ===== =============================================

JTAG (``tck``)
~~~~~~~~~~~~~~

=========== === ===== ======================================================
Port        Dir Width Description
=========== === ===== ======================================================
``tms``     in  1     Sampled on the rising edge of ``tck``
``tdi``     in  1     Sampled on the rising edge of ``tck``
``tdo``     out 1     Changes on the falling edge of ``tck``
``tdo_en``  out 1     High in Shift-DR and Shift-IR, for the pad driver
=========== === ===== ======================================================

Scan and test
~~~~~~~~~~~~~

============== === ============= ==========================================
Port           Dir Width         Description
============== === ============= ==========================================
``scan_in``    in  SCAN_CHAINS   Chain inputs
``scan_out``   out SCAN_CHAINS   Chain outputs; tied low until the chains
                                 are stitched
``scan_en``    in  1             Shift enable, also the test enable of every
                                 clock gate
``test_mode``  in  1             Bypasses the reset synchronizers so that
                                 resets are controlled from the pins
============== === ============= ==========================================

In functional use ``scan_en`` and ``test_mode`` are held low. ``test_mode``
is a static input. Change it only while ``rst_n`` and ``s_axil_aresetn``
have each been steady for at least three cycles of their clocks, so that
the bypass changes no reset, and an RTL assertion checks this.

Data formats
------------

Frame
~~~~~

A frame is 1,024 pixels wide and ``FRAME_ROWS`` rows high, one unsigned
byte a pixel. Row y starts at ``FRAME_BASE + y * FRAME_STRIDE``. Both the
base and the stride are multiples of 256 bytes, and the stride is at least
1,024. Pixel x of the row is at byte offset x.

DEM
~~~

The DEM holds signed 16-bit heights, little-endian, row after row. Post
(i, j) of the tile is at ``DEM_BASE + j * DEM_STRIDE + 2 * i``, for
i = 0 to W and j = 0 to H. The base and the stride are multiples of 16
bytes. A height burst never runs past the next 64-byte boundary, so no
burst crosses a 4 KB boundary.

Pose matrix
~~~~~~~~~~~

The pose matrix P has three rows of four signed 24-bit integers, P\ :sub:`r,c`.
Post (i, j) with height h is projected as

* u' = P\ :sub:`0,0` i + P\ :sub:`0,1` j + P\ :sub:`0,2` h + P\ :sub:`0,3`
* v' = P\ :sub:`1,0` i + P\ :sub:`1,1` j + P\ :sub:`1,2` h + P\ :sub:`1,3`
* w' = P\ :sub:`2,0` i + P\ :sub:`2,1` j + P\ :sub:`2,2` h + P\ :sub:`2,3`

with exact integer arithmetic. The scale of P is free, since only the
ratios u'/w' and v'/w' are used. Software chooses it to use the 24 bits.

Source coordinates
~~~~~~~~~~~~~~~~~~

A post's image coordinates are signed Q12.12 (24 bits, range -2048 to
2048 - 2\ :sup:`-12`):

* u = floor(4096 u' / w') / 4096, and likewise v, rounded towards minus
  infinity.

The post is invalid when w' <= 0, or when either quotient lies outside
-2048 < q < 2048. An invalid post is stored with u = -2048.0 (0x800000),
which no valid post can take, and v = 0. A cell with an invalid corner post is
invalid.

Gradients and pixel coordinates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell (i, j) has the corner posts NW (i, j), NE (i+1, j), SW (i, j+1) and
SE (i+1, j+1). Map pixel (x, y) of the cell, with x and y from 0 to 7, lies
at offset (x, y) from NW. The diagonal from NE to SW splits the cell into
triangle A (x + y < 8: NW, NE, SW) and triangle B (x + y >= 8: NE, SW, SE).

The gradients are exact and signed Q12.15 (28 bits):

=========== =================================== ===================================
Triangle    x gradient                          y gradient
=========== =================================== ===================================
A           (u\ :sub:`NE` - u\ :sub:`NW`) / 8   (u\ :sub:`SW` - u\ :sub:`NW`) / 8
B           (u\ :sub:`SE` - u\ :sub:`SW`) / 8   (u\ :sub:`SE` - u\ :sub:`NE`) / 8
=========== =================================== ===================================

and the same for v. A pixel's coordinates are exact in Q12.15:

* in A, u = u\ :sub:`NW` + x g\ :sub:`x` + y g\ :sub:`y`
* in B, u = u\ :sub:`SE` + (x - 8) g\ :sub:`x` + (y - 8) g\ :sub:`y`

A lane reaches the same values by adding LANES times the x gradient once a
pixel, which is exact.

Bilinear sample
~~~~~~~~~~~~~~~

Let u\ :sub:`0` = floor(u) and v\ :sub:`0` = floor(v), and let f\ :sub:`x`
and f\ :sub:`y` be the top eight fraction bits of u and v (bits 14:7 of
the Q12.15 value), from 0 to 255. With p\ :sub:`ab` the frame pixel at
column u\ :sub:`0` + a and row v\ :sub:`0` + b:

* t = 256 p\ :sub:`00` + f\ :sub:`x` (p\ :sub:`10` - p\ :sub:`00`)
* b = 256 p\ :sub:`01` + f\ :sub:`x` (p\ :sub:`11` - p\ :sub:`01`)
* s = 256 t + f\ :sub:`y` (b - t)
* pixel = (s + 32768) >> 16

All of it is exact integer arithmetic, so the result lies in 0 to 255.

In-frame and fill rule
~~~~~~~~~~~~~~~~~~~~~~

A pixel is sampled only when its whole 2 x 2 neighbourhood lies in the
frame, that is 0 <= u\ :sub:`0` <= 1022 and 0 <= v\ :sub:`0` <=
``FRAME_ROWS`` - 2, and its cell is valid, and the frame rows it reads were
fetched without error. Every other pixel takes ``FILL``, makes no line-cache
access and causes no fill. Heights fetched with an error make their posts
invalid.

Stream order
~~~~~~~~~~~~

A tile of W x H cells gives 8 W H beats. Cell rows go from north to south,
cells in a row from west to east, and the eight pixel rows of a cell from
y = 0 to 7. Each beat holds one pixel row of one cell, with pixel x in byte
x. TUSER is high on the first beat and TLAST on the last.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as 0 and
ignore writes. An address that is not listed answers SLVERR, reads as 0
and changes nothing. The pose and tile registers are shadowed: software writes a next
copy, and the core takes the whole copy when it accepts a tile start, so a
write during a tile only affects later tiles.

======= ================= ====== ==========================================
Offset  Name              Access Fields
======= ================= ====== ==========================================
0x00    ``ID``            RO     0x45520001
0x04    ``CTRL``          WO     bit 0 START: write 1 to request a tile,
                                 reads as 0
0x08    ``STATUS``        RO/W1C bit 0 BUSY (RO), bit 1 PENDING (RO),
                                 bit 2 DONE (W1C), bit 3 RERR (W1C),
                                 bit 4 BIST_BUSY (RO, a BIST request
                                 taken and not yet done, also while it
                                 waits behind a tile)
0x0C    ``IRQ_ENABLE``    RW     bit 2 DONE, bit 3 RERR
0x10    ``FILL``          RW, S  bits 7:0
0x14    ``TILE_SIZE``     RW, S  bits 7:0 W, bits 15:8 H (cells)
0x18    ``FRAME_BASE``    RW, S  bits 31:8 (bits 7:0 read 0)
0x1C    ``FRAME_STRIDE``  RW, S  bits 19:8 (bits 7:0 read 0)
0x20    ``FRAME_ROWS``    RW, S  bits 11:0, 2 to 2047
0x24    ``DEM_BASE``      RW, S  bits 31:4 (bits 3:0 read 0)
0x28    ``DEM_STRIDE``    RW, S  bits 15:4 (bits 3:0 read 0)
0x40    ``POSE0``         RW, S  P\ :sub:`0,0`, bits 23:0, read
                                 sign-extended
...     ...               RW, S  P\ :sub:`r,c` at 0x40 + 4 (4 r + c)
0x6C    ``POSE11``        RW, S  P\ :sub:`2,3`
0x80    ``PERF_BUSY``     RO     clk cycles with a tile running
0x84    ``PERF_STALL``    RO     clk cycles in which the lanes were held by
                                 a miss or a fill write
0x88    ``PERF_FILLS``    RO     frame rows fetched, each counted when
                                 its fill is decided
0x8C    ``PERF_BEATS``    RO     stream beats sent
======= ================= ====== ==========================================

S marks a shadowed register. The counters clear when a tile is accepted and
saturate at 0xFFFFFFFF. They are core registers, so ``rst_n`` clears them and
``s_axil_aresetn`` does not.

``irq`` is high while any bit of ``STATUS & IRQ_ENABLE`` is set.

Tile start
~~~~~~~~~~

Writing START sets PENDING. The core accepts the start once it is idle, no
BIST run is busy and no BIST request taken before the START waits. It then
copies the shadowed registers, clears PENDING and sets BUSY.
While PENDING is set, a write to a shadowed register is held (AWREADY and
WREADY stay low) until the copy is taken, so it belongs to the next tile.
START written while PENDING is set has no further effect. A tile of W = 0
or H = 0 is accepted, sends no beat and sets DONE.

When the last beat has left and no read burst is outstanding, BUSY falls
and DONE is set. The first thing an accepted tile does is clear every row
tag, after all earlier fills have finished, so that no row of an earlier
frame is used.

Read errors
~~~~~~~~~~~

A beat with RRESP other than OKAY sets RERR. A frame row with any such beat
is marked as fetched with an error, and every pixel whose neighbourhood
reads it takes ``FILL``. A height beat with an error makes its eight posts
invalid. The tile runs to the end and sends all of its beats. A row keeps
its error mark until its slot is filled again, and a later fetch without an
error clears it. Bursts are counted by their own beat count, so an RLAST that
does not match the burst length sets RERR and marks no data.

Meeting requests
----------------

================================= =========================================
Requests                          Outcome
================================= =========================================
Fill against height fetch         The fill is issued first. A height burst
                                  waits until its four-beat buffer is free.
Register write against tile start A write accepted before START is in the
                                  tile. One issued after START waits while
                                  PENDING is set and then goes to the next
                                  tile.
Tile start against BIST start     In one core cycle, the tile start wins and
                                  the BIST start waits. Each otherwise waits
                                  until the other has finished, so a BIST
                                  request taken while a tile runs goes ahead
                                  of every START written after it.
Reset against a transfer          A reset ends every transfer of its
                                  interfaces. No port accepts a transfer
                                  while its domain is in reset.
================================= =========================================

Resets
------

Each reset input is sampled by a synchronizer in its own domain. Clearing
is synchronous to the domain's clock, so that no register that another
domain samples changes at an arbitrary time. The TAP reset is asynchronous,
as IEEE 1149.1 requires. With ``test_mode`` high the synchronizers are
bypassed.

================== ============================================ ==========
Reset              Effect alone                                 Minimum
================== ============================================ ==========
``rst_n``          Ends any tile or BIST run. The read master,  16 ``clk``
                   stream and every core register return to     cycles
                   their reset state. The register file cancels
                   a pending start, and keeps its contents.
``s_axil_aresetn`` Clears the register file, STATUS and         8
                   ``irq``. A running tile or BIST run goes on  ``s_axil_aclk``
                   to its end, and its DONE is lost. BUSY and   cycles
                   BIST_BUSY follow the core and read 1 until
                   that tile or run ends.
``trst_n``         Resets the TAP to Test-Logic-Reset. A BIST   1 ``tck``
                   run goes on to its end. No new request is    cycle, or
                   raised.
                                                                asynchronous
================== ============================================ ==========

Within four cycles of its domain's clock after a reset input falls, every
valid and ready output of that domain is low, and it stays low while the
input is low. A tile ended by ``rst_n`` does not set DONE. A tile whose
last beat and last burst end three ``clk`` cycles or less before ``rst_n``
falls may leave DONE clear, and so may an error beat two cycles or less
before it leave RERR clear. The DONE of a
tile that was running during ``s_axil_aresetn`` is never set. A tile start
that meets ``s_axil_aresetn`` is either accepted whole or cancelled. The TAP
reset is asynchronous, so the clear path from ``trst_n`` to ``tdo`` and
``tdo_en`` is the one path from an input port to an output port.

The interconnect, the correlator and the AXI4-Lite master are reset with
the interface that they share with the block. Because clearing is
synchronous, a VALID output of the block can stay high for up to four cycles
after its reset input falls, while its partner is already in reset.

JTAG
----

The instruction register has four bits and captures 0b0001.

================ ====== ===== ==============================================
Instruction      Code   Bits  Data register
================ ====== ===== ==============================================
``IDCODE``       0b0001 32    0x1E5C0001, selected after Test-Logic-Reset
``MBIST_CTRL``   0b1000 12    bit 0 start, bit 1 inject error, bits 11:2
                              macro select. Captures the request in bit 0
                              and the inject and select last taken
                              (unknown after power-up)
``MBIST_STATUS`` 0b1001 12    bit 0 busy, bit 1 done, bits 11:2 fail, one a
                              macro
``BYPASS``       0b1111 1     Any code not listed selects BYPASS
================ ====== ===== ==============================================

Macro select and fail bits are numbered as follows: 0 the height stage,
1 the previous-row buffer, then 2 + 4 l + k for macro k of lane l's line
cache (k = 2 r + w, with r the row parity and w the word parity of the
bank). At LANES = 3 the select and fail fields have 14 bits and both data
registers 16.

A BIST run is requested by an Update-DR of ``MBIST_CTRL`` with start set,
and the request stays raised until an Update-DR with start clear or
Test-Logic-Reset. Select and inject are taken only by the Update-DR that
raises start. While the request is raised, another Update-DR with start set
changes nothing. The core takes a request once it is idle, and a request
raised while a run is busy when that run ends, so that its own run follows
with its own select and inject. A request cleared before the core takes it
does not run. A request that the core has taken runs, even if start is
cleared or ``trst_n`` comes before it begins. The core takes only a rising
request that it has seen low since its own reset, so neither reset alone
starts a run.

``MBIST_STATUS`` reports on the request that the TAP raised last. From the
raise until the core has taken that request, busy and done read 0, so you
never read the done and fail bits of an earlier run as your own. Busy then
reads 1 until the run ends, as long as the request stays raised. Done rises
after the fail bits are final, and falls when the core takes the next
request or at a core reset. The TAP captures the fail bits only while it
reports done, so after ``rst_n`` they read 0 until the next run ends. A run tests every selected macro with
March C- over the solid, column and physical backgrounds.
Inject error flips one bit of the compare in each selected macro, so that
each of them reports a fail.

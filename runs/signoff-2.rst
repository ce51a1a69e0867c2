signoff-2: whole sign-off run on route-3
========================================

``make signoff SIGNOFF_THREADS=13``, that is ``signoff run
signoff/ellesmere_rect.toml -j 13`` (signoff 1.6d), on the routed and
streamed block of run route-3 (flow of commit 3ee59c7, the detailed route
taken directly, without the repair on the routed block), in all four modes
and the slow, typical and fast corners. The project's own checks were run
on the same results while the drc check was still running (``make
own-checks``, with the scan report of route-3's scan stitching). The
activity comes from the bench's workload run.

A first attempt on the layout after the repair stage stopped in every
timing check: the extraction wrote ``tck`` with no connections (see
route-3), and the run was stopped.

Verdict
-------

Not a pass. Every failing item is listed in ``signoff/pending`` with its
figure. Three checks failed only on stale rows of ``signoff/pending`` (ir,
routing and lvs pass every other item, and the rows are removed since).

=============== ======= ===================================================
Check           Result  Figure
=============== ======= ===================================================
lock, design    PASS    2 of 2, 14 of 14
bench           PASS    16 of 16
coverage        PASS    7 of 7
mutants         OPEN    23 of 30 drawn caught (26 needed), control passes
gatesim         PASS    22 of 22
size, structure PASS    2 of 2, 7 of 7
equiv, rtl      PASS    6 of 6, 7 of 7
crossings       PASS    17 of 17
grid            PASS    7 of 7
placement       PASS    3 of 3
macros          PASS    15 of 15
power           PASS    5 of 5; 99.3 mW at typical (sum of its instance table)
parasitics      PASS    3 of 3
corners         PASS    18 of 18
constrained     PASS    33 of 33
exceptions      PASS    3 of 3
sdc             PASS    44 of 44
ir              PASS    2 of 2 and the stale row; VDD 0.56%, VSS 0.40%
routing         PASS    6 of 6 and the stale row; no router violation
lvs             PASS    12 of 12 and the stale row (macros are black boxes)
antenna         OPEN    29 nets over the ratio, up to 423 against 200
electrical      OPEN    16 of 37: slew at A_DIN, two A_DOUT loads
slack           OPEN    51 of 66: setup -1.85 ns slow, hold -0.23 ns fast
clocks          OPEN    40 of 44: one clock pin at 187 ps against 150 ps
drc             --      had not finished when this record was written
=============== ======= ===================================================

Against signoff-1, grid, routing, ir and lvs now pass, setup at slow went
from -4.48 to -1.85 ns, shift setup from -1.01 ns to a pass, the slew misses
from 439 to 50 pins and the antenna nets from 430 to 29.

Timing
------

Worst slack by mode and corner, from the check's own reports:

======= ================ ================ ================
Mode    Slow setup/hold  Typ setup/hold   Fast setup/hold
======= ================ ================ ================
func    -1.85 / -0.06    pass / -0.13     pass / -0.23
shift   pass / -0.06     pass / -0.13     pass / -0.23
bist    -1.85 / -0.06    pass / -0.13     pass / -0.23
jtag    -1.85 / pass     pass / pass      pass / pass
======= ================ ================ ================

At slow, 344 of 15,704 endpoints miss setup. The worst path runs from the
projection unit's ``result_valid`` to the enable of the u-divider's clock
gate; 3.8 of its 8.1 ns of data path are in seven repair buffers of drive
1 to 4 that drive up to 221 fF of routed wire, and the last gate takes
1.9 ns into a slew of 1.65 ns. The
line-cache macros' A_DIN pins see up to 1.53 ns of slew for the same reason.
These are what the repair on the routed block resizes: on this route it
brought the flow's own figures to +0.03 ns setup and +0.05 ns hold, and it
is off only because of the opened ``tck`` trunk. Hold misses by up to
0.23 ns at fast on 101 endpoints, the worst into the scan input of a
capture register of lane 0, bank 3.

Clock slew misses on one pin, the clock of capture register
``capture_q[20]`` of lane 1, bank 2 (187 ps at typical against 150 ps).
Skew, port skew and fanout pass: the split of ``clkbuf_0_tck`` and the
per-column macro branch cleared signoff-1's three fanout-16 buffers and its
port skew.

Power, IR drop and EM
---------------------

The static drop is 0.56% on VDD and 0.40% on VSS against 1.6%, from the six
taps a rail. The supply EM script (``make supply-em``) read the run's
current files at 1.25 times the workload:

======= ====================================== ========================
Rail    Worst EM                               Taps (mA)
======= ====================================== ========================
VDD     Metal1 118.6%, others <= 31.4%         15.0 to 19.3
VSS     Metal1 95.7%, others <= 52.3%          13.9 to 20.0
======= ====================================== ========================

The VDD Metal1 figure is one 0.26 um piece across the rail at
(659.5, 687.2 to 688.6) um, inside clock buffer ``clkbuf_leaf_42_clk_regs``
(``sg13g2_buf_16``), which carries 0.185 mA. Every via array stays under
23%. The tap currents (R14) stay under the 22 mA sizing.

The clock trunk script (``make clock-trunks``) finds the average current at
most 7.1% of the derated limit (clk), but 10 short Metal2 pieces at pins
are at the minimum width of 0.20 um: 4 of ``clk``, 2 of ``s_axil_aclk`` and
4 of ``tck``, against 50 in signoff-1.

Own netlist checks
------------------

On the final netlist the scan shift passed all 14 chains (534 to 535 flops
in ``clk``, 503 in ``s_axil_aclk``) in 112 s, and the four-state simulation
found all 14 control outputs known after reset, in 28 s.

Not checked
-----------

The stricter antenna deck of the kit's rules was not run. The hand-off
views were written for the layout after the repair stage and are written
again by ``make signoff`` after the sign-off run; they were not read
beyond their pin and supply lists.

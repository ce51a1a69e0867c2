signoff-4: whole sign-off run on route-5
========================================

``make signoff SIGNOFF_THREADS=9``, that is ``signoff run
signoff/ellesmere_rect.toml -j 9`` (signoff 1.6d), on the routed and
streamed block of run route-5 (a clean ``make`` of commit 7bf13c3), in all
four modes and the slow, typical and fast corners, with the configuration
of commit 6990f6c. The activity comes from the bench's workload run. The
run took 49 minutes. drc ran the kit's main decks (front end, back end and
wells); the extra decks are left out, as a release run leaves them out above
10,000 cells.

Verdict
-------

``SIGNOFF FAIL``: 24 checks passed, antenna and record failed, and
mutants, slack, clocks and electrical are open. Both failures are
bookkeeping. The antenna check found no net over the rule, so the pending
row for it no longer matched, and the record check found no
``runs/signoff.csv``, which a run with ``--record`` writes. The row was taken
out after the run; the figures were recorded by run signoff-5, which is the
same configuration with ``--record`` on the same block.

=============== ======= ===================================================
Check           Result  Figure
=============== ======= ===================================================
lock, design    PASS    2 of 2, 14 of 14
bench           PASS    16 of 16
coverage        PASS    7 of 7; 99.87% of lines, 99.85% of branches
mutants         OPEN    24 of 30 drawn caught (26 needed), control 18 of 20
gatesim         PASS    22 of 22
size, structure PASS    2 of 2, 7 of 7
equiv, rtl      PASS    6 of 6, 7 of 7
crossings       PASS    17 of 17
grid            PASS    7 of 7
placement       PASS    3 of 3
macros          PASS    15 of 15
power           PASS    5 of 5; 89.1 mW at typical
parasitics      PASS    3 of 3
corners         PASS    18 of 18
constrained     PASS    33 of 33
exceptions      PASS    3 of 3
sdc             PASS    44 of 44
ir              PASS    2 of 2; VDD 0.30%, VSS 0.42%
routing         PASS    6 of 6; no router violation, no open
lvs             PASS    12 of 12 (macros are black boxes)
drc             PASS    3 of 3; 590 rules of the main decks, no marker
goals           PASS    2 of 2
antenna         FAIL    no net over the rule; the stale pending row fails
electrical      OPEN    24 of 37: A_DIN slew up to 1.35 ns against 0.60,
                        and 127 ports without a buffer
slack           OPEN    55 of 66: setup -1.64 ns slow, hold -0.20 ns fast
clocks          OPEN    40 of 44: 10 clock pins up to 156 ps against 150 ps
record          FAIL    no ``runs/signoff.csv`` yet
=============== ======= ===================================================

Against signoff-3 on route-4, the antenna net is gone (``tck``, 261 against
200), drc has a result, setup at slow is -1.64 against -1.70 ns, and one
more mutant is caught. The electrical check's ``port_buffers`` item failed
in signoff-3 as well and was left out of that record: 127 ports (``irq``,
``m_axi_araddr[22]`` and others) meet logic with no buffer between.

signoff-5 ran the same configuration with ``--record`` on the same block
(``-j 10``, 35 minutes, with the antenna row taken out). Its verdict is
``SIGNOFF OPEN``: 25 checks pass, mutants, slack, clocks and electrical are
open with the figures above, and record wrote 16 figures to
``runs/signoff.csv``.

Timing
------

Worst slack by mode and corner, from the check's figures:

======= ================ ================ ================
Mode    Slow setup/hold  Typ setup/hold   Fast setup/hold
======= ================ ================ ================
func    -1.64 / +0.00    +1.50 / -0.10    +2.34 / -0.20
shift   +0.56 / +0.00    +3.77 / -0.10    +4.49 / -0.20
bist    -0.69 / +0.00    +1.50 / -0.09    +2.34 / -0.13
jtag    -1.64 / +0.00    +1.50 / -0.10    +2.34 / -0.20
======= ================ ================ ================

The worst setup path is route-4's: from the height stage's
``slot_read_q[0]`` to A_DIN[25] of the height-stage macro, 96 endpoints in
all. The hold misses are at most 10 endpoints, the fill write data into
A_DIN of lane 0, bank 2, and in ``bist`` a collar capture into the pair
select's scan input. The clock pin with 156 ps of slew is on a leaf of the
divider's gated clock, whose sg13g2_buf_16 sits north of the projection
macro while its five registers sit south of it.

Own checks
----------

``make signoff`` stopped its own checks after the supply EM check failed,
so the rest ran by ``make -k clock-trunks scan-shift four-state
own-checks-broken check-opens-broken views`` on the same results. The
Makefile now passes ``-k``.

================ ======= =================================================
Check            Result  Figure
================ ======= =================================================
Supply EM, VDD   FAIL    Metal1 108.7%, two pieces at 0.169 mA; other
                         layers and vias at most 28.4%
Supply EM, VSS   PASS    Metal1 97.7%; other layers at most 47.9%
Taps (R14)       PASS    12.1 to 18.0 mA against 22 mA
Clock trunks     FAIL    9 Metal2 pieces at 0.20 um, at pins; current at
                         most 6.8% (clk), 0.8% and 1.2%
Scan shift       PASS    14 chains of 503 to 535 flops, 98 s
Four-state       PASS    no control output unknown after reset, 49 s
Bad inputs       PASS    each own check and the open check fail on theirs
================ ======= =================================================

The VDD Metal1 pieces are the solver's resistors from the clock leaf buffer
``clkbuf_leaf_61_u_back_end.g_lane[0].u_lane.clk_regs`` (sg13g2_buf_8) to
the register above it, 0.136 mA before the 1.25 scaling. The solver joins
the two cells' pin fingers on either side of the rail, and the check takes
the finger's 0.26 um as the width. The buffer's supply current reaches the
rail through its own pin, whose fingers are not one shape, so the figure is
the check's reading of the solver's network, not a traced current density;
it stays a failure until the check or the layout says otherwise.

Not run
-------

The kit's extra DRC decks, including latch-up, and its density rules. On
route-4's GDS (its own scratch configuration with the extra rules on), the
extra decks extra1, extra2, extra3 and extra5 and the main decks finished
with no marker, and extra0 and extra4 had not finished after 2 hours 22
minutes single-threaded, when they were stopped.

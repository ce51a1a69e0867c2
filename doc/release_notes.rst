Release notes
=============

A release of ellesmere_rect is one commit of main, built to GDS in a fresh
clone with an empty build folder and judged by ``signoff run --release``.
A release run counts no row of ``signoff/pending``, so every open item
fails it, and the release is signed off only when the run gives SIGNOFF
PASS. Releases 1.4 and 1.2 are signed off, and release 1.5 is in
progress: no layout of it with antenna diodes at the macro pins is signed
off. The README (Closed and open) says what main holds after the latest
release, and each release's run record (for example the Release 1.3 run
record) gives its stage times, verdicts and figures in full.

Release 1.5
-----------

Release 1.5 has no release run yet, and main's block is not signed off:
its latest build, route-26, misses the setup goal (Verdict, below). It
clock-gates the memory BIST collars, adds a physical background to the BIST, reports the fail bits of every
planted defect beside the port monitor, adds spare cells for metal-only
changes and stitches the scan chains again in clock-tree order, which
removes most hold buffers. The reasons for the RTL change after freeze are
review row M1 and release 1.4's power table, in which the collars drew 6.18
mW in a workload without BIST.

Changes
~~~~~~~

* Every collar register is clocked through the collar's own clock gate,
  open while its macro takes part in a run, at the fail clear and in reset,
  with scan_en as test enable. The controller's sequencer, broadcast and
  fail retime registers have one more gate. A checker in each gated clock
  path (``rect_gate_check``) fails a run at the first pulse that its enable
  terms do not call for, and sign-off keeps it whole in the mutants'
  simulations (design specification, BIST clock gating).
* The BIST runs March C- over three backgrounds. The third, v XOR A[0] XOR
  A[2], puts opposite values in every pair of physically neighbouring cells
  of all three macro types. A slow bridge between physical neighbours joins
  the fault list as class 5, and only the third background catches it.
* The testbench was opened for this change and is to be locked again
  from this release. Its changes by file against release 1.4 are in the
  route-17 run record. The rectifier's checks did not change.
* Run faults makes six passes, reads the fail bits of every pass and prints
  a line for each macro with the fault planted, its fail bit and the port
  monitor's deviations, so every planted defect shows which checks catch
  it. Fourteen patches (nine rebased, five new) make sign-off's faults check
  see the runs fail.
* A flow stage places 39 groups of spare cells (a scan flop, NAND2, NOR2,
  two inverters, a mux and a buffer, 5,024 um2 in all) within 112 um of
  every register of the control units, the register file, the MBIST
  controller and the output packer. The integration notes list each
  group.
* The tree stage stitches the scan chains again in clock-tree order, so a
  shift hop no longer crosses between the clock port's two trees. Route-16
  held 1,872 hold buffers, 1,103 of them on shift paths (run hold-1).
* The useful-skew stage tries up to 64 registers, no longer treats the
  reset ports' maximum-delay paths as port budgets, and runs a second pass
  on its own extracted routes. On route-17's first build the stage left
  setup at +0.158 ns, and with the first two changes at +0.188 ns.
* Every macro input pin and every cell that a macro output drives gets an
  antenna diode before the global route, and the limits stage mends the
  diodes that the routed repairs part from their pins. The own check
  ``make antenna-gds`` runs the kit's antenna deck on the GDS, counting a
  diffusion only from the metal that joins it.
* The tree stage recovers area from cells sized above need before its hold
  repair, the repair stage shares tie cells in bands, and the limits stage
  sizes up the buffers of drive 1 on paths under the setup target and
  routes again every net that the extraction splits. They take the cell
  area under its goal with the diodes in place (runs route-22, route-23
  and route-26).
* An antenna stage after the trunks runs the GDS antenna check on the
  routed block and gives a diode to every signal input of each cell that
  it marks, in up to three rounds.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The first build, route-17, ran in a fresh clone with an empty build
folder and came forward twice for the useful-skew stage before ``make
signoff`` at commit cd86733. Its goals all passed, and sign-off failed on
equivalence, the RTL comparison and gate simulation, because the scan
re-stitch at the tree stage moved the input of a buffer that also fed the
register file's write logic at two chain tails, and on the clock pin slew
at the typical corner (168.87 ps against 150 ps at three pins). The
re-stitch is mended and now checks that no input off the scan paths changes
source (commit 721eecb).

Three faults of the BIST start were then mended in the RTL (commit
252c120). A BIST request that waited behind a tile was passed by every
tile start written after it, and a start raised while a run was busy was
dropped while MBIST_STATUS reported the earlier run's done and fail bits.
Runs bist and jtag now check both and fail on the RTL before the mend. The
SDC's reason for the tck/clk exception names the qualified buses. The tree
stage now lifts sinks in groups by place and buffers far groups of
registers, which mends the clock pin slew (56.4 ps at typical on
route-18), and a last routed stage mends drivers within 5% of Liberty's
slew and load limits.

The second build, route-18, ran in a fresh clone of commit e236834 with an
empty build folder, came forward to 3239d78 for the last routed stage, and
gives SIGNOFF PASS in the recorded run signoff-15 (run route-18). It has
no antenna diodes at the macro pins, and the strict antenna check marks
line-cache A_ADDR nets of that flow over the ratio.

The builds with the diodes: route-21 (commit 2da4594) failed the cell-area
goal alone in signoff-16 (1,063,130 um2 against 1,054,000 um2). Route-23
(commit aa368b7) met every goal, and its recorded run signoff-17 failed the
parasitics item on one split tie net, while the GDS antenna check failed at
one gate (200.6 against 200). Route-26 ran in a fresh clone of commit
6cca5b7 with an empty build folder and came forward to 444ab84 before its
antenna stage. Its recorded run signoff-18 gives SIGNOFF FAIL on the goals
item alone: setup slack +0.187 ns against the goal of 0.193 ns, at four
output-packer registers on paths from ``m_axis_tready``. Its GDS passes
the strict antenna check, and the own checks, the hand-off checks and the
clock-skew table pass on it (run route-26).

Verdict
~~~~~~~

Main's block is not signed off: route-26 misses the setup goal, and the
miss stands in ``signoff/pending``. Route-18 (commit 3239d78) passed without
the macro-pin diodes and is not offered. Release 1.5 has no release run
yet, so release 1.4 stays the latest release.

Known open items
~~~~~~~~~~~~~~~~

* Sign-off's macro power counts each access by the product of the enables'
  duties (the own:macro_power row).
* The height-stage capture registers lie up to about 260 um from their
  pins, because bounds under the pins made the global placer diverge.
* The kit's extra DRC decks and density rules were not run on route-26,
  and the block has no metal fill.
* The setup goal on route-26 (above).
* Mutant survivors 12, 16 and 22 of the draw over all modules and 95 of
  the control draw (signoff-18).
* Bench time is over the 40 s that sign-off asks of a bench, which it notes.
* The other causes of hold buffers (register file to tile control, input
  ports, macro inputs) are traced but not changed (run hold-1).

Release 1.4
-----------

Release 1.4 is commit 8204011, and the block is signed off at that commit
(run release-1.4). It closes release 1.3's two sign-off misses at their
cause and keeps release 1.3's goals.

Changes
~~~~~~~

* A capture clock checker between each line-cache clock gate and its
  capture registers requires a gated pulse exactly in the cycle after the
  bank's macro read, outside scan shift. Sign-off keeps it whole in the
  mutants' simulations, so it catches release 1.3's survivors 20 and 23
  (run mutants-5, review row P1). Synthesis reduces it to a wire.
* Every routed repair round mends each driver within 10% of its capacitance
  limit on the extracted loads, with the next drive strength or a buffer
  beside a macro pin. repair_design had counted release 1.3's A_DOUT[10]
  but sized its buffers on a Steiner estimate a quarter short of the extracted
  wire, and the rounds' check lists no pin within 1 fF of its limit (run
  electrical-1).
* Detailed placement puts back a fence member that legalization takes more
  than 20 um beyond its fence.
* The repair margins are set once in the flow's common settings.
* The records of release 1.3 trace its hold-buffer count (the global route
  stage's hold repair logs fewer buffers than it inserts) and quote
  sign-off's combinational power lines.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 1.4 was built as route-16, ``make gds`` (4,701 s) and ``make
signoff`` (2,886 s) in a fresh clone of commit f8828df with an empty build
folder. The recorded run signoff-14 ran beside ``make signoff``'s own run,
and the release run at 8204011 after it.

======================================= ==========================================
Run                                     Verdict
======================================= ==========================================
``make signoff``                        SIGNOFF PASS, 31 passed, own checks and
                                        hand-off checks pass
``signoff run --record`` (signoff-14)   SIGNOFF PASS, 30 passed
``signoff run --release`` (release-1.4) SIGNOFF PASS, 31 passed
======================================= ==========================================

Power is 65.35 mW (84.5 mW with every macro access counted), cell area
1,046,141 um2, setup +0.214 ns and hold +0.061 ns, against the goals of
75.7 mW, 1,048,000 um2, 0.193 ns and 0.047 ns. The worst macro pin carries
55.64 fF against 64 fF.

Verdict
~~~~~~~

Release 1.4 is signed off. The README (Rebuilding the block)
gives the commands to rebuild it.

Known open items
~~~~~~~~~~~~~~~~

* Sign-off's macro power counts each access by the product of the enables'
  duties (the own:macro_power row).
* The height-stage capture registers lie up to about 260 um from their
  pins, because bounds under the pins made the global placer diverge.
* The kit's extra DRC decks and density rules were not run on route-16, and
  the block has no metal fill.
* The collar's checkerboard is not a physical checkerboard (review row M1).

Release 1.3
-----------

Release 1.3 is commit 55edfc8. It recovers power and area against release
1.2 without giving up its margins. It meets every release 1.3 target of the
sign-off configuration, but it is not signed off.

Changes
~~~~~~~

* The line cache is read by need. Each lane enables both row parities and,
  of the word parities, only that of pixel x unless the pair straddles a
  word (x mod 8 = 7), which is 2.25 reads a sample against four. An RTL
  assertion checks every cycle that each macro's read enable equals its
  lane's need (review row P1). A bank's capture registers are clocked only
  after its read.
* test_mode is static in the flow's constraints (a false path), with an RTL
  assertion that it changes only while both inputs of each reset bypass
  agree, and ``make reset-bypass`` (in CI) sees it fail on two illegal
  changes (review row P2). scan_en into s_axil_aclk gets two s_axil_aclk
  cycles in the flow, as clk already had three.
* The flow reads the standard cells from the Liberty that sign-off reads,
  and the routed stages read their parasitics before the SDC, so every func
  endpoint of release 1.2's database agrees with sign-off within 0.001 ns
  (run timing-1). The repair margins are the release's slack targets and a
  little more.
* Timing is repaired on the global route's parasitics before the detailed
  route, which left the routed rounds far less to do (run route-15). A third
  routed round after the skew stage mends hold only, and one reopening stage
  serves every routed round.
* Tie cells are shared by up to eight pins in 60 um squares, and the clock
  tree's root buffer is sg13g2_buf_8.
* The clock-trunk stage routes a blocking signal net again instead of
  leaving a trunk piece tapered.
* The sign-off configuration has the release 1.3 targets as goals, and
  ``make macro-power`` estimates the macros' power with every access
  counted.

The testbench and the reference model are locked for this release, so the
workload and every run are release 1.2's.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

The power and area figures are sign-off's. The every-access row is ``make
macro-power`` (run power-3).

=================================== ============= =============
Figure                              Release 1.2   Release 1.3
=================================== ============= =============
Power at typical, workload          89.06 mW      64.93 mW
Power, every macro access counted   105.5 mW      84.1 mW
Cell area                           1,103,297 um2 1,038,588 um2
Setup, every mode and corner        +0.194 ns     +0.199 ns
Hold, every mode and corner         +0.048 ns     +0.060 ns
Tie cells                           8,698         1,363
Useful-skew buffers (registers)     62 (25)       15 (13)
MBIST collars, clock column         0.80 mW       1.83 mW
Clock tree shared by units          9.24 mW       6.36 mW
=================================== ============= =============

The collars' clock column rose only because more leaf buffers of the tree
now drive collar flops alone, and the tables count such a buffer to the
collars. The Release 1.3 run record splits power and area by group, unit
and kind.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 1.3 was built as route-15, a ``make gds`` in a fresh clone with an
empty build folder (9,476 s at eight threads). The build began at commit
860ebc2 and was brought forward during detailed routing to 98d1de8, whose
only flow change is the trunk stage. ``make signoff`` then ran at dbe48c3
(documents only), all in the same clone. The stamps follow file contents,
and every stage before the trunk stage has the same inputs at the three
commits.

========================================= ===================================
Run                                       Verdict
========================================= ===================================
``make signoff`` (route-15, dbe48c3)      SIGNOFF FAIL, 28 checks passed,
                                          failing on the one macro pin's load
                                          and on the record, with the mutants
                                          open
Own checks, bad inputs, hand-off views    pass
and clock-skew table of ``make signoff``
``signoff run --record`` (signoff-13,     SIGNOFF OPEN, 28 passed, open:
a31da3a)                                  mutants, electrical
``signoff run --release`` (release-1.3,   SIGNOFF FAIL, 29 passed, failed:
55edfc8)                                  mutants, electrical
========================================= ===================================

The record check fails in ``make signoff``, as it must before
``--record``. The release run fails where the recorded run is open, since
a release counts no pending row.

Verdict
~~~~~~~

Release 1.3 is not signed off, because the mutants item and the macro pin's
load fail its release run, and sign-off's macro power estimate stays open.

Known open items
~~~~~~~~~~~~~~~~

* Mutants: 25 of 30 against 26. Survivors 20 and 23 only cost power, and
  the locked testbench cannot reach them.
* Electrical: one macro output pin (the height-stage macro's A_DOUT[10]) is
  0.72 fF over its capacitance limit at slow, in four modes. Where the
  flow's view and sign-off's part on this pin was not traced before the
  release run.
* Power estimate: sign-off counts each macro access by the product of the
  enables' duties and so under-reads the macros by 19.1 mW. The project's
  own estimate stands in (run power-3).
* The kit's extra DRC decks and its density rules were not run on route-15.

The mutants and electrical items and the macro power estimate were each
listed in ``signoff/pending`` at this release.

Release 1.2
-----------

Release 1.2 is commit 2334366, and the block is signed off at that commit
(run release-1.2).

Changes
~~~~~~~

Against release 1.1 the RTL, constraints and flow are unchanged, and the
layout is the same byte for byte (route-13 against route-12, with the SPEF
and GDS differing only in their dates). What changed is the memory BIST's
verification:

* the port monitor in the macro models, with its own bench in CI
* the testbench's checks of the monitors' counts, and its reset in
  mid-pass
* four stimulus patches added to the faults check, nine in all
* the mutants item, which now passes with 27 of 30 (against 26, control
  draw 18 of 20), so the one pending row of release 1.1 is gone

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 1.2 was built as route-13, a ``make gds`` in a fresh clone of main
at commit bb15eb1 with an empty build folder. The clone then came forward
to 2334366, with no flow, RTL or constraint file changed in between, and
``make signoff`` found every stage up to date.

========================================= ===================================
Run                                       Verdict
========================================= ===================================
``make signoff`` (route-13, 2334366)      SIGNOFF PASS, with its own checks,
                                          hand-off checks and clock-skew
                                          table passing
``signoff run --record`` (signoff-12)     SIGNOFF PASS
``signoff run --release`` (release-1.2)   SIGNOFF PASS, 31 passed
========================================= ===================================

Verdict
~~~~~~~

Release 1.2 is signed off. The README (Rebuilding the block)
gives the commands that rebuild it.

Known open items
~~~~~~~~~~~~~~~~

* Mutants 12, 16, 22, 93 and 110 survive. The item passes with them.
* The release run leaves the kit's extra DRC decks out above 10,000 cells,
  and the density rules were not run. Run decks-1 read the extra decks
  outside sign-off on the same layout.
* Sign-off's power of 89.06 mW counts each macro access by the product of
  the enables' duties. With every access counted (run power-3) the block
  draws 105.5 mW, and its four reads a sample take VSS tap 2 to 21.8 mA
  against the 22 mA that the taps are sized for.

Release 1.1
-----------

Release 1.1 is commit c215bd6. It is not signed off.

Changes
~~~~~~~

Against release 1.0 the RTL, constraints and flow are unchanged, and the
layout is the same byte for byte (route-12 against route-11, with the SPEF
and GDS differing only in their dates). What changed is the memory test's
verification:

* the fault list and the macros' array arrangement in the design
  specification
* the project's fault-injecting models of the three macros, with their
  lockstep bench in CI
* run faults and the five planted BIST defects in the sign-off
  configuration
* the mutants item run again, with its pending row brought up to date
* the allowed skew between the core clock pins in the integration notes

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 1.1 was built as route-12, a ``make gds`` in a fresh clone of main
at commit 47a0553. The clone then came forward to c215bd6, with no flow,
RTL or constraint file changed in between, and ``make signoff`` found every
stage up to date.

========================================= ===================================
Run                                       Verdict
========================================= ===================================
``make signoff`` (route-12, c215bd6)      SIGNOFF OPEN, 30 passed, open:
                                          mutants
``signoff run --record`` (signoff-11)     SIGNOFF OPEN, 29 passed, open:
                                          mutants
``signoff run --release`` (release-1.1)   SIGNOFF FAIL, 30 passed, the
                                          mutants item its only failure
========================================= ===================================

Verdict
~~~~~~~

Release 1.1 is not signed off, because the mutants item fails its release
run.

Known open items
~~~~~~~~~~~~~~~~

* Mutants: 24 of 30 against 26. The item stays open under a row whose
  reason starts with 'tool:'.

Release 1.0
-----------

Release 1.0 is commit c72f294, the first release. It is not signed off.

Changes
~~~~~~~

Release 1.0 brings together the RTL frozen at commit 9fbc22a, the flow of
commit 960e214 (two repair rounds and the useful-skew stage on the routed
block) and the pending list of commit eb8a03e, with one row.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 1.0 was built as route-10, a ``make signoff`` in a fresh clone with
an empty build folder. It began at commit f8ced73, was stopped after the
second repair round and resumed at commit 960e214, and the stages up to
that round had the same inputs at both commits. A second build of c72f294 without a restart (route-11) gave
the same layout, which releases 1.1 and 1.2 keep.

========================================= ===================================
Run                                       Verdict
========================================= ===================================
``make signoff`` (route-10, 960e214)      SIGNOFF FAIL on slack (a stale
                                          pending row) and record, open:
                                          mutants
``signoff run --record`` (eb8a03e)        SIGNOFF OPEN, 28 passed, open:
                                          mutants
``signoff run --release`` (release-1.0,   SIGNOFF FAIL, 29 passed, failed:
c72f294)                                  mutants
``make signoff`` (route-11, c72f294)      SIGNOFF OPEN, 29 passed, open:
                                          mutants
========================================= ===================================

Verdict
~~~~~~~

Release 1.0 is not signed off, because the mutants item alone fails its
release run.

Known open items
~~~~~~~~~~~~~~~~

* Mutants: 24 of 30 against 26 (control draw 18 of 20). The item stays open
  under a row whose reason starts with 'tool:'.

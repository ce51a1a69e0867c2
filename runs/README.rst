Runs
====

Each run that decided something has a record beside this table. Figures
are at the slow corner unless noted. Overflow and DRC come with routing.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 10 9 9 9 10 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Area (mm2)
     - Cells
   * - synth-1
     - 2aefb60
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.84 cells
     - 49,753
   * - place-1
     - 96afc46
     - detailed placement
     - -0.32
     - -1.23
     - -0.47 (before the tree)
     - not routed
     - 4.27 die
     - 67,528 placed
   * - place-2
     - ffe24d1
     - detailed placement
     - -0.15
     - -0.45
     - -0.50 (before the tree)
     - not routed
     - 4.27 die
     - 67,552 placed
   * - bench-1
     - 1267265
     - RTL bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - model-1
     - f5bb3ca
     - Murphi models
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - route-1
     - 10992cc
     - global route, stopped
     - -0.55 (scratch clock stage)
     - -1.55
     - +0.05
     - not cleared after 28 extra iterations
     - 4.27 die
     - n/a

   * - bench-2
     - b25e0fa
     - coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - logic-1
     - b25e0fa
     - crossings, rtl check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 50,886 synthesized

   * - route-2
     - 3661ffc
     - GDS
     - -0.37 (after the tree)
     - -0.47
     - +0.03
     - 15,963
     - 4.25 die
     - 542,489 with fill
   * - signoff-1
     - 3661ffc
     - whole sign-off
     - -4.48
     - see record
     - -0.17 (fast)
     - 33,624 router violations
     - 4.25 die
     - n/a
   * - route-3
     - 3ee59c7
     - GDS
     - -0.01 (after the tree)
     - -0.02
     - +0.04
     - 16, then 0 router violations
     - 4.25 die
     - 69,692 before fill
   * - signoff-2
     - 3ee59c7
     - whole sign-off
     - -1.85
     - see record
     - -0.23 (fast)
     - 0 router violations
     - 4.25 die
     - n/a
   * - route-4
     - 2757663
     - GDS
     - -0.06 (after the tree)
     - -0.29
     - -0.14 (after the tree)
     - 24, then 0 router violations
     - 4.25 die
     - 70,917 before fill
   * - signoff-3
     - 2757663
     - whole sign-off
     - -1.70
     - see record
     - -0.20 (fast)
     - 0 router violations
     - 4.25 die
     - n/a
   * - route-5
     - 7bf13c3
     - GDS, clean build
     - -0.06 (after the tree)
     - -0.29
     - -0.14 (after the tree)
     - 24, then 0 router violations
     - 4.25 die
     - 70,919 before fill
   * - signoff-4
     - 7bf13c3
     - whole sign-off
     - -1.64
     - see record
     - -0.20 (fast)
     - 0 router violations
     - 4.25 die
     - n/a
   * - signoff-5
     - 7bf13c3
     - whole sign-off, recorded
     - -1.64
     - see signoff-4
     - -0.20 (fast)
     - 0 router violations
     - 4.25 die
     - n/a
   * - route-6
     - 7bf13c3, floorplan of d992f35
     - GDS
     - +0.02 (after the tree)
     - 0.00
     - +0.05 (after the tree)
     - 24, then 0 router violations
     - 4.25 die
     - n/a
   * - signoff-6
     - 7bf13c3, floorplan of d992f35
     - sign-off, eight checks
     - -0.18
     - see record
     - -0.08 (fast)
     - 0 router violations
     - 4.25 die
     - n/a
   * - route-7
     - d992f35, repair of a05a97b, d505b5a
     - GDS (baseline)
     - +0.03 (after the tree)
     - 0.00
     - +0.05 (after the tree)
     - 31, then 0 router violations
     - 4.25 die
     - n/a
   * - signoff-7
     - 5e3246e
     - whole sign-off, recorded
     - -0.115
     - see record
     - -0.115 (fast)
     - 0 router violations
     - 4.25 die
     - n/a
   * - trunks-1
     - route-5 database
     - trunk widening trials
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mutants-1
     - 9fbc22a RTL
     - mutants at patience 4, 16, 64
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-8
     - 8fa2dfa (feed buffers of 54bac18)
     - GDS
     - -0.10 (after the tree)
     - -0.24
     - +0.03 (after the tree)
     - 0, then 0 router violations
     - 4.25 die
     - n/a
   * - signoff-8
     - 819b252
     - whole sign-off, recorded
     - -0.116
     - see record
     - +0.064
     - 0 router violations
     - 4.25 die
     - n/a
   * - route-9
     - route-8 with a second repair round
     - GDS, sign-off in part (trial)
     - -0.063
     - see record
     - passes
     - 0 router violations
     - 4.25 die
     - n/a
   * - mutants-2
     - 9fbc22a RTL, f8ced73 bench
     - mutants with sign-off 1.6d, patience 4 and 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-10
     - f8ced73 to the second repair round, 960e214 after it
     - GDS, clean clone of main, with the useful-skew stage
     - +0.194 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - 0, then 0 router violations
     - 4.25 die
     - 70,949 placed
   * - signoff-10
     - eb8a03e
     - whole sign-off, recorded
     - +0.194
     - 0
     - +0.048
     - 0 router violations
     - 4.25 die
     - n/a
   * - release-1.0
     - c72f294
     - make signoff (route-10), --record and --release runs
     - +0.194
     - 0
     - +0.048
     - 0 router violations
     - 4.25 die
     - 70,949 placed
   * - route-11
     - c72f294
     - make signoff, uninterrupted clean clone (same layout as route-10)
     - +0.194 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - 0, then 0 router violations
     - 4.25 die
     - 70,949 placed
   * - faults-1
     - c1f2b21 and ea6be3a
     - memory models in lockstep with the kit's, run faults, planted BIST
       defects, gatesim on route-11's netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mutants-3
     - 9fbc22a RTL, 93a285b bench
     - mutants with the memory models and run faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - decks-1
     - c72f294 (route-11's GDS)
     - the kit's extra DRC decks, outside sign-off
     - n/a
     - n/a
     - n/a
     - 0 markers
     - 4.25 die
     - n/a
   * - route-12
     - 47a0553 to GDS, c215bd6 for make signoff
     - GDS and make signoff, clean clone (same layout as route-11)
     - +0.194 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - 0, then 0 router violations
     - 4.25 die
     - 70,949 placed
   * - signoff-11
     - c215bd6
     - whole sign-off of route-12, recorded
     - +0.194
     - 0
     - +0.048
     - 0 router violations
     - 4.25 die
     - n/a
   * - release-1.1
     - c215bd6
     - make signoff (route-12), --record (signoff-11) and --release runs
     - +0.194
     - 0
     - +0.048
     - 0 router violations
     - 4.25 die
     - 70,949 placed
   * - monitor-1
     - 277c630
     - BIST port monitor: own bench, stimulus patches, gatesim on route-12's
       netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mutants-4
     - 9fbc22a RTL, 277c630 bench
     - mutants with the BIST port monitor
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-13
     - bb15eb1 to GDS, 2334366 for make signoff
     - GDS and make signoff, clean clone (same layout as route-11 and
       route-12)
     - +0.194 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - 0, then 0 router violations
     - 4.25 die
     - 70,949 placed
   * - signoff-12
     - 2334366
     - whole sign-off of route-13, recorded
     - +0.194
     - 0
     - +0.048
     - 0 router violations
     - 4.25 die
     - n/a
   * - release-1.2
     - 2334366
     - make signoff (route-13), --record (signoff-12) and --release runs
     - +0.194
     - 0
     - +0.048
     - 0 router violations
     - 4.25 die
     - 70,949 placed
   * - power-1
     - 2334366
     - power and area of route-13 by group, unit and kind
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.103 cells
     - 70,949 placed
   * - timing-1
     - 4cd0ac5
     - flow timing against sign-off on route-13's database
     - -0.073 flow, +0.193 after the fix
     - n/a
     - +0.041 flow, +0.048 after the fix
     - n/a
     - n/a
     - n/a
   * - route-14
     - 4cd0ac5
     - GDS and make signoff, clean clone (SIGNOFF FAIL: goals error,
       record, mutants open)
     - +0.115 (sign-off)
     - 0
     - +0.029 (sign-off, fast)
     - 0, then 0 router violations
     - 1.033 cells
     - 63,282 placed
   * - power-2
     - 4cd0ac5
     - power and area of route-14 by group, unit and kind
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.033 cells
     - 63,282 placed
   * - route-15
     - dbe48c3
     - GDS and make signoff, clean clone (SIGNOFF FAIL: electrical, one
       macro pin, and record; mutants open); release 1.3's build
     - +0.199 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - 0, then 0 router violations
     - 1.039 cells
     - 63,575 placed
   * - signoff-13
     - a31da3a
     - whole sign-off of route-15, recorded (SIGNOFF OPEN: mutants,
       electrical)
     - +0.199
     - 0
     - +0.060
     - 0 router violations
     - 4.25 die
     - n/a
   * - release-1.3
     - 55edfc8
     - make signoff (route-15), --record (signoff-13) and --release runs
       (SIGNOFF FAIL: mutants, electrical)
     - +0.199
     - 0
     - +0.060
     - 0 router violations
     - 1.039 cells
     - 63,575 placed
   * - power-3
     - e44bfbb
     - macro clock energy with the enables' joint states, release 1.2 and
       route-14 (105.5 and 84.1 mW)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - electrical-1
     - ab1eda8
     - flow's electrical view against sign-off's on route-15, repair rounds
       trialled on copies of its databases
     - -0.646 and +0.197 (trials)
     - n/a
     - +0.058 and +0.060 (trials)
     - n/a
     - n/a
     - n/a
   * - mutants-5
     - 1676616
     - mutants with the capture clock checker (27 of 30, 18 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-16
     - f8828df
     - GDS and make signoff, clean clone (SIGNOFF PASS, 31 passed);
       release 1.4's build
     - +0.214 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - 0, then 0 router violations
     - 1.046 cells
     - 63,983 placed
   * - signoff-14
     - f8828df
     - whole sign-off of route-16, recorded (SIGNOFF PASS, 30 passed)
     - +0.214
     - 0
     - +0.061
     - 0 router violations
     - 4.25 die
     - n/a
   * - release-1.4
     - 8204011
     - make signoff (route-16), --record (signoff-14) and --release runs
       (SIGNOFF PASS, 31 passed)
     - +0.214
     - 0
     - +0.061
     - 0 router violations
     - 1.046 cells
     - 63,983 placed
   * - hold-1
     - 925f9e3
     - route-16's hold buffers by stage and path; the tree stage's
       re-stitch in clock-tree order trialled on its databases
     - +0.15 (tree stage)
     - 0
     - +0.037 (tree stage)
     - n/a
     - n/a
     - n/a
   * - route-17
     - cd86733
     - GDS and make signoff, clean clone brought forward twice (SIGNOFF
       FAIL: equiv, rtl, gatesim, clocks, record); release 1.5's first
       build
     - +0.213 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 0, then 0 router violations
     - 1.038 cells
     - 63,602 placed
   * - route-18
     - 3239d78
     - GDS from a clean clone of e236834, the last routed stage again at
       3239d78; recorded sign-off signoff-15 SIGNOFF PASS, own checks pass
     - +0.215 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - 0, then 0 router violations
     - 1.041 cells
     - 63,679 placed
   * - route-19
     - ce6b11a
     - GDS with macro-pin diodes legalised freely; GDS antenna check fails
       one macro net (260.7), passes after the limits stage's diode mending
     - not signed off
     - n/a
     - n/a
     - 0
     - not measured
     - n/a
   * - route-20
     - bc43bcd
     - GDS with macro-pin diodes fixed beside their pins; GDS antenna check
       passes; sign-off stopped, electrical and goals failed
     - n/a
     - n/a
     - n/a
     - 0
     - 1.063 cells
     - n/a
   * - route-21
     - 2da4594
     - route-20 with the limits stage twice; recorded sign-off signoff-16
       SIGNOFF FAIL on goals (cell area) alone; GDS antenna check passes
     - +0.208 (sign-off)
     - 0
     - +0.058 (sign-off, typ)
     - 0, then 0 router violations
     - 1.063 cells
     - 67,614 placed
   * - route-22
     - e9b439c
     - GDS from a clean clone with the tree stage's area recovery and ties
       shared in bands; cells under the goal, setup +0.17 in the flow's
       timing, sign-off stopped
     - +0.17 (flow)
     - 0
     - +0.06 (flow)
     - 0, then 0 router violations
     - 1.048 cells
     - n/a
   * - route-23
     - aa368b7
     - route-22's build brought forward, buffers on setup paths sized up;
       recorded sign-off signoff-17 SIGNOFF FAIL on parasitics (one split
       tie net); GDS antenna check fails at one gate (200.6)
     - goal met (sign-off)
     - 0
     - n/a
     - 0, then 0 router violations
     - 1.048 cells
     - n/a
   * - route-24
     - aa368b7
     - GDS from a clean clone; detailed route differs from route-22's;
       figures after it lost with the machine, not signed off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-25
     - 6cca5b7
     - GDS from a clean clone with the antenna stage; lost with the machine
       in the limits stage, before the antenna stage; not signed off
     - n/a
     - n/a
     - n/a
     - 0, then 0 router violations
     - n/a
     - n/a
   * - route-26
     - 444ab84
     - GDS from a clean clone through the antenna stage (no mark); recorded
       sign-off signoff-18 SIGNOFF FAIL on the goals' setup figure alone;
       own checks and GDS antenna check pass
     - +0.187 (sign-off)
     - 0
     - +0.064 (sign-off, fast)
     - 0, then 0 router violations
     - 1.048 cells
     - 67,634 placed

Records: ``synth-1.rst``, ``place-1.rst``, ``place-2.rst``, ``bench-1.rst``,
``model-1.rst``, ``route-1.rst``, ``bench-2.rst``, ``logic-1.rst``,
``route-2.rst``, ``signoff-1.rst``, ``route-3.rst``, ``signoff-2.rst``,
``route-4.rst``, ``signoff-3.rst``, ``route-5.rst``, ``signoff-4.rst`` (with signoff-5), ``route-6.rst`` (with signoff-6),
``route-7.rst``, ``signoff-7.rst``, ``trunks-1.rst``, ``mutants-1.rst``, ``route-8.rst``, ``signoff-8.rst``, ``route-9.rst``, ``mutants-2.rst``, ``route-10.rst``, ``signoff-10.rst``, ``release-1.0.rst``, ``faults-1.rst``, ``mutants-3.rst``, ``decks-1.rst``,
``release-1.1.rst`` (with route-12 and signoff-11), ``monitor-1.rst``,
``mutants-4.rst``, ``release-1.2.rst`` (with route-13 and signoff-12),
``power-1.rst``, ``timing-1.rst``, ``route-14.rst`` (with its trials of a
third repair round), ``power-2.rst``, ``power-3.rst``, ``route-15.rst``, ``release-1.3.rst``
(with signoff-13), ``electrical-1.rst``, ``mutants-5.rst`` and
``release-1.4.rst`` (with route-16 and signoff-14), ``hold-1.rst``,
``route-17.rst``, ``route-18.rst`` (with signoff-15), ``route-19.rst``,
``route-20.rst``, ``route-21.rst`` (with signoff-16), ``route-22.rst``,
``route-23.rst`` (with signoff-17), ``route-24.rst``, ``route-25.rst`` (with
the first trial of the antenna stage) and ``route-26.rst`` (with signoff-18).

``signoff.csv`` holds the figures that sign-off's record check compares. It is
written by ``signoff run signoff/ellesmere_rect.toml --record`` (run
signoff-10, on route-10, and again with the same values by signoff-11, on
route-12, and by signoff-12, on route-13), then by signoff-13 on route-15
with release 1.3's figures, by signoff-14 on route-16 with release 1.4's and
by signoff-15 on route-18, by signoff-16 on route-21 and by signoff-18 on
route-26, and is not edited by hand. Signoff-17 (route-23) renewed it in
that build's clone only, and that copy was lost.

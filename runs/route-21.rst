Route-21: the limits stage twice, and sign-off with the macro-pin diodes
========================================================================

Route-21 is route-20's build brought forward to commit 2da4594, which runs
the limits stage a second time on its own routes (``6_8_limits2``). ``make``
reran the limits stage (same inputs as route-20's but for the file's new
lines, same result: 3 drivers resized, 1 buffered, 82 diodes moved to their
pins' nets and 21 added), then limits2, the trunks, the final stage and the
GDS.

.. image:: route-21.png
   :width: 480

Limits2 read the four A_BIST_DIN pins of lane 1 bank 3 at 0.6351 ns against
0.5952 ns, as sign-off had on route-20, resized two drivers and mended no
diode. The final stage found all 3,755 macro pins and driven gates with a
diode within 50 um.

GDS antenna check (``make antenna-gds``, six threads, 1,245 s): pass, no
gate over a rule.

Sign-off, recorded run signoff-16 (``--record``, ``runs/signoff.csv``
renewed): SIGNOFF FAIL, 29 passed; failed: goals; not applicable: frozen,
rebuilt, levels, record. The one failing item is the cell area, 1,063,130
um2 against the goal of 1,054,000 um2; the diodes take 20,488 um2. Setup
+0.208 ns (slow), hold +0.058 ns (typical, shift), power 58.73 mW, IR drop
VDD 0.26% and VSS 0.31%, typical clock pin slew 56.0 ps, electrical 37 of
37, LVS 12 of 12, faults 14 of 14, mutants 27 of 30 and 19 of 20, coverage
99.875% and 99.709%, placed cells 67,614, router violations 0.

Not run
-------

The own checks other than the GDS antenna check and the hand-off checks
were started on route-21; their results are not recorded here. The kit's
extra DRC decks, the density rules, ``make macro-power`` and ``--release``
were not run. A rebuild in a fresh clone was not run.

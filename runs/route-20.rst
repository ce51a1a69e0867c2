Route-20: macro pins' diodes fixed beside their pins
====================================================

Route-20 is the build of commit bc43bcd in the same build folder as
route-19: each macro input's diode fixed in a row beside its pin, and the
limits stage mending the diodes that the repair rounds part from their pins.
``make`` reran every stage from the global route. It was not signed off:
sign-off failed the electrical item, and route-21 was built with one more
stage for it.

Diodes
------

The global-route stage placed 3,764 diodes, and all 2,644 macro-input
diodes found a site within 2.9 um of their pin's x in the four rows beside
the macro edge; the furthest diode of any pin or gate lay 29.8 um from it.
The global route left no overflow, and its repair reached +0.08 ns setup and
+0.04 ns hold. After the routed rounds 103 pins and gates had no diode in
reach; the limits stage gave 82 of them a diode that served no pin of its
own net and 21 a new one, and the final stage's check found every one of
the 3,755 pins and gates with a diode within 50 um (furthest 50.0 um).

The GDS antenna check (``make antenna-gds``, six threads, 1,248 s) passed:
no gate over a rule. check_antennas found no net over the rule after any
routed round.

Sign-off
--------

A recorded sign-off run (``--record``) was started on route-20 and stopped
during its faults check, once the verdict could no longer be a pass; its
record was not written. Of the checks that had ended, all passed but two:

* electrical: four line-cache macro pins of lane 1 bank 3, A_BIST_DIN[16]
  and [18] the worst, at 0.635 ns against their slew limit of 0.5952 ns
  (slow corner, every mode). The limits stage had sized the drivers of those
  nets before its diode mending gave the nets back their diodes, whose loads
  it never saw. Sign-off notes that antenna diodes count as capacitance.
* goals: cell area 1,063,100 um2 against the goal of 1,054,000 um2; the
  diodes take 20,488 um2.

What followed
-------------

Route-21 runs the limits stage a second time on its own routes
(``6_8_limits2``), so that the drivers of the mended nets are sized with
their diodes' loads extracted.

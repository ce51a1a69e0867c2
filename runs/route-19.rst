Route-19: antenna diodes at the macro pins, legalised freely
============================================================

Route-19 is the first build with an antenna diode at every macro input pin
and at every standard cell that a macro output drives. It was built from
route-18's flow with ``flow/macro_diodes.tcl`` added to the global-route
stage (commit ce6b11a), in the checkout's build folder, whose stages up to
the clock trees were run afresh from an empty folder at b100f35's inputs.
It was not signed off: the GDS antenna check showed why the diodes must sit
at their pins, and route-20 was built with that change.

Why
---

The memories' LEF gives each input pin its gate area (0.20 um2 for
A_ADDR[4] of the 512 x 64 macro) and a partial metal area, but the GDS holds
the macro's own metal and gates, and check_antennas counts a driver or diode
on every layer once any metal joins it. The own check ``make antenna-gds``
(``scripts/antenna_gds.sh``) runs the kit's antenna deck in a run-time copy
that counts a diffusion only from the metal that joins it. On three small
layouts (``tests/cases/antenna_cases.py``) the copy fails a gate under a
Metal3 plate with no diode and with a diode joined only on Metal4 (ratio
401.3 against 200 at Metal3) and passes it with the diode joined on Metal1;
the kit's own deck passes the Metal4 case.

Placement of the diodes
-----------------------

The global-route stage put 3,764 diodes (2,644 at macro inputs, 1,120 at
driven cells, 20,488 um2) 5 um outside the macro edge or on the driven cell,
and the legaliser moved them, up to 43.4 um; the furthest ended 48.6 um
from its pin. Global routing left no overflow and the stage's repair reached
+0.08 ns setup and +0.05 ns hold on the global route.

GDS antenna check
-----------------

The check ran three times, each with six threads:

========================================= ========== ==========================
GDS                                       Deck (s)   Result
========================================= ========== ==========================
Detailed route (6_2), before the repair   712        63 gate shapes, about 30
rounds, streamed by hand                             standard-cell pins, none at
                                                     a macro
Final, as built (no mending)              1,368      2 gate shapes: lane 1 bank
                                                     2 A_ADDR[4], net3545, 260.7
                                                     on Metal3
Final, limits stage with the mending      1,544      pass, no gate over a rule
========================================= ========== ==========================

The detailed route's marks are the nets that the routed rounds' antenna
repair mends: check_antennas found 29 nets at the first round and none
after the third. On the final GDS as built, the one failure is the net
that the same strict deck gives at 260 on a rebuild of b100f35 (with two
more A_ADDR nets at 254 and 223; that rebuild is not one of this project's
runs and was not repeated). Its diode lay 40 um below the pin, where the
legaliser had moved it, and the deck's ratio at Metal3 shows that the route
joined it to the pin only on a higher metal (the route itself was not read).

Repair rounds part diodes from their pins
-----------------------------------------

The final stage's check (``reports/6_final_macro_diodes.rpt``) listed 120
pins and gates of 3,757 without a diode on their net within 50 um. The
routed rounds had buffered those nets (line-cache A_BIST_DIN, A_BIST_ADDR
and tied A_BM nets, and the limits stage's own buffers) and moved the pins
to the new net, leaving the diode on the old one. The limits stage was then
run again with ``flow/diode_mend.tcl``: 119 pins and gates were without a
diode in reach, 84 took a diode that served no pin of its own net, 35 got a
new one, and one new diode (lane 0 bank 1 A_BIST_DIN[62]) was legalised
66.1 um from its pin. That GDS passed the antenna check.

What followed
-------------

Route-20 fixes each macro pin's diode in a row beside the pin, within 2.9 um
of its x, for the rest of the flow, and keeps the mending in the limits
stage (commit bc43bcd). On route-19's tree database all 2,644 macro inputs
found such a site, 2,539 of them within 10 um of the pin, centre to centre.

Not run
-------

Sign-off, the other own checks and the hand-off checks were not run on
route-19. The cell area was not measured on it.

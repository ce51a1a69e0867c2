Route-23: buffers on setup paths sized up; parasitics and GDS antenna misses
============================================================================

Route-23 is route-22's build folder brought forward to commit aa368b7,
whose limits stage gives every sg13g2_buf_1 on the worst path to an
endpoint under the setup target the next drive strength. ``make gds`` reran
the limits stage, its second run, the trunks, the final stage and the GDS
at eight threads. It was not signed off: sign-off failed its parasitics
item, and the project's GDS antenna check failed at one gate.

The build folder, the sign-off output and the logs of route-23 were lost
when the machine was replaced, so this record holds only the figures that
were written down while they ran; the other items' figures and the
layout picture are not kept.

The build
---------

The limits stage sized up the five buffers that route-22's scratch trial
had picked, and the flow's timing at slow at the start of the second
limits run read +0.22 ns (route-22: +0.17 ns). Cell area at the end
1,048,280 um2, sign-off's figure.

Sign-off
--------

Recorded run signoff-17 (``--record``): SIGNOFF FAIL, 29 passed; failed:
parasitics. The goals item passed all eight of its figures, among them
cell area 1.0483e6 um2 against 1,054,000 um2 and setup at or above its
goal of 0.193 ns. The record renewed ``runs/signoff.csv`` in that build's
clone only; the file was lost with the machine, so the committed
``runs/signoff.csv`` does not hold signoff-17.

The parasitics item failed on one net, tie_shared_net_76 (a shared tie
cell driving reset pins): every extraction from the detailed route on left
two RESET_B pins off its resistor network, while LVS matched, so the
wire and the GDS were whole. In a scratch trial on the same database, the
net's wire taken off and routed again from no wire extracted whole. Commit
424f10f makes the limits stage route again every net whose extraction
leaves a pin off its network (``scripts/spef_split_nets.py``).

Own checks
----------

Run on route-23's results: supply EM pass, clock trunks pass, scan shift
pass, four-state pass, the clock-skew table pass (slow, late 0.550 ns and
early 0.318 ns), the bad-input cases each failing as they must. The
hand-off view checks ran; their result was not written down before the
machine was replaced, so it is not claimed here.

GDS antenna check (``make antenna-gds``): fail, two gates of
``fanout3013`` (net3000, a fanout buffer of the scan-enable tree) at
Ant.b_Metal3, ratio 200.6 against 200. The router's check passed the net,
because it counts the driver's diffusion on every layer once any metal
joins it, where the kit's rule counts it only from the metal that joins
it. Commit 424f10f put a diode on that one cell by name; commit 06fb2f3
replaces it with the flow's antenna stage, which runs the GDS check on the
layout that it builds and gives every marked gate a diode.

Not run
-------

``make macro-power``, the kit's extra DRC decks, the density rules and
``--release``. Route-23 was not rebuilt in a fresh clone of aa368b7 with
the same result: route-24 is that build, and its detailed route differs.

Route-25: the first build with the antenna stage, lost before the stage ran
===========================================================================

Route-25 is the build of commit 06fb2f3, the first with the antenna stage,
in a fresh clone with an empty build folder (``make gds THREADS=8``). The
clone was brought forward to commit 6cca5b7 while its detailed route ran;
6cca5b7 changes only ``flow/stream.sh``, which the antenna and GDS stages
use and which had not yet run. The machine was replaced while the limits
stage ran, and the build folder and logs were lost, so route-25 reached
neither the antenna stage nor a GDS and was not signed off. This record
holds the figures that were written down while it ran.

The build
---------

Up to the global route route-25 gave route-22's figures exactly: 523 hold
buffers, 304 buffers from the global route's repair, 3,763 macro-pin
diodes with the farthest 44.3 um from its pin, and no overflow. Commit
06fb2f3 changes no file that those stages read, so this is the same
result from the same inputs at eight threads.

The detailed route took 4,799 s (route-22: 1,966 s), with other runs beside
it on the machine: 24,285 violations after its first iteration and none at
its end. The stages after it took 1,758 s (second repair round), 1,209 s
(useful skew), 941 s (its second pass) and 868 s (third repair round).
The limits stage had started when the machine was replaced.

Trial of the antenna stage
--------------------------

Before the build reached the stage, its parts were run by hand in a
scratch folder on route-25's detailed-route database, at six threads:

* The stream of that database to GDS (``flow/stream.sh``) stopped, because
  KLayout picks the output format from the file name and refused the
  partial file ``block.gds.partial``. Commit 6cca5b7 names it
  ``block.partial.gds``; the stream then took about 30 s.
* The GDS antenna check on that stream took 180 s. It read the placed and
  routed cells without fill.
* ``flow/antenna_mend.tcl`` on a list of four marks written by hand at
  cells of that database put eight diodes on their cells' input nets,
  legalised them, and began the incremental route and the router's
  antenna repair of the changed nets. The trial was stopped there, before
  the open check, the reopen step and the trunk stage had run.

So the stage had not run whole on any layout before route-26.
